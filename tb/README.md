# Top-level testbench

The testbench drives `concentrator_top` through its pins only. Front-end link streams and the trigger command stream come from the stimulus generator of the reference model (model/reference), an RGMII PHY and host model exchanges Ethernet frames with the design, and a behavioural SDR SDRAM sits on the SDRAM pins. Every data datagram the host delivers is written to a log that the compare tool checks against the reference model's prediction, together with the error counters read back over the register port and every other register read.

## Running

```
make -f tests/tb.mk tb-smoke            # a few clean events
make -f tests/tb.mk tb-short            # the CI case: short frames, stalls, link errors, drifting clocks, host losses
make -f tests/tb.mk tb-case CASE=name   # any tests/cases/name.scenario
make -f tests/tb.mk tb-cases            # every scenario, TB_PARALLEL=4 for four side by side
make -f tests/tb.mk tb-sdram            # the spy and playback cases
make -f tests/tb.mk tb-selftest         # host model against the device emulator, clean and with planted faults
make -f tests/tb.mk tb-icarus           # the smoke case in Icarus, four-state
```

The Verilator model is built once for each set of sources and flags and is kept in `build/tb/model/KEY/`, where KEY is a hash of the contents of every source file and of the Verilator flags. Each case runs in `build/tb/cases/NAME/` through `tb/run_case.sh`, which

1. expands the scenario with `stimulus` into `stimulus/`,
2. predicts it with `reference`,
3. runs the simulation with `+case=stimulus/` and writes the logs into `output/`,
4. where the scenario has an `intact` line, runs `compare --intact` on the datagram log against the words that the front ends sent (model/reference/README.md, Datagram log),
5. runs `reference --observe` on the datagram log, so that decisions which only timing settles follow the design, with the case's plusargs given by `--bench` for the Ethernet counts and with `--registers` on the register log,
6. runs `compare` on the datagrams and the counters, where a predicted counter that is missing from the log fails the case,
7. runs `compare --registers` on every register read of the run, with the rules that `reference --registers` gave them (model/reference/README.md, Register reads), and
8. where the case has a spy readback or played fragments, runs `compare` on the readback and on the spacing of the played fragments.

Each case's output goes to `build/tb/results/NAME.log` and is printed in the order of the cases with its wall time. A case fails on a missing tool or file, a non-zero exit of any step, a simulation that runs longer than `TB_WALL_LIMIT` seconds (default 3,600), a testbench error, a missing pass line, or a compare that found no datagram or no register read. The targets end with the line `N passed, N failed`.

A file `tests/cases/NAME.tb` may hold plusargs for the case, one per line, with `#` comments.

## Time base and stimulus

The stream starts at a rising edge of `machine_clock_in`, called t0. Crossing j of the trigger file starts at t0 + 25 ns × j, and link sample n belongs to the n-th sample instant from t0. Before t0 every link pin is high and the trigger pair idle.

Each link pin is driven from the edge clock of its side (`eclk_l` for links 0 to 15, `eclk_r` for 16 to 31), which the testbench takes from inside the design. Edge 0 is the first edge at or after t0 − 1.25 ns. Sample k is put on the pin 0.625 ns (a quarter sample period) after edge k − 1, so it is stable for 1.875 ns before edge k and for 0.625 ns after it, and the IDDRX2F model takes sample k at edge k. The side PLLs and the test oscillator are exact, so edge 0 coincides with t0.

The command pair is driven around the edges of `machine_clock_in`. The accept bit of crossing j is on the pin from 6.25 ns before the rising edge that starts the crossing, and its broadcast bit from 6.25 ns after that edge, so that the IDDRX1F takes the accept bit on the rising edge and the broadcast bit on the falling edge. The mach PLL model places its output edges on the input edges.

Two checks tie the drivers to the design. At every sample clock edge the four samples the gearbox of each link delivers must equal the last four samples driven before the newest one, oldest in Q0. At every mach edge the two command bits must equal the accept and broadcast bits of the crossing before. Both are switched off with `+no_probes`.

## Design probes

The drivers and checks use these signals inside the design. The instance paths are macros, so a different hierarchy only needs other definitions in `TB_DEFINES`.

| Macro | Default | Signals used |
|---|---|---|
| `TB_CLOCKS` | `dut.clock_generation` | `edge_clock_left`, `edge_clock_right`, `sample_clock_left`, `sample_clock_right`, `gearing_reset_left`, `gearing_reset_right`, `machine_clock`, `machine_reset` |
| `TB_INPUTS` | `dut.input_cells` | `link_samples`, `command_bits` |
| `TB_CLOCKS` (resets) | `dut.clock_generation` | `sample_reset_left`, `sample_reset_right`, `track_reset_left`, `track_reset_right`, `system_reset`, `ethernet_reset`, `sdram_reset` |
| `TB_NETWORK` | `dut.network` | `receive_reset`, `ethernet_clock`, `stage_start`, `reply_valid`, `reply_data`, `receive_valid`, `receive_byte`, `reply_on_line`, `receiver.state`, `transmitter.state`, `framer.source`, `sender.streaming`, `sender.stream_new`, `sender.fetch_left` |
| `TB_BUILDER` | `dut.builder` | `copying`, `state`, `buffer.descriptor_count` |
| `TB_SDRAM` | `dut.sdram` | `sdram_clock`, `bus_state`, `spy_request`, `spy_grant`, `access_request`, `access_write`, `access_grant`, `read_valid`, `read_for_playback`, `read_index`, `command_valid`, `command_head`, `spy_fifo_used`, `access.overwritten` |
| `TB_PORTS` | `dut` | `system_clock`, `register_request`, `register_write`, `register_address`, `register_write_data`, `trigger_fifo.write_pointer_sync`, `trigger_fifo.read_domain_reset`, `flush_in_progress`, `flush_end` |
| `TB_THROTTLE` | `dut.trigger_throttle` | `trigger_count`, `link_count`, `link_blocked`, `system_reset` |
| `TB_CLOCKS` (in flight) | `dut.clock_generation` | `track_clock_left`, `track_clock_right` |
| `TB_PORTS` (in flight) | `dut` | `fragment_write`, `fragment_word`, `links[N].receiver.tracker.hunting`, `links[N].check.state`, `links[N].receiver.write_ready`, `links[N].receiver.receiver_reset`, `commands.position`, `trigger_write`, `trigger_write_count` |

