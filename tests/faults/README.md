# Planted faults

Continuous integration plants the faults of faults.tsv in copies of the
repository and fails unless the check that each row names fails on its copy.
The rows are drawn by `python3 tools/plant_faults.py draw`, and `make planted`
runs them. The table is committed before it is run.

## Drawing

A draw takes a seed and a number of rows for each part of the design:

    python3 tools/plant_faults.py draw --seed 1 --rtl 3 --constraints 1 --flow 1

The lines drawn from are these:

| Part | Lines |
|---|---|
| RTL | every line of rtl/ on which an RTL operator applies |
| constraints | every LOCATE and IOBUF line of constraints/concentrator.lpf |
| flow | every command of flow/synth.tcl, and the Makefile lines that hold the nextpnr options of `ci-pack` (the DEVICE definition and the nextpnr command) |

`--file PATH` draws only from the lines of one file, and `--target CHECKS`
names the checks of the new rows in place of the part's own (a unit bench
such as `unit-control`, when the file has one that continuous integration
runs):

    python3 tools/plant_faults.py draw --seed 2 --rtl 3 --file rtl/control/throttle.sv --target unit-control

A line is chosen at random from its part, then one of the operators that
apply to it, then one place on the line. A line that is already in the table,
or that its anchor cannot single out, is passed over. Later draws only add
rows, numbered on from the last one.

## Operators

| Operator | Part | Change |
|---|---|---|
| invert-condition | RTL | the condition of an `if` is negated |
| off-by-one | RTL | a compare `<`, `<=`, `>` or `>=` becomes its neighbour (`<` and `<=`, `>` and `>=`) |
| swap-constant | RTL | a sized literal is replaced by its complement within its width, and `'0` and `'1` are exchanged |
| drop-reset-term | RTL | a reset signal is taken out of a condition, or an `if` on a reset alone is never taken |
| stuck-at | RTL | the value assigned on the line is held at `'0` or `'1`, where it is not a literal already |
| move-pin | constraints | a port goes to another ball of the same bank, an unused one where the bank has one |
| change-iostandard | constraints | LVDS becomes LVCMOS25, LVCMOS33 becomes LVCMOS25, LVCMOS25 becomes LVCMOS33 |
| drop-pin | constraints | the LOCATE line of a port is removed |
| device-option | flow | `--85k` becomes `--45k`, `CABGA554` becomes `CABGA381`, or `--speed 7` becomes `--speed 6` |
| drop-constraint-file | flow | `--lpf` is removed from the nextpnr command |
| drop-step | flow | one command of the synthesis script is removed |

The compare, literal and reset operators act on `if` conditions and on the
right-hand sides of single-line assignments, and literals also on parameter
values. Declarations, port connections, loop headers and sensitivity lists
are left alone.

## Table

faults.tsv holds one row per fault, with tab-separated columns:

| Column | Contents |
|---|---|
| id | F01, F02 and on |
| status | `active`, `equivalent` or `removed` |
| operator | one of the operators above |
| file | the file the fault is planted in |
| pattern | a regular expression for the whole line |
| context | the nearest non-blank line above it when drawn |
| operand | the text on the line that changes, unique on the line |
| replacement | what it becomes (empty removes the line or the text) |
| target | the checks that must catch it, run in order until one fails |
| seed | the seed of the draw |
| note | the reason for a status other than active |

The pattern finds the line wherever it is in the file. Where it matches more
than one line, the one whose preceding line holds the context is taken, and
failing that the one with the context within the 12 lines above. When the line
is renamed, moved or rewritten so that the anchor no longer finds it, the
check fails, and the pattern, context, operand and replacement are changed by
hand to plant the same fault on the new text.

A row leaves the table only when its planted copy does not build or its logic
is deleted from the design. It is then kept with status `removed` and the
reason, so that its id is not reused. A fault that its target does not catch
and that is shown to change nothing observable keeps its row with status
`equivalent` and the argument in the note, and a further draw adds a row in
its place. A fault that is not caught and not shown equivalent stays `active`,
and the check keeps failing until a test catches it.

## Targets

| Part | Target |
|---|---|
| RTL | `tb-smoke`, then `tb-short`, or the checks named in the draw |
| constraints | `pins-check`, then `ports-check` |
| flow, Makefile | `ci-pack` |
| flow, synthesis script | `synth`, then `ports-check` and `ci-pack` |

`ci-pack` packs the netlist for the device with the frozen LPF and fails on a
missing or misplaced pin, an unknown package ball or a resource over the
device. It does no timing analysis, so a speed grade changed by the
device-option operator would not be caught by it, and a row of that kind
would stay listed as not caught.

## Check

`make planted` copies every file that git tracks into its own folder under
build/planted, one per row and three for the clean copy, and each copy gets an
empty build folder. Every copy therefore compiles its own reference model and
its own top-level model. An RTL row is run only when its model builds, and its
model key must differ from the clean one, so a model of the unchanged design
can never stand in for a faulty copy. A row whose copy does not build is
reported as such, never as caught. The targets that read the netlist
(`ports-check`, `ci-pack`) start from the clean copy's synthesis output and its
stage key, so synthesis runs again in the copy whenever the fault reaches one
of its inputs.

The clean copy must pass `tb-smoke`, `tb-short`, `pins-check`, `synth`,
`ports-check` and `ci-pack`.

The check fails when any of these holds:

- a row in force is not caught by its target
- its anchor or operand is not found, or its copy does not build
- a copy runs longer than 1,500 s, or a testbench case longer than 900 s
- the clean copy fails a target
- fewer than three RTL rows, one constraint row and one flow row are in force

Copies run side by side up to `PLANTED_CORES` cores (10 by default), an RTL
row counting two because Verilator compiles its model with two jobs. The logs
are build/planted/NAME.log.
