`verilator_config
lint_off -file "*sim/primitives/*"
lint_off -rule PROCASSINIT -file "*rtl/common/reset_sync.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/common/daq_pkg.sv"