With `TB_DEFINES=-DTB_NO_PROBES`, for a netlist without these names, the edge clock comes from a copy of the side PLL on `osc_25m` inside the testbench, both sampling checks and the throttle timing check are off, and the read after a reset is sent 20 us after the reset write instead of at its end.

## Netlist

`make -f tests/gate.mk gate-smoke` runs the smoke case on the synthesized netlist. It runs `make synth`, converts `build/flow/concentrator.json` to Verilog with Yosys (`splitnets`, `write_verilog -noattr`, which keeps the instance names) and builds the testbench on it with `TB_DEFINES=-DTB_NO_PROBES`, all in `build/gate/`. The ECP5 cell models are read from the installed Yosys at build time. `tools/gate_cells.py` takes from `ecp5/cells_sim.v`, its included files and `simcells.v` (for the tristate buffers of `sdram_dq`) only the modules that the netlist instantiates and that `sim/primitives/` does not define, so the project's DP16KD replaces the black box of the installed library. A cell without a model, a missing netlist or a model that does not build stops the target with an error. The case runs through `tb/run_case.sh` as for the RTL, in a work folder of its own (`TB_WORK`), and `tools/gate_case.sh` then moves it to `build/gate/smoke/`, so an RTL smoke run can go on beside it.

`make -f tests/gate.mk gate-fault` inverts the truth table of the LUT4 that drives `GATE_FAULT` (default `links[3].check.entry_data[11]`; synthesis decides which bits a LUT4 drives, and in the netlist of the release bit 12 came from a PFUMX) in a copy of the netlist, and passes only when the smoke case then fails in the compare or in a testbench check.

## Sequence

| Step | What the testbench does |
|---|---|
| bring-up | after 2 us, ARP request for DEVICE_IP, which must be answered with DEVICE_MAC |
| configuration | writes HOST_MAC_HIGH, HOST_MAC_LOW, HOST_IP and HOST_PORT, reads ID (must be 0x48444151) and VERSION |
| clocks | polls STATUS until MACHINE_CLOCK, MACHINE_PLL and the three local PLL bits are set (limit 2 ms) |
| scenario | applies every `write` line of `host.txt` |
| resync | writes RESYNC to CONTROL and polls STATUS until RESYNC_NEEDED and FLUSH are clear (limit 100 us) |
| stream | starts the trigger and link streams at t0, carries out `actions.txt` at the crossings it names, and waits for the end of the streams |
| drain | waits until neither a data datagram has arrived nor an acknowledgement has left for `quiet_us` (default 100 us), every datagram is acknowledged and none waits for a missing one, and fails when that takes longer than 3 ms plus twice the host's acknowledgement delay |
| read-back | reads STATUS, FRAMES_BAD, REQUESTS_DROPPED, the 512 error counters, the eight global counters and the 32 OCCUPANCY_PEAK registers, the last three in one request with block reads of 256, 256, 8 and 32 words |

After the stream, STATUS must show the event numbering in step (OUT_OF_SYNC, RESYNC_NEEDED, COUNT_RESET_NEEDED and FLUSH clear) when the trigger stream carried a valid event counter reset and, after the last machine clock stop, sys reset or mach reset, an event counter reset and a resync. FRAMES_BAD and REQUESTS_DROPPED must have risen by exactly the number of bad frames and malformed requests the host sent after the resync.

## Actions during the stream

An action is started at its crossing, or when the action before it has finished. A register write or read is one request, repeated as usual when no reply arrives. A reset is a CONTROL write of its bit that is sent once, because a repeat would reset the domain again, and it must be answered. The bench then waits for the domain's reset to rise (within 100 us), holds the PHY, queues a STATUS read and lets it go at a chosen edge:

| Domain | The read leaves the PHY |
|---|---|
| sclk_l, sclk_r, trk_l, trk_r, mach | at the rise of the reset plus 64 osc cycles, three cycles of the domain and 4 ns, minus the staging latency measured on the ID read, so that the eth side stages the request for the register port (`stage_start`) in the first eth cycle after the reset ends |

