ROOT  := ../../..
BUILD := $(ROOT)/build/event_builder

RTL := $(ROOT)/rtl/common/daq_pkg.sv $(ROOT)/rtl/common/sync_bits.sv $(ROOT)/rtl/common/reset_sync.sv $(ROOT)/rtl/common/reset_handshake.sv \
       $(ROOT)/rtl/common/gray_to_binary.sv $(ROOT)/rtl/common/gray_step_check.sv \
       $(ROOT)/rtl/builder/fragment_buffer.sv $(ROOT)/rtl/builder/link_read_side.sv \
       $(ROOT)/rtl/builder/event_builder.sv

.PHONY: test lint icarus mutants ooc

test: lint icarus

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module event_builder lint_waivers.vlt $(RTL)

icarus:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/event_builder_tb.vvp $(RTL) event_builder_tb.sv
	vvp -n $(BUILD)/event_builder_tb.vvp | tee $(BUILD)/event_builder_tb.log
	grep -q '^PASS' $(BUILD)/event_builder_tb.log

ooc:
	mkdir -p $(BUILD)
	TMPDIR=/tmp yosys -q -l $(BUILD)/synth.log -p "read_slang $(RTL) --top event_builder; synth_ecp5 -top event_builder -json $(BUILD)/event_builder.json; tee -o $(BUILD)/synth_stat.txt stat"
	nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 7 --seed 1 \
	  --json $(BUILD)/event_builder.json --pre-pack ooc_clocks.py \
	  --report $(BUILD)/ooc_report.json --log $(BUILD)/ooc.log

mutants:
	python3 mutants.py
