`verilator_config

// black boxes of kit cells, written at run time
lint_off -file "*/test_logic/lint/cells.v"