The bench can place a frame on a chosen `rgmii_rxc` edge exactly. It cannot place the staging exactly, because the receive path crosses from rx to eth through a FIFO whose synchronizer adds up to one eth cycle, and because the release is predicted from the reset's rise. It therefore prints, for each reset, the release time and how long after it the request was staged on eth and strobed on sys, and counts the reads staged in the first eth cycle. The STATUS read must be answered. After a mach reset it must show RESYNC_NEEDED and COUNT_RESET_NEEDED, and after any other reset, while no earlier stop or reset has disturbed the numbering, neither. Resets of sys, eth, rx and sdr are described in the next section.

The reset write carries the spy and playback enables as the last CONTROL write of the stream left them, so that a reset alone does not clear them. While the last CONTROL write leaves playback enabled, the write of a sys reset is sent only once a data frame has ended (limit 200 us), so that the reset falls between played frames.

## Resets in flight and the first cycle

Every reset of one domain that rises after t0 is written to `resets.txt` in the output directory, whether a reset action or a machine clock stop caused it. Times are in ns from t0. The release is the edge of the domain's clock at which its reset synchronizer output falls, so the domain's flops first see the reset low at the next edge, and the first cycle of the domain is the one that starts at the release.

| Line | Written |
|---|---|
| `reset DOMAIN ASSERT RELEASE` | at the release |
| `inflight DOMAIN ITEM COUNT` | after its reset line, one per item, from the state at the last edge of the domain before the reset rose |
| `cut DOMAIN LINK FRAMES` | sclk and trk, after the reset line, the frames each receiver of the side had handed to its checker when the reset rose |
| `first DOMAIN WHAT TIME` | after the first cycle, when a transfer was presented in it, with the time of its first sample or crossing |
| `restart DOMAIN LINK SAMPLE` | sclk and trk, the number of the first sample that each receiver of the side takes after the reset |
| `ready mach TIME` | the first mach edge after the release at which the trigger FIFO takes a write |
| `trailers sys COUNT` | sys, after the reset line, the fragment trailers that the builder had written since power-on (`fragment_write` with a word of top nibble 1111) |
| `period mach PERIOD` | after the reset line, the period in ns at which the command driver runs the machine clock, off 25 ns with `+machine_ppm` |

The items are these:

| Domain | Items | A reset marked `inflight` must find |
|---|---|---|
| sclk_l, sclk_r | `frames_mid_receive`, links of the side whose receiver is tracking a frame | more than 8 |
| trk_l, trk_r | `frames_mid_receive`, and `events_open`, links of the side whose checker holds an open or closing event | more than 8 of each |
| mach | `triggers_pending`, entries in the trigger FIFO as the write side counts them with the one being written, and `command_mid_frame`, 1 while the decoder is inside a broadcast frame | at least one of each |
| sys, eth, rx, sdr | the items of the next section, each written with a count of 1 when present | at least one item |

A scenario line `reset DOMAIN inflight first` marks the reset action. A reset marked `inflight` that finds less is a testbench error. A reset marked `first` must have a transfer in its first cycle, or the bench reports an error. For sclk and trk that is a start bit whose first low sample, after at least five high samples, is one of the samples that the edge clock takes in that cycle (four for sclk, eight for trk, from the release on). The check counts the links of the side that show one and writes the count as `start_bit:N`. For mach it is a trigger accept in the crossing that starts at the release, which the IDDRX1F takes at the release edge and the decoder at its first edge out of reset.

These transfers come from the stimulus, which needs the release to place them. When `actions.txt` has such a reset, `tb/run_case.sh` first runs the simulation with `+first_pass`, which stops after the last such release. `stimulus --resets` then reads that run's `resets.txt` and builds the stimulus again with the transfers in place. On each link of the side the first frame due at or after the reset's rise starts at the release instead, with its start bit edge half a sample before the sample taken at the release, and later frames move with it. For mach a trigger is put into the crossing that starts at the release, counted in periods of the `period` line, and a reset marked `inflight` also gets a bunch counter reset whose start bit is two crossings before the crossing in which the reset rises, so that the reset cuts the frame. The stimulus changes only from the rise of each such reset on, apart from the cut broadcast frame, so every pass resets at the same instants up to that reset. A placed transfer can still change the host's traffic and move a later reset, so with more than one placed reset the first pass is repeated on the placed stimulus, up to four times, until every release it sees is the one the stimulus was placed on. The first-cycle check of the checked run fails the case if a release has moved all the same.

The restart sample is found by queueing, for every link of the side, the number of the oldest sample of each word that enters the sample FIFO after the reset rose (the edge clock took it 40 ns before the sclk edge that writes the word, because the IDDRX2F and the gearbox each add a cycle) and taking the word that the receiver takes first once out of reset. That word must hold the driven samples the queue names, or the bench reports an error, except for the idle older half of the first word after a sclk reset. The bench also prints when the sample FIFO of the first link of the side takes words again and when its receiver leaves reset. The reference model reads these lines with `--resets` (model/reference/README.md).

A machine clock stop holds `machine_clock_in` low for its crossings while the stream goes on. `tts_out_of_sync` must be high 1 us after the last edge and stay high until the clock is back and both an event counter reset and a resync write have been sent after it.

A stall keeps the host from sending any acknowledgement, even for a duplicate, between its two times.

