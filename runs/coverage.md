# Line coverage

`make -f tests/coverage.mk tb-coverage` builds the top-level testbench with
Verilator's line coverage, runs every case of tests/cases with it and adds
the points of rtl/ with tools/line_coverage.py. A point is one line or branch
block that Verilator instruments, so the count is of blocks, not of text
lines. The check fails below 90 %.

The smoke case alone reached 86.9 % on commit a084aa7 and failed the check,
which shows it failing on a short input. On commit f661dcd all 32 cases ran
three at a time in 36 min, each passed, and together they reach 95.4 %:

    95.4 %   1247 of  1307  all, target 90 %

The files below 90 %:

| File | Points hit | Share |
|---|---|---|
| rtl/control/registers.sv | 41 of 59 | 69.5 % |
| rtl/eth/mac_receive.sv | 19 of 24 | 79.2 % |
| rtl/counters/side_scanner.sv | 21 of 25 | 84.0 % |
| rtl/sdram/sdram_unit.sv | 40 of 46 | 87.0 % |

The missed points were not analysed one by one. The coverage of the unit
testbenches is not added in.

## Release run on commit 8e3383f

The release run took 63 cases three at a time in 60 min beside the other
release groups and reached 96.5 %:

    96.5 %   1284 of  1331  all, target 90 %

`tools/line_coverage.py` now lists every point never reached under its unit
folder. runs/release.md groups those 47 points by unit, each with its
reason.
