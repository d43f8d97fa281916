Integration notes
=================

The block ``lvd`` decodes the CCSDS rate-1/2, K=7 convolutional code with a tree-trellis list search
and sends the first candidate that passes its CRC-16 out on an 8-bit AXI4-Stream. It is one flat
hard macro in IHP SG13G2 with ten SRAMs. The core runs on ``clk`` at 115 MHz, and a register ring
for configuration and counters runs on ``ring_clk`` at 20 MHz. The outline is an L whose missing
southwest quarter, the notch, is left to the chip for the demodulator. The block uses Metal1 to
TopMetal1 and leaves TopMetal2 to the chip. The ports are specified in :doc:`interface` and the
floorplan in :doc:`floorplan`. All coordinates below are in um from the die's lower left corner.

Outlines and views
------------------

The block is delivered in two outlines with the same die bounding box (3,710.88 x 1,871.10 um)
and the same memory places. In the sized outline the notch is x < 1,855.68 um and y < 937.44 um.
In the reduced outline the notch's east edge lies at x = 2,545.92 um instead.

===============================  ===========================  =============================  ================================
view                             file                         sized outline                  reduced outline
===============================  ===========================  =============================  ================================
abstract (LEF)                   ``lvd.lef``                  ``views/sized/``               ``views/reduced/``
Liberty, slow and fast corner    ``lvd_<corner>.lib``         ``views/sized/``               ``views/reduced/``
pin table                        ``lvd_pins.csv``             ``views/sized/``               ``views/reduced/``
layout                           ``lvd.gds``                  ``build/handoff/sized_eco3/``  ``build/handoff/reduced_eco/``
gate-level netlist               ``lvd.v``                    ``build/handoff/sized_eco3/``  ``build/handoff/reduced_eco/``
parasitics, slow and fast        ``lvd_<corner>.spef``        ``build/handoff/sized_eco3/``  ``build/handoff/reduced_eco/``
constraints, by mode and corner  ``lvd_<mode>_<corner>.sdc``  ``build/handoff/sized_eco3/``  ``build/handoff/reduced_eco/``
===============================  ===========================  =============================  ================================

The corners are ``slow_1p08V_125C`` and ``fast_1p32V_m40C``, and the modes ``func`` and
``shift``. ``make handoff HANDOFF_VARIANT=sized_eco3`` builds every view of the sized outline from
its signed-off routed database, and ``make handoff HANDOFF_VARIANT=reduced_eco`` those of the reduced
outline. The build directory also holds a copy of each committed view. Sign-off compares the
committed abstract, Liberty views and pin table with those that ``make handoff`` builds from the
signed-off database. The netlist leaves out the physical-only cells.

The abstract describes the L with an OVERLAP polygon and with obstructions on Metal1 to TopMetal1
over the L. It has no shape in the notch and none on TopMetal2. The chip may therefore use every
layer in the notch and TopMetal2 over the whole block. The layout holds no cell, row, wire or
supply shape in the notch.

Choosing the outline
--------------------

The sized outline is the one to take unless the chip needs the strip along the notch's east edge,
690.24 um wide over the notch's full height (x from 1,855.68 to 2,545.92 um, y from 0 to
937.44 um), which the reduced outline gives up. The reduced outline is made by a scripted ECO on the
sized outline's signed-off routed database. The ECO removes the rows, fill, grid and wires in the
strip, moves the strip's cells out of it, repairs timing by sizing and buffering only, and routes
the touched nets again.

The two outlines are the same to the chip in the following respects:

* The logic. Sign-off's equivalence check proves the reduced outline's final netlist equal to
  the sized outline's, register by register and with the scan chains included.
* The die bounding box and the place of every memory, since no memory lies in the strip.
* Every pin on the north and west edges, at the same coordinates and on the same layer. The block
  has no pins on its south and east edges.
* The symbol pins, which move east with the notch's edge by exactly the strip's width and keep
  their order, layer and heights.

The reduced outline's TopMetal1 straps over the strip stop at the notch's top, as those over the
west arm do. Its utilization and timing are given in section "Figures".

Release 1.2
-----------

Release 1.2 adds the excess limit (ring bits 15:14, ``excess_limit``) and the crossing mends
of :doc:`plan`, section "Configuration and counters", as an ECO on release 1.1's routed
databases of both outlines, variants ``sized_excess`` and ``reduced_excess``. The outline, the
pins and their order, the memories and the place of every release 1.1 cell are unchanged, so
the abstracts and pin tables equal release 1.1's but for the abstract's first comment line, and
the chip's floorplan needs no change. The views of release 1.2 are in
``views/sized_excess/`` and ``views/reduced_excess/``, built by ``make handoff
HANDOFF_VARIANT=sized_excess`` and ``reduced_excess``. Release 1.1's views stay in
``views/sized/`` and ``views/reduced/``.

