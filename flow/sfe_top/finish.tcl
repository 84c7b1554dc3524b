# Top finish

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage route $macro_libs

# Check the routed database once more before it is handed on
connect_supplies
check_placement -verbose
check_route [file join $results_dir final_drc.rpt]

save_stage final
