Floorplan, power grid and pins
==============================

The block is one flat level in an L-shaped outline. Its database holds a rectangular die equal
to the L's bounding box, and the missing southwest quarter, the notch, is kept empty inside it.
The sizes below are the first estimate, which the ``base`` flow variant uses; the outline
sized at RTL freeze follows it. All coordinates are in um from the die's lower left corner.

Outline
-------

The core is the plan's 3,520 x 1,760 um rounded to whole sites (0.48 um) and rows (3.78 um),
with a margin of 10.08 um (21 sites) at the west and east edges and 11.34 um (3 rows) at the
south and north edges.

=================  ===========================  =====================================
item               extent                       derivation
=================  ===========================  =====================================
die                0 to 3540.00, 0 to 1780.38   core plus margins
core               10.08 to 3529.92,            7,333 sites by 465 rows
                   11.34 to 1769.04
notch              x < 1770.24, y < 892.08      1,760 x 880 um of core rounded out to
                                                3,667 sites and 233 rows
strip              x 1770.08 to 2430.08         660 um east of the notch's east edge
L core area        4,636,580 um2                core minus the notch's share of it
memories           1,439,951 um2                31.1% of the L core area
=================  ===========================  =====================================

The notch carries a hard placement blockage, has no rows, and is covered by routing
obstructions on Metal1 to TopMetal1, so that neither cells nor wires nor the grid enter it.
TopMetal2 is left free for the chip. West of the notch's east edge, the row just above the
notch is removed as well: its rail would straddle the notch's north edge, where the
obstructions leave no room for its vias.

The reduced outline moves the notch's east edge east by *w*, where *w* times the notch height
is one eighth of the L's core area: 4,636,580 / 8 / 880.74 = 658 um. Nothing but standard
cells may lie in that strip, so every memory keeps its place in both outlines.

Utilization is measured over the L: placed standard cells without fill and decap, plus the
memories, over the L core area. The target is 42% at RTL freeze, which leaves
0.42 x 4,636,580 - 1,439,951 = 507,000 um2 for standard cells after repair. The outline is
re-sized to that target at freeze (below). ``scripts/check_floorplan.py`` reports the figure on
every database, and holds it within one point of 42% only on a routed database of the sized
outline, since the tree and repair add cells after placement.

Sized outline
-------------

At RTL freeze the outline is sized for 42% over the L at the cell area of the routed run 12
(705,274 um2 of standard cells after the tree, repair and ECO, without fill; 1,439,951 um2 of
memories): an L core of 2,145,225 / 0.42 = 5,107,679 um2. The bounding box stays 2:1 and the
notch stays a quarter of the core. ``flow/outline_sized.mk`` holds the figures, and flow
variants whose name begins with ``sized`` use it; ``flow/outline_estimate.mk`` holds the first
estimate, which the ``base`` variant uses.

=================  ===========================  =====================================
item               extent                       derivation
=================  ===========================  =====================================
die                0 to 3710.88, 0 to 1871.10   core plus the same margins
core               10.08 to 3700.80,            3,690.6 um rounded up to 7,689 sites,
                   11.34 to 1859.76             half of it up to 489 rows
notch              x < 1855.68, y < 937.44      half the core's width and height,
                                                rounded out to 3,845 sites and 245 rows
strip              x 1855.68 to 2545.92         one eighth of the L core over the
                                                notch's height, 690.10 um, rounded up
                                                to 1,438 sites
L core area        5,112,791 um2                42.0% at run 12's cell area
die area           6,943,428 um2                3,710.88 x 1,871.10 um
=================  ===========================  =====================================

The memories take their places by the same rules as in the first estimate (table below), from
the sized core and notch: ``u_met_ram[0]`` and ``[1]`` at y = 1668.42, ``[2]`` and ``[3]`` on
the notch at y = 937.44, ``[4]``, ``[5]`` and ``[6]`` at x = 2726.78, 3118.12 and 3509.46 on
the south edge, ``[7]`` at (3509.46, 1075.28), ``u_cand_ram`` at (2623.97, 1639.99) and
``u_sym_ram`` at (2623.97, 977.44). The west channel widens to 539.64 um and the gap between
``[4]`` and the strip to 180.86 um. ``scripts/check_floorplan.py`` passes on the placed
database of the sized variant (settings, notch, macros, pins and scan; run 15), and on the routed
one at 42.3% over the L.

The reduced outline of the sized one (``flow/outline_reduced.mk``, variants named ``reduced*``)
keeps the die and core and moves the notch's east edge over the strip to x = 2545.92 um. Its
north pins are placed from the full outline's notch (``LVD_PIN_NOTCH``), so they keep their
coordinates, and the symbol pins move east with the edge (run 16).

Memories
--------

All signal pins of the kit's memories lie on the south edge of the macro in its own frame, on
Metal2, so the orientation decides which way the pins face. The west arm's two rows face each
other across a channel of 494.28 um that opens east into the corner quadrant. The south arm's
upright macros stand on the core's south edge with their channels opening north.