A spy readback first polls STATUS every 10 us until SPY_RUNNING is clear and SDRAM_READY is set (limit 2 ms), or only until SDRAM_READY is set with `+readback_in_capture`. It then sends requests that each write SDRAM_ADDRESS and make up to four block reads of 256 words over the aperture, and writes every word it read to the readback log. With `+readback_follow` it reads SPY_POINTER before each request, reads only the words below it, and waits 2 us when there are none (limit 5 ms). It prints how many words it read within 8 words below the pointer read before their request, failing when there were none, and how often a spy write restarted the read-ahead. With `+readback_mbs` each request is sent no earlier than the demand allows, and a host that has fallen behind it sends the next request as soon as the one before is answered. The run prints the readback rate, the data datagrams delivered meanwhile, the time from each request to its register reply, how many register replies came before the last block reply of their request, and how far the host fell behind its demand. It also prints the longest time from a register reply's header reaching the sender (`reply_valid` with bit 32 of `reply_data` in `TB_NETWORK`) to the reply's arrival at the host, which is not measured with `TB_NO_PROBES`. The bench waits for the last action to finish (limit 10 ms) before it drains.

## Resets of sys, eth, rx and sdr

For these four domains the bench places the transfer of the first cycle itself. It takes the release from these synchronizer outputs:

| Domain | Reset probe | Clock |
|---|---|---|
| sys | `TB_CLOCKS.system_reset` | `TB_PORTS.system_clock` |
| eth | `TB_NETWORK.receive_reset`, the receive side that an eth reset resets | `rgmii_rxc` |
| rx | `TB_NETWORK.receive_reset` | `rgmii_rxc` |
| sdr | `TB_CLOCKS.sdram_reset` | `TB_SDRAM.sdram_clock` |

The request of a domain reset falls 65 osc cycles after the osc edge that raised it, 2.56 us after the reset rose, and the domain's three-stage synchronizer output falls at the third edge of its clock after that. For eth the receive side's synchronizer follows `ethernet_reset` in the same way. The bench predicts the release from these rules, so that the frame can leave the PHY in time, and every run prints the prediction beside the edge at which the registers first see the reset low.

A transfer is presented in the first cycle when:

| Domain | Transfer | Presented in the first cycle when |
|---|---|---|
| sys | STATUS read | the eth side of the request FIFO starts to stage it (`stage_start`) at an eth edge inside the first sys cycle, after the release and no later than the sys edge that ends the cycle. The sys port of that FIFO is ready only up to 8 sys cycles later, so the request is held on the eth side and must then be served |
| eth, rx | STATUS read | the receive MAC's input (`receive_valid`, `receive_byte`) holds the first preamble byte of the request during the first cycle of the receive side, and held no byte in the cycle before. For eth that cycle starts one synchronizer delay after the release of eth |
| sdr | aperture block read | the SDRAM unit's register port holds the host's aperture read (`bus_state` is BUS_READ) during the first sdr cycle. The read is the last operation of the request that writes the reset bit, so it reaches the unit before the reset starts and waits through it |

The STATUS read leaves the PHY one latency before the end of its cycle: for eth and rx the latency from the start of a frame on the pins to its first byte at the receive MAC, and for sys the latency to `stage_start`, both measured on the ID read. The other acknowledgements and requests of the host wait while a frame is placed. The transfer is placed for every reset of these domains, and checked for a reset marked `first`.

At every edge of its domain the bench also takes the work in flight, so that the reset finds the state of the last cycle before it:

| Item | Domain | Work in flight |
|---|---|---|
| `link_copy` | sys | the builder copies a link's event (`copying`) |
| `fragment_open` | sys | the builder is between the headers and the trailer of a fragment without copying |
| `datagram_handoff` | sys, eth | the sender takes the words of a new datagram from the fragment buffer and has words of it left to take |
| `datagrams_waiting` | sys, eth | the fragment buffer shows a datagram that the sender has not taken |
| `data_frame_on_wire`, `reply_on_wire`, `block_reply_on_wire` | eth | the transmit MAC sends a data datagram, a register reply or a block read reply, from its preamble to its FCS |
| `request_mid_receive` | rx | the receive MAC is in the preamble or the data of a frame |
| `spy_burst` | sdr | a spy burst is requested or was granted within the last 12 sdr cycles |
| `aperture_burst` | sdr | an aperture fetch is waiting at the sdr side of the command FIFO, is requested, or is reading, up to its last word |

For a reset marked `inflight` the bench makes some of this work itself:

| Domain | Work made by the bench |
|---|---|
| rx | a request of 20 reads leaves the PHY 500 ns after the reply to the reset write starts on the transmit MAC. The reset starts about 0.8 us after that reply starts, so the request is half received, and its header arrives too late to hold the reset back |
| eth | when no datagram is waiting, the reset write request ends with block reads of 256 and 32 words, whose replies need not arrive. The register reply and the second block read reply are ready while the first block read reply (8.6 us) is on the wire, so the register reply goes next, and the second block read reply follows it and meets the reset. The case must keep data datagrams away, because they go before block read replies |
| sdr | the reset request writes SDRAM_ADDRESS (from `+aperture_from`, then following on), writes the reset bit and makes a block read of 64 words, so the reset meets the fetch that the address write starts. During a capture the request is sent when the builder starts to copy a link, so the reset also meets the spy writes. The 64 words must equal the SDRAM model's words. The sdr reset request has this form for every sdr reset |
| sys | none, the scenario keeps the builder and the sender busy |

