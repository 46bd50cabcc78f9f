`verilator_config
lint_off -file "*sim/primitives/*"
lint_off -rule PROCASSINIT -file "*rtl/common/reset_sync.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/common/daq_pkg.sv"
// the snapshot sources are cleared by the sdr reset taken through two flip-flops
lint_off -rule SYNCASYNCNET -file "*rtl/sdram/sdram_unit.sv" -match "*'sdram_reset'*"
