ROOT  := ../../..
BUILD := $(ROOT)/build/counters

RTL := $(ROOT)/rtl/common/daq_pkg.sv $(ROOT)/rtl/common/sync_bits.sv $(ROOT)/rtl/common/reset_sync.sv $(ROOT)/rtl/common/reset_handshake.sv \
       $(ROOT)/rtl/common/gray_to_binary.sv $(ROOT)/rtl/common/gray_step_check.sv $(ROOT)/rtl/common/async_fifo.sv \
       $(ROOT)/rtl/counters/gray_precounter.sv $(ROOT)/rtl/counters/side_scanner.sv $(ROOT)/rtl/counters/counters.sv

export TMPDIR := /tmp

.PHONY: test lint verilator icarus fault mutants ooc

test: lint verilator icarus

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module counters lint.vlt $(RTL)

verilator:
	mkdir -p $(BUILD)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint --top-module counters_tb \
	  -Mdir $(BUILD)/verilator $(RTL) counters_tb.sv
	$(BUILD)/verilator/Vcounters_tb

icarus:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/counters_tb.vvp $(RTL) counters_tb.sv
	vvp -n $(BUILD)/counters_tb.vvp

# the testbench must fail when the pre-counters take the trk reset, and for
# every mutant
fault:
	mkdir -p $(BUILD)
	iverilog -g2012 -DFAULT_TRACK_RESET -o $(BUILD)/counters_fault.vvp $(RTL) counters_tb.sv
	! vvp -n $(BUILD)/counters_fault.vvp

mutants: fault
	python3 $(ROOT)/tools/mutants.py mutants.txt counters_tb.sv $(BUILD)/mutants $(RTL)

ooc:
	mkdir -p $(BUILD)/ooc
	yosys -l $(BUILD)/ooc/yosys.log -p "read_slang $(RTL) --top counters; synth_ecp5 -top counters -json $(BUILD)/ooc/counters.json; tee -o $(BUILD)/ooc/counters.stat stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --seed 1 --threads 1 \
	  --json $(BUILD)/ooc/counters.json --pre-pack ooc_clocks.py \
	  --report $(BUILD)/ooc/report.json --log $(BUILD)/ooc/nextpnr.log