The chip's ring master must write bits 15:14 with the wanted code on every ``ring_update``.
Release 1.1 documented them as read-only, and a master that writes ones there selects code 3, a
limit of 128 metric units, under release 1.2. In this design no listed candidate reaches 128, so
such a master's lists end as in release 1.1, but it reads 3 back. At code 0 lists end as in
release 1.1. The field's codes and its effect are given in :doc:`interface`, section "Excess limit".

The ECO adds 81 flops to the scan chains, 28 to chain 2 (1,382 to 1,410 flops) and 53 to chain 4
(135 to 188), on both outlines; chains 0, 1 and 3 keep 1,382 flops each.

Pins
----

Signal pins are 0.2 x 1.0 um, on their layer's tracks at a pitch of 10.08 um. The table gives the
pin centres as the pin table lists them, grouped in their order along the edge. North pins are on
Metal2 at y = 1,870.60 um, west pins on Metal3 at x = 0.50 um, and the symbol pins on Metal3 at
the notch's east edge.

================  ==========  ======  ============================  ==============================================
group             edge        layer   centres (um)                  pins, in order
================  ==========  ======  ============================  ==============================================
stream output     north       Metal2  x = 1,972.32 to 2,143.68      ``m_axis_tdata[0]`` to ``[7]``,
                                                                    ``m_axis_tuser[0]`` to ``[6]``,
                                                                    ``m_axis_tlast``, ``m_axis_tvalid``,
                                                                    ``m_axis_tready``, west to east
core clock        north       Metal2  x = 2,163.84 and 2,173.92     ``clk``, ``rst_n``
and reset
symbol input      notch east  Metal3  y = 836.64 to 917.28,         ``sym_data[5]`` to ``[0]``, ``sym_first``,
                                      at x = 1,856.18 (sized) or    ``sym_ready``, ``sym_valid``, south to north
                                      x = 2,546.42 (reduced)
scan chains       west        Metal3  y = 1,307.88 to 1,398.60      ``scan_out[4]``, ``scan_in[4]`` and so on to
                                                                    ``scan_out[0]``, ``scan_in[0]``, south to
                                                                    north
test controls     west        Metal3  y = 1,408.68 and 1,418.76     ``scan_en``, ``scan_mode``
register ring     west        Metal3  y = 1,428.84 to 1,489.32      ``ring_update``, ``ring_capture``,
                                                                    ``ring_shift``, ``ring_out``, ``ring_in``,
                                                                    ``ring_rst_n``, ``ring_clk``, south to north
================  ==========  ======  ============================  ==============================================

The pin table of each outline (``lvd_pins.csv``) is the reference for every pin's name,
direction, edge, layer, coordinates and order.

Supplies
--------

The supply pins ``VDD`` and ``VSS`` are the block's TopMetal1 straps. They run north to south,
2.2 um wide, in pairs every 75.6 um with ``VDD`` 2.0 um east of ``VSS``, from x = 22.58 um to
x = 3,657.78 um. East of the notch they span the core's full height, and over the west arm they
start above the notch at y = 939.08 um. The grid below them is described in
:doc:`floorplan`, section "Power grid".

The chip must feed the straps from its own TopMetal2 straps, running east to west across the block,
with vias at their crossings with the TopMetal1 straps of the same net. The floorplan assumes
TopMetal2 straps every 150 um. Nothing of the block lies on TopMetal2.

The specification's limit on static IR drop is 3% of the 1.2 V supply (36 mV) on each rail. The
drops of the chip and the block add, so the levels share this limit. The block's own drop was
measured by sign-off's static analysis at the typical corner in functional mode, with each rail
fed over the whole length of its TopMetal1 straps.

========  =====================  =====================
rail      sized outline          reduced outline
========  =====================  =====================
VDD       0.147% (1.76 mV)       0.147% (1.76 mV)
VSS       0.069% (0.83 mV)       0.070% (0.84 mV)
========  =====================  =====================

These are release 1.1's figures, from the ``ir`` check of the release runs of run 23 (release
1.0 gave 0.26% and 0.10% on both outlines, run 19).

The chip's drop on a rail, from its supply to the block's TopMetal1 straps and along those straps
between the TopMetal2 crossings, must therefore stay within 3% less the block's figure for that
rail.

Clocks and port budgets
-----------------------

``clk`` enters on the north edge and ``ring_clk`` on the west edge. The two are asynchronous to
each other, and the block needs no phase relation between them.

==========  ===========  ============  ============  ============  ============
clock       period,      period,       setup         setup         hold
            func         shift         uncertainty,  uncertainty,  uncertainty
                                       func          shift
