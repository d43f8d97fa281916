Integration notes
=================

The block is delivered as a hard macro with an L-shaped outline. The demodulator sits in the
notch at the southwest corner, and the top level owns everything above TopMetal1. This page
lists what the top level must provide and what it may rely on. The port functions are in
:doc:`interface` and the floorplan in :doc:`floorplan`.

Outline and pins
----------------

The block's database holds a rectangular die equal to the L's bounding box, with the notch
blocked for cells, rows, routing on Metal1 to TopMetal1, and the grid. The abstract for each
outline gives the L itself, with no shape in the notch and none on TopMetal2.

===========================  ==============================  ===============================
pins                         edge                            note
===========================  ==============================  ===============================
``sym_*``                    east edge of the notch           move with that edge in the
                                                             reduced outline, in the same
                                                             order
``m_axis_*``, clk, rst_n     north                           same place in both outlines
``ring_*``, ``scan_*``       west, in the mouth of the west  same place in both outlines
                             arm's channel
===========================  ==============================  ===============================

Signal pins are on Metal2 to Metal4. Signals inside the block route on Metal2 to Metal5.

Supplies
--------

The supply pins are the TopMetal1 straps, running north to south. The top level feeds them from
its TopMetal2 straps, assumed every 150 um and running east to west. The specification's static
drop limit of 3% per rail is shared between the levels, since their drops add, so the drop
inside the block must leave the top level its own part.

Clocks and timing
-----------------

``clk`` enters on the north edge and ``ring_clk`` on the west edge, and the two are
asynchronous. The port budgets of the specification count from the mean clock arrival at the
block's port registers: the symbol input and ``sym_ready`` 3.1 ns, the stream output and
``m_axis_tready`` 4.4 ns, the ring ports 22 ns. Timing views are written one corner per session,
from an SDC without driving cells, so that the fast view keeps its own clock to output.

Reduced outline
---------------

The reduced outline moves the notch's east edge 690.24 um east over the notch's full height
(from x = 1,855.68 to 2,545.92 um), one eighth of the L, which raises utilization over the L
from 42.3% to 48.0% (runs 15 and 16). The netlist is the same, and every memory keeps its place,
because the full outline holds only standard cells in that strip. The pins of the north, west and
east edges keep their coordinates and layers, and the symbol pins move east with the notch's edge
in the same order (``make compare-pins``). Both outlines have an L-shaped abstract
(``make abstract``): an OVERLAP polygon of the L, obstructions on Metal1 to TopMetal1 outside the
notch, and nothing on TopMetal2.

Not delivered yet: the timing views (Liberty for each corner) and a whole sign-off run of the
reduced outline.
