`verilator_config

// black boxes of kit cells, written at run time
lint_off -file "*/test_logic/lint/cells.v"

// package constants that a single module leaves unused
lint_off -rule UNUSEDPARAM -file "*/rtl/sfe_pkg.sv"
