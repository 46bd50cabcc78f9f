ROOT  := ../../..
BUILD := $(ROOT)/build/control

RTL := $(ROOT)/rtl/common/daq_pkg.sv $(ROOT)/rtl/control/register_map_pkg.sv \
       $(ROOT)/rtl/common/sync_bits.sv $(ROOT)/rtl/common/reset_sync.sv $(ROOT)/rtl/common/reset_handshake.sv \
       $(ROOT)/rtl/common/static_hold_check.sv $(ROOT)/rtl/common/sync_static.sv \
       $(ROOT)/rtl/common/gray_to_binary.sv $(ROOT)/rtl/common/gray_step_check.sv $(ROOT)/rtl/common/async_fifo.sv \
       $(ROOT)/rtl/control/registers.sv $(ROOT)/rtl/control/throttle.sv \
       $(ROOT)/rtl/control/resync_control.sv $(ROOT)/rtl/control/machine_watchdog.sv \
       $(ROOT)/rtl/control/reset_requests.sv
UNITS := registers throttle resync_control machine_watchdog reset_requests

export TMPDIR := /tmp

.PHONY: test lint verilator icarus proof synth mutants

test: lint verilator icarus proof

lint:
	for unit in $(UNITS); do \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM --timescale 1ns/1ps --top-module $$unit lint.vlt $(RTL) || exit 1; \
	done

# verilator 5.046 loses a fork's join variable when it splits the long
# case sequence into functions, so functions are kept whole
verilator:
	mkdir -p $(BUILD)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint --output-split-cfuncs 0 --top-module control_tb \
	  -Mdir $(BUILD)/verilator $(RTL) control_tb.sv
	$(BUILD)/verilator/Vcontrol_tb

icarus:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/control_tb.vvp $(RTL) control_tb.sv
	vvp -n $(BUILD)/control_tb.vvp

# the registered agreement of sync_static equals the earlier same-cycle
# agreement one cycle later, and the same-cycle timing must fail
proof:
	sby -f -d $(BUILD)/proof sync_static.sby prove > /dev/null
	grep -q '^PASS ' $(BUILD)/proof/status
	sby -f -d $(BUILD)/proof_same_cycle sync_static.sby same_cycle > /dev/null || true
	grep -q '^FAIL' $(BUILD)/proof_same_cycle/status
	@echo "sync_static proof passed, same-cycle variant failed as expected"

synth:
	mkdir -p $(BUILD)
	for unit in $(UNITS); do \
	  yosys -q -l $(BUILD)/$$unit.synth.log -p "read_slang --top $$unit $(RTL); synth_ecp5 -top $$unit; tee -o $(BUILD)/$$unit.stat stat" || exit 1; \
	done

mutants:
	python3 $(ROOT)/tools/mutants.py mutants.txt control_tb.sv $(BUILD)/mutants $(RTL)
