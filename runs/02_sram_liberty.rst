Run 02: the platform's Liberty of the 512x64 memory
===================================================

First run on the real RTL (24,611 cells after synthesis). Timing repair after global placement
stopped::

   [ERROR RSZ-0169] Max cap for driver u_met_ram\[7\].u_bank.u_sram.u_macro/A_DOUT[9] of type
   RM_IHPSG13_1P_512x64_c2_bm_bist is unreasonably small 0.000pF.

The flow's platform folder carries its own copy of RM_IHPSG13_1P_512x64_c2_bm_bist, whose
Liberty gives the outputs ``max_capacitance : "6.4e-14"`` in pF. The PDK's copy of the same
view gives 0.064 pF; the LEF files are identical.

Fix: every memory view (LEF, GDS, Liberty at all three corners) comes from
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram``. sign-off looks in the platform folder first, so
``signoff/lvd.toml`` names the PDK's Liberty for this macro under ``[[macro]]``.

Not checked: whether the two Liberty copies differ anywhere else.