With `+sys_reset_cuts` the host takes a fragment without its last datagram, followed by the first datagram of another, as cut by the sys reset, once for each reset. With `+resend_in_sys_reset` the datagrams that arrive between the reset write and the rise of the reset are held back and asked for at the rise, so that their resends are taken while the reset runs and go out spoiled. The host asks again every `resend_wait_us`, and the spoiled-frame limit of the reset grows by one for each datagram held back.

`+inflight_items=A,B` requires every item named to have been met by at least one reset of the run. The sys and eth cases keep every fragment within one datagram, because a sys reset can take the later datagrams of a fragment away and the host reports a fragment without its last datagram as an error, except with `+sys_reset_cuts` (reset_sys_cut).

A sys or eth reset can cut the frame on the wire or spoil the FCS of the data frames that the sender still sends. From the reset write until 20 us after the read in the first cycle, the host counts a frame with a bad FCS, with fewer than 64 bytes or with a transmit fault as cut by the reset instead of reporting it, and it accepts an IPv4 identification that skips one number for each such frame. When that time has passed, the bench prints the count for the reset and reports an error when a sys reset spoiled more than two frames or none while it met a `datagram_handoff`, or an eth reset cut more than one frame or none while it met a `data_frame_on_wire` or `block_reply_on_wire`.

The STATUS read after a sys reset must show RESYNC_NEEDED and COUNT_RESET_NEEDED, and after an eth or rx reset, while no earlier stop or reset has disturbed the numbering, neither. After an sdr reset a STATUS read must show SPY_RUNNING and PLAYBACK_RUNNING clear.

## Host model

The host answers on the RGMII receive pins with a 125 MHz `rgmii_rxc`, each nibble set 2 ns after the clock edge before the one that takes it. It decodes the transmit pins on both edges of `rgmii_txc`, low nibble and TX_EN on the rising edge, high nibble and TX_EN xor TX_ER on the falling edge.

Every received frame is checked as follows, and a failed check counts as a testbench error.

| Layer | Check |
|---|---|
| RGMII | no TX_ER inside a frame, no unknown data, at least 12 idle bytes before the frame |
| frame | seven preamble bytes 0x55 and the delimiter 0xd5, 64 to 1518 bytes, good FCS, source DEVICE_MAC |
| ARP | reply to the host with DEVICE_MAC and DEVICE_IP, 60 bytes before the FCS, zero padding. A request from the device is answered and counted as an error |
| IPv4 | version 4 with a 20-byte header, total length that fits the frame, zero padding only below 60 bytes, good header checksum, identification counting up from zero (a restart at zero is reported), don't fragment, time to live 64, protocol UDP, DEVICE_IP to HOST_IP, destination HOST_MAC |
| UDP | source UDP_PORT, destination HOST_PORT, length equal to the IP length minus 20 and at least 16, checksum zero |
| datagram | type 1, 5 or 6 only |
| data | flags bits 0 and 1 only, 1 to 366 words, a resent copy equal to the first, first flag only after a last flag, fragment headers 0 and 1 at the start of a fragment, a fragment trailer whose word count matches the fragment |
| register reply | flags and number zero, the awaited tag, one operation per request operation with the opcode, length and address echoed and the write data returned |
| block read reply | flags and number zero, the awaited tag, the length of its block read |

Data datagrams are delivered in sequence order. The host keeps a session s beside the next expected number e, both zero at power-on. A datagram ahead of e is kept, and a resend request is sent for every missing number not requested within `resend_wait_us`. A copy of a delivered datagram is compared and discarded, and it prompts an acknowledgement. Datagram zero is no special case. A datagram whose tag t differs from s starts a new session when (t - s) mod 2^16 lies in 1 to 32,767: the host drops what it holds, takes t as s and SEQUENCE_START as e, and then handles the datagram as usual. Any other tag marks a stale datagram of an older session, which is counted and neither kept nor acknowledged. The host takes SEQUENCE_START from its own writes of that register. Acknowledgements carry the next expected number and are sent after `ack_every` deliveries or `ack_delay_us` after the oldest unacknowledged delivery, whichever comes first.

A `join` action restarts the host program. The host forgets its session, e and what it holds, takes no data datagram and sends no acknowledgement for the time that the action gives, and then reads SESSION, WINDOW_BASE and WINDOW_NEXT in one request. It takes SESSION as s and WINDOW_BASE as e, and asks at once for every number from WINDOW_BASE to WINDOW_NEXT. When that span is not empty, a datagram must be delivered within 500 us (RESEND_TIMEOUT at its default) of the reply, or the bench reports an error. A datagram that the host delivered before its restart is sent again from WINDOW_BASE on. It is compared with the logged copy and not logged again, so the log still holds every datagram once.

With `+restart_at_zero` the host follows release 1.1's rule instead. Tags are not compared, and a datagram zero that arrives while e is not zero restarts the sequence. This option exists to show which cases that rule fails.

Register requests are sent one at a time and repeated with a new tag, up to four times, when the reply and its block read replies have not all arrived within 500 us. A late reply to an earlier tag is reported and ignored.

A second host (02:00:00:00:00:02, 10.0.0.3, port 50003) makes register reads only, with tags from 0x8000 up. A frame for its addresses must carry a register reply to its pending read, with the address echoed, and a reply with such a tag that reaches the first host is an error. Its read is sent in the same instant as an ID read of the first host, so the two requests reach the register bridge back to back. Both must be answered, the ID must read 0x48444151, and a read of the same register by the first host afterwards must return the value that the second host read.

