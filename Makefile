BUILD   := build/flow
DESIGN  ?= concentrator
TOP     ?= concentrator_top
SEED    ?= 1
RTL     := $(sort $(filter %_pkg.sv,$(shell find rtl -name '*.sv'))) $(sort $(filter-out %_pkg.sv,$(shell find rtl -name '*.sv')))
SOURCES ?= $(RTL)
LPF     := constraints/concentrator.lpf
DEVICE  := --85k --package CABGA554 --speed 7
STAGE   := python3 tools/stage.py

export TMPDIR := /tmp

RUN     := $(BUILD)/$(DESIGN)_seed$(SEED)
NETLIST := $(BUILD)/$(DESIGN).json

.PHONY: all synth pnr pack picture timing-check release-pnr release smoke ooc ooc-sdram pins pins-check primitives test lint lint-slang \
  units unit-receiver unit-checker unit-trigger unit-builder unit-ethernet unit-control unit-counters unit-sdram unit-sdram-mix unit-sdram-mix-lags \
  ci-pack gate-elaborate gate-smoke ports-check docs-check planted crossings-check crossings-known

all: pack

# synthesis
synth:
	@mkdir -p $(BUILD)
	flock $(BUILD)/$(DESIGN).synth.lock $(STAGE) $(BUILD)/$(DESIGN).synth.key --inputs $(SOURCES) flow/synth.tcl --outputs $(NETLIST) -- \
	  env TOP=$(TOP) OUTPUT=$(NETLIST) SOURCES="$(SOURCES)" \
	  yosys -q -l $(BUILD)/$(DESIGN).synth.log -c flow/synth.tcl

# placement and routing
# FLOORPLAN=rams, the default since run 15, holds the Ethernet and SDRAM block
# RAMs beside their pins, FLOORPLAN=strips holds each side's links in its strip
# (doc/floorplan.rst), and an empty FLOORPLAN places freely. The refinement can
# leave a few region cells just outside, so flow/floorplan_check.py moves them
# back before routing.
FLOORPLAN ?= rams
ifneq ($(FLOORPLAN),)
PLACE_SCRIPTS := flow/floorplan.py flow/floorplan_check.py
PLACE_ENV     := env FLOORPLAN=$(FLOORPLAN) FLOORPLAN_REPORT=$(RUN).floorplan.txt FLOORPLAN_UNITS=$(RUN).units.txt
PLACE         := --placer static --pre-place flow/floorplan.py --pre-route flow/floorplan_check.py
REGIONS       := $(RUN).floorplan.txt $(RUN).units.txt
else
PLACE         := --placer static
endif

# Router1 runs without its timing-driven rip-up. At 90 % fill each rip-up
# after a pass with negative slack reopened thousands of arcs, and seeds 2 to
# 4 of run 21 were still rerouting after 80 minutes, while the same
# placements finish without it in about 53 minutes and report their slack.
#
# RAM_TILES=1 runs flow/ram_tiles.py last before routing. It moves
# flip-flops whose reset differs from the write enable of a distributed RAM
# out of the RAM's tile, where both share the tile's two LSR lines, which
# stalled router1's first pass on seeds 2 and 3 of run 23. It is off by
# default, because no seed has yet been routed and checked with it in its
# present form (runs/place_and_route.md, run 24).
RAM_TILES ?=
ifneq ($(RAM_TILES),)
PLACE_SCRIPTS += flow/ram_tiles.py
PLACE         += --pre-route flow/ram_tiles.py
endif

pnr: synth
	$(STAGE) $(RUN).pnr.key --inputs $(NETLIST) $(LPF) $(PLACE_SCRIPTS) --outputs $(RUN).config -- \
	  $(PLACE_ENV) nextpnr-ecp5 $(DEVICE) --json $(NETLIST) --lpf $(LPF) --seed $(SEED) $(PLACE) \
	  --textcfg $(RUN).config --report $(RUN).report.json --placed-svg $(RUN).placed.svg \
	  --log $(RUN).pnr.log --quiet

