TB_BUILD := build/tb

ifndef REFERENCE_BIN
include model/reference/reference.mk
endif

# design and testbench sources; packages go first
TB_RTL := $(sort $(shell find rtl -name '*.sv'))
TB_DESIGN ?= $(filter %_pkg.sv,$(TB_RTL)) $(filter-out %_pkg.sv,$(TB_RTL))
TB_BENCH := tb/rgmii_port.sv tb/host_model.sv tb/link_driver.sv tb/command_driver.sv \
  tb/throttle_monitor.sv tb/sdram_model.sv tb/tb_top.sv
TB_PRIMITIVES := $(sort $(wildcard sim/primitives/*.v))
TB_SOURCES := $(TB_PRIMITIVES) tb/frame_pkg.sv $(TB_DESIGN) $(TB_BENCH)
TB_DEFINES ?=

# verilator compiles its model with -Os by default; -O2 runs the cases about
# 2.7 times faster for a fifth more build time
TB_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -j 2 -CFLAGS -O2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_top $(TB_DEFINES)

# the product's host cores, which the host model runs through DPI with +host_cores
TB_CORES := $(addprefix host/src/,datagram.cpp receiver.cpp register_core.cpp run_file.cpp) tb/host_cores.cpp
TB_CORES_FLAGS := -DTB_HOST_CORES -CFLAGS -I$(CURDIR)/host/include

# the model is kept under a hash of everything that goes into it
TB_KEY := $(shell cat $(TB_SOURCES) tb/host_cores.sv $(TB_CORES) $(wildcard host/include/daq/*.hpp) | sha256sum | cut -c1-16)-$(shell echo '$(TB_VERILATOR_FLAGS) $(TB_CORES_FLAGS)' | sha256sum | cut -c1-8)
TB_MODEL := $(TB_BUILD)/model/$(TB_KEY)/Vtb_top

# the long run is a release check of its own
TB_LONG := long_run
TB_CASES ?= $(filter-out $(TB_LONG),$(basename $(notdir $(wildcard tests/cases/*.scenario))))

.PHONY: tb-model tb-smoke tb-short tb-case tb-cases tb-long tb-sdram tb-selftest tb-icarus

tb-model: $(TB_MODEL)

$(TB_MODEL):
	@mkdir -p $(dir $@)
	verilator $(TB_VERILATOR_FLAGS) $(TB_CORES_FLAGS) -Mdir $(dir $@) -o Vtb_top tb/host_cores.sv $(TB_SOURCES) $(TB_CORES) \
	  > $(dir $@)verilator.log 2>&1 \
	  || { tail -n 40 $(dir $@)verilator.log; rm -f $@; exit 1; }

# one block per case with its wall time, then the closing count; a model that does not build fails every case
# TB_PARALLEL cases run side by side
TB_PARALLEL ?= 1

define tb_run
	@$(MAKE) --no-print-directory -f tests/tb.mk tb-model || { echo "0 passed, $(words $(1)) failed"; exit 1; }
	@mkdir -p $(TB_BUILD)/results
	@rm -f $(foreach name,$(1),$(TB_BUILD)/results/$(name).status)
	@printf '%s\n' $(1) | xargs -P $(TB_PARALLEL) -I CASE sh -c 'start=$$(date +%s); \
	  sh tb/run_case.sh CASE $(TB_MODEL) > $(TB_BUILD)/results/CASE.log 2>&1; \
	  echo $$? $$(( $$(date +%s) - start )) > $(TB_BUILD)/results/CASE.status'
	@passed=0; failed=0; \
	for name in $(1); do \
	  cat $(TB_BUILD)/results/$$name.log; \
	  status=1; seconds=0; \
	  [ -f $(TB_BUILD)/results/$$name.status ] && read status seconds < $(TB_BUILD)/results/$$name.status; \
	  echo "case $$name: $$seconds s wall"; \
	  if [ $$status -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

tb-smoke: reference
	$(call tb_run,smoke)

tb-short: reference
	$(call tb_run,short)

tb-case: reference
	@test -n "$(CASE)" || { echo "usage: make -f tests/tb.mk tb-case CASE=<name>"; exit 1; }
	$(call tb_run,$(CASE))

tb-cases: reference
	$(call tb_run,$(TB_CASES))

# 100 ms of design time
tb-long: export TB_WALL_LIMIT := 14400
tb-long: reference
	$(call tb_run,$(TB_LONG))

TB_SDRAM_CASES := spy_ring_full spy_wrap spy_readback_rate playback_period playback_spy_stop spy_reset_sdr playback_reset_sdr \
  spy_overflow spy_reset_sys playback_reset_sys playback_reset_sys_frame

tb-sdram: reference
	$(call tb_run,$(TB_SDRAM_CASES))

# host model against the device emulator, once clean and once for each planted fault
TB_SELFTEST := $(TB_BUILD)/selftest/Vhost_selftest

$(TB_SELFTEST): tb/frame_pkg.sv tb/rgmii_port.sv tb/host_model.sv tb/device_emulator.sv tb/host_selftest.sv
	@mkdir -p $(dir $@)
	verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module host_selftest \
	  -Mdir $(dir $@) -o Vhost_selftest $^ > $(dir $@)verilator.log 2>&1 || { tail -n 40 $(dir $@)verilator.log; exit 1; }

TB_THROTTLE_SELFTEST := $(TB_BUILD)/selftest/Vthrottle_selftest

$(TB_THROTTLE_SELFTEST): tb/throttle_monitor.sv tb/throttle_selftest.sv
	@mkdir -p $(dir $@)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module throttle_selftest \
	  -Mdir $(dir $@)throttle -o ../Vthrottle_selftest $^ > $(dir $@)throttle.log 2>&1 || { tail -n 40 $(dir $@)throttle.log; exit 1; }

# the throttle monitor passes a throttle within 1 us and fails a late one, one that never shows Busy
# and one that shows Warning four entries early
tb-selftest: $(TB_SELFTEST) $(TB_THROTTLE_SELFTEST) reference
	sh tb/selftest.sh $(TB_SELFTEST)
	$(TB_THROTTLE_SELFTEST) +delay_ns=900
	! $(TB_THROTTLE_SELFTEST) +delay_ns=1100
	! $(TB_THROTTLE_SELFTEST) +never_busy
	! $(TB_THROTTLE_SELFTEST) +warning_at=45

# short four-state run, no unknown control output after reset
TB_ICARUS := $(TB_BUILD)/icarus/tb_top.vvp

$(TB_ICARUS): $(TB_SOURCES)
	@mkdir -p $(dir $@)
	iverilog -g2012 -s tb_top $(TB_DEFINES) -o $@ $(TB_SOURCES)

tb-icarus: $(TB_ICARUS) reference
	@passed=0; failed=0; \
	if TB_WORK=$(TB_BUILD)/icarus/cases sh tb/run_case.sh smoke "vvp -n $(TB_ICARUS)"; then passed=1; else failed=1; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