## Options

| Plusarg | Default | Effect |
|---|---|---|
| `+case=DIR` | | stimulus directory (required) |
| `+output=DIR` | | directory for `counters.txt` and `throttle.log` |
| `+datagram_log=FILE` | | delivered data datagrams |
| `+register_log=FILE` | | register and block read replies |
| `+quiet_us=T` | 100 | drain time without data or acknowledgement |
| `+timeout_us=T` | none | stop with a failure at simulated time T |
| `+ack_every=N` | 8 | deliveries per acknowledgement |
| `+ack_delay_us=T` | 10 | longest wait before an acknowledgement |
| `+slow_host` | | acknowledge at the interface bound, every 32 datagrams or 380 us |
| `+resend_wait_us=T` | 30 | wait before a missing datagram is requested again |
| `+drop_data=N` | | the first copy of data datagram N is lost |
| `+drop_count=K` | 1 | the first copies of the K datagrams from N on are lost (at most 32) |
| `+drop_session=S` | | only datagrams of session S are lost |
| `+restart_at_zero` | | release 1.1's restart rule (Host model) |
| `+host_cores` | | the product's receiver and register cores run the data stream and every register request (Host cores) |
| `+run_file` | | with `+host_cores`, the run file is written to `run.daq` in the output directory, read back at the end and compared |
| `+drop_ack=N` | | the N-th acknowledgement is lost |
| `+duplicate=N` | | data datagram N is requested again right after its delivery, so a duplicate arrives |
| `+rx_clock_ppm=X` | 0 | frequency offset of `rgmii_rxc` |
| `+machine_ppm=X` | 0 | frequency offset of the machine clock, rounded to a whole picosecond period because the PLL model keeps the first period it measures |
| `+machine_stop_us=T` | | stop the machine clock at the crossing at stream time T, when the case has no `stop` action |
| `+machine_stop_length_us=T` | 0 | length of the stop, during which the crossings go on counting |
| `+resync_after_stop` | | write RESYNC once the machine clock and its PLL are back after the stop |
| `+bad_frames=N` | 0 | register requests with a bad FCS sent after the resync |
| `+bad_requests=N` | 0 | register requests with a 12-byte payload sent after the resync |
| `+wait_phy_reset` | | send nothing before `phy_reset_n` is high |
| `+spoil_at_sys_reset` | | frames with a bad FCS within 100 us of a sys reset write during a playback are counted as spoiled and not as errors, and so is the gap they leave in the IP identification |
| `+no_probes` | | no gearbox and command bit checks |
| `+inflight_items=LIST` | | each item of the comma-separated list must be met by at least one reset |
| `+aperture_from=A` | 0 | hexadecimal SDRAM word address of the first aperture read made with an sdr reset |
| `+placement_shift_ns=T` | 0 | moves the STATUS read after a reset by T, to see the first-cycle check fail |
| `+rx_request_lead_ns=T` | 500 | time from the start of the reply to an rx reset write to the request sent to meet the reset |
| `+frame_trace=N` | | write `linkNN_frames.txt` to the output directory: every frame that the receiver of link N hands to its checker and every error strobe, by the sample number of the trk edge |
| `+first_pass` | | stop 3 us after the last release that needs a placed first-cycle transfer (set by `tb/run_case.sh`) |
| `+beyond_bound` | | no error when the host keeps a datagram unacknowledged longer than 0.4 ms, and a duplicate is acknowledged only on the host's own schedule |
| `+stay_ready` | | the throttle must show Ready from the start of the stream to the end of the run |
| `+leave_ready` | | the throttle must leave Ready at least once after the stream starts |
| `+triggers_lost=N` | | TRIGGERS_LOST must rise by exactly N during the stream |
| `+spy_log=FILE` | | words of every spy readback |
| `+datagram_times=FILE` | | pin times of the first copy of every data datagram |
| `+data_rate_khz=R` | | during each spy readback at least R data datagrams per ms must be delivered, less two |
| `+readback_mbs=R` | | spy readback requests spaced to R MB/s of SDRAM words |
| `+readback_min_mbs=R` | | each spy readback must deliver at least R MB/s of SDRAM words |
| `+readback_in_capture` | | a spy readback does not wait for the capture to stop |
| `+readback_follow` | | a spy readback reads SPY_POINTER before each request and asks only for the words below it, writing SDRAM_ADDRESS for the first request only |
| `+readback_past=N` | | a ring readback: the spy readback starts at SPY_START, reads SPY_POINTER before each request and asks for words up to N beyond it, up to 1,024 a request, wrapping at SPY_END. SDRAM_ADDRESS is written for the first request and after each wrap only, so the read-ahead carries over between requests. The run fails when the pointer never turned over or no word was read at or past it |
| `+aperture_load=A` | | from `+aperture_load_from_us` after t0 to the end of the stream, requests of 63 aperture writes each go round the 504 words from hexadecimal word address A |
| `+aperture_load_from_us=T` | 0 | start of the aperture writes |
| `+spy_fifo_bound=N` | | the peak of the spy FIFO count on sys from t0 on must not exceed N words |
| `+status_behind_readback_us=T` | | a STATUS read leaves right behind every spy readback request, on its own tag, and must be answered within T |
| `+write_twice=LIST` | | every `write` action to one of the comma-separated hexadecimal addresses becomes one request that writes the value with bit 0 inverted and then the value |
| `+warning_room=N` | | when the throttle lines first leave Ready after t0, every enabled, unblocked input FIFO must have had at least N of its 1,023 entries free since t0, and none may be full before then |
| `+sys_reset_cuts` | | each sys reset may cut one fragment after any of its datagrams, and at least one must do so |
| `+resend_in_sys_reset` | | the host holds back the data datagrams that arrive from a sys reset write to the rise of the reset and asks for them as it rises; at least one must be held and each must arrive in the end |
| `+resend_bound_us=T` | | each datagram asked for in a sys reset must be delivered within T of the request |
| `+sdr_reset_blocks=N` | | the sdr reset request makes N block reads of 256 words instead of one of 64 |
| `+sdr_reset_counts` | | the sdr reset request reads SPY_POINTER and SPY_FRAGMENTS before and after the reset bit; each read after it must be zero or at most 4,096 above the read before |

