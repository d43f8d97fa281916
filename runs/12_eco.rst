Run 12: timing ECO on the routed database
=========================================

Commit eba9c35, ``make eco ECO_FROM=cts_dev ECO_VARIANT=eco
ECO_SPEF=build/signoff-full/parasitics``, eight threads, from the routed database of run 11.
``flow/eco.tcl`` reads sign-off's extraction of run 11 at the slow and fast corners and:

* gives the far loads of a tree net (over 400 um from its buffer, two or more) a buffer of
  their own, 10 buffers,
* repairs slew and capacitance with a tenth of margin (15 buffers, 1 resize), then setup
  (2 resizes) and hold with 0.1 ns of margin,
* legalizes with every old cell locked, so that only the 530 new cells move,
* removes the wires of the 1,052 nets that touch them and routes those again.

The first attempt stopped after its detailed route, because the variant had no reports folder::

   [ERROR ODB-0269] Unable to open .../reports/ihp-sg13g2/lvd/eco/eco_drc.rpt to write markers

The make target now creates it. The second attempt routed clean in four passes and one antenna
round (8 diodes) in 9 minutes. Sign-off's timing of the result
(``signoff run signoff/lvd.toml -D variant=eco -j 8 --record --out build/signoff-eco``):

=============================  ==================  ==================
figure                         run 11              run 12
=============================  ==================  ==================
setup WNS, func, slow (ns)     not recorded        +0.429
hold WNS, slow (ns)            -0.208 (82 ends)    +0.164
hold WNS, typical (ns)         -0.125 (90 ends)    +0.032
hold WNS, fast (ns)            -0.104 (112 ends)   -0.061 (1 end)
A_WEN slew, slow (ns)          0.684               within 0.595
worst clock pin slew, typical  157.6 ps            within 150 ps
standard cells (no fill)       36,762              37,300
standard cell area (um2)       696,372             705,274
=============================  ==================  ==================

The one endpoint left is ``u_walk.row[159]`` to the scan input of
``u_met_ram[2].u_bank.pin_command``::

   fail hold/shift/fast_1p32V_m40C: -0.060744 ns (at least 0), u_walk.row[159]$_DFF_P_/Q to
   u_met_ram[2].u_bank.pin_command$_DFF_PN0_/SCD; 1 of 12127 endpoints miss

A hold buffer added in the ECO is timed there with placement parasitics until its nets are
extracted again, so the margin of 0.1 ns did not hold on this path. A second round from this
database (``make eco ECO_FROM=eco ECO_VARIANT=eco2 ECO_SPEF=build/signoff-eco/parasitics``)
was not run. The scan shift bench passes all five chains on this netlist and fails on the copy
with chain 2 cut.

Every check of this run but ``drc`` and ``lvs`` had finished when this record was written:
``slack`` and ``gatesim`` and ``rtl`` fail as above and in ``signoff/pending``, all others pass,
and the static drop is 0.26% on VDD and 0.10% on VSS (``scripts/ir_drop.py``).

LVS of this run's GDS passed later (12 of 12 items, 1,388 s); DRC was still running when the
session's results were taken.
