Run 20: power breakdown of release 1.0
======================================

Release 1.0 draws 70.45 mW on the sustained workload (sign-off's power check, typical corner,
sized outline). This run splits that figure by group, by memory access kind and by unit, and
gives each unit's duty on the workload, to find what to change for release 1.1.

Inputs
------

The machine had been replaced, so the release database was built again from commit 13f0931
(``make finish``, then two ``make eco-round``, ``FLOW_VARIANT=sized NUM_CORES=8``, 17:28 to
19:31 UTC). Sign-off's power check on it gives the release figure exactly::

   signoff run signoff/lvd.toml --only power -j 8 --out build/signoff-power-sized_eco2   (at 13f0931)
   PASS  power        4 of 4 items passed, 243 s
   figures: power_mw=70.45

The breakdown reads that run's ``power/instances.tsv``, ``power/clocks.log`` and
``activity/activity.tcl``. ``scripts/instance_units.py`` gives each instance its unit: registers,
clock gates and memories by their RTL names, clock buffers by the clock net in their names, and
the flattened logic by the nearest named cell that it drives. ``scripts/power_breakdown.py`` adds
them up (``make power-breakdown`` runs both). The duty comes from ``make duty`` on the RTL of
13f0931: the probe ``tb/lvd_duty.sv`` beside the released bench, run ``workload``, in Verilator.

Duty on the workload
--------------------

The workload is six frames of 512 steps with a list size of eight, and each frame's first
candidate passes. Frames start every 2,061 cycles. The table gives the mean of frame intervals 1
to 5.

=======================================  ==========  =====
activity                                 cycles      duty
=======================================  ==========  =====
forward pass steps (metric SRAM writes)  512         24.8%
walk busy                                1,461       70.9%
walk metric reads                        727         35.3%
stack inserts                            716         34.7%
candidate store writes                   724         35.1%
CRC and output read back busy            903         43.8%
symbol store reads                       1,238       60.1%
output beats                             49.6        2.4%
candidate table writes                   2           0.1%
=======================================  ==========  =====

Each frame has two walks. The walk of candidate 1 runs while candidate 0 is checked and is
aborted when candidate 0 passes, so the walk reads 727 rows a frame, not 512. Every walk read
enabled all eight metric SRAMs, which therefore each see 512 writes, 727 reads and 822 disabled
cycles a frame interval.

Power by group
--------------

================================================  =====  =====  ===================
group                                             mW     %      counted edge by edge
================================================  =====  =====  ===================
clock network (2,297 cells)                       19.40  27.5
registers                                         14.23  20.2
combinational logic and repair buffers            3.99   5.7
metric SRAMs (8), write                           9.25   13.1   15.87
metric SRAMs (8), read                            20.46  29.0   19.58
metric SRAMs (8), clocked while disabled          0.26   0.4    0.15
metric SRAMs (8), data, address and output pins   0.81   1.1
symbol SRAM, write, read and pins                 0.79   1.1    1.76
candidate SRAM, write, read and pins              1.26   1.8    3.24
total                                             70.45  100.0
================================================  =====  =====  ===================

Leakage is 0.015 mW. The memories' clock pin power follows the ``when`` conditions of the kit's
Liberty (a write edge of a 512x64 SRAM is 80.0 pJ, a read edge 68.9 pJ, a disabled edge with
``A_REN`` high 0.35 pJ). The power tool weighs each condition by the product of the pins'
probabilities, as if ``A_MEN``, ``A_WEN`` and ``A_REN`` were independent. In this design
``A_REN`` is the inverse of ``A_WEN``, so the tool gives the writes 9.25 mW where the probe's
count of write edges gives 15.87 mW. The last column is that count, for comparison only. The
release figure, and the goal of release 1.1, are the tool's.

Clock network by cell
---------------------

The tree builder chose ``sg13g2_buf_16`` for every clock buffer (``Root buffer is
sg13g2_buf_16``, ``Sink buffer is sg13g2_buf_16`` in ``4_1_cts.log``): 2,078 of them draw 18.88
of the clock network's 19.40 mW. The 68 clock gates draw 0.22 mW.

Power by unit
-------------

============  =====  =========  =====  ========  =====  ====
unit          clock  registers  logic  memories  mW     %
============  =====  =========  =====  ========  =====  ====
u_met_ram     6.19   5.26       0.97   30.78     43.20  61.3
clock root    10.29  0.00       0.00   0.00      10.29  14.6
u_walk        0.94   2.19       0.73   0.00      3.87   5.5
u_acs         0.61   1.19       1.55   0.00      3.35   4.8
u_cand_table  0.00   2.22       0.00   0.00      2.22   3.1
u_stack       0.67   0.64       0.49   0.00      1.80   2.6
u_cand_ram    0.02   0.36       0.04   1.26      1.68   2.4
u_sym_ram     0.02   0.00       0.01   0.79      0.81   1.2
u_ring        0.27   0.50       0.01   0.00      0.78   1.1
u_crc         0.00   0.53       0.02   0.00      0.55   0.8
u_ctrl        0.00   0.48       0.01   0.00      0.49   0.7
u_bmu         0.00   0.27       0.10   0.00      0.38   0.5
u_sym_in      0.00   0.29       0.04   0.00      0.33   0.5
u_out         0.00   0.30       0.01   0.00      0.31   0.4
other         0.39   0.01       0.01   0.00      0.41   0.6
============  =====  =========  =====  ========  =====  ====

"clock root" is the ungated part of the ``clk`` tree and its trunk to the clock gates. "other"
holds the tree builder's dummy loads and the antenna diodes.

Causes and fixes
----------------

The breakdown gives three causes that no requirement imposes, in this order.

1. **Walk reads of all eight metric SRAMs** (20.46 mW of reads, and part of the 9.25 mW of
   writes, since the tool weighs both by the enable's probability). A walk step needs the pair
   of one state, which lies in one SRAM. The walk now enables one SRAM in the first three steps
   of a walk and two afterwards (design review P1 to P3). The probe counts 8,772 read edges over
   the workload where there were 35,232, with unchanged cycle counts (2,061 and 6,250).
2. **Clock buffers of ``sg13g2_buf_16``** (18.88 mW). The tree is now built of ``sg13g2_buf_4``
   and ``sg13g2_buf_8`` (``CTS_BUF_LIST`` in ``flow/config.mk``). On the placed database of the
   new RTL, OpenSTA's default activity gives the clock network 27.3 mW after the tree with the
   old choice and 16.5 mW with the new one. A tree of ``sg13g2_buf_2`` and ``sg13g2_buf_4`` gave
   11.2 mW, but its latency rose from 3.5 to 4.2 ns and its skew from 1.9 to 2.5 ns, so it was
   not taken.
3. **Candidate table clocked every cycle** (2.22 mW in 448 registers written twice a frame). It
   now has one clock gate a rank (design review P4). Its registers also leave the ungated tree.

The forward pass's writes (every state's metric at every step across the eight SRAMs) are the
specification's and stay. The stack's compare, the symbol and candidate stores and the other
units draw under 2 mW each.

Not done in this run
--------------------

The breakdown was made on the sized outline only. The reduced outline's figure (70.57 mW in run
19) differs by its placement and was not broken down. Glitch power is left out by the power
check. The duty table was taken in Verilator, without unknown values.