## Outputs

`datagrams.log` has the compare tool's format, one line per delivered data datagram: the sequence number and the flags in decimal, then every payload word as eight hexadecimal digits. A line `session N` comes before the first datagram of each session after session 0.

`registers.log` has one line per operation of a register reply, `reply TAG OPCODE ADDRESS DATA REQUEST REPLY` with the tag and opcode in decimal and the address and data in hexadecimal, and one line per block read reply, `block TAG ADDRESS COUNT REQUEST REPLY WORD...`. REQUEST is the time at which the answered request was handed to the PHY (for the read after a reset, when it was queued there) and REPLY the time at which the reply arrived, both in ns of simulated time. The line `origin T0` gives the start of the stream in the same time. Replies of both hosts are logged.

`counters.txt` has the compare tool's counter format, one line `LINK NAME VALUE` for each link and each kind 0 to 12 and 15. Kind 8 is named `unlock_in_event` and kind 15 `resync_cut`. They are followed by one line `global NAME VALUE` for each register from 0x0050 to 0x0057 (`triggers`, `triggers_lost`, `command_errors`, `fragments`, `frames_bad`, `requests_dropped`, `messages_ignored`, `retransmits`) and one line `peak LINK VALUE` for each OCCUPANCY_PEAK. The values are read after the drain and are totals since power-on, or since the counter clear in counter_clear. The last four lines, `register NAME VALUE`, hold SPY_POINTER, SPY_FRAGMENTS and PLAYBACK_FRAGMENTS and the SPY_OVERFLOW bit of STATUS, read after the counters.

`spy.log` has one line `ADDRESS WORD` per word read back, the SDRAM word address in six and the word in eight hexadecimal digits. A ring readback (`+readback_past`) adds a line `pointer VALUE` for every SPY_POINTER read, before the words of the request that follows it.

`times.log` has one line `SEQUENCE START END` per data datagram, the sequence number and the times in ns at which the first copy received began (preamble included) and ended on the pins.

`throttle.log` lists every change of the throttle lines as the time in microseconds and the state (`ready`, `warning`, `busy`, `out_of_sync`). Exactly one line must be high at any time once the lines are first defined.

## Other checks

`throttle_monitor` forms the three flags of the specification (Throttle) from the inputs that the throttle sees in each sys cycle: the trigger FIFO occupancy, the count F of enabled, unblocked links above ALMOST_FULL, the trigger FIFO write pointer on sys for the arrival of each event, the flush and the sys reset. It takes ALMOST_FULL, LINK_ENABLE, the six thresholds and FULL_EVENTS from the register writes at the register port, from power-on on, and uses the FULL_EVENTS in force, the smallest of the value written, 14 and floor((1,007 - ALMOST_FULL) / 13) - 4 (at least 0). From the start of the stream, each change of the state that the flags give must reach the throttle lines within 1 us (Out of Sync also counts), and each change of the lines to Ready, Warning or Busy must be a state that the flags gave within the last 200 ns. Either miss fails the run. The run prints the number of changes, the trigger arrivals seen and the longest time to the pins, and the monitor prints every run of events that ends and every time the almost-full flag is set.

A case can ask for the situations below with plusargs, and the run fails when one did not occur after the start of the stream.

| Plusarg | Situation |
|---|---|
| `+short_runs=N` | N runs of FULL_EVENTS - 1 events that F ended, each followed by an event that arrives with F under FULL_LINKS_SET |
| `+full_runs=N` | N runs that set the almost-full flag |
| `+busy_in_run` | the busy flag set while a run counts and the almost-full flag is clear |
| `+flush_in_run` | a resync flush that ends a run |
| `+write_in_run` | a FULL_EVENTS write during a run |
| `+hysteresis_hold` | the almost-full flag held while F lies between FULL_LINKS_CLEAR and FULL_LINKS_SET |

Once the design has answered the first ARP request, the throttle lines, `phy_reset_n`, `rgmii_tx_ctl`, `mdc` and the SDRAM command pins are sampled every microsecond and must carry no unknown value. Every link file must hold ten samples per crossing of the trigger file, and the run must deliver at least one data datagram.

## SDRAM model

