Interface
=========

All ports are synchronous to the clock in the table, except the two resets. Inputs are sampled on
the rising edge.

Ports
-----

==================  =====  ========  ==========================================================
port                dir    clock     function
==================  =====  ========  ==========================================================
clk                 in               core clock, 115 MHz
rst_n               in     async     core reset, active low, asserted asynchronously
sym_valid           in     clk       a symbol step is offered
sym_ready           out    clk       the block takes the step offered
sym_first           in     clk       the step offered is step 1 of a frame
sym_data[5:0]       in     clk       soft symbols, bits 2:0 ``y1`` (G1) and bits 5:3 ``y2`` (G2)
m_axis_tdata[7:0]   out    clk       decoded data byte, first bit of the frame in bit 7
m_axis_tvalid       out    clk       a byte is offered
m_axis_tready       in     clk       the receiver takes the byte offered
m_axis_tlast        out    clk       last byte of the frame
m_axis_tuser[6:0]   out    clk       bit 0 pass flag, bits 5:1 rank, bit 6 first byte of the frame
ring_clk            in               register ring clock, up to 20 MHz, asynchronous to ``clk``
ring_rst_n          in     async     ring reset, active low, asserted asynchronously
ring_in             in     ring_clk  serial data into the ring
ring_out            out    ring_clk  serial data out of the ring, bit 0 of the shift register
ring_shift          in     ring_clk  shift the ring by one bit
ring_capture        in     ring_clk  load the shift register from the registers
ring_update         in     ring_clk  load the configuration from the shift register
scan_mode           in               test mode, low in functional operation
scan_en             in               scan shift enable, low in functional operation
scan_in[4:0]        in     both      scan chain inputs, chain 4 in ``ring_clk``
scan_out[4:0]       out    both      scan chain outputs, chain 4 in ``ring_clk``
==================  =====  ========  ==========================================================

A transfer takes place on a rising edge of ``clk`` where valid and ready are both high. Both
streams follow AXI4-Stream rules: a source never waits for ready before raising valid, and holds
its data stable until the transfer. The symbol input may stall at any beat, and so may the
output.

Symbol input
------------

Each transfer carries one trellis step. The frame length *L*, the list size *N* and the excess
limit that apply to a frame are those in force in the core when its first step is taken.

=========================================  ==================================================
condition at the transfer                  outcome
=========================================  ==================================================
``sym_first`` high                         step 1 of a new frame; a partly loaded frame is
                                           discarded
``sym_first`` low, a frame is loading      the next step of that frame; after step *L* the
                                           frame is complete
``sym_first`` low, no frame is loading     the step is discarded
=========================================  ==================================================

``sym_ready`` is low during a core reset, until the core has taken its configuration after a core
reset, and while both symbol banks hold frames that are loaded or being decoded, and high
otherwise.

Stream output
-------------

One frame is ``ceil((L - 22) / 8)`` beats. ``m_axis_tuser`` is the same on every beat but for
bit 6, which is high on the first beat only. The rank is that of the emitted candidate, and is 0
when the pass flag is low. Frames leave in the order in which they were loaded. A core reset
during a frame's output ends it without a last beat; the receiver drops a frame that is
unfinished when a first beat arrives.

Register ring
-------------

The ring is a 64-bit shift register in the ``ring_clk`` domain. ``ring_in`` enters at bit 63 and
bit 0 drives ``ring_out``, so the ring reads out least significant bit first. On each rising edge
of ``ring_clk`` exactly one of the following takes place, in this order of priority:

==============  =============================================================================
control         action
==============  =============================================================================
ring_capture    the shift register is loaded with the configuration registers and the latest
                counter snapshot
ring_shift      the shift register moves one place toward bit 0, and ``ring_in`` enters bit 63
ring_update     the configuration registers are loaded from bits 15:0 of the shift register
                (bits 13:0 in release 1.1), and the core is told to take them
==============  =============================================================================

=======  ================  ======  =======  ====================================================
bits     field             access  default  function
=======  ================  ======  =======  ====================================================
4:0      list_size         RW      7        list size *N* minus 1 (1 to 32 candidates)
13:5     frame_length      RW      511      frame length *L* minus 1; reads back as written, and
                                                  the core takes *L* below 24 as 24
15:14    excess_limit      RW      0        limit on the score of candidates 1 to *N* - 1: 0
                                                  none, 1 to 3 a limit of 16 << code metric units
                                                  (release 1.1: read-only, reads 0)
31:16    frames            RO      0        frames emitted, counted at the last beat, wrapping
47:32    passed_frames     RO      0        frames emitted with the pass flag set, wrapping
63:48    candidates        RO      0        candidates whose CRC check has ended, wrapping
=======  ================  ======  =======  ====================================================