==========  ===========  ============  ============  ============  ============
clk         8.695 ns     40 ns         0.261 ns      1.2 ns        0.05 ns
ring_clk    50 ns        40 ns         1.5 ns        1.2 ns        0.05 ns
==========  ===========  ============  ============  ============  ============

The port budgets are the specification's. Each budget
is the time left to the chip outside the block, counted from the mean arrival of the clock at the
block's port registers. For an input it is the latest arrival at the pin after that clock edge,
and for an output the time the chip may take from the pin to its capture register before the next
edge. The minimum of every budget is 0 ns, which means that an input may change at the clock
edge and that an output may change as early as that edge. Inputs are assumed to be driven by
``sg13g2_buf_2`` and the clock pins by ``sg13g2_buf_8``, and every output drives 10 fF.

================  ========  =====  ==================  ===============================================
group             clock     dir    budget              ports
================  ========  =====  ==================  ===============================================
symbol input      clk       in     3.1 ns              ``sym_valid``, ``sym_first``, ``sym_data[5:0]``
symbol ready      clk       out    3.1 ns              ``sym_ready``
stream ready      clk       in     4.4 ns              ``m_axis_tready``
stream output     clk       out    4.4 ns              ``m_axis_tdata``, ``m_axis_tvalid``,
                                                       ``m_axis_tlast``, ``m_axis_tuser``
ring controls     ring_clk  in     22 ns               ``ring_in``, ``ring_shift``, ``ring_capture``,
                                                       ``ring_update``
ring output       ring_clk  out    22 ns               ``ring_out``
scan, core        clk       both   20% of the period   ``scan_in[3:0]``, ``scan_out[3:0]``
scan, ring        ring_clk  both   20% of the period   ``scan_in[4]``, ``scan_out[4]``
test controls     clk       in     20% of the period   ``scan_en``, ``scan_mode``
resets            none      in     8.695 ns, no hold   ``rst_n``, ``ring_rst_n``
================  ========  =====  ==================  ===============================================

In shift mode the functional ports keep these budgets against the 40 ns clocks.

Inside the block, ``clk`` and ``ring_clk`` meet only in the crossings below, each bounded by a
maximum delay of one core period (8.695 ns) with no hold check. A toggle crosses through a
two-stage synchronizer, and the data that goes with it is held stable until the toggle has been
seen. The protocol is specified in :doc:`plan`, section "Configuration and counters".

=========================  ========================================  =====================================
crossing                   from                                      into
=========================  ========================================  =====================================
configuration update       ring's update toggle                      clk, two-stage synchronizer
counter snapshot           core's request toggle, ring's             ring_clk and clk, two-stage
                           acknowledge                               synchronizers
held data                  configuration and counter snapshot        loaded on the synchronized toggle
reset states               each domain's synchronized reset          the other domain, two-stage
                                                                     synchronizer
=========================  ========================================  =====================================

The chip must drive and capture every port in the clock that the table gives for it, to avoid a
crossing between the two clocks outside the block.

Resets
------

``rst_n`` resets the core (``clk``) and ``ring_rst_n`` the register ring (``ring_clk``). Both are
active low, asserted asynchronously, and released inside the block through the domain's two-stage
reset synchronizer. Their release therefore need not be synchronized by the chip. Each domain's
reset state is also synchronized into the other domain. The behaviour is specified in
:doc:`plan`, section "Clocks and resets", and in :doc:`interface`, section "Resets".

==========  =================================================================================
reset       effect
==========  =================================================================================
core        aborts the frame in progress, empties both symbol banks and the output, and clears
            the counters. ``sym_ready`` and ``m_axis_tvalid`` stay low during the reset. After
            it, the core takes the ring's configuration once and then raises ``sym_ready``.
ring        returns the configuration to its defaults. The ring ignores its controls during
            the reset and on the first two rising edges of ``ring_clk`` after ``ring_rst_n``
            rises, and acts on them from the third. The core keeps the configuration it last
            took and goes on decoding.
both        both sides start from their defaults.
==========  =================================================================================

The chip must observe the following rules:

* Each reset is held low for at least four ``ring_clk`` cycles (200 ns at 20 MHz) with both
  clocks running, so that the other domain sees it.
* A ring reset does not start earlier than two ``ring_clk`` periods after the ``ring_clk`` edge
  that takes a ``ring_update``, because the core could otherwise keep the old configuration
  (release 1.1: take a mix of the old and the new one).

Scan and test modes
-------------------

The block has five scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 3 are clocked
by ``clk`` and chain 4 by ``ring_clk``. No chain crosses a domain, and none ends on a
synchronizer's first stage. The clock gates take ``scan_en`` on their test enable.

======  =============  ============  ====================================================
mode    ``scan_mode``  ``scan_en``   behaviour
======  =============  ============  ====================================================
func    0              0             normal operation
shift   1              1             every flop takes its scan input, every clock gate is
                                     open, the resets come straight from their pins, and
                                     both clocks run at 40 ns
