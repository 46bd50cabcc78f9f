ROOT  := ../../..
BUILD := $(ROOT)/build/link_checker

RTL := $(ROOT)/rtl/common/daq_pkg.sv $(ROOT)/rtl/common/sync_bits.sv $(ROOT)/rtl/common/reset_sync.sv $(ROOT)/rtl/common/reset_handshake.sv \
       $(ROOT)/rtl/common/gray_to_binary.sv $(ROOT)/rtl/common/gray_step_check.sv $(ROOT)/rtl/link/input_fifo.sv $(ROOT)/rtl/link/link_checker.sv

.PHONY: test verilator icarus lint mutants ooc spread

test: lint verilator icarus

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module link_checker lint.vlt $(RTL)

verilator:
	mkdir -p $(BUILD)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint --top-module link_checker_tb \
	  -Mdir $(BUILD)/verilator $(RTL) link_checker_tb.sv
	$(BUILD)/verilator/Vlink_checker_tb

icarus:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/link_checker_tb.vvp $(RTL) link_checker_tb.sv
	vvp -n $(BUILD)/link_checker_tb.vvp

mutants:
	python3 $(ROOT)/tools/mutants.py mutants.txt link_checker_tb.sv $(BUILD)/mutants $(RTL)

ooc:
	mkdir -p $(BUILD)/ooc
	TMPDIR=/tmp yosys -l $(BUILD)/ooc/yosys.log -p "read_slang $(RTL) --top link_checker; synth_ecp5 -top link_checker -json $(BUILD)/ooc/link_checker.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --seed 1 --threads 1 \
	  --json $(BUILD)/ooc/link_checker.json --pre-pack ooc_clocks.py \
	  --report $(BUILD)/ooc/report.json --log $(BUILD)/ooc/nextpnr.log

# four checkers in the corners, their domain resets from the centre
SPREAD := $(BUILD)/spread

spread:
	mkdir -p $(SPREAD)
	TMPDIR=/tmp yosys -q -l $(SPREAD)/yosys.log -p "read_slang $(RTL) reset_spread.sv --top reset_spread; synth_ecp5 -top reset_spread -json $(SPREAD)/reset_spread.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --seed 1 --threads 1 \
	  --json $(SPREAD)/reset_spread.json --pre-place reset_spread.py \
	  --detailed-timing-report --report $(SPREAD)/report.json --log $(SPREAD)/nextpnr.log --quiet
