ROOT  := ../../..
BUILD := $(ROOT)/build/link_receiver/unit

RTL := $(ROOT)/rtl/common/sync_bits.sv \
       $(ROOT)/rtl/common/reset_sync.sv $(ROOT)/rtl/common/reset_handshake.sv \
       $(ROOT)/rtl/common/gray_to_binary.sv $(ROOT)/rtl/common/gray_step_check.sv \
       $(ROOT)/rtl/common/async_fifo.sv \
       $(ROOT)/rtl/link/phase_tracker.sv \
       $(ROOT)/rtl/link/deframer.sv \
       $(ROOT)/rtl/link/link_receiver.sv

BENCH := link_receiver_tb.sv

# one scenario a line: name, then plusargs
CASES := cases.txt

# phase step sweep, decoded by the reference model's receiver
MODEL := $(ROOT)/model/reference
SWEEP := $(BUILD)/sweep/phase_sweep

.PHONY: all lint verilator icarus test test-icarus sweep sweep-full short-misses study planted ooc clean

all: lint test

lint:
	verilator --lint-only -Wall --top-module link_receiver $(RTL)

$(BUILD)/verilator/link_receiver_tb: $(RTL) $(BENCH)
	mkdir -p $(BUILD)/verilator
	verilator --binary -j 4 --timing --timescale 1ns/1ps -Wno-fatal -Wno-WIDTH -Wno-UNUSED \
	  --top-module link_receiver_tb -Mdir $(BUILD)/verilator -o link_receiver_tb $(RTL) $(BENCH)

$(BUILD)/icarus/link_receiver_tb.vvp: $(RTL) $(BENCH)
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -o $@ -s link_receiver_tb $(RTL) $(BENCH)

verilator: $(BUILD)/verilator/link_receiver_tb

icarus: $(BUILD)/icarus/link_receiver_tb.vvp

