Bressay list Viterbi decoder
============================

The block ``lvd`` decodes the CCSDS rate-1/2, constraint-length 7 convolutional code with a
tree-trellis list search. A forward pass of 64 add-compare-select (ACS) cells stores every
state's metric at every trellis step. A backward search then produces candidate paths in exact
likelihood order. Each candidate is checked by CRC-16, and the first one that passes leaves on an
8-bit AXI4-Stream. When no candidate of the configured list passes, the maximum-likelihood
candidate leaves with its pass flag low.

The block is built in IHP SG13G2 as one flat hardened level with ten SRAMs, in an L-shaped
outline. The ports and registers are specified in :doc:`interface`. This document is the
specification of the function, the timeline, the clocks and resets, the memories and the
floorplan.

Code and trellis
----------------

The encoder polynomials are G1 = 171 and G2 = 133 (octal), with the G2 output inverted. The
input bit of step *t* is *u(t)*. The encoder register at step *t* is the 7-bit word
``r = {u(t), u(t-1), ..., u(t-6)}`` with *u(t)* in bit 6, and the two code bits are

* ``c1 = ^(r & 7'b1111001)``
* ``c2 = ~^(r & 7'b1011011)``

The state after step *t* is the last six input bits, newest in bit 5:
``s(t) = {u(t), ..., u(t-5)}``. The predecessors of state *s* are ``p0 = {s[4:0], 0}`` and
``p1 = {s[4:0], 1}``, and the transition from predecessor ``{s[4:0], b}`` to *s* has the encoder
register ``r = {s, b}``. The decoded bit of step *t* is bit 5 of the state at step *t*.

A frame has *L* steps, numbered 1 to *L*, and starts in state 0. Its bits are *D = L - 22* data
bits (steps 1 to *D*), 16 CRC bits (steps *D* + 1 to *L* - 6) and six zero tail bits, so the
frame ends in state 0. *L* is 24 to 512. For *L* = 512 there are 490 data bits.

Soft symbols and branch metrics
-------------------------------

Each step carries two 3-bit offset-binary soft symbols, ``y1`` for c1 and ``y2`` for c2, where 0
is a confident 0 and 7 a confident 1. The distance of a symbol *y* to an expected bit *c* is *y*
for *c* = 0 and 7 - *y* for *c* = 1. The branch metric of a transition is the sum of the two
distances, 0 to 14. Because the oldest bit *b* enters both polynomials, the two transitions into
a state have branch metrics that add up to 14.

Forward pass
------------

The path metrics are costs, lower is better, held as 8-bit unsigned numbers modulo 256. The
metrics after step 0 are all zero. For step *t* = 1 to *L* and every state *s*:

* ``sum0 = m(t-1, p0) + bm(t, s, 0)`` and ``sum1 = m(t-1, p1) + bm(t, s, 1)``, modulo 256.
* ``sum1`` wins when ``(sum1 - sum0) mod 256`` lies in 128 to 255, that is when it is smaller
  in the modulo sense. Ties take ``p0``.
* ``m(t, s)`` is the winning sum.
* For *t* = 1 to 6 the decision is forced to ``p0``, because only paths from state 0 exist.

The spread of the metrics of reachable states is at most 6 x 14 = 84 after the start, so the
difference of two sums is at most 84 + 14 = 98, inside the 127 that the modulo compare can
resolve. The same bound holds during the first six steps, where every metric is a sum of at most
six branch metrics.

Row *t* of the metric store holds ``m(t, 0..63)`` for *t* = 0 to *L* - 1. Row 0 is all zeros.
The metrics after step *L* are not stored.

Backward search
---------------

A candidate is a path from state 0 at step *L* back to state 0 at step 0. Its excess is its
path metric minus that of the maximum-likelihood path, counted in metric units, saturating at
4095.

**Walk.** A walk starts at a step *j0* and a state *s(j0)*, with a rank *k* and an excess *e*.
For *j* = *j0* down to 1 it does the following:

1. Writes the decoded bit ``s(j)[5]`` into column *k* of the candidate store at address *j* - 1.
2. Reads row *j* - 1 of the metric store and forms ``sum0`` and ``sum1`` as in the forward pass,
   with the symbols of step *j*.
3. Takes the survivor by the forward rule. For *j* = 1 to 6 the survivor is ``p0``.
4. For *j* >= 7 it scores the other predecessor: ``score = min(e + ((sum_rejected - sum_survivor)
   mod 256), 4095)``, and inserts the entry ``{score, step j - 1, state rejected, parent k}``
   into the stack. The modulo difference is 0 to 98.
5. Continues from the survivor as ``s(j-1)``.

Candidate 0 walks from step *L* and state 0 with excess 0 and no parent. Every later candidate
*k* is the top entry of the stack, popped when its walk starts. Its walk starts at the entry's
step and state with the entry's score as excess, and the entry's step and parent are recorded
for rank *k* in the candidate table.

**Stack.** The stack holds ``STACK_DEPTH`` entries (32 in this design, 16 to 32 allowed) in
ascending order of score. An insert places the new entry after every entry with a lower or equal
score, so equal scores keep insertion order. When the stack is full, the entry that ends up
after the last place is lost, which is the new entry when its score is the highest or equal to
the highest. A pop removes the first entry. The stack is emptied at the start of each frame's
search. When a pop finds the stack empty, the list ends.

**Excess limit.** From release 1.2 a frame can carry a limit on the score of the candidates that
are walked after candidate 0, set by the ring field ``excess_limit``. Code 0 sets no limit and
gives exactly release 1.1's search. Codes 1, 2 and 3 set limits of 32, 64 and 128 metric units
(16 << code). When the pop for candidate *k* >= 1 finds the first entry's score at or above the
limit, the list ends exactly as when a pop finds the stack empty. The stack is sorted and a walk
inserts only scores at or above its own excess, so the limit cuts the ordered list exactly at the
first candidate that reaches it, and the order of the candidates before it stays exact. Each
candidate checked by CRC-16 adds about 2^-16 to the chance of accepting a wrong frame, and a
candidate far behind the maximum-likelihood path is more often a false pass than the sent frame,
so the frame processor bounds the list by likelihood as well as by length.

The compare of the first entry with the limit is a registered flag (``excess_stop``), because the
start decision that drives the pop is on the block's worst path. The flag is current at every pop,
since no insert or pop falls in the cycle before one, and an assertion holds it equal to the
compare at every check start. The stop joins the start decision through one gate.

**Exactness.** An entry that is lost has ``STACK_DEPTH`` entries ahead of it, and only a pop
removes an entry. A list of *N* candidates pops *N* - 1 times, so with ``STACK_DEPTH`` 32 and a
list of at most 32 a lost entry never reaches the top, and the candidates emerge in exact
likelihood order. With a smaller ``STACK_DEPTH`` the order is exact for lists up to
``STACK_DEPTH`` candidates.

**Candidate bits.** Candidate *k* owns column *k* of the candidate store from address 0 to its
start step *j0* - 1. Its bit at step *j* is in column *k* when *j* <= *j0*, and otherwise is its
parent's bit at step *j*, found by the same rule. The candidate table keeps the parent rank and
the start step of each rank. Candidate 0's start step is *L*. A read back that runs in
ascending step order therefore follows the chain of ancestors upward, changing owner each time
*j* passes the owner's start step.

CRC and list control
--------------------

The CRC is CRC-16 on the CCSDS polynomial x^16 + x^12 + x^5 + 1, with the register preset to
all ones, no final inversion, and bits taken in step order, first bit into the most significant
end. The data bits are followed by the 16 CRC bits, most significant first. A candidate passes
when the register is zero after the CRC read back of steps 1 to *L* - 6.

The list size *N* is 1 to 32. Candidates are walked in rank order 0 to *N* - 1. The CRC read
back of candidate *k* runs while candidate *k* + 1 is walked. When candidate *k* passes, the walk
of candidate *k* + 1 is aborted and candidate *k* is emitted with the pass flag set. When
candidate *N* - 1 fails, or the list ends on an empty stack or at the excess limit, candidate 0
is emitted with the pass flag low. A list that ends early still completes the CRC check of the
candidate before the stop, and emits it if it passes. Candidate 0 is always walked and checked.

Output
------

The emitted candidate's data bits are read back again and packed into ``ceil(D / 8)`` bytes,
the first bit of the frame in bit 7 of the first byte. The unused low bits of the last byte are
zero. Every beat carries ``m_axis_tuser``: bit 0 is the pass flag, bits 5:1 the rank of the
emitted candidate and bit 6 marks the first beat of the frame. ``m_axis_tlast`` marks the last
beat. For *L* = 512 a frame is 62 beats. The output buffers two beats, and a read back waits
while both are full.

Frame handling
--------------

A frame is loaded into one of two symbol banks. A beat with ``sym_first`` asserted starts a
frame at step 1 and latches the frame length *L*, the list size *N* and the excess limit from the
configuration then in force, and these stay with the frame through the search and the output. The next
*L* - 1 beats complete it. A beat with ``sym_first`` asserted while a frame is being loaded
discards the partial frame and starts again at step 1. Beats without ``sym_first`` while no
frame is being loaded are accepted and discarded, which realigns the block with its source after
a reset.

A complete bank waits for the metric store. The metric store and the bank belong to one frame
from the start of its forward pass until its search ends, by a pass or by the end of the list.
The bank is then free for loading and the next frame's forward pass can start. The output read
back of a frame overlaps the next frame's forward pass, but the next frame's first walk waits
until the output read back has ended, because it reuses column 0 and the candidate table.

Sequencer
---------

The sequencer takes the oldest complete bank when the metric store is free and runs the frame
through four phases.

===============  ==========================================================================
phase            work
===============  ==========================================================================
forward          the ACS array steps through the bank, one step per cycle, and each cycle
                 writes the previous step's metrics as one row to all eight metric SRAMs
walk             candidate *k* walks while candidate *k* - 1 is read back for CRC; the walk
                 never runs more than one candidate ahead of the CRC
decision         a pass, the last rank's failure, an empty stack or the excess limit ends the
                 search; a running walk is aborted, and the bank and the metric store are
                 released
output           the emitted candidate is read back a second time and leaves as bytes; the
                 next frame's forward pass may run meanwhile, its first walk waits
===============  ==========================================================================

One read-back engine serves both the CRC check and the output, so the candidate store's read
port has a single driver. The read back follows the owner chain in ascending step order, one
step per cycle, and starts only when the walk's last write has reached the macro.

Timeline
--------

The figures below are for *L* = 512, in ``clk`` cycles, with the output never stalled, as the
RTL implements them.

============================  ======  =====================================================
phase                         cycles  note
============================  ======  =====================================================
forward pass                  517     one step per cycle, plus the pipeline
walk                          1,031   two cycles per step, rows and symbols read ahead
CRC read back                 510     during the next candidate's walk
output read back              494     62 beats, during the next frame's forward pass
============================  ======  =====================================================

A frame whose first candidate passes takes about 517 + 1,031 + 510 + 494 = 2,552 cycles from
the start of its forward pass to its last beat. In a steady stream the next forward pass runs
during the output read back, so frames leave about every 1,031 + 510 + 517 = 2,058 cycles,
against the specification's 3,200. The bench measures 2,061 cycles between last beats. A list of eight
takes at most 517 + 8 x 1,031 + 510 + 494 = 9,769 cycles, against 18,000. The bench's list of
eight, whose frames mix early and late divergences, measures 6,250.

Sizes and margins
-----------------

=======================  ==========  ===========================================================
item                     size        derivation
=======================  ==========  ===========================================================
path metric              8 bits      the difference of two compared sums is at most 98 < 128
excess and score         12 bits     saturating; the 32 best paths of a frame stay far below
stack entry              32 bits     score 12, step 9 (6 to 511), state 6, parent rank 5
stack depth              32          a list of at most 32 pops 31 times, so no lost entry
                                     reaches the top
candidate table          32 x 14     parent rank 5 and start step 9 for each rank
metric store             512 x 512   one row of 64 x 8 bits per step, eight 512 x 64 SRAMs
candidate store          512 x 32    one bit per step for each of 32 ranks
symbol store             2 x 512     two banks of 256 words, two 6-bit steps a word
SRAM read margin         1.4 ns      8.695 - 6.86 x 1.05 - 0.26 (uncertainty) - setup, plus
                                     0.3 ns of early memory clock, left for wire and capture
=======================  ==========  ===========================================================

Size
----

The block is estimated at about 31,000 cells at ``STACK_DEPTH`` 32, ten SRAMs aside. The stack
depth moves the count most: 16 to 32 is accepted. Synthesis settings alone move the count by about
half, so the sign-off size bar is set at twice the estimate, 62,000 cells.

===============================  ========  ======================================================
count at ``STACK_DEPTH`` 32      cells     source
===============================  ========  ======================================================
estimate                         31,000    about 18,000 to 24,000 of logic, 2,000 tie cells and
                                           the SRAM inputs' hold cells
synthesis                        24,643    sign-off's count of the synthesized netlist, run 17
routed, without fill             37,974    the floorplan check's count of the routed layout, run 17
sign-off bar                     62,000    twice the estimate
===============================  ========  ======================================================

Configuration and counters
--------------------------

The register ring (``ring_clk``) holds the list size, the frame length and, from release 1.2, the
excess limit, and a snapshot of three core counters. The core takes a new configuration through a toggle handshake and applies
it from the next frame start. It sends the counters to the ring as a snapshot, refreshed
continuously, so ``ring_capture`` loads the latest complete snapshot at once. The registers and
the timing of both transfers are in :doc:`interface`.

**Configuration transfer.** ``ring_update`` loads the ring's held configuration (14 bits in
release 1.1, 16 from release 1.2) and inverts the update toggle. The core synchronizes the
toggle through two flip-flops and, on a change, takes the held configuration, which is stable by
then. While the ring is in reset, and for three ``clk`` cycles after its synchronized reset ends,
the core copies the synchronized toggle into its reference without taking, so a ring reset never
changes the core's configuration. From release 1.2 the take goes into a register of its own and
is committed to the configuration three cycles later, only if the synchronized ring reset stayed
inactive at each of those edges. Otherwise the core keeps the configuration that it has. A ring
reset that clears the held configuration during a take therefore never leaves a mix (release
1.1 loads the configuration at the take). The ring inverts the toggle once more, with the held
configuration unchanged, when it sees the synchronized core reset end. After a core reset the
core therefore takes the ring's held configuration within the bound that :doc:`interface` gives,
section "Resets". When the core, from four cycles after its own reset ends and before any
commit, finds the ring in reset, it keeps its defaults, which equal the ring's.

**Counter transfer.** The core copies its counters into a held snapshot and inverts its request
level whenever the request equals the synchronized acknowledge, and from release 1.2 also on
every cycle while the synchronized ring reset is active, so that the ring's first take after its
reset is current. The ring's acknowledge is a plain copy of the synchronized request, kept up
also while the core is in reset, and the ring takes the snapshot whenever the synchronized
request differs from its acknowledge. From release 1.2 the take goes into a register of its own
and is copied three ``ring_clk`` edges later, only if the synchronized core reset stayed inactive
at each of those edges, so a core reset that clears the held snapshot during a take never shows
(release 1.1 copies at the take). Neither side keeps a reference that a reset of the other side
can leave stale, so the transfer resumes by itself after either reset. One round takes about
three ``ring_clk`` cycles.

Clocks and resets
-----------------

========  =========  ==========================  ==========================
clock     port       func                        shift
========  =========  ==========================  ==========================
clk       clk        8.695 ns (115 MHz)          40 ns
ring_clk  ring_clk   50 ns, asynchronous to clk  40 ns
========  =========  ==========================  ==========================

The setup uncertainty is 3% of each period and the hold uncertainty 50 ps. Modes are ``func``
(``scan_mode`` and ``scan_en`` low) and ``shift`` (both high). Each domain has its own reset
synchronizer with asynchronous assertion and synchronous release, bypassed by ``scan_mode``.
Each domain's reset is also synchronized into the other domain.

A core reset alone aborts the frame in progress, empties both symbol banks and the output, and
clears the counters. The ring keeps its registers. After the core reset ends, the core takes the
ring's configuration once before it raises ``sym_ready``. A ring reset alone returns the ring's
registers to their defaults, and the core keeps the configuration it last took. While a domain
is in reset its ports accept nothing: ``sym_ready`` and ``m_axis_tvalid`` are low during a core
reset, and the ring ignores ``ring_shift``, ``ring_capture`` and ``ring_update`` during a ring
reset.

Clock gates are the kit's ``sg13g2_slgcp_1`` behind a wrapper, with ``scan_en`` on the test
enable. There are four scan chains in ``clk`` and one in ``ring_clk``. No chain crosses a domain
and none ends on a synchronizer's first stage.

Memories
--------

==============  ================================  ===========  ==========================================
instance        kit macro                         size (um)    use
==============  ================================  ===========  ==========================================
u_sym_ram       RM_IHPSG13_2P_512x16_c2_bm_bist   402.61 x     two symbol banks, address bit 8 selects the
                                                  219.77       bank, two steps a word
u_met_ram[0-7]  RM_IHPSG13_1P_512x64_c2_bm_bist   784.48 x     SRAM *i* holds the metrics of states 8i to
                                                  191.34       8i + 7, one row per step
u_cand_ram      RM_IHPSG13_2P_512x32_c2_bm_bist   685.49 x     one bit per step per candidate, port A
                                                  219.77       written by the walk, port B read back
==============  ================================  ===========  ==========================================

In the symbol store, step *t* of a bank is at address ``{bank, (t-1) >> 1}``, in bits 5:0 for
odd *t* and bits 13:8 for even *t*, written with the bit mask. Within a step, bits 2:0 are
``y1`` and bits 5:3 ``y2``. In each metric SRAM, state ``8i + n`` is in bits ``8n + 7`` to ``8n``.
Both predecessors of a state lie in the same SRAM and the same 16-bit field (SRAM ``s[4:2]``,
field ``s[1:0]``), which keeps the walk's select to one 32:1 multiplexer of 16 bits.

The walk enables only the metric SRAMs that can hold the pair of the step that it reads. It
reads three steps ahead of its state register, and each step shifts one survivor bit into the
state, so the SRAM of the next two steps is known exactly (``s[3:1]``, then ``s[2:0]``), and that
of the third is one of the two SRAMs ``{s[1:0], 0}`` and ``{s[1:0], 1}``. A walk of *n* steps
therefore reads 2 *n* - 3 rows of 64 bits where reading every SRAM would take 8 *n*. The other
banks keep their last row, which the walk never selects.

The kit's two-port macros have no arbitration between their ports. The symbol banks lie in
separate halves of the address space, so the loader and the decoder never touch one word. The
candidate store's wrapper compares the two addresses and holds a colliding write for one cycle,
which the walk's two-cycle step hides, and a read back starts only after the walk's last write
has reached the macro. Each two-port wrapper asserts that no cycle reads and writes one word.

BIST pins are tied inactive and ``A_DLY`` and ``B_DLY`` are tied high. The slow-corner clock to
output is 6.42 to 6.70 ns for the single-port macros and up to 6.86 ns for the two-port ones, so
read data is captured by a register within about 100 um of the pins.

Release 1.2
-----------

Release 1.2 adds the excess limit and the crossing mends of section "Configuration and
counters" to release 1.1. It is made as an ECO on release 1.1's routed databases of both
outlines, so release 1.1 stays buildable from the same sources. The RTL, the model, the testbench
and the vectors of release 1.2 are the patches ``eco/excess.patch`` and ``eco/crossing.patch``
applied to a copy (``make excess-copy``).

=======================  =======================================  ==============================
item                     release 1.1                              release 1.2
=======================  =======================================  ==============================
ring bits 15:14          read-only, read 0                        ``excess_limit``, read-write,
                                                                  default 0
held configuration       14 bits                                  16 bits, taken at the toggle
                                                                  and committed three ``clk``
                                                                  cycles later
held snapshot            copied at the take                       taken, and copied three
                                                                  ``ring_clk`` edges later
list end                 last rank, pass or empty stack           also the excess limit
new registers            none                                     ``cfg_hold[15:14]``,
                                                                  ``cfg_excess_limit``,
                                                                  ``bank_excess_limit`` (two
                                                                  banks), ``frame_excess_limit``,
                                                                  ``excess_stop``, ``cfg_take``,
                                                                  ``cfg_pending``,
                                                                  ``snapshot_take``,
                                                                  ``snapshot_pending``: 81 flops
cycle counts at code 0   2,061 and 6,250                          unchanged
=======================  =======================================  ==============================

A master written for release 1.1 that sets bits 15:14 to ones now selects code 3, a limit of 128
(see :doc:`interface`). No candidate of a list of at most 32 has a score above 70, so code 3 never
ends a list and decodes as code 0.
