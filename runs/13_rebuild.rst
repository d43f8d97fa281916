Run 13: the level rebuilt from the frozen RTL
=============================================

Commit 6eaa6c4 in a clean clone, ``make finish`` on six threads, synthesis to GDS with the clock
tree and tie-cell hooks of runs 09 and 10, and no ECO. Detailed routing ended clean::

   [INFO DRT-0199]   Number of violations = 0.

``signoff run signoff/lvd.toml --only slack,clocks,electrical,gatesim,rtl,equiv,routing,antenna``
judged it. The two checks that failed on the stale netlist of runs 11 and 12 now pass::

   PASS  gatesim      24 of 24 items passed, 127 s
   PASS  rtl          6 of 6 items passed, 172 s

What is left is the hold and clock slew that the ECO of run 12 answered on the older layout::

   fail hold/func/slow_1p08V_125C: -0.13553 ns (at least 0), u_met_ram[4].u_bank.pin_data[7]$_DFF_P_/Q
        to u_met_ram[4].u_bank.u_sram.u_macro/A_DIN[7]; 45 of 12131 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.093528 ns (at least 0), ... 70 of 12131 endpoints miss
   fail slew/func/typ_1p20V_25C: 202.99 ps (at most 150), u_met_ram[2].u_bank.row_valid$_DFF_PN0_/CLK

=========================  ===================
figure                     run 13
=========================  ===================
setup WNS (ns)             +0.771
hold WNS slow / fast (ns)  -0.136 / -0.094
router markers             0
equiv, electrical,         pass
routing, antenna
=========================  ===================

The ECO (``make eco ECO_FROM=base``) was not run on this layout within the session, and lock,
DRC, LVS, power and drop were not judged on it.