$(SWEEP): phase_sweep.cpp sweep_line.hpp $(MODEL)/receiver.cpp $(MODEL)/common.cpp $(wildcard $(MODEL)/*.hpp)
	mkdir -p $(dir $@)
	g++ -std=c++17 -O2 -Wall -Wextra -I$(MODEL) phase_sweep.cpp $(MODEL)/receiver.cpp $(MODEL)/common.cpp -o $@

test: verilator $(SWEEP)
	./run_cases.sh $(BUILD)/verilator/link_receiver_tb $(CASES) $(BUILD)/verilator
	./run_sweep.sh short $(SWEEP) $(BUILD)/verilator/link_receiver_tb $(BUILD)/sweep/short $(SHORT_MISSES)

sweep: verilator $(SWEEP)
	./run_sweep.sh short $(SWEEP) $(BUILD)/verilator/link_receiver_tb $(BUILD)/sweep/short $(SHORT_MISSES)

# The short sweep fails at points that the receiver cannot yet decide (a
# two-sample step without jitter, runs/phase_steps.md). They are listed in
# SHORT_MISSES, and the sweep passes only while exactly those points fail.
# short-misses writes the list again from a run of the short sweep.
SHORT_MISSES := short_misses.txt

short-misses: verilator $(SWEEP)
	-./run_sweep.sh short $(SWEEP) $(BUILD)/verilator/link_receiver_tb $(BUILD)/sweep/short
	{ echo "# written by make -C tests/unit/link_receiver short-misses: the short sweep's failing required and decidable points"; \
	  grep -E ' (required|decidable)$$' $(BUILD)/sweep/short/misses.txt; } > $(SHORT_MISSES)

sweep-full: verilator $(SWEEP)
	./run_sweep.sh full $(SWEEP) $(BUILD)/verilator/link_receiver_tb $(BUILD)/sweep/full

# Decoders that are given each point's offset, on the full sweep and on its
# required points after 20 and 200 training frames. Outside CI.
STUDY := $(BUILD)/study/tracker_study

$(STUDY): tracker_study.cpp sweep_line.hpp
	mkdir -p $(dir $@)
	g++ -std=c++17 -O2 -Wall -Wextra -pthread tracker_study.cpp -o $@

study: $(STUDY)
	for training in 0 20 200; do \
	  $(STUDY) full --training $$training --threads 4 > $(BUILD)/study/training_$$training.txt || \
	    { tail -5 $(BUILD)/study/training_$$training.txt; exit 1; }; \
	  grep -E '^[0-9]+ points|^ +all|reason|undecided required' $(BUILD)/study/training_$$training.txt; \
	done

test-icarus: icarus
	./run_cases.sh "vvp -n $(BUILD)/icarus/link_receiver_tb.vvp" cases_short.txt $(BUILD)/icarus

clean:
	rm -rf $(BUILD)

# Each planted fault is built from a patched copy of the RTL and must make
# the short case list or the short phase step sweep fail.
PLANTED := $(BUILD)/planted
FAULTS  := false_start stop_erratic short_bit sign_only vote_unmoved resume_centre

planted: $(SWEEP)
	rm -rf $(PLANTED)
	for fault in $(FAULTS); do mkdir -p $(PLANTED)/$$fault && cp $(RTL) $(PLANTED)/$$fault/; done
	sed -i 's/found_state  = hunt_state\[t+3\];/found_state  = hunt_state[t+4];/' $(PLANTED)/false_start/phase_tracker.sv
	sed -i 's/if (ended) trailing = trailing + 2.d1;/if (1) trailing = trailing + 2'"'"'d1;/' $(PLANTED)/stop_erratic/deframer.sv
	sed -i 's/pair = total == 3.d2 \&\& /pair = 1'"'"'b0 \&\& /' $(PLANTED)/short_bit/phase_tracker.sv
	sed -i 's/advance_next\[p\] = moved;/advance_next[p] = {1'"'"'b0, moved[4] | moved[3], moved[2], moved[1] | moved[0], 1'"'"'b0};/' \
	  $(PLANTED)/sign_only/phase_tracker.sv
	sed -i 's/(m == 2 ? moved\[0\] : m == 1 ? moved\[1\] : ~moved\[0\] \& ~moved\[1\])/(m == 0)/' $(PLANTED)/vote_unmoved/phase_tracker.sv
	sed -i 's/(at\[p\] \& moved\[p\] == 2.d0)/at[p]/; s/(at\[p\] \& moved\[p\] == 2.d[12])/1'"'"'b0/' $(PLANTED)/resume_centre/phase_tracker.sv
	for fault in $(FAULTS); do \
	  if cmp -s $(PLANTED)/$$fault/phase_tracker.sv ../../../rtl/link/phase_tracker.sv && \
	     cmp -s $(PLANTED)/$$fault/deframer.sv ../../../rtl/link/deframer.sv; then \
	    echo "planted fault $$fault did not change the RTL"; exit 1; fi; \
	  files=$$(for f in $(notdir $(RTL)); do echo $(PLANTED)/$$fault/$$f; done); \
	  verilator --binary -j 4 --timing --timescale 1ns/1ps -Wno-fatal -Wno-WIDTH -Wno-UNUSED \
	    --top-module link_receiver_tb -Mdir $(PLANTED)/$$fault/obj -o link_receiver_tb $$files $(BENCH) > /dev/null || exit 1; \
	  if ! ./run_cases.sh $(PLANTED)/$$fault/obj/link_receiver_tb cases_short.txt $(PLANTED)/$$fault/logs > $(PLANTED)/$$fault/cases.log; then \
	    echo "planted fault $$fault caught by the short cases: $$(grep -c FAIL $(PLANTED)/$$fault/cases.log) failed"; \
	  elif ! ./run_sweep.sh short $(SWEEP) $(PLANTED)/$$fault/obj/link_receiver_tb $(PLANTED)/$$fault/sweep $(SHORT_MISSES) > $(PLANTED)/$$fault/sweep.log; then \
	    echo "planted fault $$fault caught by the phase step sweep"; \
	  else echo "planted fault $$fault was not caught"; exit 1; fi; \
	done

# out-of-context placement, one nextpnr run a seed
OOC   := $(ROOT)/build/link_receiver/ooc
SEEDS := 1 2

ooc:
	mkdir -p $(OOC)
	TMPDIR=/tmp yosys -q -l $(OOC)/synth.log -p "read_slang $(RTL) --top link_receiver; synth_ecp5 -top link_receiver -json $(OOC)/link_receiver.json; stat"
	for seed in $(SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json $(OOC)/link_receiver.json \
	    --sdc ooc.sdc --seed $$seed --report $(OOC)/report_$$seed.json > $(OOC)/pnr_$$seed.log 2>&1 || exit 1; \
	  grep -E 'Max frequency|TRELLIS_COMB:|TRELLIS_FF:' $(OOC)/pnr_$$seed.log | tail -4; \
	done
