`verilator_config
lint_off -rule PROCASSINIT -file "*rtl/common/reset_sync.sv"
lint_off -file "*sim/primitives/*"
// the eth reset level, through two flip-flops, loads the session as data
lint_off -rule SYNCASYNCNET -file "*rtl/eth/ethernet.sv" -match "*ethernet_reset*"