pack: pnr
	$(STAGE) $(RUN).pack.key --inputs $(RUN).config --outputs $(RUN).bit -- \
	  ecppack --compress --input $(RUN).config --bit $(RUN).bit

picture: pnr
	$(STAGE) $(RUN).picture.key --inputs $(RUN).placed.svg $(REGIONS) --outputs $(RUN).placed.png -- \
	  python3 tools/placement_png.py $(RUN).placed.svg $(RUN).placed.png 512 $(REGIONS)

# routed timing of one seed: clocks, hold and the listed clock crossings
timing-check: pnr
	python3 tools/check_timing.py $(RUN).pnr.log doc/clock_crossings.rst > $(RUN).timing.txt; \
	  status=$$?; \
	  python3 tools/check_io_timing.py doc/interface.rst $(RUN).pnr.log >> $(RUN).timing.txt || status=1; \
	  python3 tools/path_summary.py $(RUN).pnr.log >> $(RUN).timing.txt || status=1; \
	  cat $(RUN).timing.txt; exit $$status

# release runs: four seeds side by side, every one checked and reported
RELEASE_SEEDS ?= 1 2 3 4

# the committed seed and at least one other must pass
release-pnr: synth
	-$(MAKE) -k -j4 $(addprefix release-seed-,$(RELEASE_SEEDS))
	@passed=0; for seed in $(RELEASE_SEEDS); do \
	  file=$(BUILD)/$(DESIGN)_seed$$seed.timing.txt; \
	  if grep -q "^timing check passed" $$file 2>/dev/null && grep -q "^io timing check passed" $$file; then result=passed; passed=$$((passed + 1)); else result=FAILED; fi; \
	  echo "seed $$seed: $$result"; \
	  if [ $$seed = $(SEED) ] && [ $$result != passed ]; then committed=failed; fi; \
	done; \
	test -z "$$committed" -a $$passed -ge 2

# a seed still routing after RELEASE_SEED_MINUTES is stopped and counts as failed,
# so that one stalled router cannot hold the whole release
RELEASE_SEED_MINUTES ?= 120

release-seed-%:
	timeout $(RELEASE_SEED_MINUTES)m $(MAKE) SEED=$* timing-check || { status=$$?; [ $$status = 124 ] && echo "seed $*: stopped after $(RELEASE_SEED_MINUTES) min"; exit $$status; }

# every full-size result from the committed files, outside continuous integration
release:
	sh tools/release.sh

# flow check on the clock and input infrastructure alone
smoke:
	$(MAKE) DESIGN=smoke TOP=smoke_top SOURCES="$(RTL) flow/smoke_top.sv" FLOORPLAN= pack picture

# one unit out of context, FREQ in MHz on every clock
ooc:
	@test -n "$(UNIT)" -a -n "$(FREQ)" || { echo "usage: make ooc UNIT=<module> FREQ=<MHz>"; exit 1; }
	@mkdir -p $(BUILD)
	$(STAGE) $(BUILD)/ooc_$(UNIT).synth.key --inputs $(SOURCES) flow/synth.tcl --outputs $(BUILD)/ooc_$(UNIT).json -- \
	  env TOP=$(UNIT) OUTPUT=$(BUILD)/ooc_$(UNIT).json SOURCES="$(SOURCES)" \
	  yosys -q -l $(BUILD)/ooc_$(UNIT).synth.log -c flow/synth.tcl
	$(STAGE) $(BUILD)/ooc_$(UNIT)_$(FREQ).pnr.key --inputs $(BUILD)/ooc_$(UNIT).json $(OOC_CLOCKS) --outputs $(BUILD)/ooc_$(UNIT)_$(FREQ).report.json -- \
	  nextpnr-ecp5 $(DEVICE) --json $(BUILD)/ooc_$(UNIT).json --out-of-context --freq $(FREQ) --seed $(SEED) \
	  $(if $(OOC_CLOCKS),--pre-pack $(OOC_CLOCKS)) \
	  --report $(BUILD)/ooc_$(UNIT)_$(FREQ).report.json --log $(BUILD)/ooc_$(UNIT)_$(FREQ).pnr.log --quiet

