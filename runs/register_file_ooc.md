# Register file, out-of-context placement

The register file (rtl/control/registers.sv) took two additions in release
1.2: the FULL_EVENTS bound from ALMOST_FULL, registered as FULL_EVENTS_ACTIVE,
and the spacing of writes to one quasi-static setting group. Each version was
synthesized with Yosys `synth_ecp5` and placed and routed out of context on
the LFE5U-85F-7 in CABGA554, seed 1, with sys at 80 MHz, a third of margin on
its 60 MHz.

```
make ooc UNIT=registers FREQ=80
```

The release 1.1 figure comes from the same command with the release 1.1
registers.sv and register_map_pkg.sv in SOURCES.

## Result

| Version | sys, routed | TRELLIS_COMB | TRELLIS_FF | Yosys stat |
|---|---|---|---|---|
| release 1.1 | 198.18 MHz | 770 | 662 | 710 LUT4, 23 CCU2C |
| bound as 14 compares of ALMOST_FULL as integers | 154.56 MHz | 1,202 | 677 | 884 LUT4, 108 CCU2C |
| bound by nibble lookups | 151.49 MHz | 964 | 677 | 938 LUT4, 8 CCU2C |
| same, SDRAM range of a held write registered | 158.65 MHz | 976 | 678 | |

```
Info: Max frequency for clock 'system_clock': 158.65 MHz (PASS at 80.00 MHz)
Info: 	        TRELLIS_COMB:     976/  83640     1%
```

Every version meets 80 MHz. The first bound compared ALMOST_FULL with each of
its 14 limits as a 32-bit integer, and Yosys built a carry chain for each, 100
CCU2C more than the release. Every limit (1,007 - 13 (k + 4) for k from 1 to
14) lies between 773 and 942, so the compare now tests the top three bits and
looks up the two nibbles of the low byte, which takes LUT4s alone. The
register file then grows by 206 cells over release 1.1, for the bound, the
spacing counters, the held write and its reply.

The worst path of the third version ran from the held write's address through
the SDRAM range decode into the reply data enables (6.60 ns routed).
The decode is now registered when the write is taken, and the routed worst
path ends at the enables of register_read_data.

## Not run

The throttle alone was not placed again. Its almost-full compare became a
4-bit compare of the run count with FULL_EVENTS_ACTIVE in place of an 8-bit
one. The whole design was not synthesized or placed with these changes.