======  =============  ============  ====================================================

These are the only two constrained modes. A capture cycle (``scan_mode`` high and ``scan_en``
low) is not timed by any of the block's constraints. The scan check of the layout simulates
shifting only.

Timing views
------------

The Liberty views are timing models of the routed block, one for each of the two corners, in
functional mode only. Each is written by OpenROAD's ``write_timing_model`` in a session that loads
that corner alone, from the func-mode constraints with the driving cells left out, because the
chip times its own drivers. With several corners loaded, the fast view would get the slow
corner's clock to output, which would hide hold misses at the top level. The following caveats
apply:

* The arcs hold no timing derate and no clock uncertainty. The block is signed off with 5% on
  cell and net delays, which the chip applies to the block's instance with
  ``set_timing_derate -late -cell_delay 1.05`` and ``set_timing_derate -early -cell_delay 0.95``.
  These scale each clock-to-output arc, which contains the block's clock tree and output path.
* The setup and hold arcs are not scaled by those derates. Each combines a data delay and a
  clock latency inside the block, and its share of the variation is 5% of the two together. The
  chip covers it with its own clock uncertainty on ``clk`` and ``ring_clk``, which applies to the
  checks at the block's pins as to any other. ``-cell_check`` is not suited to these arcs,
  because scaling a hold value or a negative setup value by the derate adds slack.
* ``scan_en`` and ``scan_mode`` have no arcs. Shift mode is given only by the stand-alone
  constraints.
* ``rst_n`` and ``ring_rst_n`` have no arcs. Each reset is released through its domain's reset
  synchronizer inside the block, so the chip has no setup, recovery or removal time to meet at
  these pins. ``write_timing_model`` writes the recovery check of each synchronizer as a setup
  arc, and ``make handoff`` leaves that arc out of the view. For flat timing, the stand-alone
  constraints hold the resets' bound of section "Clocks and port budgets".

The stand-alone constraints (``lvd_<mode>_<corner>.sdc``) come as one file for each mode and
corner. They hold the clocks, uncertainties, derates, drivers, loads, port budgets, reset bounds
and crossing bounds of section "Clocks and port budgets" as plain numbers. Each port delay counts
from the clock's edge at the block's pin and includes that corner's clock arrival at the port
registers, late for the maximum and early for the minimum, with the clocks propagated through the
block's tree. Because this arrival differs between the corners, a file holds one corner only. For
``clk`` in the sized outline's views it is about 1.12 ns early and 1.24 ns late at the fast
corner, and about 2.6 ns at the slow corner. The netlist and the parasitics of the same corner
allow the block to be timed flat with these constraints.

Figures
-------

The figures of each outline come from its signed-off routed database, whose views ``make
handoff`` builds. Sign-off judges setup and hold with its own extraction and with the on-chip
variation and clock uncertainties of the constraints, in both modes. Utilization is the placed
standard cells without fill and decap, plus the memories, over the L's core area.

===================================  ===============  =====================  =====================
figure                               limit or target  sized outline          reduced outline
===================================  ===============  =====================  =====================
run                                                   23                     23
flow commit                                           1a675d8, clock ECO     1a675d8, clock ECO
                                                      at 2fcbdf9             at 2fcbdf9
variant                                               ``sized_eco3``         ``reduced_eco``
sign-off verdict                     pass             PASS at release 1.1    PASS at release 1.1
                                                      (2fcbdf9)              (2fcbdf9)
setup slack, func mode, slow corner  0 ns or more     +0.349 ns              +0.343 ns
hold slack, slow corner              0 ns or more     +0.114 ns              +0.162 ns
hold slack, typical corner           0 ns or more     +0.066 ns              +0.092 ns
hold slack, fast corner              0 ns or more     +0.033 ns              +0.049 ns
static IR drop, VDD and VSS          3% on each rail  section "Supplies"     section "Supplies"
power, workload, typical corner      at most 59.9 mW  42.09 mW               42.24 mW
utilization over the L               42% sized,       41.3%                  47.2%
                                     48% reduced
cells, routed, without fill          62,000           37,302                 37,503
scan chains 0 to 4, flops                             1,382 in each of 0     as the sized outline
                                                      to 3, 135 in 4
``make handoff-check``               pass             pass                   pass
===================================  ===============  =====================  =====================

The reduced outline has the sized outline's scan chains because its netlist is proved equal to
the sized outline's with the chains included. ``make handoff-check`` checks on a one-instance
wrapper that every output of the Liberty views has a clock-to-output arc that is faster at the
fast corner than at the slow one, that every symbol input has a setup and a hold arc against
``clk``, that ``rst_n`` and ``ring_rst_n`` have no arc, and that the pin table matches the
netlist.
