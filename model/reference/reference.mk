REFERENCE_SOURCE := model/reference
REFERENCE_BUILD := build/reference
REFERENCE_BIN := $(REFERENCE_BUILD)/bin
REFERENCE_CXX ?= g++
REFERENCE_FLAGS := -std=c++17 -O2 -Wall -Wextra -I$(REFERENCE_SOURCE)

REFERENCE_LIBRARY := common receiver checker trigger builder observation stream spy registers
REFERENCE_OBJECTS := $(REFERENCE_LIBRARY:%=$(REFERENCE_BUILD)/obj/%.o)
REFERENCE_HEADERS := $(wildcard $(REFERENCE_SOURCE)/*.hpp)
REFERENCE_TOOLS := stimulus reference compare unit_test

REFERENCE_CASES := $(basename $(notdir $(wildcard tests/cases/*.scenario)))

.PHONY: reference reference-test reference-cases reference-check reference-clean
.SECONDARY:
.DELETE_ON_ERROR:

reference: $(REFERENCE_TOOLS:%=$(REFERENCE_BIN)/%)

$(REFERENCE_BUILD)/obj/%.o: $(REFERENCE_SOURCE)/%.cpp $(REFERENCE_HEADERS)
	@mkdir -p $(dir $@)
	$(REFERENCE_CXX) $(REFERENCE_FLAGS) -c $< -o $@

$(REFERENCE_BIN)/%: $(REFERENCE_BUILD)/obj/%.o $(REFERENCE_OBJECTS)
	@mkdir -p $(dir $@)
	$(REFERENCE_CXX) $(REFERENCE_FLAGS) $^ -o $@

reference-test: $(REFERENCE_BIN)/unit_test
	$(REFERENCE_BIN)/unit_test $(REFERENCE_SOURCE)/../../rtl/common/daq_pkg.sv

# Stimulus and prediction of every scenario. A sclk or trk reset in flight is predicted only from the resets that
# the case's own simulation records (tb/run_case.sh), so those cases get their stimulus here and are checked by
# the testbench. The list must name exactly the scenarios with such a reset.
REFERENCE_OBSERVED := short reset_sclk_l_inflight reset_sclk_r_inflight reset_trk_l_inflight reset_trk_r_inflight \
  reset_trk_r_busy reset_trk_l_copy reset_trk_r_copy
REFERENCE_PREDICTED := $(filter-out $(REFERENCE_OBSERVED),$(REFERENCE_CASES))

reference-cases: $(REFERENCE_PREDICTED:%=$(REFERENCE_BUILD)/cases/%/prediction.txt) \
  $(REFERENCE_OBSERVED:%=$(REFERENCE_BUILD)/cases/%/trigger.txt)
	@found=$$(grep -l '^reset \(sclk_l\|sclk_r\|trk_l\|trk_r\) .*inflight' tests/cases/*.scenario \
	  | sed 's|.*/||; s|\.scenario$$||' | sort | tr '\n' ' '); \
	named=$$(printf '%s\n' $(REFERENCE_OBSERVED) | sort | tr '\n' ' '); \
	if [ "$$found" != "$$named" ]; then \
	  echo "reference-cases: scenarios with a sclk or trk reset in flight are $$found, the list names $$named"; \
	  exit 1; \
	fi
	@echo "reference-cases: $(words $(REFERENCE_PREDICTED)) scenarios predicted; predicted only from the resets" \
	  "that their simulation observes, and checked there: $(REFERENCE_OBSERVED)"

$(REFERENCE_BUILD)/cases/%/trigger.txt: tests/cases/%.scenario $(REFERENCE_BIN)/stimulus
	@mkdir -p $(dir $@)
	$(REFERENCE_BIN)/stimulus $< $(dir $@)

# with the case's plusargs, which set the machine clock period and the host's losses
$(REFERENCE_BUILD)/cases/%/prediction.txt: $(REFERENCE_BUILD)/cases/%/trigger.txt $(REFERENCE_BIN)/reference
	$(REFERENCE_BIN)/reference --input $(dir $@) --output $(dir $@) $(if $(wildcard tests/cases/$*.tb),--bench tests/cases/$*.tb)

reference-clean:
	rm -rf $(REFERENCE_BUILD)

# the compare tool passes a realized prediction and fails on one corrupted word, likewise for a spy readback,
# it passes the low ends of the predicted counters but fails one missing or doubled global counter, and it
# passes played fragments exactly one period apart and fails one that starts 1.5 us early; the generator
# refuses a trigger inside a clock stop, and the model a reset that meets traffic it cannot place and a
# builder setting written during a burst; a mode 2 capture read back with its enable set fails a readback
# that holds one fragment more than SPY_COUNT; the intact check passes the realized prediction of a clean
# stream and fails one changed word; the trigger fifo holds 256 entries, so trigger_fifo_depth loses 13 of its
# triggers and warns at 256; a register log with a setting read back unmasked, FULL_EVENTS
# read back clamped at 14, a count read after the stream off by one or a register without a rule fails
# short's trk_r reset in flight is predicted only from the resets that a simulation saw, so the compare checks
# take dr6_rate, which the model predicts from its stimulus alone
COMPARE_CHECK := $(REFERENCE_BUILD)/cases/dr6_rate
SPY_CHECK := $(REFERENCE_BUILD)/cases/spy_ring_full
PLAYBACK_CHECK := $(REFERENCE_BUILD)/cases/playback_period
MODE_STOP_CHECK := $(REFERENCE_BUILD)/cases/guide_spy
INTACT_CHECK := $(REFERENCE_BUILD)/cases/intact
DEPTH_CHECK := $(REFERENCE_BUILD)/cases/trigger_fifo_depth

reference-check: $(COMPARE_CHECK)/prediction.txt $(SPY_CHECK)/prediction.txt $(PLAYBACK_CHECK)/prediction.txt \
  $(MODE_STOP_CHECK)/prediction.txt $(DEPTH_CHECK)/prediction.txt $(REFERENCE_BIN)/compare
	$(REFERENCE_BIN)/compare --realize $< > $(COMPARE_CHECK)/clean.log
	$(REFERENCE_BIN)/compare $< $(COMPARE_CHECK)/clean.log
	awk 'NR == 120 { $$20 = "4000002a" } { print }' $(COMPARE_CHECK)/clean.log > $(COMPARE_CHECK)/corrupt.log
	! $(REFERENCE_BIN)/compare $< $(COMPARE_CHECK)/corrupt.log
	cd $(COMPARE_CHECK) && awk '{ sub(/-[0-9]+$$/, "", $$3); print }' counters.txt > counters.log \
	  && grep -v '^global fragments' counters.log > missing.log \
	  && awk '$$1 == "global" && $$2 == "fragments" { $$3 = 2 * $$3 } { print }' counters.log > doubled.log
	$(REFERENCE_BIN)/compare $< $(COMPARE_CHECK)/clean.log $(COMPARE_CHECK)/counters.txt $(COMPARE_CHECK)/counters.log
	! $(REFERENCE_BIN)/compare $< $(COMPARE_CHECK)/clean.log $(COMPARE_CHECK)/counters.txt $(COMPARE_CHECK)/missing.log
	! $(REFERENCE_BIN)/compare $< $(COMPARE_CHECK)/clean.log $(COMPARE_CHECK)/counters.txt $(COMPARE_CHECK)/doubled.log
	printf '%s\n' 'origin 1000000.0' 'reply 1 1 0000 48444151 0.0 2000.0' 'reply 2 2 0010 00100300 2000.0 4000.0' \
	  'reply 3 1 0010 00000300 4000.0 6000.0' 'reply 4 1 0036 00000000 6000.0 8000.0' \
	  'reply 5 2 0036 00000020 8000.0 10000.0' 'reply 6 1 0036 00000020 10000.0 12000.0' \
	  'reply 7 1 0018 00000000 12000.0 14000.0' \
	  'reply 8 1 0053 000003e8 31000000.0 31002000.0' > $(COMPARE_CHECK)/registers.log
	sed 's/^reply 3 1 0010 00000300/reply 3 1 0010 00100300/' $(COMPARE_CHECK)/registers.log > $(COMPARE_CHECK)/unmasked.log
	sed 's/^reply 6 1 0036 00000020/reply 6 1 0036 0000000e/' $(COMPARE_CHECK)/registers.log > $(COMPARE_CHECK)/clamped.log
	sed 's/^reply 8 1 0053 000003e8/reply 8 1 0053 000003e9/' $(COMPARE_CHECK)/registers.log > $(COMPARE_CHECK)/count.log
	sed 's/^reply 4 1 0036/reply 4 1 0007/' $(COMPARE_CHECK)/registers.log > $(COMPARE_CHECK)/unknown.log
	mkdir -p $(COMPARE_CHECK)/registers $(COMPARE_CHECK)/unknown
	$(REFERENCE_BIN)/reference --input $(COMPARE_CHECK) --output $(COMPARE_CHECK)/registers --registers $(COMPARE_CHECK)/registers.log
	$(REFERENCE_BIN)/compare --registers $(COMPARE_CHECK)/registers/register_prediction.txt $(COMPARE_CHECK)/registers.log
	! $(REFERENCE_BIN)/compare --registers $(COMPARE_CHECK)/registers/register_prediction.txt $(COMPARE_CHECK)/unmasked.log
	! $(REFERENCE_BIN)/compare --registers $(COMPARE_CHECK)/registers/register_prediction.txt $(COMPARE_CHECK)/clamped.log
	! $(REFERENCE_BIN)/compare --registers $(COMPARE_CHECK)/registers/register_prediction.txt $(COMPARE_CHECK)/count.log
	! $(REFERENCE_BIN)/reference --input $(COMPARE_CHECK) --output $(COMPARE_CHECK)/unknown --registers $(COMPARE_CHECK)/unknown.log
	$(REFERENCE_BIN)/compare --realize-spy $(SPY_CHECK)/spy_prediction.txt > $(SPY_CHECK)/clean_spy.log
	$(REFERENCE_BIN)/compare --spy $(SPY_CHECK)/spy_prediction.txt $(SPY_CHECK)/clean_spy.log
	awk 'NR == 100 { $$2 = "4000002a" } { print }' $(SPY_CHECK)/clean_spy.log > $(SPY_CHECK)/corrupt_spy.log
	! $(REFERENCE_BIN)/compare --spy $(SPY_CHECK)/spy_prediction.txt $(SPY_CHECK)/corrupt_spy.log
	awk 'BEGIN { time = 0 } { start[$$1] = time; time += $$4; start[$$2] = time } \
	  END { for (s in start) printf "%d %d %d\n", s, start[s], start[s] + 6736 }' \
	  $(PLAYBACK_CHECK)/spacing.txt > $(PLAYBACK_CHECK)/clean_times.log
	$(REFERENCE_BIN)/compare --spacing $(PLAYBACK_CHECK)/spacing.txt $(PLAYBACK_CHECK)/clean_times.log
	awk 'NR == FNR { if (FNR == 1) late = $$2; next } $$1 == late { $$2 -= 1500 } { print }' \
	  $(PLAYBACK_CHECK)/spacing.txt $(PLAYBACK_CHECK)/clean_times.log > $(PLAYBACK_CHECK)/early_times.log
	! $(REFERENCE_BIN)/compare --spacing $(PLAYBACK_CHECK)/spacing.txt $(PLAYBACK_CHECK)/early_times.log
	mkdir -p $(REFERENCE_BUILD)/cases/bad_stop $(REFERENCE_BUILD)/cases/bad_reset
	printf 'idle 5\nclock_stop 10\nperiodic 2 1\nlink all words 2\n' > $(REFERENCE_BUILD)/cases/bad_stop.scenario
	! $(REFERENCE_BIN)/stimulus $(REFERENCE_BUILD)/cases/bad_stop.scenario $(REFERENCE_BUILD)/cases/bad_stop
	printf 'idle 5\nperiodic 4 2\nreset sclk_l\nidle 20\nlink all words 4 latency 0-1\n' > $(REFERENCE_BUILD)/cases/bad_reset.scenario
	$(REFERENCE_BIN)/stimulus $(REFERENCE_BUILD)/cases/bad_reset.scenario $(REFERENCE_BUILD)/cases/bad_reset
	! $(REFERENCE_BIN)/reference --input $(REFERENCE_BUILD)/cases/bad_reset --output $(REFERENCE_BUILD)/cases/bad_reset
	mkdir -p $(REFERENCE_BUILD)/cases/bad_setting
	printf 'idle 5\nperiodic 4 2\nwrite LINK_ENABLE 0xfffffffe\nperiodic 4 2\nidle 20\nlink all words 4 latency 0-1\n' \
	  > $(REFERENCE_BUILD)/cases/bad_setting.scenario
	$(REFERENCE_BIN)/stimulus $(REFERENCE_BUILD)/cases/bad_setting.scenario $(REFERENCE_BUILD)/cases/bad_setting
	! $(REFERENCE_BIN)/reference --input $(REFERENCE_BUILD)/cases/bad_setting --output $(REFERENCE_BUILD)/cases/bad_setting
	mkdir -p $(INTACT_CHECK)
	printf 'intact\nidle 5\nbroadcast bunch_reset\nbroadcast event_reset\nidle 5\nperiodic 4 20\nlink all words 6-13 zero_byte pause 0.3 1-3\n' \
	  > $(INTACT_CHECK).scenario
	$(REFERENCE_BIN)/stimulus $(INTACT_CHECK).scenario $(INTACT_CHECK)
	$(REFERENCE_BIN)/reference --input $(INTACT_CHECK) --output $(INTACT_CHECK)
	$(REFERENCE_BIN)/compare --realize $(INTACT_CHECK)/prediction.txt > $(INTACT_CHECK)/clean.log
	$(REFERENCE_BIN)/compare --intact $(INTACT_CHECK)/sent.txt $(INTACT_CHECK)/clean.log
	awk 'NR == 1 { $$6 = "40aa00ab" } { print }' $(INTACT_CHECK)/clean.log > $(INTACT_CHECK)/changed.log
	! $(REFERENCE_BIN)/compare --intact $(INTACT_CHECK)/sent.txt $(INTACT_CHECK)/changed.log
	grep -qx 'global triggers_lost 13' $(DEPTH_CHECK)/counters.txt
	head -n 1 $(DEPTH_CHECK)/prediction.txt | grep -q ' d2000000:value=256-256 '
	$(REFERENCE_BIN)/compare --realize-spy $(MODE_STOP_CHECK)/spy_prediction.txt > $(MODE_STOP_CHECK)/clean_spy.log
	$(REFERENCE_BIN)/compare --spy $(MODE_STOP_CHECK)/spy_prediction.txt $(MODE_STOP_CHECK)/clean_spy.log
	awk 'NR == FNR { if ($$2 ~ /^f/) last = FNR; next } FNR == last + 1 { $$2 = "e0000009" } { print }' \
	  $(MODE_STOP_CHECK)/clean_spy.log $(MODE_STOP_CHECK)/clean_spy.log > $(MODE_STOP_CHECK)/long_spy.log
	! $(REFERENCE_BIN)/compare --spy $(MODE_STOP_CHECK)/spy_prediction.txt $(MODE_STOP_CHECK)/long_spy.log
