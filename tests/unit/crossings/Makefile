ROOT  := ../../..
BUILD := $(ROOT)/build/crossings/cases

COMMON := $(ROOT)/rtl/common/reset_sync.sv $(ROOT)/rtl/common/sync_bits.sv
DESIGNS := reset_good reset_bad power_on source_good source_bad unknown_cell

.PHONY: test

# every case of cases.txt must end as its row expects: a pass, or a failure
# that prints the phrase
test: $(addprefix $(BUILD)/,$(addsuffix .json,$(DESIGNS)))
	@passed=0; failed=0; \
	while IFS='	' read -r name design arguments phrase; do \
	  python3 $(ROOT)/tools/check_crossings.py $(BUILD)/$$design.json $$arguments > $(BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ -z "$$phrase" ] && [ $$status -eq 0 ]; then result=pass; \
	  elif [ -n "$$phrase" ] && [ $$status -eq 1 ] && grep -qF "$$phrase" $(BUILD)/$$name.log; then result=pass; \
	  else result=FAIL; fi; \
	  if [ $$result = pass ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "crossing case $$name: exit $$status, expected '$${phrase:-a pass}'"; tail -n 5 $(BUILD)/$$name.log; fi; \
	done < cases.txt; \
	echo "crossing cases: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

$(BUILD)/%.json: %.sv $(COMMON)
	@mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/$*.elaborate.log -p "read_slang --top $* $(COMMON) $<; \
	  hierarchy -check -top $*; proc; flatten; opt_clean; opt_dff; opt_clean; write_json $@"
