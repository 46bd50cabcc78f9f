ROOT  := ../../..
BUILD := $(ROOT)/build/link_checker/trigger_decoder

RTL := $(ROOT)/rtl/common/daq_pkg.sv $(ROOT)/rtl/trigger/trigger_decoder.sv

.PHONY: test verilator icarus lint mutants depth

test: lint verilator icarus depth

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module trigger_decoder $(RTL)

verilator:
	mkdir -p $(BUILD)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint --top-module trigger_decoder_tb \
	  -Mdir $(BUILD)/verilator $(RTL) trigger_decoder_tb.sv
	$(BUILD)/verilator/Vtrigger_decoder_tb

icarus:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/trigger_decoder_tb.vvp $(RTL) trigger_decoder_tb.sv
	vvp -n $(BUILD)/trigger_decoder_tb.vvp

# entries that the trigger FIFO's core holds with its read side stalled
DEPTH_RTL := $(addprefix $(ROOT)/rtl/common/,reset_sync.sv sync_bits.sv gray_to_binary.sv gray_step_check.sv reset_handshake.sv async_fifo.sv)

depth:
	mkdir -p $(BUILD)/depth
	verilator --binary --timing -Wno-fatal -Wno-lint --top-module trigger_fifo_depth_tb \
	  -Mdir $(BUILD)/depth $(DEPTH_RTL) trigger_fifo_depth_tb.sv
	$(BUILD)/depth/Vtrigger_fifo_depth_tb

mutants:
	python3 $(ROOT)/tools/mutants.py mutants.txt trigger_decoder_tb.sv $(BUILD)/mutants $(RTL)