# the sdram unit with its pin cells replaced by fabric registers, a clock each
ooc-sdram:
	$(MAKE) ooc UNIT=sdram_unit FREQ=133 OOC_CLOCKS=flow/sdram_ooc_clocks.py \
	  SOURCES="$(filter-out rtl/sdram/sdram_pins.sv,$(RTL)) flow/sdram_out_of_context_pins.sv"

# board map
pins:
	python3 tools/make_pins.py

pins-check:
	python3 tools/make_pins.py --check

# primitive models
PRIMITIVE_SOURCES := $(sort $(wildcard sim/primitives/*.v)) sim/primitives/primitives_tb.sv \
  rtl/common/reset_sync.sv rtl/common/sync_bits.sv rtl/top/edge_clock_start.sv rtl/top/clocks.sv rtl/top/link_inputs.sv

primitives:
	@mkdir -p $(BUILD)/sim
	iverilog -g2012 -s primitives_tb -o $(BUILD)/sim/primitives.vvp $(PRIMITIVE_SOURCES)
	vvp -n $(BUILD)/sim/primitives.vvp
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module primitives_tb -Mdir $(BUILD)/sim/verilator $(PRIMITIVE_SOURCES) > $(BUILD)/sim/verilator.log
	$(BUILD)/sim/verilator/Vprimitives_tb


# checks run by continuous integration
include model/reference/reference.mk
include tests/tb.mk
include model/model.mk
include host/host.mk

CI_CHECKS := lint lint-slang crossings-check docs-check pins-check primitives reference-test tb-selftest host-registers-check host-test host-loopback-short \
  unit-control
CI_CASES := tb-smoke tb-short
CI_CHAIN := synth ports-check ci-pack
CI_ICARUS := tb-icarus

# the unit testbenches in three chains of about six minutes of processor time each
CI_UNITS_BUILDER := unit-builder unit-receiver unit-checker
CI_UNITS_COUNTERS := unit-counters unit-trigger
CI_UNITS_NETWORK := unit-ethernet unit-sdram

# The reference model is built once ahead, because the foreground and the
# testbench chains would otherwise compile it side by side. A failure there
# shows again in reference-test.
test:
	-$(MAKE) --no-print-directory -j4 reference
	bash tools/run_checks.sh $(CI_CHECKS) -- $(CI_CASES) -- $(CI_CHAIN) -- planted -- $(CI_ICARUS) \
	  -- $(CI_UNITS_BUILDER) -- $(CI_UNITS_COUNTERS) -- $(CI_UNITS_NETWORK)

LINT_SOURCES := flow/lint.vlt $(RTL) $(sort $(wildcard sim/primitives/*.v))

lint:
	verilator --lint-only -Wall --timescale 1ns/1ps --top-module $(TOP) $(LINT_SOURCES)

lint-slang:
	@mkdir -p $(BUILD)
	sed -n '/^module DP16KD/,/^endmodule/p' $$(yosys-config --datdir)/ecp5/cells_sim.v > $(BUILD)/dp16kd.v
	yosys -q -p "read_verilog -lib +/ecp5/cells_io.vh; read_slang --empty-blackboxes --top $(TOP) $$(yosys-config --datdir)/ecp5/cells_bb.v $(BUILD)/dp16kd.v $(RTL); hierarchy -check"

docs-check:
	python3 tools/check_docs.py doc/*.rst

# every row of the fault table in its own copy; an RTL row takes two cores,
# and six leave the other chains theirs in CI
PLANTED_CORES ?= 6

planted:
	python3 tools/plant_faults.py check --cores $(PLANTED_CORES)

units: unit-receiver unit-checker unit-trigger unit-builder unit-ethernet unit-control unit-counters unit-sdram

unit-receiver:
	$(MAKE) -C tests/unit/link_receiver lint test
unit-checker:
	$(MAKE) -C tests/unit/link_checker test
unit-trigger:
	$(MAKE) -C tests/unit/trigger_decoder test
unit-builder:
	$(MAKE) -C tests/unit/event_builder test
unit-ethernet:
	$(MAKE) -C tests/unit/ethernet test
unit-control:
	$(MAKE) -C tests/unit/control test
unit-counters:
	$(MAKE) -C tests/unit/counters test
unit-sdram:
	$(MAKE) -C tests/unit/sdram test

# spy writes plus readback of the budget against the specification's 70 %
unit-sdram-mix:
	$(MAKE) -C tests/unit/sdram mix

# the far window at four lags of the readback behind the capture
unit-sdram-mix-lags:
	$(MAKE) -C tests/unit/sdram mix-lags

# reset crossings and synchronizer sources on the flattened elaboration of
# the whole design (doc/clock_crossings.rst), after the checks' own cases
CROSSINGS := build/crossings
CROSSING_CLOCKS := osc=oscillator_clock eclk_l=edge_clock_left eclk_r=edge_clock_right \
  sclk_l=sample_clock_left sclk_r=sample_clock_right trk_l=track_clock_left trk_r=track_clock_right \
  sys=system_clock mach=machine_clock eth=ethernet_clock eth90=ethernet_clock_shifted sdr=sdram_clock rx=rgmii_rxc
CROSSING_RESETS := osc=oscillator_reset sclk_l=sample_reset_left sclk_r=sample_reset_right \
  trk_l=track_reset_left trk_r=track_reset_right sys=system_reset mach=machine_reset eth=ethernet_reset \
  rx=network.receive_reset sdr=sdram_reset

crossings-check:
	$(MAKE) -C tests/unit/crossings test
	@mkdir -p $(CROSSINGS)
	awk '/^module DP16KD/ { print "(* blackbox *)"; copy = 1 } copy { print } copy && /^endmodule/ { copy = 0 }' \
	  $$(yosys-config --datdir)/ecp5/cells_sim.v > $(CROSSINGS)/dp16kd.v
	yosys -q -l $(CROSSINGS)/elaborate.log -p "read_verilog -lib +/ecp5/cells_io.vh; \
	  read_slang --empty-blackboxes --top $(TOP) $$(yosys-config --datdir)/ecp5/cells_bb.v $(CROSSINGS)/dp16kd.v $(RTL); \
	  hierarchy -check -top $(TOP); proc; flatten; opt_clean; opt_dff; opt_clean; write_json $(CROSSINGS)/$(TOP).json"
	python3 tools/check_crossings.py $(CROSSINGS)/$(TOP).json $(addprefix --clock ,$(CROSSING_CLOCKS)) \
	  $(addprefix --domain-reset ,$(CROSSING_RESETS)) --power-on clock_generation.power_good \
	  --allow tools/crossings_allowed.tsv --known tools/crossings_known.tsv $(CROSSINGS_WRITE) > $(CROSSINGS)/report.txt; \
	  status=$$?; grep -v '^reset crossing: \|^listed reset crossing: \|^synchronizer source: ' $(CROSSINGS)/report.txt; \
	  echo "every finding: $(CROSSINGS)/report.txt"; exit $$status

# writes tools/crossings_known.tsv again from the present findings
crossings-known:
	$(MAKE) crossings-check CROSSINGS_WRITE="--write-known tools/crossings_known.tsv" || true

# every top-level port has a pin and an I/O standard in the frozen map
ports-check: synth
	python3 tools/check_ports.py $(NETLIST) $(LPF)

# packing for the device with the frozen constraints, and its utilization
ci-pack: synth
	rm -f $(BUILD)/ci.pack.log $(BUILD)/ci.pack.json
	nextpnr-ecp5 $(DEVICE) --json $(NETLIST) --lpf $(LPF) --pack-only \
	  --report $(BUILD)/ci.pack.json --log $(BUILD)/ci.pack.log --quiet
	python3 tools/check_utilization.py $(BUILD)/ci.pack.log $(BUILD)/ci.pack.json

# the netlist testbench, elaborated in CI and built and run at a release
gate-elaborate gate-smoke:
	$(MAKE) --no-print-directory -f tests/gate.mk $@
