GATE_BUILD := build/gate
GATE_JSON ?= build/flow/concentrator.json
GATE_SYNTHESIZED := $(GATE_BUILD)/synthesized.v
GATE_NETLIST := $(GATE_BUILD)/concentrator.v
GATE_CELLS := $(GATE_BUILD)/cells.v
GATE_MODEL := $(GATE_BUILD)/model/Vtb_top
STAGE ?= python3 tools/stage.py

export TMPDIR := /tmp

TB_DEFINES := -DTB_NO_PROBES
include tests/tb.mk

GATE_FLAGS := $(subst -j 2,-j 4,$(TB_VERILATOR_FLAGS))

# a data bit of link 3 ahead of its input fifo
GATE_FAULT ?= links[3].check.entry_data[10]
GATE_FAULT_NETLIST := $(GATE_BUILD)/fault/concentrator.v
GATE_FAULT_MODEL := $(GATE_BUILD)/fault/model/Vtb_top

.PHONY: gate-netlist gate-elaborate gate-model gate-smoke gate-fault

# netlist from the synthesized design
gate-netlist:
	$(MAKE) --no-print-directory synth
	@mkdir -p $(GATE_BUILD)
	$(STAGE) $(GATE_BUILD)/netlist.key --inputs $(GATE_JSON) --outputs $(GATE_SYNTHESIZED) -- \
	  yosys -q -p "read_json $(GATE_JSON); splitnets; write_verilog -noattr $(GATE_SYNTHESIZED)"
	python3 tools/gate_cells.py $(GATE_SYNTHESIZED) sim/primitives $(GATE_CELLS) $(GATE_NETLIST)

# testbench model on a netlist: $(1) netlist, $(2) model directory
define gate_build
	@mkdir -p $(2)
	$(STAGE) $(2)/model.key --inputs $(TB_PRIMITIVES) $(GATE_CELLS) tb/frame_pkg.sv $(1) $(TB_BENCH) --outputs $(2)/Vtb_top -- \
	  sh -c 'verilator $(GATE_FLAGS) -Mdir $(2) -o Vtb_top $(TB_PRIMITIVES) $(GATE_CELLS) tb/frame_pkg.sv $(1) $(TB_BENCH) \
	  > $(2)/verilator.log 2>&1 || { tail -n 40 $(2)/verilator.log; exit 1; }'
endef

# the testbench elaborated on the netlist without the C++ build, for CI
GATE_ELABORATE_FLAGS := --lint-only $(filter-out --binary,$(TB_VERILATOR_FLAGS))

gate-elaborate: gate-netlist
	verilator $(GATE_ELABORATE_FLAGS) $(TB_PRIMITIVES) $(GATE_CELLS) tb/frame_pkg.sv $(GATE_NETLIST) $(TB_BENCH) \
	  > $(GATE_BUILD)/elaborate.log 2>&1 || { tail -n 40 $(GATE_BUILD)/elaborate.log; exit 1; }
	@echo "netlist testbench elaborated"

gate-model: gate-netlist
	$(call gate_build,$(GATE_NETLIST),$(GATE_BUILD)/model)

gate-smoke: gate-model reference
	@sh tools/gate_case.sh $(GATE_MODEL) $(GATE_BUILD)/smoke; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "1 passed, 0 failed"; else echo "0 passed, 1 failed"; fi; \
	  exit $$status

# the smoke case must fail on a copy of the netlist with one inverted lut,
# in the compare or in a testbench check but not by a time-out or a missing file
gate-fault: gate-netlist reference
	@mkdir -p $(dir $(GATE_FAULT_NETLIST))
	python3 tools/gate_fault.py $(GATE_NETLIST) $(GATE_FAULT_NETLIST) '$(GATE_FAULT)'
	$(call gate_build,$(GATE_FAULT_NETLIST),$(GATE_BUILD)/fault/model)
	@sh tools/gate_case.sh $(GATE_FAULT_MODEL) $(GATE_BUILD)/fault/smoke > $(GATE_BUILD)/fault/case.log; status=$$?; \
	  cat $(GATE_BUILD)/fault/case.log; \
	  if [ $$status -ne 0 ] && grep -Eq '^case smoke: failed, (compare|no pass line|simulation exit status)' $(GATE_BUILD)/fault/case.log; then \
	    echo "gate fault: caught"; \
	  else \
	    echo "gate fault: NOT caught"; exit 1; \
	  fi
