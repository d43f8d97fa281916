Design review
=============

The plan was reviewed before design work by reading it against the requirements and the kit's
SRAM views, once for ordinary operation, once for limits, errors and mode changes, and once for
budgets. A second reading of the plan and the requirements added R1 to R3. The changes for
power were reviewed in the same way against the RTL, P1 to P3 before the walk's change was
written and P4 once the table's change was written and before it was laid out, with all twelve
bench runs and, for the walk, a harness that compared the old and new walk. Each finding below is
a case that failed on the plan as first written, with the fix that the specification now
carries and the test or run that covers it. The last column says whether that test or run has
been done.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - D1
     - Candidate 0 of frame *n* fails while frame *n* + 1 is loaded. The next forward pass
       started during candidate 0's CRC read back, rewriting rows that candidate 1's walk still
       had to read, on the metric SRAMs' single port.
     - blocking
     - The metric store and the symbol bank belong to a frame until its search ends. The
       speculative walk is then aborted and only then does the next forward pass start. The
       steady period becomes 2,064 cycles and a list of eight 9,782.
     - Bench run ``first_fail``, and the list run's figure with frames queued.
   * - D2
     - The kit's two-port macros have no arbitration. The CRC read back (ascending) met the next
       walk's writes (descending) once per candidate, and the loader and the decoder could meet
       on every word of a shared symbol store. The kit's model returns the old data, so
       simulation hid it.
     - serious
     - Symbol banks are split by address bit 8, two steps a word. The candidate store's wrapper
       holds a colliding write for one cycle, and a read back starts only after the walk's last
       write has reached the macro.
     - An assertion in each two-port wrapper that no cycle reads and writes one word, exercised
       by every list run. The planted fault ``tests/faults/cand_no_hold.patch`` removes the
       comparator, and sign-off's faults check shows that the bench then fails.
   * - D3
     - After one configuration update a ring reset alone cleared the toggle, and the core loaded
       the ring's defaults in mid-frame. After two updates a core reset alone saw no edge and
       never reloaded the frame length.
     - serious
     - Each reset is synchronized into the other domain. The receiver copies the toggle without
       acting while the other side is in reset and shortly after. The ring announces its held
       configuration again when the core's reset ends, and the core waits for it before raising
       ``sym_ready``.
     - Bench runs ``core_reset`` and ``ring_reset``, each after one and after two updates, with
       an access in the first cycle after the reset ends.
   * - D4
     - With a rectangular die obstructed on every layer of the notch, the abstract of both
       outlines was the same rectangle and released neither the notch nor the strip.
     - blocking
     - The block's database obstructs the notch on Metal1 to TopMetal1 only. Each abstract gives
       the L as an outline with no shape in the notch and none on TopMetal2.
     - ``scripts/check_abstract.py`` reads an abstract and fails on a shape in the notch or on
       TopMetal2, an OVERLAP outline other than the L, a pin without a shape or missing supplies.
       ``make abstract`` builds the abstract (``flow/abstract.tcl``, ``scripts/abstract_lef.py``),
       passes it, and sees the check fail on the flow's own rectangular abstract. Run on the
       routed variants ``base_eco2`` and ``sized_eco2`` (runs 14 and 15).
   * - D5
     - A frozen check that kept every pin shape failed by construction on the symbol pins, which
       move 660 um with their edge.
     - serious
     - The reduced outline keeps the logic and the pin order, and compares pin shapes for every
       pin but the symbol pins.
     - ``scripts/compare_pins.py`` holds every north, west and east pin of the reduced DEF to the
       full outline's and the symbol pins to a shift of exactly the strip; ``make compare-pins``
       sees it fail when the full outline is compared with itself. The reduced outline is now an
       ECO on the sized outline's routed database (``make outline-eco``), and its sign-off
       configuration ``signoff/lvd_reduced.toml`` freezes logic, pin order, outline and every
       pin but the symbol pins against that database. Both pass on variant ``reduced`` against
       ``sized_eco2``, both of run 19 (``make signoff`` from a clean checkout), with the release
       runs of release 1.0 at commit 13f0931 (``runs/19_release.rst``). Run 18 first made the
       reduced outline so (``runs/18_reduced_eco.rst``).
   * - D6
     - A TUSER flag for entries dropped from the full stack was set on every candidate of rank 1
       or more, and told nothing.
     - minor
     - The flag is removed. The list is exact for every list size at a stack depth of 32.
     - The model's exactness test against an exhaustive search, and the bench comparing ranks
       with the model.
   * - D7
     - ``ring_capture`` started a request that returned two ``ring_clk`` cycles later, so a
       master that shifted at once read the previous counters.
     - minor
     - The core refreshes the held snapshot continuously and a capture loads the latest one at
       once. A capture includes every counter change at least 8 ``ring_clk`` cycles old.
     - Bench run ``ring``, capturing right after a frame ends and 8 cycles later.
   * - D8
     - About 750 SRAM inputs missed the fast-corner hold of 0.29 to 0.41 ns by about 0.3 ns, and
       the two-port clock to output was taken as 6.70 ns instead of 6.86 ns.
     - minor
     - Each SRAM clock pin is clocked about 0.3 ns ahead of its pin registers. The remaining hold
       cells and about 2,000 tie cells are counted in the size estimate.
     - Fast-corner hold on every SRAM input after the clock tree, with the number of hold cells
       added. Run 09 clocks each memory 0.28 to 0.34 ns ahead at the fast corner and adds 374
       hold buffers on memory inputs. The slow corner's hold on ``A_DIN`` (0.85 to 1.05 ns in
       the kit's slow view) is larger than the plan assumed, and the same repair covers it.
   * - R1
     - The ring changes the frame length from 512 to 256 while frame A is read out and frame B
       is complete in the other bank. Decoding B with the new length starts its walk in
       mid-data, and A's output is cut to 30 beats.
     - serious
     - The frame length and list size are latched at a frame's first step, kept with its bank,
       and carried to the search and the output.
     - Bench run ``lengths``, which changes both between frames while earlier frames are in
       flight.
   * - R2
     - A core reset after 200 steps of a frame left the source holding step 201, which the block
       then took as step 1, so every later frame failed. On the output a frame cut after 30
       beats ran into the next frame's 62 beats with no boundary.
     - serious
     - A ``sym_first`` input marks step 1 of each frame, and steps without it are dropped while
       no frame is loading. ``m_axis_tuser`` bit 6 marks the first beat, so the receiver drops
       an unfinished frame.
     - Bench run ``core_reset``, with stray steps offered after the reset.
   * - R3
     - With a toggle and a reference on each side, a ring reset while the core waited for an
       acknowledge cleared the ring's reference, and the snapshot stopped for good in half of
       the reset timings.
     - serious
     - The ring's acknowledge is a copy of the synchronized request level, also while the core
       is in reset, and the core sends a new snapshot whenever request and acknowledge are
       equal.
     - Bench runs ``ring_reset`` and ``core_reset``, reading counters after each reset.
   * - P1
     - Each walk step enabled all eight metric SRAMs, although it uses the 16-bit pair of one
       state, which lies in SRAM ``s[4:2]``. On the workload the reads drew 20.5 of the
       block's 70.1 mW.
     - power
     - The walk enables one SRAM in the first three steps of a walk and two afterwards, found
       from its state register three steps behind the issue. The cycle counts do not change.
     - Bench runs, all twelve, with the walk's assertions that a read is issued at most three
       steps ahead and that an arriving row holds its state's SRAM; ``make duty`` counts 8,772
       read edges on the workload where there were 35,232.
   * - P2
     - A counter of the issue distance and a record of the loaded banks, as first proposed,
       added eleven scanned registers, which lengthened the scan chains given in the
       integration note.
     - minor
     - The distance is taken from the difference of the walk's two step addresses, and the
       check of the loaded bank is an assertion on the arrival cycle, so no register is added.
     - Bench runs with the assertions. The scan chains are measured again on the new netlist.
   * - P3
     - The argument that mutant 19 of release 1.0 (bank 3's read capture also set by writes)
       is equivalent relied on every bank taking the same command. With one enable a bank, a
       write's capture in bank 3 arrives alone after a walk start and is taken as a row.
     - minor
     - None in the design. The mutant is now killed by run ``workload``; the verification
       note is corrected once the mutants are run on the new RTL.
     - The mutants of sign-off at commit 1a675d8: the draw no longer holds this change, and
       the verification note lists that draw's survivors. The change planted by hand on bank 3 of
       a scratch copy of the RTL at that commit, built by Verilator 5.046 with assertions off:
       run ``workload`` fails on frame 0's output beats (``BENCH FAIL: 10 errors``); with
       assertions on, the walk's assertion "row arrived without the bank of its state" fires
       first, at 9,396 ns.
   * - P4
     - The candidate table's 448 registers were clocked in every cycle and written twice a frame
       on the workload, for 2.2 of the block's 70.1 mW.
     - power
     - One clock gate a rank, enabled by the table write of that rank. Its enable comes from
       registers of the same clock, and no rank is read in the cycle of its write or the one
       after it (the nearest read in the bench runs comes 23 cycles later).
     - Bench runs, all twelve, compared with the ungated table at every read in a scratch run,
       and the four-state run.

Release 1.2: the excess limit
-----------------------------

The excess limit was reviewed twice, each time by reading only the requirements, the plan and
the change: E1 to E5 against the plan's section on the change, before any RTL, and E6 to E9
against the change with its first RTL patch and the ECO's description, before the ECO script and
the testbench were written. E10 was found later, by reasoning while the vectors were written.
Each row gives the test or run of release 1.2 that covers it (``runs/26_excess.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - The limit ends a list through the start decision, which drives the pop, and the pop feeds
       every slot's clock-gate enable and next-entry select. Copying every changed register's
       fan-in cone would copy all 32 insert compares and their selects, thousands of cells,
       over the pop tree that the timing ECO sized, and unchanged cells could not stay locked.
     - serious
     - The database patch is the new registers' cones and one gate on the start decision. The
       stack and its pop tree stay as routed, and equivalence with the patched copy proves the
       result.
     - Sign-off's ``equiv``, ``rtl`` and ``frozen`` (placement, only new cells) on both ECO
       configurations. The run record gives cells added, moved and nets rerouted.
   * - E2
     - An unregistered compare (the score's OR under a select on the code, then the gate) adds
       about 0.3 to 0.4 ns at the slow corner to the start decision, whose neighbouring path has
       +0.349 ns, with the cells around it locked.
     - serious
     - The compare is registered (``excess_stop``). No insert or pop falls in the cycle before
       a pop, so the flag is current at every pop.
     - The patched RTL's assertion that the flag equals the compare at every check start, in
       every bench run; setup at the slow corner on both ECO variants.
   * - E3
     - The ECO adds flops to the ring chain (135 to 188) and to the core chains (chain 2:
       1,382 to 1,410), while the scan shift check reads its expected lengths
       from the start variant's stitching log, so it fails on correct chains.
     - serious
     - The ECO walks every chain from its scan input after stitching and writes the lengths
       into its own variant's log, in the stitching step's form.
     - ``make scan-shift`` on ``sized_excess`` and ``reduced_excess``.
   * - E4
     - Bits 15:14 were read-only in release 1.1, and the released testbench writes ones there on
       every update. Such a master selects code 3, and a frame whose first passing candidate has
       an excess of 128 or more leaves with the pass flag low where release 1.1 passed it.
     - serious
     - The interface and integration notes state the field and that it must be written with
       the wanted code from release 1.2. The patched testbench writes the code under test.
     - Bench runs at each code, and run ``excess_ones``, which writes ones into bits 15:14 and
       expects the limit of 128.
   * - E5
     - Freezing ``reduced_excess`` against ``sized_eco3`` fails the outline and the pins by
       construction, since the notch edge and the symbol pins moved 690.24 um (D5).
     - serious
     - Each ECO variant is frozen against its own start, ``sized_eco3`` or ``reduced_eco``.
     - ``frozen`` on both ECO configurations.
   * - E6
     - In release 1.1 ``ring_capture`` loads 0 into ``shift_register[15:14]``; in release 1.2 it
       loads ``cfg_hold[15:14]``. That logic belongs to two existing flops, so an ECO of only
       the new registers' cones reads the field back as 0 whatever was written.
     - serious
     - Each of the two flops gets an AND-OR gate in front of its data input, which adds
       ``ring_capture`` and the held bit to the old function (0 under capture).
     - ``equiv`` on both ECO configurations; run ``excess_ring`` reads each code back.
   * - E7
     - A new flop clocked from the nearest leaf can take a gated leaf. ``excess_stop`` beside slot
       0 on slot 0's gated clock updates only when slot 0 is written: with code 1, inserts of 50,
       40 and 10 into slot 0 leave the flag at 1 over a top entry of 10, and candidate 1 is never
       walked. Equivalence and timing need not show it.
     - serious
     - A new flop takes only a leaf whose path to its clock port holds buffers and inverters
       alone, and its reset from a register of the same reset in the same unit.
     - Sign-off's ``gatesim`` (the patched testbench on each ECO netlist) and ``crossings``; the
       ECO's log lists each flop's leaf.
   * - E8
     - If the gate sits only on the branch that drives the pop tree, a limit stop followed by a
       failed check of candidate *k* - 1 never sets ``list_closed``: the frame never leaves and
       ``sym_ready`` stays low.
     - minor
     - The gate is an OR of ``last_rank`` and ``excess_stop`` in place of ``last_rank``, whose
       only function load in release 1.1's netlist is the start decision shared by the pop and
       the list close. ``~(last_rank | stop) & ~empty`` is the RTL's ``more_walks``.
     - ``equiv`` (``list_closed``), and the bench cases with a limit stop and no pass before it.
   * - E9
     - A release 1.1 master that wrote ones into bits 15:14 with a list of eight, whose only
       passing candidate is rank 4 with an excess of 150, got rank 4 with the flag high and now
       gets candidate 0 with the flag low. Nothing at the ports shows why.
     - minor
     - None in the design, since the codes are specified. The interface and integration notes
       state it as a change that every master must follow (as E4). E10 later showed that no
       candidate of a list of 32 reaches 128, so this case cannot arise in this design.
     - Run ``excess_ones``.
   * - E10
     - No candidate of a list of 32 has an excess above 70: every frame of 24 or more steps has at
       least 154 paths whose code bits differ from the best path's in exactly 10 places, each at
       most 7 units. Code 3's limit of 128 therefore never ends a list, and code 3 decodes exactly
       as code 0.
     - minor
     - None in the design, since the codes are specified. The verification note states it, and
       code 3 stays the code that a master writing ones selects (E4, E9), so such a master sees
       release 1.1's decoding.
     - Run ``excess_limits`` walks a candidate of 64 at code 3; the model's test that no
       candidate of a list of 32 exceeds 70.
