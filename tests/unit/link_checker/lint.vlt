`verilator_config
lint_off -rule PROCASSINIT -file "*rtl/common/reset_sync.sv"
lint_off -rule SYNCASYNCNET -file "*rtl/link/link_checker.sv" -match "*track_reset*"
