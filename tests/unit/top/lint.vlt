`verilator_config

// Files of other units, read only to elaborate the top
lint_off -file "*/rtl/wrappers/*"
lint_off -file "*/rtl/test/*"
lint_off -file "*/rtl/part/*"
lint_off -file "*/tb/models/*"
lint_off -file "*/tests/unit/top/models/*"
lint_off -file "*/lint/cells.v"
lint_off -rule UNUSEDPARAM -file "*/sfe_pkg.sv"

// Pruning reads neither the width nor the NULL code of a predicate.
lint_off -rule UNUSEDSIGNAL -file "*/rtl/top/sfe_zone.sv" -match "*'rule'*"

// A pushed request never needs its has-next flag, which only the loop reads.
lint_off -rule UNUSEDSIGNAL -file "*/rtl/top/sfe_sched.sv" -match "*'push_request'*"

// Partition scan outputs are joined in the layout.
lint_off -rule PINCONNECTEMPTY -file "*/rtl/top/sfe_top.sv"