===============  ============  ===========================  ===========  ====================================
instance         orientation   lower left corner            pins face    place
===============  ============  ===========================  ===========  ====================================
u_met_ram[0]     R0            10.08, 1577.70               south        west arm, north edge
u_met_ram[1]     R0            804.56, 1577.70              south        west arm, north edge, 10 um east of [0]
u_met_ram[2]     MX            10.08, 892.08                north        west arm, on the notch's north edge
u_met_ram[3]     MX            804.56, 892.08               north        west arm, on the notch's north edge
u_met_ram[4]     R90           2555.90, 11.34               east         south arm, facing [5]
u_met_ram[5]     R270          2947.24, 11.34               west         south arm, 200 um channel to [4]
u_met_ram[6]     R270          3338.58, 11.34               west         south arm, east edge, 200 um channel
u_met_ram[7]     R270          3338.58, 984.56              west         corner, east edge, north edge
u_cand_ram       R0            2453.09, 1549.27             south        corner, north edge, 200 um west of [7]
u_sym_ram        MX            2453.09, 932.08              north        corner, 40 um above the notch's top
===============  ============  ===========================  ===========  ====================================

The south arm is built from the east edge: [6] against it, then a 200 um channel, [5], a
200 um channel and [4], which leaves 125.8 um between [4] and the strip. ``u_cand_ram`` keeps a
200 um channel for [7]'s pins, and ``u_sym_ram`` takes the same column as ``u_cand_ram``, the
nearest place to the inner corner outside the strip. ``flow/macros.tcl`` finds the memories by
their instance names and derives each place from the core, the notch and the macro sizes.

Rows stop 5 um short of every macro. Every register wired directly to a memory's signal pins
(about 139 for each metric SRAM) is placed by ``flow/pin_registers.tcl`` within 60 um of the
pin edge, next to its pin, and held there through global placement. Without this, global
placement pulled the capture registers of ``u_met_ram[4]`` and ``[5]`` into the channel east
of ``[5]``, more than 400 um of wire from their pins.

Pins
----

Signal pins sit on their layer's tracks, 10.08 um apart, 0.2 x 1.0 um. Vertical pins are on
Metal2 and horizontal ones on Metal3.

=================  =======  =========================================  ==================================
pins               layer    place                                      derivation
=================  =======  =========================================  ==================================
clk                Metal2   north edge, x = 2064.00                    the L's centroid
rst_n              Metal2   north edge, x = 2074.08                    one pitch east of clk
m_axis_*           Metal2   north edge, x = 1872.48 to 2043.84         west of clk, between u_met_ram[1]
                                                                       (x < 1589.04) and u_cand_ram
                                                                       (x > 2453.09)
ring_*, scan_*     Metal3   west edge, y = 1239.84 to 1421.28          centred on the west channel's
                                                                       mouth, y = 1330.56
sym_*              Metal3   notch's east edge x = 1770.24,             the upper part, two pitches below
                            y = 791.28 to 871.92                       the notch's top
=================  =======  =========================================  ==================================

The sized outline places the same groups by the same rules on its larger core. The table below
is read from its pin table (``views/sized/lvd_pins.csv``, written by ``make handoff``).

=================  =======  =========================================
pins               layer    place in the sized outline
=================  =======  =========================================
clk                Metal2   north edge, x = 2163.84
rst_n              Metal2   north edge, x = 2173.92
m_axis_*           Metal2   north edge, x = 1972.32 to 2143.68
ring_*, scan_*     Metal3   west edge, y = 1307.88 to 1489.32
sym_*              Metal3   notch's east edge x = 1856.18, y = 836.64 to 917.28
=================  =======  =========================================

The block has no pins on the die's east edge. North and west pins keep their coordinates in the
reduced outline. The symbol pins move east with the notch's edge by 690.24 um, to x = 2546.42, in
the same order and at the same heights.

Power grid
----------

===========  ===========  =======================================================================
layer        direction    use
===========  ===========  =======================================================================
Metal1       east-west    rails, 0.44 um, on every row
Metal5       east-west    straps of 2.0 um, 30 um apart, over the landscape memories only,
                          crossing their Metal4 pins ``VDD!``, ``VDDARRAY!`` and ``VSS!``
TopMetal1    north-south  straps of 2.2 um, VDD and VSS 2.0 um apart every 75.6 um; the block's
                          supply pins
===========  ===========  =======================================================================

The rails reach TopMetal1 through stacked vias where the straps cross them. Metal5 runs
parallel to the rails, so a Metal5 strap over standard cells would connect to nothing below it
and would shadow the rails under it from TopMetal1's stacked vias (pdngen stopped with
PDN-0179 on such a grid). Metal5 therefore lies only where it crosses something, over the
landscape memories, where it joins their Metal4 pins and TopMetal1 above. Over the upright
memories, whose Metal4 pins run east-west, TopMetal1 joins the pins directly through stacked
vias of one cut on each level. Their Metal5 landings are the only obstacles to signals that
cross an upright memory on Metal5; with one cut instead of 6 x 4 they halved the global
routing overflow over the memories (``runs/07_global_route.rst``). The memory grids keep the
core grid only 1 um away from the macros, so the rails of the row beside a macro, which lies
5 um from it, still get their stacked vias. TopMetal2 is the
chip's, whose straps (assumed every 150 um, east-west) feed the block's TopMetal1. The static
drop limit is 3% on each rail.

