ROOT  := ../../..
BUILD := $(ROOT)/build/sdram

COMMON := $(ROOT)/rtl/common/daq_pkg.sv $(ROOT)/rtl/common/sync_bits.sv $(ROOT)/rtl/common/sync_static.sv \
          $(ROOT)/rtl/common/static_hold_check.sv \
          $(ROOT)/rtl/common/reset_sync.sv $(ROOT)/rtl/common/reset_handshake.sv $(ROOT)/rtl/common/gray_to_binary.sv $(ROOT)/rtl/common/gray_step_check.sv $(ROOT)/rtl/common/async_fifo.sv \
          $(ROOT)/rtl/eth/snapshot_bridge.sv
UNIT   := $(sort $(filter %_pkg.sv,$(wildcard $(ROOT)/rtl/sdram/*.sv))) \
          $(sort $(filter-out %_pkg.sv,$(wildcard $(ROOT)/rtl/sdram/*.sv)))
PRIMITIVES := $(sort $(wildcard $(ROOT)/sim/primitives/*.v))
RTL    := $(COMMON) $(UNIT)
MODEL  := $(ROOT)/tb/sdram_model.sv
BENCH  := $(PRIMITIVES) $(RTL) $(ROOT)/rtl/builder/fragment_buffer.sv $(MODEL)

# the case sequence is one long coroutine, and verilator 5.046 loses a fork's
# join variable when it splits that function, so functions are kept whole
VERILATOR := verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --output-split-cfuncs 0

export TMPDIR := /tmp

.PHONY: test lint sources model verilator mix mix-lags mix-planted mix-stale icarus mutants

# the mix bench and its lags run in the release checks
test: lint sources model verilator

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --timescale 1ns/1ps --top-module sdram_unit lint.vlt $(PRIMITIVES) $(RTL)

# The sources of the sys count snapshot are cleared on the sdr clock, and its
# handshake is kept through an sdr reset. The unit is elaborated, its
# processes turned into flip-flops and flattened, and the named registers are
# checked for asynchronous resets.
SOURCE_REGISTERS := spy_written_held writer.written writer.fragments reader.fragments access.overwrites counts_copy.held
KEPT_REGISTERS   := counts_copy.request counts_copy.acknowledge_sync.q counts_copy.acknowledge_sync.meta

sources:
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/sources.log -p "read_verilog -lib +/ecp5/cells_io.vh; \
	  read_slang --empty-blackboxes --top sdram_unit $$(yosys-config --datdir)/ecp5/cells_bb.v $(RTL); \
	  hierarchy -check -top sdram_unit; proc; flatten; opt_clean; write_json $(BUILD)/sources.json"
	python3 $(ROOT)/tools/check_sync_sources.py $(BUILD)/sources.json --synchronous $(SOURCE_REGISTERS) \
	  --not-reset-by sdram_reset $(KEPT_REGISTERS)

# every check of the sdram model against a command sequence with one violation
model:
	mkdir -p $(BUILD)/model
	$(VERILATOR) --top-module sdram_model_tb -Mdir $(BUILD)/model $(MODEL) sdram_model_tb.sv > $(BUILD)/model.log
	@passed=0; failed=0; \
	while IFS='	' read -r name phrase; do \
	  $(BUILD)/model/Vsdram_model_tb +violation=$$name > $(BUILD)/model_$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "$$phrase" $(BUILD)/model_$$name.log; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "model case $$name: expected '$$phrase'"; tail -n 5 $(BUILD)/model_$$name.log; \
	  fi; \
	done < model_cases.txt; \
	echo "sdram model: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

verilator:
	mkdir -p $(BUILD)/verilator
	$(VERILATOR) --top-module sdram_tb -Mdir $(BUILD)/verilator $(BENCH) sdram_tb.sv > $(BUILD)/verilator.log
	$(BUILD)/verilator/Vsdram_tb | tee $(BUILD)/sdram_tb.log
	grep -q '^sdram: [0-9]* passed, 0 failed' $(BUILD)/sdram_tb.log

# spy writes and readback of the budget from one ring, fails below 70 % or a rate short
MIX_DEFINES :=
mix:
	mkdir -p $(BUILD)/mix
	$(VERILATOR) --top-module sdram_mix_tb -Mdir $(BUILD)/mix $(MIX_DEFINES) $(PRIMITIVES) $(RTL) $(MODEL) sdram_mix_tb.sv > $(BUILD)/mix.log
	$(BUILD)/mix/Vsdram_mix_tb | tee $(BUILD)/sdram_mix.log
	grep -q '^sdram mix: 0 errors' $(BUILD)/sdram_mix.log

# the far window again with the readback 4, 9, 20 and 21 rows behind the
# capture; a lag of a multiple of four rows shares the capture's bank
MIX_LAGS := 2048 4608 10240 10752

mix-lags: mix
	@failed=0; for lag in $(MIX_LAGS); do \
	  $(BUILD)/mix/Vsdram_mix_tb +far_lag=$$lag > $(BUILD)/sdram_mix_lag_$$lag.log 2>&1; \
	  echo "lag $$lag words: $$(grep -h '^  efficiency' $(BUILD)/sdram_mix_lag_$$lag.log | sed -n 2p)"; \
	  grep -q '^sdram mix: 0 errors' $(BUILD)/sdram_mix_lag_$$lag.log || { failed=$$((failed + 1)); grep -h 'below\|error' $(BUILD)/sdram_mix_lag_$$lag.log | head -n 3; }; \
	done; echo "$$failed of $(words $(MIX_LAGS)) lags failed"; [ $$failed -eq 0 ]

# the mix bench on a copy of the controller that leaves four idle cycles
# after every burst; it passes only when the bench reports the efficiency missed
mix-planted:
	rm -rf $(BUILD)/planted && mkdir -p $(BUILD)/planted
	sed "s/COLUMN_GAP = 4'd7;/COLUMN_GAP = 4'd11;/" $(ROOT)/rtl/sdram/sdram_controller.sv > $(BUILD)/planted/sdram_controller.sv
	grep -q "COLUMN_GAP = 4'd11;" $(BUILD)/planted/sdram_controller.sv
	$(VERILATOR) --top-module sdram_mix_tb -Mdir $(BUILD)/planted $(MIX_DEFINES) $(PRIMITIVES) \
	  $(filter-out %/sdram_controller.sv,$(RTL)) $(BUILD)/planted/sdram_controller.sv $(MODEL) sdram_mix_tb.sv > $(BUILD)/planted.log
	! $(BUILD)/planted/Vsdram_mix_tb > $(BUILD)/sdram_mix_planted.log
	grep 'efficiency' $(BUILD)/sdram_mix_planted.log
	grep -q 'near: efficiency .* below' $(BUILD)/sdram_mix_planted.log

# the mix bench on a copy of the aperture port that never counts a spy write
# into its read-ahead; it passes only when the bench reports stale words
mix-stale:
	rm -rf $(BUILD)/stale && mkdir -p $(BUILD)/stale
	sed "s/assign overwritten = check_valid/assign overwritten = 1'b0 \&\& check_valid/" \
	  $(ROOT)/rtl/sdram/aperture_port.sv > $(BUILD)/stale/aperture_port.sv
	grep -q "overwritten = 1'b0 && check_valid" $(BUILD)/stale/aperture_port.sv
	$(VERILATOR) --top-module sdram_mix_tb -Mdir $(BUILD)/stale $(MIX_DEFINES) $(PRIMITIVES) \
	  $(filter-out %/aperture_port.sv,$(RTL)) $(BUILD)/stale/aperture_port.sv $(MODEL) sdram_mix_tb.sv > $(BUILD)/stale.log
	! $(BUILD)/stale/Vsdram_mix_tb > $(BUILD)/sdram_mix_stale.log
	grep 'differ from the capture' $(BUILD)/sdram_mix_stale.log
	grep -q '^readback: [1-9][0-9]* words differ' $(BUILD)/sdram_mix_stale.log

icarus:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/sdram_tb.vvp $(BENCH) sdram_tb.sv
	vvp -n $(BUILD)/sdram_tb.vvp | tee $(BUILD)/sdram_icarus.log
	grep -q '^sdram: [0-9]* passed, 0 failed' $(BUILD)/sdram_icarus.log

mutants:
	python3 $(ROOT)/tools/mutants.py mutants.txt sdram_tb.sv $(BUILD)/mutants $(BENCH)