`tb/sdram_model.sv` holds a 256 Mb x32 SDR SDRAM with the part figures of the interface specification's SDRAM timing budget, which are assumed. It follows the mode register (CAS latency 2 or 3, burst length 1 to 8 or a full page, sequential or interleaved order, single-location writes), masks read data with DQM two cycles ahead and write data in the same cycle, and carries out auto precharge, burst terminate and the truncation of a burst by a later command. Every violation below is an error, and the run stops at the first one unless the instance sets `STOP_ON_ERROR` to zero.

| Check | Rule |
|---|---|
| power-up | no command other than NOP within 200 us of the first clock edge |
| initialisation | a precharge of all banks comes first, then two refreshes and a mode register load in either order, before any activate, read or write |
| tMRD | two cycles from a mode register load to the next command |
| tRCD | 20 ns from an activate to a read or write of that bank |
| tRP | 20 ns from a precharge, or from the start of an auto precharge, to an activate, refresh or mode register load |
| tRAS | 42 ns from an activate to the precharge of that bank, auto precharge included, and a row open for at most 100 us |
| tRC, tRRD | 63 ns between activates of one bank, 15 ns between activates of different banks |
| tWR | 15 ns from the last write data of a bank to its precharge, and an auto precharge starts 15 ns after the last word |
| tRFC | 70 ns from a refresh to the next command |
| refresh interval | from the end of the initialisation, at most 64 ms / 8,192 = 7.8125 us between two refreshes and from the last refresh to the end of the run |
| mode register | CAS latency 2 or 3, a defined burst length, reserved bits zero |
| bank state | no activate of an open bank, no read or write of a closed one, no refresh or mode register load with a row open |
| tIS, tIH | commands, addresses, masks and write data stable 1.5 ns before and 0.8 ns after the clock edge |
| bus turnaround | no lane driven by the controller while the part drives read data on it |
| write data | no unknown value on an unmasked lane of a write beat |

Read data is driven from tAC (6.0 ns) after the clock edge until tOH (2.7 ns) after the next one, and the bus is released between words. The parameters `BOARD_DELAY` and `RETURN_DELAY` put a delay between the pins and the part, which default to the budget's 3.0 ns output delay plus 0.5 ns of trace, and 0.5 ns of trace back. The top-level testbench uses the defaults. The SDRAM unit bench sets 4.5 ns and 0.5 ns, which give the same read window at the FPGA pins.

Verilator resolves two drivers of one lane as their OR, so there a controller that drives only zeros against read data is not seen. Icarus sees every contention as an unknown value.

`tests/unit/sdram/sdram_model_tb.sv` drives a legal command sequence and one planted violation of each check in turn (`tests/unit/sdram/model_cases.txt`), and `make -C tests/unit/sdram model` requires the legal run to pass and every other run to report its violation.

## Host cores

With `+host_cores` the host model hands the UDP payload of every data datagram, register reply and block read reply to the product's cores (host/include/daq/host.hpp) through DPI, and sends the acknowledgements, resend requests and register requests that they return. The bench's PHY is the transport and simulation time in ns is the cores' clock. The cores are ticked every 200 ns. The frame and IP checks of the host model still apply, and a lost datagram, a lost acknowledgement or a duplicate request is made as without the cores. The receiver core keeps its own defaults (an acknowledgement every 16 datagrams or after 100 us, a repeated resend request after 200 us) unless the case gives `+ack_every`, `+ack_delay_us` or `+resend_wait_us`. The register core times out after 2 ms. The bench's own timed reads keep tags from 0x4000 up, apart from those of the register core.

Every fragment that the receiver core delivers is written to `datagrams.log`, split into datagrams of at most 366 words as the sender splits it, so the log shows the core's fragments and not the datagrams on the wire. A fragment that a join brings back must equal the logged one and is not logged again. The run checks that the core's fragments start with the two fragment headers and end with a trailer that counts their words, that no datagram waited more than 0.4 ms for its acknowledgement (`acknowledge_latency_max`) and that no datagram was taken as malformed. With `+run_file` every new fragment is also written by RunFileWriter. At the end the file is read back with RunFileReader into `run_file.log`, in the same form as `datagrams.log`, which `tb/run_case.sh` compares with the prediction as well.

A join with `+host_cores` starts a new receiver core and calls its join with SESSION and WINDOW_BASE. It does not ask for the span up to WINDOW_NEXT, which the core leaves to later datagrams and to the retransmit timer. The SEQUENCE_START of the receiver core is 0, so a case with `+host_cores` must not write SEQUENCE_START.

The cores are compiled into the Verilator model with `TB_HOST_CORES` defined (tests/tb.mk), and their sources are part of the model's key. The Icarus and netlist builds leave them out, and there `+host_cores` fails the run.

## Self-test

`tb/host_selftest.sv` connects the host model to `tb/device_emulator.sv`, a behavioural device that answers ARP and register requests from a small register file and sends the datagrams of a prediction file with a window, a resend queue and a retransmit timer. `tb/selftest.sh` runs it clean, with host losses, with a slow host, and once for each planted fault of the emulator (`+fault=NAME`, placed at data datagram or register reply `+fault_at=N`). A faulty run passes the self-test only when the simulation fails with the expected message, or, for a corrupted data word, when the compare tool fails. `tb/throttle_selftest.sv` drives the throttle monitor from a throttle model that shows its state after 0.9 us, which must pass, after 1.1 us, never in Busy, and in Warning four entries below WARNING_SET, all three of which must fail.
