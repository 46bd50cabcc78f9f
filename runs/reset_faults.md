# Resets that meet a copy, spoiled frames and FRAGMENTS after a sys reset

Cases run with `make -f tests/tb.mk tb-case`, two side by side, on the
commits named. The release RTL is commit 8e3383f, whose RTL is unchanged up
to commit 16b65cc.

## A trk reset during a copy of its side

reset_trk_l_copy and reset_trk_r_copy stopped in the model with
`the reset trk_l at crossing 4736 may meet the copy of link 6 in fragment 5`,
because the model applied a trk reset to the builder only between visits of
the side. The model now predicts each visit that the observed reset may meet
as if the reset came after it, and takes from the words at the link's place
in the log whether it came after the visit, inside the copy after some words,
or before the builder took anything (model/reference/README.md).

Run on the logs of the release RTL, that model matched reset_trk_r_copy,
whose three resets all come before the builder reaches the right side, and
stopped reset_trk_l_copy at a fault of the RTL:

    mismatch at datagram 5 word 84 (log line 6, fragment 5)
      expected a9208006 (error link 9 code 2 detail 8 event 6)
      observed 290082d5 (header link 9 event 8)

The builder decides on a match from a status a few cycles old. The reset
emptied the input FIFO of link 9 after that decision and before the read side
took the header, the read side then waited for the FIFO, and it copied event
8 of the restarted link as the match of trigger 6. The read side now ends such
a copy before its first word (rtl/builder/link_read_side.sv), and the builder
writes its truncated trailer with a count of 1. The next run showed the same
lone trailer on link 10 as well, because the aborted copy returned before the
reset had reached the status of link 10, so the builder now waits four cycles
after an aborted copy, as after a drop (rtl/builder/event_builder.sv).

    fragment 5 link 9 trk reset at the visit in the copy after 0 words observed
    fragment 13 link 11 trk reset at the visit in the copy after 1 words observed
    fragment 21 link 7 trk reset at the visit in the copy after 5 words observed

## A third spoiled frame after each sys reset

Each sys reset in reset_sys_inflight was followed by three data frames with a
spoiled FCS. A probe of the sender in a copy of the tree showed the third one
as a datagram selected right after the rollback, with 287 words announced and
`data_missing` from its first words on:

    dbg 479588000 rollback to 26
    dbg 479612000 select_new next 26
    dbg 480900000 data_missing stream_new 1 stream_cut 0

The fragment buffer showed no datagram then. The SDRAM unit's datagram select
still held the descriptor and one word that it had taken from the buffer
before the reset, and cleared them only when playback was selected. It now
drops them at a sys reset for the fragment buffer too
(rtl/sdram/datagram_select.sv). The bench counts the frames each sys or eth
reset spoils or cuts and fails on more than the specification (Resets) allows.

## FRAGMENTS after a sys reset

The bench writes the fragment trailers that the builder had written when each
sys reset rose, so the model knows which lost fragments were finished:

    trailers before the reset sys at crossing 10416: 17 of 22 lost fragments finished, observed
    trailers before the reset sys at crossing 23624: 17 of 21 lost fragments finished, observed
    trailers before the reset sys at crossing 36832: 16 of 20 lost fragments finished, observed

## Results

| Item | Before | After |
|---|---|---|
| reset_trk_l_copy | fails in the model (problem report), then on link 9 copying event 8 | passes, commit 0989d0b |
| reset_trk_r_copy | fails in the model (problem report) | passes, commit 0989d0b |
| spoiled frames per sys reset, reset_sys_inflight | 3, 3, 3, not checked | 2, 2, 2, checked |
| FRAGMENTS, reset_sys_inflight | 96 to 158 predicted, 146 read | 146 predicted, 146 read |
| `reference-cases` | passed with the eight in-flight cases predicted without their resets | 57 predicted, the eight named and left to their simulation |
| reset_mach_drift (+machine_ppm=-500) | nothing presented in the first mach cycle, 2 and 8 crossings off | both first cycles carry the trigger, passes |

Every case below passed on commit 0989d0b, two side by side (wall times
include the first passes and the model build of the first pair):

| Case | Datagrams | Frames spoiled or cut per reset | Wall | Result |
|---|---|---|---|---|
| short | 220 | | 544 s | pass |
| reset_trk_l_copy, reset_trk_r_copy | 39 each | | 186, 194 s | pass |
| reset_trk_l_inflight, reset_trk_r_inflight | 39 each | | 178, 242 s | pass |
| reset_trk_r_busy | 39 | | 157 s | pass |
| reset_sys_inflight | 96 | 2, 2, 2 | 204 s | pass |
| reset_eth_inflight | 72 | 1, 1, 1 | 171 s | pass |
| reset_sys, reset_eth | 80 each | 0, 0 | 321, 315 s | pass |
| reset_mach_inflight | 25 | | 312 s | pass |
| reset_mach_drift | 20 | | 204 s | pass |
| playback_reset_sys_frame | 64 | 2 | 79 s | pass |
| playback_reset_sys, spy_reset_sys | 36, 40 | 0, 0 | 78, 87 s | pass |
| smoke | 8 | | 71 s | pass |

`make -f model/reference/reference.mk reference-test` (171 passed),
`reference-cases`, `reference-check`, `make lint`, `make lint-slang`,
`make docs-check`, the event builder unit bench and the SDRAM unit bench
(`make -C tests/unit/sdram lint verilator`, with its sys reset in
mid-capture) pass, the unit bench's
mutant of `copy_abort`, moved to the new line, is caught
(`only 5 of 6 fragments built`), and the testbench elaborates under Icarus.

The event builder placed out of context (`make ooc` in
tests/unit/event_builder, seed 1) was run on the release RTL and on the
changed RTL:

| RTL | system_clock (80 MHz) | ethernet_clock (166 MHz) |
|---|---|---|
| release, commit 16b65cc | 89.33 MHz | 144.38 MHz, missed |
| changed, commit 9f046a0 | 96.47 MHz | 148.13 MHz, missed |

The changes are on sys only. The ethernet_clock miss of the unit alone is
there on the release RTL as well, against the 178.32 MHz of
runs/event_builder_ooc.md, and was not followed up.

## Checks shown to fail

| Check | Bad input | Result |
|---|---|---|
| trk reset at a visit | release RTL, reset_trk_l_copy | stops at datagram 5 word 84 |
| trk reset at a visit, unit test | trailer count one low, or an unmatched log taken as after the visit | 168 of 171 unit tests pass |
| spoiled frames per reset | release RTL, reset_sys_inflight | `3 frames spoiled or cut by the sys reset, 1 to 2 allowed` at each reset |
| FRAGMENTS from the trailer count | last count lowered by one | `counter global fragments: expected 145, observed 146` |
| trailer count against the lost fragments | first count set to 80 | `came after 80 fragment trailers, outside the 26 to 48 ...` |
| list of `reference-cases` | short left off, or smoke added | the model's problem for short, or the list check |
| machine period | release bench and stimulus, reset_mach_drift | `nothing was presented to mach in its first cycle` at both resets |

## Not run or not checked

A sys reset that cuts a fragment of several datagrams is still not run. The
bound of two spoiled frames per sys reset holds only while the host requests
no resend during the reset, which none of these cases does. The planted-fault
chain, the four-state run under Icarus, coverage, synthesis and timing of
the whole changed design and the other top-level cases were not run on these
commits.
