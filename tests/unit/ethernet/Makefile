ROOT  := ../../..
BUILD := $(ROOT)/build/ethernet

RTL := $(ROOT)/rtl/common/daq_pkg.sv $(ROOT)/rtl/control/register_map_pkg.sv $(ROOT)/rtl/eth/ethernet_pkg.sv $(ROOT)/rtl/common/sync_bits.sv $(ROOT)/rtl/common/static_hold_check.sv $(ROOT)/rtl/common/sync_static.sv \
       $(ROOT)/rtl/common/reset_sync.sv $(ROOT)/rtl/common/reset_handshake.sv $(ROOT)/rtl/common/gray_to_binary.sv $(ROOT)/rtl/common/gray_step_check.sv $(ROOT)/rtl/common/async_fifo.sv \
       $(ROOT)/rtl/eth/snapshot_bridge.sv $(ROOT)/rtl/eth/commit_fifo.sv $(ROOT)/rtl/eth/mac_receive.sv \
       $(ROOT)/rtl/eth/mac_transmit.sv $(ROOT)/rtl/eth/packet_receive.sv $(ROOT)/rtl/eth/packet_transmit.sv \
       $(ROOT)/rtl/eth/register_bridge.sv $(ROOT)/rtl/eth/descriptor_table.sv $(ROOT)/rtl/eth/resend_ring.sv $(ROOT)/rtl/eth/datagram_sender.sv \
       $(ROOT)/rtl/eth/ethernet.sv
PINS := $(ROOT)/rtl/eth/rgmii_receive.sv $(ROOT)/rtl/eth/rgmii_transmit.sv
DATA = $(shell yosys-config --datdir)
PRIMITIVES := $(ROOT)/sim/primitives/DP16KD.v $(ROOT)/sim/primitives/DELAYG.v $(ROOT)/sim/primitives/IDDRX1F.v $(ROOT)/sim/primitives/ODDRX1F.v

.PHONY: test lint verilator faults mutants ooc lockstep memories

test: lint verilator

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module ethernet lint.vlt $(PRIMITIVES) $(RTL) $(PINS)
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/ethernet_elaborated.vvp -s ethernet $(PRIMITIVES) $(RTL) $(PINS)

verilator:
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module ethernet_tb -Mdir $(BUILD)/verilator $(PRIMITIVES) $(RTL) $(PINS) ethernet_tb.sv > $(BUILD)/verilator.log
	$(BUILD)/verilator/Vethernet_tb | tee $(BUILD)/ethernet_tb.log
	grep -q '^ethernet: [0-9]* passed, 0 failed' $(BUILD)/ethernet_tb.log

faults:
	sh faults.sh $(BUILD)/verilator/Vethernet_tb

mutants:
	python3 mutants.py mutants.txt $(BUILD)/mutants $(PRIMITIVES) $(RTL) $(PINS)

SEED ?= 1

# the block ram is declared only with its simulation model, so that module is
# read as a black box from the installed cell library
ooc:
	mkdir -p $(BUILD)/ooc
	sed -n '/^module DP16KD/,/^endmodule/p' $(DATA)/ecp5/cells_sim.v > $(BUILD)/ooc/block_ram.v
	TMPDIR=/tmp yosys -q -l $(BUILD)/ooc/yosys.log -p "read_slang --empty-blackboxes --blackboxed-module DP16KD \
	  $(DATA)/ecp5/cells_bb.v $(BUILD)/ooc/block_ram.v $(RTL) out_of_context_pins.sv --top ethernet; \
	  synth_ecp5 -top ethernet -json $(BUILD)/ooc/ethernet.json; tee -o $(BUILD)/ooc/synth_stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --seed $(SEED) --threads 2 \
	  --json $(BUILD)/ooc/ethernet.json --pre-pack ooc_clocks.py \
	  --report $(BUILD)/ooc/report.json --log $(BUILD)/ooc/nextpnr.log

# the sender is compared cycle by cycle with the version the pipeline model
# was checked against, read through the inferred memories of 4a4ef11 without
# output registers, and must differ from a copy with a changed acceptance
REFERENCE := 4a4ef11
SENDER_REFERENCE := e410253
SENDER    := $(ROOT)/rtl/eth/datagram_sender.sv
MEMORIES  := $(ROOT)/sim/primitives/DP16KD.v $(ROOT)/rtl/eth/descriptor_table.sv $(ROOT)/rtl/eth/resend_ring.sv
INFERRED  := $(BUILD)/lockstep/descriptor_table_inferred.sv $(BUILD)/lockstep/resend_ring_inferred.sv
LOCKSTEP  := verilator --binary -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module sender_lockstep_tb

