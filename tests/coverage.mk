# line coverage of the RTL over the top-level cases, a release check
TB_DEFINES := --coverage-line
include tests/tb.mk

COVERAGE_BUILD := build/coverage
COVERAGE_CASES ?= $(TB_CASES)
COVERAGE_JOBS ?= 4

.PHONY: tb-coverage

# a case that fails still gives its coverage, and is reported by its own line
tb-coverage: reference $(TB_MODEL)
	@rm -rf $(COVERAGE_BUILD) && mkdir -p $(COVERAGE_BUILD)
	@echo $(COVERAGE_CASES) | tr ' ' '\n' | xargs -P $(COVERAGE_JOBS) -I NAME \
	  sh -c "TB_WORK=$(COVERAGE_BUILD)/cases sh tb/run_case.sh NAME $(TB_MODEL) +verilator+coverage+file+$(COVERAGE_BUILD)/NAME.dat > $(COVERAGE_BUILD)/NAME.log 2>&1; tail -n 1 $(COVERAGE_BUILD)/NAME.log"
	python3 tools/line_coverage.py $(COVERAGE_BUILD)/*.dat --prefix rtl/ --target 90 > $(COVERAGE_BUILD)/summary.txt; \
	  status=$$?; cat $(COVERAGE_BUILD)/summary.txt; exit $$status
