Floorplan
=========

The 32 link receivers and checkers take two thirds of the logic, and their
pins are fixed on the left and right sides (links 0 to 15 in bank 7, links 16
to 31 in bank 2). The floorplan keeps each side's receivers, checkers and side
scanner of the error counters in a full-height strip beside its bank, so that
no link is spread across the device. The Ethernet unit with the register
bridge, the SDRAM unit, the builder and the counters are placed freely, and
the strips leave room for them beside their pins.

``flow/floorplan.py`` runs in nextpnr before placement (``--pre-place``). It
counts the packed cells of each area by hierarchy prefix, sizes the strips
from those counts, and constrains every logic cell, flip-flop, distributed
RAM and block RAM of a strip to it. It writes the table below to
``<run>.floorplan.txt``. ``flow/floorplan_check.py`` runs after placement
(``--pre-route``), moves cells that the refinement has pushed out of a strip
back into it, and stops the run if any constrained cell is still outside.
It also writes the top-level unit of every placed cell, counted by tile, to
``<run>.units.txt``. ``make picture`` colours the placement by unit from
that file (left links, right links, builder, Ethernet, SDRAM, counters, and
control with the clocks) and outlines the regions of the floorplan report.
``make pnr FLOORPLAN=strips`` and ``make release-pnr FLOORPLAN=strips`` run
both, and ``make picture FLOORPLAN=strips`` draws the strips and the reserved
boxes over the placement. The strips are not used by default, because they
have so far cost the eth, sdr and sys clocks more than they gave the trackers
(runs/place_and_route.md, run 12).

``FLOORPLAN=rams`` is the second floorplan. It constrains only the block
RAMs of the Ethernet unit (the resend ring and descriptor table) and of the
SDRAM unit, below the RGMII pins and in the corner of banks 3 and 4, and the
placer draws the logic of both units after them. On seed 2, where run 10
missed eth, it met every clock in 25 min of place and route (run 13). On the
netlist of the release it met every clock on all four seeds, where the free
placement met them on seed 1 only (runs 14 and 15), so it is the default of
``make pnr`` and ``make release-pnr``. ``FLOORPLAN=`` places freely.

Areas
-----

The device has logic tiles in columns 2 to 124 and rows 2 to 93, eight logic
cells (TRELLIS_COMB) to a tile, with no logic in rows 10, 22, 34, 46, 58, 70
and 82. Block RAMs sit in rows 22, 46, 70 and 82, 52 to a row. Boxes are
given as (first column, first row, last column, last row) in tiles. The
counts are those of the netlist of commit 0e431ac.

.. list-table::
   :header-rows: 1
   :widths: 12 26 16 12 10 8 16

   * - Area
     - Cells (hierarchy prefix)
     - Box
     - Logic cells, sites
     - Block RAMs, sites
     - Kind
     - Reason
   * - links_left
     - ``links[0]`` to ``links[15]``, ``error_counters.left_scanner``,
       ``error_counters.left_fifo``
     - (2, 2, 46, 93)
     - 26,027 of 30,600 (85 %)
     - 32 of 80
     - region
     - pins in bank 7, trk_l logic
   * - links_right
     - ``links[16]`` to ``links[31]``, ``error_counters.right_scanner``,
       ``error_counters.right_fifo``
     - (68, 2, 124, 93)
     - 25,766 of 38,760 (66 %)
     - 32 of 96
     - region
     - pins in bank 2, trk_r logic, room for the SDRAM and Ethernet boxes
   * - ethernet
     - ``network``
     - (58, 2, 102, 46)
     - 4,022 of 14,760
     - 37 of 40
     - reserved
     - RGMII pins in banks 0 and 1
   * - sdram
     - ``sdram``
     - (98, 67, 124, 93)
     - 4,530 of 5,400
     - 3 of 22
     - reserved
     - pins in banks 3 and 4
   * - centre
     - ``builder``, ``error_counters`` without the side parts
     - (45, 2, 69, 93)
     - 10,645 of 17,000
     - 23 of 40
     - reserved
     - fan-in from both sides

The side scanners run on trk and read the pre-counters of all 16 links of a
side, so they go with their side. Each side's input FIFO of the scanner
records crosses to sys in its strip, like the link input FIFOs.

With ``FLOORPLAN=rams`` the Ethernet and SDRAM boxes are regions for the
block RAMs alone, sized by their block RAM sites and widened by two columns
on each side: the 37 block RAMs of ``network`` take 37 of the 40 sites of
(56, 2, 104, 46), and the 3 of ``sdram`` 3 of the 5 sites of
(111, 82, 124, 93). The links, the builder and the counters are free.

Sizes
-----