lockstep:
	mkdir -p $(BUILD)/lockstep
	git show $(SENDER_REFERENCE):rtl/eth/datagram_sender.sv | sed -e 's/^module datagram_sender /module datagram_sender_reference /' \
	  -e 's/^  descriptor_table descriptors /  descriptor_table_inferred descriptors /' -e 's/^  resend_ring ring /  resend_ring_inferred ring /' \
	  > $(BUILD)/lockstep/datagram_sender_reference.sv
	git show $(REFERENCE):rtl/eth/descriptor_table.sv | sed 's/^module descriptor_table /module descriptor_table_inferred /' \
	  > $(BUILD)/lockstep/descriptor_table_inferred.sv
	git show $(REFERENCE):rtl/eth/resend_ring.sv | sed 's/^module resend_ring /module resend_ring_inferred /' \
	  > $(BUILD)/lockstep/resend_ring_inferred.sv
	grep -q 'descriptor_table_inferred descriptors' $(BUILD)/lockstep/datagram_sender_reference.sv
	grep -q 'resend_ring_inferred ring' $(BUILD)/lockstep/datagram_sender_reference.sv
	sed 's/ack_taken *<= acknowledge \&\& !offset_far \&\& !offset_zero \&\&/ack_taken <= acknowledge \&\& !offset_far \&\&/' \
	  $(SENDER) > $(BUILD)/lockstep/datagram_sender_altered.sv
	! cmp -s $(SENDER) $(BUILD)/lockstep/datagram_sender_altered.sv
	$(LOCKSTEP) -Mdir $(BUILD)/lockstep/design $(ROOT)/rtl/eth/ethernet_pkg.sv $(MEMORIES) $(INFERRED) \
	  $(SENDER) $(BUILD)/lockstep/datagram_sender_reference.sv sender_lockstep_tb.sv > $(BUILD)/lockstep/design.log
	$(LOCKSTEP) -Mdir $(BUILD)/lockstep/altered $(ROOT)/rtl/eth/ethernet_pkg.sv $(MEMORIES) $(INFERRED) \
	  $(BUILD)/lockstep/datagram_sender_altered.sv $(BUILD)/lockstep/datagram_sender_reference.sv sender_lockstep_tb.sv \
	  > $(BUILD)/lockstep/altered.log
	$(BUILD)/lockstep/design/Vsender_lockstep_tb | tee $(BUILD)/lockstep/design_run.log
	grep -q '^lockstep: 0 mismatches' $(BUILD)/lockstep/design_run.log
	$(BUILD)/lockstep/altered/Vsender_lockstep_tb > $(BUILD)/lockstep/altered_run.log
	grep '^lockstep: ' $(BUILD)/lockstep/altered_run.log
	grep -q '^lockstep: [1-9][0-9]* mismatches' $(BUILD)/lockstep/altered_run.log

# the block ram model is held against the pin mapping of synthesis: the
# inferred memories are synthesized, and their netlists, simulated with the
# model and the installed cell models, must match the behaviour, as must the
# instantiated ring and table; a copy of the model with two address bits
# swapped must fail
MEMORY_CHECK := iverilog -g2012 -DNO_INCLUDES -I$(DATA)/ecp5 -s memory_check_tb

memories:
	mkdir -p $(BUILD)/memories
	git show $(REFERENCE):rtl/eth/descriptor_table.sv | sed 's/^module descriptor_table /module descriptor_table_inferred /' \
	  > $(BUILD)/memories/descriptor_table_inferred.sv
	git show $(REFERENCE):rtl/eth/resend_ring.sv | sed 's/^module resend_ring /module resend_ring_inferred /' \
	  > $(BUILD)/memories/resend_ring_inferred.sv
	sed -n '/^module narrow_memory/,/^endmodule/p' memory_check_tb.sv > $(BUILD)/memories/narrow_memory.sv
	TMPDIR=/tmp yosys -q -l $(BUILD)/memories/yosys.log -p "read_slang $(BUILD)/memories/resend_ring_inferred.sv; \
	  synth_ecp5 -top resend_ring_inferred; rename resend_ring_inferred resend_ring_netlist; \
	  write_verilog -noattr $(BUILD)/memories/ring_netlist.v; design -reset; \
	  read_slang $(BUILD)/memories/narrow_memory.sv; synth_ecp5 -top narrow_memory; \
	  rename narrow_memory narrow_memory_netlist; write_verilog -noattr $(BUILD)/memories/narrow_netlist.v"
	grep -q 'DATA_WIDTH_A(32.d1)' $(BUILD)/memories/ring_netlist.v
	grep -q 'DATA_WIDTH_A(32.d18)' $(BUILD)/memories/narrow_netlist.v
	sed '/^(\* blackbox \*)/,/^endmodule/d' $(DATA)/ecp5/cells_sim.v > $(BUILD)/memories/cells_sim.v
	sed 's/wire \[13:0\] ada = {ADA13, ADA12,/wire [13:0] ada = {ADA12, ADA13,/' $(ROOT)/sim/primitives/DP16KD.v \
	  > $(BUILD)/memories/DP16KD_altered.v
	! cmp -s $(ROOT)/sim/primitives/DP16KD.v $(BUILD)/memories/DP16KD_altered.v
	$(MEMORY_CHECK) -o $(BUILD)/memories/check.vvp $(BUILD)/memories/cells_sim.v $(ROOT)/sim/primitives/DP16KD.v \
	  $(ROOT)/rtl/eth/resend_ring.sv $(ROOT)/rtl/eth/descriptor_table.sv $(BUILD)/memories/resend_ring_inferred.sv \
	  $(BUILD)/memories/descriptor_table_inferred.sv $(BUILD)/memories/ring_netlist.v $(BUILD)/memories/narrow_netlist.v \
	  memory_check_tb.sv
	$(MEMORY_CHECK) -o $(BUILD)/memories/altered.vvp $(BUILD)/memories/cells_sim.v $(BUILD)/memories/DP16KD_altered.v \
	  $(ROOT)/rtl/eth/resend_ring.sv $(ROOT)/rtl/eth/descriptor_table.sv $(BUILD)/memories/resend_ring_inferred.sv \
	  $(BUILD)/memories/descriptor_table_inferred.sv $(BUILD)/memories/ring_netlist.v $(BUILD)/memories/narrow_netlist.v \
	  memory_check_tb.sv
	vvp -n $(BUILD)/memories/check.vvp | tee $(BUILD)/memories/check.log
	grep -q '^memories: [1-9][0-9]* compared, 0 mismatches' $(BUILD)/memories/check.log
	vvp -n $(BUILD)/memories/altered.vvp > $(BUILD)/memories/altered.log
	grep '^memories: ' $(BUILD)/memories/altered.log
	grep -q '^memories: [0-9]* compared, [1-9][0-9]* mismatches' $(BUILD)/memories/altered.log
