# Throttle consecutive-event rule

The review of the consecutive-event rule found two faults in the throttle
of release 1.0 (doc/design_review.rst, R4-1 and R4-3). The run count
advanced on fragment trailers, which stop when the host stops the builder,
and it was zeroed only by a trailer written while F was low, so the rule
could act after one event and a dip between trailers did not end a run.

## Fix

An event now counts when its trigger FIFO entry becomes visible on sys.
The throttle takes the step of the occupancy that sys sees and adds back
the pop of the cycle before, which is exactly the advance of the write
pointer on sys, and delays it by two cycles to meet the F formed from the
input FIFO occupancies of the same cycle. The run count is zeroed in every
sys cycle with F below FULL_LINKS_SET, during a flush and by a sys reset,
and the almost-full flag is set in the cycle of the FULL_EVENTS-th event.
FULL_EVENTS holds 0 to 14 and a larger write stores 14 (specification,
Throttle, Consecutive events).

| | Release 1.0 | Now |
|---|---|---|
| event counted at | fragment trailer written | trigger FIFO entry visible on sys |
| flag set at | FULL_EVENTS - 1 trailers with F high | the FULL_EVENTS-th event with F high |
| run zeroed by | a trailer written with F low, a flush | any sys cycle with F low, a flush, a sys reset |
| FULL_EVENTS 0 and 1 | flag follows F at once | 0 follows F at once, 1 waits for one event |
| FULL_EVENTS range | 0 to 255 | 0 to 14, a larger write stores 14 |
| event to the pins | | 5 sys cycles after the entry shows on sys |

## Runs

The RTL, unit bench and planted-fault rows are those of commit 207e6d3. The
top-level cases ran on commit 2dba0ce, and throttle_runs and
throttle_host_stop passed again on commit c4c3eb4, which changes one message
of the throttle monitor. Commit 8e916f8 after it only leaves the monitor
disabled in a build without design probes, which no case here uses. Times
are wall-clock on the shared machine with two to four jobs of this change
side by side.

| Check | Command | Result |
|---|---|---|
| Verilator lint | `make lint` | pass |
| slang | `make lint-slang` | pass |
| documents | `make docs-check` | 10 documents, 0 with errors |
| control unit bench | `make unit-control` (lint, Verilator, Icarus) | all cases pass in both simulators |
| unit mutants | `make -C tests/unit/control mutants` | 34 of 34 caught |
| throttle monitor selftest | `build/tb/selftest/Vthrottle_selftest` with `+delay_ns=900`, `+delay_ns=1100`, `+never_busy`, `+warning_at=45` | passes, fails, fails, fails, as required |
| new cases | `make -f tests/tb.mk tb-case CASE=...` | throttle_runs pass (435 s), throttle_host_stop pass (312 s) |
| earlier cases | same | smoke (50 s), short (568 s), dr4_burst (234 s), dr10_slow_host (368 s) and guide_throttle (44 s) pass, 7 passed, 0 failed with the two new cases |
| planted faults F06 to F08 | `python3 tools/plant_faults.py check --rows F06 F07 F08 --cores 2` | 3 of 3 caught by unit-control, clean copy passes, 1,922 s |
| model | `reference-test`, `reference-check`, and the prediction of every scenario before and after the model change | 164 unit tests pass, check passes, 65 scenarios byte for byte the same |

The unit bench measures the event that completes a run at the pins:

    case one event with an almost-full link
      trigger fifo write to warning at the pins: 119.0 ns, 5 sys cycles after sys saw the entry   (Verilator)
      trigger fifo write to warning at the pins: 127.2 ns, 5 sys cycles after sys saw the entry   (Icarus)

In throttle_host_stop the host withholds acknowledgements for 1.3 ms, and the
run of two events sets the flag at 720.5 us into the stream with the trigger
FIFO at 17 entries, against a WARNING_SET of 49. The pins follow 68 ns later,
no input FIFO full word is predicted or read (fifo_full 0 on all links), and
220 datagrams and 492 counters match the model.

    throttle monitor: almost-full flag at 900.763 us, F 32, run of 2 events, FULL_EVENTS 2, occupancy 17
    tb: 2 throttle state changes from 110 trigger arrivals, longest 83 ns to the pins

In throttle_runs the monitor saw every situation that the case asks for:

    throttle monitor: 2 runs of FULL_EVENTS - 1 followed by a clean event, 4 runs that set the flag,
      1 Busy, 1 flushes and 1 FULL_EVENTS writes during a run, 4 holds in the hysteresis
    tb: 10 throttle state changes from 72 trigger arrivals, longest 83 ns to the pins

## Seen to fail

Each new check was run once on a planted wrong rule.

| Check | Planted rule | Result |
|---|---|---|
| unit bench, new cases | eight throttle mutants in tests/unit/control/mutants.txt: the rule ignored, acting one event early, a dip between events ignored, events counted when the builder pops them, FULL_EVENTS 0 acting as 1, a flush or a sys reset that keeps the count, no clamp, the flag from the count before the event | each caught; the sys reset and the latency mutants were missed on the first run, caught after the sys reset case ran with FULL_LINKS_SET 0 and the latency check was tightened to 5 cycles |
| throttle_runs | the release 1.0 throttle and its top-level connection (commit 16b65cc), in a copy | fails: 2 changes early, 3 late |
| throttle_host_stop | same | fails: 1 change late |
| throttle monitor | a model that shows Warning at 45 entries | fails |

On the release 1.0 throttle, throttle_runs showed Warning after two events
of each short run and late in the runs of three:

    throttle monitor: pins show state 1 at 595.722 us, which the inputs last gave at 0.000 us
    throttle monitor: pins show state 1 at 1055.722 us, which the inputs last gave at 0.000 us
    throttle monitor: inputs gave state 1 at 1536.763 us, not on the pins within 1000 ns
    tb: error at 3859.319 us: 3 throttle changes late and 2 early on the pins, 0 situations missing

and throttle_host_stop showed Warning only from the trigger FIFO occupancy,
320 us after the rule asked for it, because no trailer was written while the
builder was stopped:

    throttle monitor: inputs gave state 1 at 900.763 us, not on the pins within 1000 ns
    (pins: 1220.797 warning)

## Model changes

The first run of throttle_runs failed in the compare at datagram 54, which
the model expected for event 55 while the design sent event 62. A resync cut
the fragment of event 54 while the builder waited on the stalled link 31,
and the model kept trigger 55, because its pop in the fast corner was
compared with the flush start of the slow corner. Each corner is now compared
with its own start for a flush. The next run failed on the peak of link 31
(expected 4 to 28, observed 32). The model took the eight stale events of
link 31 that arrived after the flush as removed when they showed, while the
specification (Event builder) removes stale events only once a trigger has
been taken after a flush, and the design held all eight. The removal that
the peak sees now waits for that pop. Both changes leave the predictions of
the 65 other scenarios unchanged.

## Not checked

The rule was not placed and routed, so the timing of the new throttle
logic on sys was not measured in this record, only in the full place and
route of the release. The bound of
14 is derived at the ALMOST_FULL default, and the register does not follow
a changed ALMOST_FULL. The top-level cases do not write FULL_EVENTS above
14, which only the unit bench covers, and a count kept through a flush at
the top level is hidden because the flush also empties the input FIFOs.
The testbench does not run the four-state smoke case with the new monitor;
only its compilation under Icarus was tried.