A strip is the narrowest full-height strip on its side in which the area's
logic cells fill at most 90 % of the logic sites, close to the 90 % of the
whole device, and which holds its block RAMs. The right strip also takes in
the share of the SDRAM and Ethernet boxes that it overlaps, at the same fill,
so that those units still find room beside their pins. Each strip is then
widened by two columns towards the centre, so that its edge is not a hard
wall for the tracking logic. The block RAMs of a strip are constrained to the
block RAM sites of the strip.

The Ethernet box is the smallest square below the RGMII pins that holds the
unit's 37 block RAMs, which needs the two block RAM rows 22 and 46. The SDRAM
box is the smallest square in the corner of banks 3 and 4 that holds its
logic at 90 %. The centre is what lies between the strips. These three boxes
only set the width of the right strip, and are drawn in the picture to show
where the placer put their units.

Placer
------

The nextpnr source was read for how each placer treats a region made with
``createRectangularRegion`` and ``constrainCellToRegion`` (the version stored
in the public repository, which may differ in detail from the installed
0.11.1):

* The static placer (``placer_static.cc``, ``StaticPlacer::place``) starts
  every cell near the device centre and clamps the solver's positions to the
  device, never to a region. Only its strict legaliser rejects a site outside
  the cell's region, and it then widens its search around the solver position
  until it reaches the region.
* HeAP (``placer_heap.cc``, ``solve_equations``) clamps the solved position of
  each cell to its region. Its strict legaliser
  (``legalise_placement_strict``) searches at most half the region's width and
  height around the position that the spreader gave the cell, and after its
  first pass over all cells it rips up a placed cell only by a rare random
  choice. A cell spread farther outside its region, or into an overlap that
  another region fills, is then not placed. The issue "Region constraints are hard to use on a large
  design" in the nextpnr tracker describes the same limit.
* The simulated-annealing refinement that both run afterwards (``placer1.cc``,
  ``random_bel_for_cell``) picks a new site for a cell inside its region, but
  does not check the region of the cell that it swaps out of that site
  (``try_swap_position``), so a few constrained cells end up just outside.

What was run agreed with this (runs/place_and_route.md, run 11). HeAP with
Ethernet, SDRAM and centre regions made the legaliser stop with ``Unable to
find legal placement for cell 'network.sender.table_address_LUT4_B_Z_LUT4_Z_12'``.
HeAP with the two strips alone legalised, but its placements were 26 to 38 %
longer in wire than the static placer's, and without regions it routed more
slowly. The static placer with every area as a region did not leave its
logic legalisation within 20 minutes. The static placer with the two strips legalised at once,
and the refinement pushed 19 of about 77,600 strip cells one to six columns
past the left strip's edge. ``FLOORPLAN=strips`` therefore uses the static
placer, and ``flow/floorplan_check.py`` moves such cells to the nearest free
legal site inside their strip before routing. A carry chain, wide multiplexer
or distributed RAM cell is not moved, and the run then stops.

Check
-----

``flow/floorplan_check.py`` writes to ``<run>.floorplan.txt`` how many cells
it moved, how many constrained cells lie inside and outside each strip, and
for each unit the columns and rows that hold the middle 90 % of its cells.
It fails when no constrained cell is found or any lies outside. In a trial
run inside nextpnr on the netlist, with a few strip cells placed by hand, it
moved a plain LUT placed outside the left strip to the strip's edge, and
failed on a carry chain cell placed outside, which it does not move.

Distributed RAM tiles
---------------------

A logic tile has two LSR lines, and the flip-flops of each of its four slices
take their reset from either. A slice in distributed RAM mode takes its write
enable from the second line only, and both lines are fed from the same 19
wires (the tile's and its neighbours' H02 wires, four V00 wires and seven
global lines). When the placer fills the free flip-flop sites of a RAM tile
with flip-flops of another reset, every arc of that reset into the tile must
share one path into the first line, and router1 rips up and reroutes these
arcs, and the write enable, again and again. That stalled the first routing
pass of seeds 2 and 3 of the release netlist (runs/place_and_route.md, run
24).

``make pnr RAM_TILES=1`` runs ``flow/ram_tiles.py`` last before routing
(``--pre-route``) in any floorplan. It is off by default, because no seed has
been routed and checked with its present form. It moves each flip-flop whose reset differs from the write enable
of a RAM in its tile to the nearest free flip-flop site outside RAM tiles,
inside its region if it has one, preferring a tile whose flip-flops already
take the same reset. A flip-flop's DI input is reached only from the LUT
beside it, so a flip-flop with DI connected stays with its LUT, and only
flip-flops fed through their M input are moved. They take only sites whose
logic cell is empty, so that the M input is free. A flip-flop with no valid
site within four tiles stays where it is and is listed in the log and,
with a floorplan, in ``<run>.floorplan.txt``. The script fails when it finds
no write enable, which means that it ran on an unplaced design. The unit map of ``flow/floorplan_check.py`` is written before the
move and does not show it.