Clock structure
---------------

``clk`` enters at the north edge at the L's centroid, so that the tree reaches the west arm,
the south arm and the corner quadrant over similar distances. The design's clock gates are the
kit's ``sg13g2_slgcp_1`` instantiated in the RTL with ``scan_en`` on SCE; synthesis infers
none. ``ring_clk`` enters on the west edge with the ring's pins. The clock tree is built in a
later step. Each memory's clock pin is to be clocked about 0.3 ns ahead of its pin registers,
which covers the memory inputs' hold of 0.29 to 0.41 ns at the fast corner. The slow corner's
Liberty asks for more, 0.85 to 1.05 ns on ``A_DIN`` at small input slews, so with ideal clocks
the placed design misses hold by up to 0.71 ns there (0.30 ns at the fast corner), and the
memory inputs need hold delay beyond the early clock.

Scan
----

Scan flops replace plain ones at the floorplan, before the power grid, and every scan enable is
tied to ``scan_en`` then. After global placement ``flow/scan_stitch.tcl`` stitches four chains
in ``clk`` (``scan_in[0..3]`` to ``scan_out[0..3]``) and one in ``ring_clk`` (``scan_in[4]`` to
``scan_out[4]``), each flop's clock being traced through clock gates and buffers to its port.
A flop whose output drives only the data input of another flop of the same clock is followed by
that flop in its chain, so a synchronizer's first stage feeds only its second stage and no chain
ends on it. The remaining order is a serpentine over 100 um bands of the placement, cut into
chains of equal length.

Release 1.2 ECO
---------------

Release 1.2, the excess limit and the crossing mends, is drawn into the routed databases of both
outlines (``sized_eco3`` and ``reduced_eco``) by ``flow/excess_eco.tcl`` and
``flow/crossing_eco.tcl``. No start cell is moved, removed or resized: the start's cells are held
during repair and locked during legalization, and the ECO's new cells take free sites next to the
cells that they connect. The patch is 189 cells, 81 of them flops.

=======================================  =====  ==============================================
group                                    cells  content
=======================================  =====  ==============================================
ring field (``ring_clk``)                8      two flops of ``cfg_hold[15:14]``, their update
                                                decode and selects, and two AND-OR gates that
                                                add the field to the capture of
                                                ``shift_register[15:14]``
core copy (``clk``)                      4      ``cfg_excess_limit`` and its selects on the
                                                configuration commit
bank copies                              15     four flops, each with its select and tie cell
                                                (no reset, as the list size's), and the frame
                                                start decode
frame copy                               8      ``frame_excess_limit``, the forward pass's start
                                                decode and the bank select
compare and flag                         8      ``excess_stop`` and its compare of stack bits
                                                31:25 with the code
start decision                           1      the OR of ``last_rank`` and ``excess_stop``
configuration take and commit (``clk``)  41     ``cfg_take`` (16 flops and selects), three
                                                pending flops with two AND gates, the take's
                                                decode and the commit's NAND, which drives
                                                release 1.1's select tree of the configuration
                                                registers, and two copies of inverters that
                                                release 1.1's configuration shared with the
                                                capture
snapshot take and copy (``ring_clk``)    103    ``snapshot_take`` (48 flops and selects), three
                                                pending flops with two AND gates, the take's
                                                decode and the copy's NAND, which drives release
                                                1.1's select tree of ``snapshot_copy``
held snapshot's gate                     1      the OR of the send and the inactive ring status
                                                on the clock gate's enable
=======================================  =====  ==============================================

The loads of the held registers in the two select trees' cones move to the takes, so no start cell
is removed. The patch's cells have 694 input pins on 318 signal nets and the flops' clock and scan
nets, and repair gives each net that it pushes over Liberty's fanout of 8 or its slew or capacitance
limits a buffer or a small tree. On a trial ECO of the sized outline's first routed database, before
the timing ECO rounds, repair added 67 buffers and the ECO 256 cells in all, with 976 nets routed
again. The goal on ``cells_added`` is 280, and on ``nets_rerouted`` 3% of the block's 37,400 nets,
1,122, which keeps the change local to the new cells and their neighbours. The goals on
``cells_moved``, ``cells_removed`` and ``cells_resized`` are 0.

Each new flop is clocked from the nearest leaf of its clock's ungated tree (a net whose path to
the clock port holds only buffers and inverters) that drives fewer than 8 loads, and takes its
reset and scan enable from a flop of the same reset in the same unit. It follows the nearest flop
of its clock in the chains, which is never the first stage of a synchronizer nor a chain's last
flop, and the ECO writes the new chain lengths into its variant's stitching log for the scan
shift check.
