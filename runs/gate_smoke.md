# Gate-level smoke test

The smoke case of the top-level testbench is run on the synthesized netlist of the whole design with `make -f tests/gate.mk gate-smoke`. The target runs `make synth`, writes `build/flow/concentrator.json` as Verilog with Yosys, and builds the testbench on that netlist in Verilator 5.046 with `-DTB_NO_PROBES` and `-j 4`:

    yosys -q -p "read_json build/flow/concentrator.json; splitnets; write_verilog -noattr build/gate/synthesized.v"
    python3 tools/gate_cells.py build/gate/synthesized.v sim/primitives build/gate/cells.v build/gate/concentrator.v
    verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_top \
      -DTB_NO_PROBES -Mdir build/gate/model -o Vtb_top sim/primitives/*.v build/gate/cells.v tb/frame_pkg.sv \
      build/gate/concentrator.v tb/rgmii_port.sv tb/host_model.sv tb/link_driver.sv tb/command_driver.sv \
      tb/sdram_model.sv tb/tb_top.sv
    sh tb/run_case.sh smoke build/gate/model/Vtb_top

The models of LUT4, TRELLIS_FF, CCU2C (with LUT2), PFUMX, L6MUX21 and TRELLIS_DPR16X4 are taken from `ecp5/cells_sim.v` of the installed Yosys and its included files, and the tristate buffer of `sdram_dq` (`$_TBUF_`, which nextpnr later merges into the I/O cell) from `simcells.v`. DP16KD, EHXPLLL, ECLKSYNCB, CLKDIVF, IDDRX2F, IDDRX1F, ODDRX1F and DELAYG come from `sim/primitives/`. The installed library declares DP16KD only as a black box, and `tools/gate_cells.py` never copies a module that `sim/primitives/` defines, so the project model is the only DP16KD in the build. The script also removes from the DP16KD instances the settings that the project model does not declare when they equal the default of the installed declaration (the 114 pin multiplexer settings and `WID` of the 34 instances written in the RTL), and it stops on any other value.

## Results

The netlist was synthesized from the sources at commit 9b2a2ff, whose RTL is that of the trial merge fdee877, and the target was run as of commit 10f53cc, before the case lock was added. The smoke case passed on it with every datagram and all 416 counters equal to the reference model:

    tb: 8 data datagrams delivered, 0 errors, 624.219 us simulated
    - Verilator: $finish at 624us; walltime 54.074 s; speed 11.547 us/s
    compare: 8 datagrams, 8 fragments match
    case smoke: passed

| Step | Wall time | Note |
|---|---|---|
| `make synth` | 12 min 9 s | one Yosys process |
| netlist to Verilog | 15.7 s | 1.4 GB |
| cell models and settings (`gate_cells.py`) | about 4 s | |
| Verilator model | 23 min 59 s | elaboration 29 s, conversion 365 s, C++ build 1,006 s, 4.7 GB |
| smoke case | 54.1 s | 624 us simulated, 11.5 us/s |
| RTL smoke case, same machine, for comparison | 38.5 s | 16.2 us/s, model built in under 3 min |

The machine carried a load of 15 to 19 during these runs, and the fault model was built at the same time, so the times are upper figures. The netlist simulates at about 70 % of the speed of the RTL. The build dominates, and most of it is the C++ compiler working through the few large translation units that hold the flattened netlist. The smoke case is therefore practical on the netlist, and the 5 ms short case takes about 9 min.

## Synthesis lost 34 block RAMs

The first netlist, from the trial merge at commit fdee877, held 94 DP16KD, while the RTL instantiates 34 more for the resend ring and the descriptor table. `flow/synth.tcl` copied the DP16KD declaration from `cells_sim.v` without the `(* blackbox *)` line above it, so read_slang took it as an empty module and the flattening removed every instance. The synthesis log shows the symptom on every lane of the ring:

    Warning: Wire ethernet$concentrator_top.network.\sender.ring.lane[0].memory.DOB0 is used but has no driver.

The smoke case passed on that netlist, and it resends no datagram. The short case, which drops data datagram 5, failed on the same netlist at the resent copy, and 8 datagrams arrived against 200 in the recorded RTL run of this case (runs/testbench.md):

    host: error at 368.142 us: datagram 5 does not start with the fragment headers
    tb: 8 data datagrams delivered, 1 errors, 5033.001 us simulated
    case short: failed, simulation exit status 1

The regular expression in `flow/synth.tcl` now includes the attribute. A one-instance design keeps its DP16KD cell with the fix and loses it without. After the fix the netlist holds 128 DP16KD and the log has no undriven wire.

| Netlist | DP16KD | LUT4 | TRELLIS_FF | Smoke | Short |
|---|---|---|---|---|---|
| fdee877, attribute lost | 94 | 61,827 | 39,508 | passed | failed at the resent datagram 5 |
| 9b2a2ff, attribute kept | 128 | 61,937 | 39,550 | passed | failed in the compare, see below |

## Changes to the DP16KD model

Synthesis maps inferred memories to DP16KD configurations that the project model did not cover. The trigger FIFO, the spy FIFO, three register file memories and four error counter memories use the 36-bit mode (write on port A with the data on DIB and DIA and four lane enables on ADA3 to ADA0, read on port B onto DOB and DOA), and one counter memory writes 9 bits and reads 18. The synthesized instances also set CLKAMUX, CLKBMUX and INITVAL_00 to INITVAL_3F. The model now keeps 9-bit lanes for mixed widths and the 36-bit mode and accepts those settings, and it stops on an inverted clock or on initial contents. Ports of one width up to 18 bits behave as before. `make primitives` passed (29 checks) and the RTL smoke case passed with the changed model (8 datagrams, 624 us simulated, 38.5 s).

## Planted fault

`make -f tests/gate.mk gate-fault` inverts the truth table of the LUT4 that drives `links[3].check.entry_data[12]` in a copy of the netlist and runs the smoke case on it.

    gate fault: \links[3].check.entry_data_LUT4_Z_3 drives links[3].check.entry_data[12], INIT 16'hfff2 changed to 16'h000d
    mismatch at datagram 0 word 14 (log line 1, fragment 0)
      expected 230010d1 (header link 3 event 1)
      observed a3100001 (error link 3 code 1 detail 0 event 1)
    case smoke: failed, compare
    gate fault: caught

The faulty model was built by the target. The target was stopped before its run step because both gate targets then shared one case directory, so the run step was repeated by hand with the same commands after `tools/gate_case.sh` had been added. The complete target has not been run again since.

## Failure when the check cannot run

| Input | Command | Result |
|---|---|---|
| no netlist | `make -f tests/gate.mk GATE_BUILD=build/gate-demo GATE_JSON=build/flow/missing.json gate-smoke` | `stage: missing input build/flow/missing.json`, exit 2 |
| no cell model | `python3 tools/gate_cells.py build/gate/synthesized.v build/gate-demo/none build/gate-demo/cells.v build/gate-demo/netlist.v` with an empty `build/gate-demo/none` | `gate cells: no simulation model for CLKDIVF, DELAYG, DP16KD, ECLKSYNCB, EHXPLLL, IDDRX1F, IDDRX2F, ODDRX1F`, exit 1 |
| undeclared setting | the first build after the synthesis fix, before the settings were removed | `%Error-PINNOTFOUND: Parameter not found: 'DIA17MUX'`, the model recipe stopped with `Error 1` |

## Open points

The smoke case alone passed a netlist that had lost the resend ring, because it resends no datagram. Only the short case found the loss, so the gate-level check is weak on any path that the smoke case does not reach. No make target runs the short case on the netlist.

The short case on the fixed netlist delivered all 200 datagrams without a testbench error in 8 min 53 s (5.03 ms simulated, 9.5 us/s), but the compare failed. In fragment 16 the netlist puts an extra word before the header of link 8, an error word with code 11 (ERR_DROPPED, which the builder merges into the first word of a link that dropped a stale event), where the model expects none:

    mismatch at datagram 16 word 23 (log line 17, fragment 16)
      expected 280117cd (header link 8 event 17)
      observed a8b71090 (error link 8 code 11 detail 113 event 144)

The RTL of the same commit fails the short case with the same mismatch at the same word (`make -f tests/tb.mk tb-short`, 5 min 14 s, with the changed DP16KD model), so the netlist agrees with the RTL here and the difference lies between the RTL of the trial merge and the reference model. Its cause was not looked for. Whether the RTL passes the case with the DP16KD model as it was before was not checked.

The netlist simulation has no delays and, in Verilator, only two states. Timing is left to the routed reports, and a four-state run of the netlist in Icarus was not tried.

The 36-bit and mixed-width modes of the DP16KD model have no check of their own in `sim/primitives/primitives_tb.sv`. They are exercised only through the netlist runs (trigger FIFO, error counters and register file).

After the change to the DP16KD model the RTL was run in `make primitives`, `make lint`, `make lint-slang`, the smoke case (passed) and the short case (failed as above). The other RTL cases were not repeated.

Neither `gate-smoke` nor `gate-fault` is part of the release target yet.

## Run on the netlist of commit f661dcd

`make -f tests/gate.mk gate-smoke` was run again on the netlist of commit
f661dcd, which holds 128 DP16KD after the synthesis fix and every later RTL
change except the extra register on the fragment buffer's read data. The
model built and ran in 1,284 s on a loaded machine, and the smoke case passed:

    - Verilator: $finish at 627us; walltime 55.899 s; speed 11.221 us/s
    compare: 488 counters match
    compare: 8 datagrams, 8 fragments match
    case smoke: passed

The short case and the planted netlist fault were not run again on this
netlist.
