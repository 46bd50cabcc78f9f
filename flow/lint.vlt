`verilator_config
lint_off -file "*sim/primitives/*"
lint_off -file "*build/sim/*"
lint_off -rule UNUSEDPARAM -file "*rtl/common/daq_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/control/register_map_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/eth/ethernet_pkg.sv"
// status outputs that no register reads yet
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/concentrator_top.sv" -match "*'local_clocks_ready'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/concentrator_top.sv" -match "*'bunch_reset_seen'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/concentrator_top.sv" -match "*'event_counter'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/concentrator_top.sv" -match "*'bunch_counter'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/concentrator_top.sv" -match "*'trigger_write_count'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/concentrator_top.sv" -match "*'full_links'*"
// the domain resets also feed the input FIFOs' local reset stages as data
lint_off -rule SYNCASYNCNET -file "*rtl/link/link_checker.sv" -match "*track_reset*"
lint_off -rule SYNCASYNCNET -file "*rtl/builder/link_read_side.sv" -match "*read_side.reset*"
// resync_control masks its mach toggles with the mach reset as data
lint_off -rule SYNCASYNCNET -file "*rtl/top/concentrator_top.sv" -match "*machine_reset*"
// the eth reset level, through two flip-flops, loads the session as data
lint_off -rule SYNCASYNCNET -file "*rtl/top/concentrator_top.sv" -match "*ethernet_reset*"
// the sdram unit clears its snapshot sources with the sdr reset taken through two flip-flops
lint_off -rule SYNCASYNCNET -file "*rtl/top/concentrator_top.sv" -match "*'concentrator_top.sdram_reset'*"