The counters are kept in the core, are cleared by a core reset and are not changed by a ring reset.
A ring reset clears the ring's copy of the snapshot until the next snapshot arrives, at the latest
for a capture on the tenth ``ring_clk`` edge after ``ring_rst_n`` rises (release 1.1 can first
deliver a snapshot from before the reset), and from the fifth ``ring_clk`` edge after ``rst_n``
falls until ``rst_n`` rises the copy reads zero.

``ring_clk`` may stop between ring accesses, except while a reset is held and until ``sym_ready``
has risen after a core reset. The capture rule then counts rising edges of ``ring_clk``.

Excess limit
------------

From release 1.2, ``excess_limit`` bounds how unlikely an emitted candidate may be. Candidate 0
is always walked and checked. When the pop for candidate *k* >= 1 finds the best remaining
entry's score at or above the frame's limit, the list ends as on an empty stack: candidate *k*
is not walked, candidate *k* - 1's CRC check completes and emits it if it passes, and otherwise
candidate 0 leaves with the pass flag low and rank 0. At code 0 a list ends as in release 1.1.
At every code, ``m_axis_tuser`` and the counters keep their meaning, and a list that
the limit ends before candidate *k* counts *k* candidates.

=====  ==============  ============================================================
code   limit (units)   candidates walked after candidate 0
=====  ==============  ============================================================
0      none            up to *N* - 1, as in release 1.1
1      32              those with a score below 32
2      64              those with a score below 64
3      128             those with a score below 128
=====  ==============  ============================================================

Release 1.1 documented bits 15:14 as read-only. From release 1.2 every ``ring_update`` must write
them with the wanted code: a master that writes ones there, as was allowed before, selects code 3,
a limit of 128, and reads 3 back. No candidate of a list of at most 32 has a score above 70 (every
frame of 24 or more steps has at least 154 paths whose code bits differ from the best path's in
exactly 10 places, each at most 7 units), so code 3 never ends a list in this design and decodes
as code 0.

Requests that meet
------------------

=================================================  ============================================
case                                               outcome
=================================================  ============================================
``ring_update`` and a frame's first step           a first step taken on the ninth rising edge of
                                                   ``clk`` after the ``ring_clk`` edge of the
                                                   update, or later, uses the new configuration
                                                   (release 1.1: the sixth); one taken before that
                                                   ``ring_clk`` edge uses the old; one taken in
                                                   between uses either, never a mix of the two
``ring_capture`` and a counter change              a capture includes every counter change made
                                                   at least 11 ``ring_clk`` cycles before its edge
                                                   (release 1.1: 8)
two ring controls on one edge                      the one with the highest priority acts, the
                                                   others are ignored
symbol bank written while the other is decoded     never the same word: address bit 8 differs
candidate store written by a walk and read back    the colliding write is held one cycle, the
on the same word                                   read sees the old contents, which belong to
                                                   another candidate
next frame's forward pass and the search of the    never together: the metric store belongs to
frame before                                       one frame until its search ends
next frame's first walk and the output read back   the walk waits until the read back has ended
=================================================  ============================================

Resets
------

==================  ===========================================================================
reset               effect
==================  ===========================================================================
core alone          aborts the frame in progress, empties both symbol banks and the output,
                    clears the counters; the ring keeps its registers; after it, the core takes
                    the ring's configuration once and then raises ``sym_ready``, within six
                    ``ring_clk`` cycles after ``rst_n`` rises
ring alone          the configuration returns to its defaults and the shift register to the
                    value that a capture would then load (defaults in bits 15:0, zero above);
                    the core keeps the configuration it last took and goes on decoding
both                both sides start from their defaults
==================  ===========================================================================

Each reset is released inside the block through a two-stage synchronizer. The ring ignores its
controls on the first two rising edges of ``ring_clk`` after ``ring_rst_n`` rises and acts on them
from the third. The core keeps ``sym_ready`` low until it has its configuration. Each reset must be
held low for at least four ``ring_clk`` cycles (200 ns at 20 MHz), so that the other domain sees it.
A ring reset must not start earlier than two ``ring_clk`` periods after the ``ring_clk`` edge that
takes a ``ring_update``, because the core could otherwise keep the old configuration (release 1.1:
take a mix of the old and the new one). A ring reset that starts after a core reset ends and before
``sym_ready`` rises leaves the core with the ring's configuration from before it or with the
defaults, never a mix (release 1.1 can take a mix). The first transfer that a port accepts after its
reset ends behaves as after power-up. After a core reset, steps are discarded until one carries
``sym_first``.
