Run 01: power grid with Metal5 straps over the standard cells
=============================================================

Placeholder RTL (ports and memories only), floorplan stage. The first grid had Metal1 rails,
Metal5 straps east-west over the whole core and TopMetal1 straps north-south, with the rails
joined to TopMetal1 and Metal5 to TopMetal1. pdngen stopped::

   [WARNING PDN-0178] Remaining channel (3144.0000, 90.5000) - (3333.1200, 109.8400) on Metal1 for nets: VDD, VSS
   ... 101 such channels, one band of about 19 um round every Metal5 strap pair
   [ERROR PDN-0179] Unable to repair all channels.

The bands lie exactly under the Metal5 strap pairs. Metal5 runs parallel to the rails, so
under each pair the rails can reach neither Metal5 (no crossing) nor TopMetal1 (the stacked
vias would pass through a Metal5 strap). Centring each strap on a rail of its own net, with a
Metal1-Metal5 connection added, left the same bands.

Fix: the core grid is Metal1 rails and TopMetal1 straps only, and Metal5 straps are laid in a
macro grid over the landscape memories, where they cross the memories' Metal4 pins and join
TopMetal1. The upright memories are joined from TopMetal1 by stacked vias.

=========================  ==============================  ==========================
                           before                          after
=========================  ==============================  ==========================
pdngen                     PDN-0179, no grid               grid built in 4 s
check_power_grid           not run                         all shapes connected
=========================  ==============================  ==========================
