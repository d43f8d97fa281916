Run 14: the first estimate's outline through two ECO rounds and a whole sign-off run
====================================================================================

Commits 98333fd to 5850983, eight threads, from the routed database of run 13 (the level rebuilt
from the frozen RTL at commit 6eaa6c4, flow variant ``base``, first estimate of the outline):

1. ``make eco ECO_FROM=base ECO_VARIANT=base_eco ECO_SPEF=build/signoff-run13/parasitics``,
   against sign-off's extraction of run 13;
2. ``signoff run --only slack,clocks,electrical,antenna -D variant=base_eco``;
3. ``make eco ECO_FROM=base_eco ECO_VARIANT=base_eco2 ECO_SPEF=build/signoff-eco14q/parasitics``;
4. ``signoff run signoff/lvd.toml -D variant=base_eco2 -j 6 --record --out build/signoff-base_eco2``.

Steps 1 and 3 are what ``make eco-round`` now does in one target.

ECO rounds
----------

=============================  =================  ==================  ==================
figure (sign-off)              run 13 (base)      base_eco            base_eco2
=============================  =================  ==================  ==================
setup WNS, func, slow (ns)     +0.771             +0.764              see below
hold WNS, slow (ns)            -0.136 (45 ends)   +0.176
hold WNS, typical (ns)         -0.081 (48 ends)   +0.116
hold WNS, fast (ns)            -0.094 (70 ends)   +0.057
worst clock pin slew, typical  203 ps             within 150 ps
antenna                        pass               1 net (ratio 259.6)     pass
cells added by the round                          467 (11 clock)      26
=============================  =================  ==================  ==================

The first round fixed every hold miss and the one clock pin's slew (its far loads got a buffer
of their own), but its single antenna repair left one rerouted net over the ratio::

   fail nets: 1 nets break an antenna rule: u_met_ram[7].u_bank.pin_data[44] on Metal2 at
   hold19261/A (ratio 259.60, at most 200.00)

``flow/eco.tcl`` now repeats antenna repair and detailed routing up to three times; the second
round routed its 52 nets clean with no antenna violation.

Sign-off of base_eco2
---------------------

(log excerpt in ``runs/14_signoff.txt``)

Every check passed but four, and those four failed only on rows of ``signoff/pending`` that
described the stale layout of run 12 and no longer had anything to cover::

   fail pending/hold/func/fast_1p32V_m40C: nothing fails under the pending row lvd:slack:hold/func/fast_1p32V_m40C: remove the row
   fail pending/synth/test=ring_late: nothing fails under the pending row lvd:gatesim:synth/test=ring_late: remove the row
   fail pending/registers: nothing fails under the pending row lvd:rtl:registers: remove the row

The rows were removed after this run. LVS passed (12 of 12 items, 1,099 s); scan shift passed
all five chains and failed on the cut copy; the four-state run passed and failed on its bad
input; ``scripts/check_floorplan.py`` on the routed database passed, at 46.2% over the L
(37,029 cells, 701,331 um2); the drop was 0.26% on VDD and 0.09% on VSS.
