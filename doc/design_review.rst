Richmond-RZE design review
==========================

The plan was reviewed against the requirements and the locked limits before
the RTL was written, and a second reading of the plan added the cases S1 to
S6. Each row gives the failing case, its severity, what the specification now
says, and the test or run in this repository that covers it. Bench runs are
named by their plusargs (``test=NAME``) in design.json.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 3,072-wide frame as stripes of 2,048 and 1,024 at zoom 1.0. One
       active configuration would change the window's width for the last four
       lines of the first stripe, or check the second stripe's markers against
       2,048.
     - serious
     - A two-entry stripe queue. The writer takes its copy at its stripe start
       and the output side at its own. A commit waits while the queue is full.
     - ``test=backtoback``: 2,048 wide at zoom 1.0, then 952 wide at zoom 1.5,
       bit exact, with the next commit made in mid-stripe.
   * - R2
     - The pipeline table put ``out_data`` at 14 cycles when it was 15, the
       limit with no spare.
     - serious
     - The table counts the macro's edge, the window stage takes pair select,
       row map and shift in one cycle, and the depth is 14.
     - ``scripts/check_depth.py`` on the synthesized netlist.
   * - R3
     - The low-pass green at a neighbour on row ``r0-1`` reads row ``r0-3``,
       and the second-scale gradient on the vote's outer rows spans seven rows,
       on every line.
     - serious
     - Every support is stated in the plan and fits rows ``r0-2`` to
       ``r0+3``. The outer vote rows use the first scale only, and the colour
       differences at green sites use their two direct neighbours.
     - ``test=outer``: edges and saturated colour, where R and B outputs
       depend on the outer rows (the case generator shows the dependence).
   * - R4
     - With four sites, a pair at zoom 1.0 counted as spanning three columns
       halves the rate.
     - serious
     - The span counts only neighbours with a non-zero weight. ``SITES`` is
       set from the placed cell count.
     - ``model/test_model.py``: four sites at zoom 1.0 with an integer start
       issue one pair per cycle. The workload run at six sites.
   * - R5
     - Stripes of 2,048 and 1,952 from a 4,000-wide crop. Mirroring at an
       interior edge changes three to four columns on each side of the seam.
     - serious
     - A start position and two crop-edge flags for each stripe. The border
       map mirrors only at crop edges, and the commit refuses a geometry whose
       supports would leave an interior edge.
     - ``test=frame``: two overlapping stripes against the whole frame.
   * - R6
     - A core reset after beat 300 of 1,024 on line 57. Taking the next beat
       as a stripe start shifts every later line and stripe.
     - serious
     - The writer ends a stripe at ``in_eos``, completes short lines with
       zeros, drops excess beats and lines, and sets sticky flags. After a core
       reset alone with a stripe open, it drops beats through ``in_eos``.
     - ``test=malformed`` and ``test=core_reset``, each followed by a bit-exact
       stripe.
   * - R7
     - A BIST start judged only at the writer overwrites rows that the window
       still reads, and drops FIFO beats.
     - serious
     - The test starts once every received stripe has been output and its
       last beat taken.
     - ``test=mbist``: a request in mid-stripe. The stripe completes bit
       exact, the test passes, and the next stripe is bit exact.
   * - R8
     - The macros' 50 ps input hold against pair registers a few microns away
       needs about five buffers an input, 2,700 cells.
     - serious
     - The macro clock pins are tapped ahead of the pair registers by a
       planned offset, and delay cells cover the rest at the fast corner. The
       channel is at least 7 um.
     - Runs 4 to 6 in runs/: hold at the macro inputs at placement, the
       macro clock taps, and 239 hold cells at macro inputs of 1,043 after
       the tree.
   * - R9
     - A throughput measured from the first input beat reaches 2,100 Mpixel/s
       only after 338 lines.
     - minor
     - ``FIGURE throughput_mpps`` counts from the first to the last output
       beat of a 2,048-wide stripe at zoom 1.0.
     - ``test=workload``.
   * - R10
     - The sign-off size check allows 1.5 times the ``cells`` bar of 96,000.
     - minor
     - No change. The bar is a ceiling, and the target of 48,000 placed cells
       is tracked by our own count.
     - The runs table and the README.
   * - R11
     - Skew and insertion delay were to be measured twice.
     - minor
     - Sign-off's figures are used, with no script of our own.
     - Sign-off's clocks check.
   * - R12
     - No budget was stated for ``in_ready`` and ``out_ready``.
     - minor
     - ``in_ready`` takes the 420 ps output budget and ``out_ready`` the
       375 ps input budget, because the switch registers its inputs and drives
       its outputs from registers.
     - Sign-off's sdc check against the locked limits.
   * - R13
     - Gating the writer's clock when no beat arrives stops it before the
       last packed word of a frame is written.
     - minor
     - The writer's gate stays open while a beat, a packed word or a marker
       is pending.
     - ``test=frameend``: a frame end followed by idle input.
   * - R14
     - With the BIST select held by case analysis in both modes, no mode
       times its own paths.
     - minor
     - ``func`` leaves the select free and only ``mbist`` holds it at 1.
     - Sign-off timing in ``func``.
   * - S1
     - Gated clocks are off during reset, so synchronously reset flops keep
       random valid bits at power-up, and a first stripe or BIST run starts
       from a random state.
     - serious
     - Every functional clock gate is open while its domain is in reset, and
       each reset pin must be low for at least 8 cycles of its clock.
     - ``make bench4``: five runs in four states from unknown flops and
       memories, through a first stripe and a first BIST run, in which no
       control output may be unknown after its reset.
   * - S2
     - A BIST request before any image traffic waits for an ``in_eos`` that
       never comes.
     - serious
     - With no stripe partly received, the input stops at once and the test
       starts when the received stripes are out.
     - ``test=mbist``: a request on an idle engine.
   * - S3
     - After a core reset alone the writer cannot tell the rest of a broken
       stripe from a new stripe.
     - serious
     - A stripe-open flag that only a reset of both domains clears. When it
       is set after a core reset, beats are dropped through ``in_eos``.
     - ``test=core_reset``.
   * - S4
     - A core reset leaves the switch's output stripe open, and the next
       stripe is appended to it.
     - serious
     - An output-open flag that survives a core reset alone. A closing beat
       with ``out_eol`` and ``out_eos`` (and ``out_eof`` for a frame's last
       stripe) is sent before any new stripe.
     - ``test=core_reset``.
   * - S5
     - A ring reset changes the pending registers while the core can still
       copy them.
     - serious
     - The request falls in the first reset cycle, and the pending registers
       take their defaults two cycles later.
     - ``test=ring_reset``: a reset in mid-handshake, after which the queue
       holds the whole configuration or none. Simulation cannot show a
       metastable copy, so the rule rests on the ordering that the run
       checks and on sign-off's crossings check.
   * - S6
     - A stripe that ends at row 99 of 1,000 needs mirror rows that seven
       buffers no longer hold.
     - serious
     - Rows after the last stored row ``h`` read ``h`` or ``h-1`` by colour
       phase, and those two buffers are held to the end of the stripe.
     - ``test=malformed``: a stripe that ends at row 5 of 12 while the output
       reaches its last row.
   * - S7
     - A simulation that starts every flop at one or at random sees ``rst``
       low before the reset synchronizer asserts it. The output FIFO's
       credit checks then fail at the first edge on random state, and the
       false error hides a real one in the same run.
     - minor
     - The checks of the output FIFO and of the window arm in the first
       cycle of ``rst``, through a flag that synthesis does not read, so the
       netlist is unchanged. The window's checks had failed from all ones
       and from 8 of 80 random seeds.
     - ``make bench4``: ``test=cold_start`` from two-state random seeds 9
       and 18 (which had failed the window's checks) and 31 and 60 (the
       FIFO's), with both resets held for 8 ring cycles, a stripe and a
       memory test. ``make bench4-fault`` fails seed 31 with the FIFO's
       checks armed from the start.
   * - S8
     - No bound was stated for the time at which a freed buffer lets the
       writer take input again. A low-water row that lags by two lines on a
       short stripe (mutant 27, bit 1 stuck at 0) was therefore no fault.
     - minor
     - The interface states the release rule and the bound: ``in_ready`` is
       high again by the second edge after the later of the row's second
       beat and the last beat of the output line that frees its buffer.
     - The bench's release watch on every ``run_case`` stripe, and the
       ``release`` case in ``test=backtoback``: a stripe of 5 of 12 rows at
       zoom 2.0 ahead of narrower stripes. With mutant 27, ``in_ready`` rose
       1,030 edges after line 7 of the short stripe.
   * - S9
     - A stripe starts while the last lines of a stripe of another width and
       zoom are in the window, with no gap, and a core reset in mid-line is
       followed at once by a new stripe. The window's copy of the line
       geometry might then differ from the controller's.
     - minor
     - No change. The window copies STEP when it accepts a line and uses the
       copy when it loads that line. The controller takes a new stripe's
       configuration only after every line it handed is done, and a core
       reset clears the waiting line, so the copies are equal whenever the
       window reads them. Mutant 95 (the accept stuck at 1 for
       ``next_step_q``) changes no port and stays listed.
     - The ``handover`` case in ``test=core_reset``: stripes 128 wide at zoom
       1.0, 48 at 1.9 and 96 at 1.37 back to back, a core reset in the third
       line of the third while a commit waits for a full queue, and that
       commit's stripe bit exact straight after the reset.
   * - S10
     - A wrong reset value of the March element register (mutant 100) could
       show in a status read after a reset.
     - minor
     - No change. The register is loaded with element 0 at every start of
       the test, and its reset value reaches only the BIST write data while
       the chip enables are low and the compare pipeline while no compare is
       due. No ring-readable status depends on it, and mutant 100 stays
       listed.
     - ``test=mbist`` reads STATUS and both BIST_FAIL bytes after power-up,
       after each core reset, before and after every test, in mid-test with
       a failing macro, across a second BIST_START and a ring reset in
       mid-test, and after a core reset that ends a test, followed by a
       clean test. ``test=cold_start`` in ``make bench4`` reads them after
       a random start.
   * - S11
     - The mutants and the DRC sample points are drawn from one seed, so a
       weakness outside that draw goes unseen.
     - minor
     - The mutants and DRC checks were run again on the final layout and
       bench with seeds 11 and 23. Each new surviving mutant gets a test
       (rows S14 onwards).
     - Runs 12 (mutants) and 14 (DRC on the final layout).
   * - S12
     - The layout stages took design.json into their stamps, so an edit of
       the bench's entries reran synthesis and the whole layout.
     - minor
     - Synthesis and global placement stamp the RTL files' content and
       their list instead of design.json. A stage reruns when the content
       of its RTL files, constraints, scripts or settings changes.
     - Run 13: an edit of the bench's entries in the clean copy left the
       layout up to date.
   * - S13
     - The ECO mended hold only where it failed, which left +0.9 ps at FF
       in shift and +1.9 ps in func (run 7). The chip times the port paths
       flat with its own wires at the pins, and the ECO's timer read hold up
       to 1.4 ps better than sign-off.
     - minor
     - The ECO mends every end under 5 ps: 1,639 hold cells over two
       rounds, most of them on scan links.
     - Run 11: +8.6 ps at FF in every mode, setup at SS unchanged at
       +30.6 ps. Run 13, after the release fix: +9.4 ps at FF.
   * - S14
     - A stripe taller than 64 rows. The tallest stripe of the bench had 40
       rows, so a writer's row count that loses bit 6 between rows (mutant 30
       of draw 11) went unseen.
     - minor
     - No design change. The ``tall`` case gains a stripe of 16 x 136 at
       zoom 1.0, which takes the row count past 64 and 128.
     - ``test=backtoback``. With mutant 30 the reader's count wraps at 64,
       the window waits for rows that are stored, and the run stops at its
       watchdog.
   * - S15
     - Images with sensor noise put a gradient sum exactly at a class
       threshold, where it decides the 3 x 3 vote, in too few pairs for an
       error of one step to show. Bit 0 of a vertical difference of the
       estimate at (r0-1, b-1) inverted (mutant 20 of draw 11) changed no
       output.
     - minor
     - No design change. The ``thresholds`` case has flat and banded blocks
       at multiples of 512 with no noise, at zoom 1.1 and every CFA phase.
       Its generator checks with the model that each of the 20 estimates, for
       DH and for DV, decides some output when its sum moves by one step.
     - ``test=outer``. With mutant 20, 5 pairs differ from the model.
   * - S16
     - The balance weight compares (2k-9) S with 8 (DV - DH). A product with
       bit 2 stuck at 0 (mutant 27 of draw 11) could move a weight at its
       threshold.
     - minor
     - No change. The other side is a multiple of 8, and clearing bit 2
       lowers the product by 4 only where it lies 4 to 7 above a multiple of
       8. No multiple of 8 lies between the two values, so the compare gives
       the same result. Mutant 27 changes no port and stays listed. The
       derivative keeps the estimator, and there the same mutant is number
       26 of draw 11.
     - The ``thresholds`` case in ``test=outer`` puts site estimates at a
       balance threshold in 21 pairs, where one step of DH or DV changes the
       output.
   * - S17
     - The stripe controller keeps the lowest row of each line handed to the
       window in a list of two, with its head in ``low_head_q``. With the
       head stuck at 1 after the first line (mutant 17 of draw 11), a buffer
       might be freed at the wrong time.
     - minor
     - No change. With the stuck head, a line end with two lines out reads
       the newer entry, which is right, and every other read finds the only
       line out or an earlier line of the same stripe, whose lowest row is
       no higher. A row can therefore only be freed later. At a STEP of at
       most 1.0 the lowest row rises by at most one a line and is freed in
       the cycle of the line's end. A line is handed only once its row r0+3
       is stored or the stripe has ended, so the rule that keeps a stripe's
       last two rows never holds a row of a handed line. Mutant 17 changes no
       port and stays listed. The derivative keeps the stripe controller,
       and its writer ends rows in the released cycles, so mutant 17 of its
       draw 11 stays listed for the same reason.
     - Run 12: a copy of the RTL that forms the stuck head's release beside
       the real one found no cycle where they differ in the twelve runs and
       in 12 sequences of 8 random stripes with stalls. The same copy of
       the derivative's RTL found none in its twelve runs, where a head read
       inverted differed in 11 of them (run 33).
   * - S18
     - A stripe wider than 1,024 pixels keeps words 256 and up of each row
       in the ``hi`` macro of its buffer. A read enable that reaches buffer 0
       on every read (mutant 16 of draw 23) writes the other macro of that
       buffer whenever the writer writes there in the same cycle. No wide
       stripe of the bench had the writer ahead of the window.
     - minor
     - No design change. The ``wide`` case (1,088 x 14 at zoom 1.5) has the
       writer fill a row faster than the window reads a line, so it writes
       the upper half of a row while the window reads the lower half of
       others.
     - ``test=frame``. With mutant 16, 312 output beats differ.
   * - S19
     - A line whose first read takes one pixel (start column 2 with LEFT, or
       6 without) must wait for the second read before its first shift by
       two. Lines of the bench started at columns 0, 3 and 4, so a landing
       count read 2 too high (mutant 21 of draw 23) went unseen.
     - minor
     - No design change. The ``starts`` case has six stripes that start at
       columns 1, 2, 4, 5, 6 and 7, whose first reads take 1 to 4 pixels,
       with and without LEFT.
     - ``test=zooms``. With mutant 21 the first line of the stripe that
       starts at 6.625 is wrong from its first beat, and the run stops at its
       watchdog.
   * - S20
     - A stripe ends with ``in_eos`` before the rows of its first line, and
       that line waits beyond the stored rows. In the cycle of the end, the
       buffer release compared the live stripe end with the waiting line's
       registered lowest row, still r0 - 2, and freed one of the two stored
       rows that the row map repeats. The next stripe wrote into it while
       the short stripe's lines read it.
     - serious
     - RTL change after freeze (rze_stripe_ctrl.sv): a waiting line's lowest
       row is judged with the stripe end registered beside it. A handed
       line's row is not affected, because a line is handed only once its
       rows are stored or the stripe has ended.
     - The ``shortend`` case in ``test=malformed``: 120 output errors on
       lines 9 to 11 of the short stripe before the change, none after.
       Mutant 98 of draw 11 (a handed line judged with the registered end)
       changes no port and stays listed (run 12). In the derivative it is
       mutant 99 of draw 11. A copy of its RTL with that release beside the
       real one found no differing cycle in the twelve runs, and with the
       registered end replaced by 1 it differed in 4 of them (run 33).

Speed grade 1.2 GHz
-------------------

The plan of the 1.2 GHz grade was reviewed against the requirements, both
locked limits and the released design's figures and constraints, before the
grade was built. The review rechecked the stream ports (458 ps of an input
path and 413 ps of an output path for the block), the macro read (about
388 ps of slack), the depth (14 of 15 cycles), the memory test (about 5,220
cycles), the throughput (about 2,388 Mpixel/s at 99.46% of peak) and the
macro power of 2.3 mW, and found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A fast configuration that names the released design description runs
       the bench at 0.941 ns, so the throughput reads 2,113.8 Mpixel/s
       against the bar of 2,372 whatever the layout, and the power run's
       period is 13% off the constraints'.
     - serious
     - design_fast.json, with ``clk_core`` at 0.833 ns, is the fast grade's
       design description (scripts/grade_files.py writes it).
     - Sign-off's goal on ``bench_throughput_mpps`` (2,387.8 Mpixel/s) and its
       power check in runs 17 and 18.
   * - G2
     - func.sdc has ``create_clock -period 941`` and three bounds of one
       period (reset pins, both crossing directions), and the own checks read
       the released constraints and build folder, so the macro slack would be
       judged 108 ps too kindly, possibly on the released layout.
     - serious
     - constraints_fast/ holds the grade's three modes with the period and
       the three bounds at 833 ps, and ``make check-grade-files`` holds them
       to the released files. Every own check first runs a guard
       (scripts/check_grade.py) on the constraints, netlist, DEF, bench
       period and sign-off configuration that it reads, against the grade's
       design description and the grade file of its build folder.
     - Sign-off's sdc check at 0.833 ns in runs 17 and 18. ``make
       grade-guard-faults`` in CI: each of the seven own checks refuses the
       released constraints or build when run for the fast grade.
   * - G3
     - A thermometer weight or a second estimator stage in shared RTL would
       change the released netlist, whose views the chip integrated, and a
       stage would move its depth from 14 to 15.
     - serious
     - No RTL change was needed: the fast grade met 833 ps with the released
       RTL (run 15). The released grade builds release 1.0's design, and its
       layout scripts take a grade's options only from flow/grade_fast.tcl.
     - ``make check-release-netlist`` in CI: the released synthesis has
       release 1.0's netlist digest, and a netlist with one cell changed
       fails. The released layout rebuilt after the grade's script changes
       has release 1.0's final DEF digest (run 19).
   * - G4
     - Sign-off allows 1.5 times ``cells`` in synthesized cells, 144,000 at
       96,000.
     - minor
     - No change. Both grades keep the ceiling of twice the planned 48,000
       placed cells, as in the released limits (R10).
     - The placed counts in runs/index.rst.
   * - G5
     - The plan said that paths within 145 ps of the worst fail. Every slack
       moves by exactly 108 ps, so paths under +108 ps at 941 ps fail, and
       the worst starts near -70 ps.
     - minor
     - The plan is corrected.
     - Run 15: the released placement has the same 519 ends under zero at
       833 ps as under +108 ps at 941 ps.
   * - G6
     - The worst hold ends at FF (+9.4 ps) are scan links into the window's
       and estimator's registers that useful skew would move, and skew
       cannot help the phase loop's register that feeds itself.
     - minor
     - Stated in the plan. No useful skew was needed or used.
     - Hold at FF in the fast grade's sign-off. Run 17 read +4.2 ps on a
       scan link into the ring node, and the grade's ECO now mends hold to
       8 ps (run 18).
   * - G7
     - 10 ns is 12.005 periods of 833 ps, so the ring edge drifts about 4 ps
       a ring cycle against the core, and the locked bench's crossing and
       reset runs see few relative phases.
     - minor
     - No change. The crossings are the released ones, and their phase
       coverage comes from the 941 ps runs.
     - The released grade's bench (``test=ring``, ``test=ring_reset``,
       ``test=core_reset``), noted in the record of run 17.
   * - G8
     - Sign-off judges static drop on the workload alone, so the mbist drop
       at 1.2 GHz needs a run of its own.
     - minor
     - ``make power-mbist`` repeats the power and drop checks with
       ``test=mbist`` for the grade, and ``make signoff`` runs it.
     - The fast grade's mbist power run: 0.84% on VDD in run 17 (estimate).

White-level ECO
---------------

The plan of the white-level change (a WHITE_LEVEL register and an output
clip, made as an ECO on release 1.0's routed database) was reviewed against
the requirements and the released RTL, bench, flow and sign-off
configuration before the patch was written. The review rechecked that the
depth stays 14 of 15 with the clip in the round stage, that no new path
reaches a macro and that the area is a small fraction of the core. The white
level's bench tests run after the released frameend test, in the run
``test=frameend,white_level``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A new flop hung on the nearest leaf of the tree can land on a gated
       clock whose gate is off when its load comes (a held level on the
       datapath clock misses a stripe start while the datapath is idle), or
       on the other clock domain (a pending flop near the writer).
     - serious
     - Each new flop takes the clock net of a released register of its own
       unit and enable. The held levels sit on the ungated core clock beside
       the read side's configuration.
     - Sign-off equiv (clock source of every register) and crossings on the
       ECO netlist (run 22), and the bench's stripes committed after the one
       before has drained, each with a new level.
   * - E2
     - Stitching by nearness puts the stripe controller's new flops on one or
       two chains (566 to 581, against 575 allowed), and the shift check reads
       the released chain file, which lacks the new flops.
     - serious
     - At most 6 new flops to a chain, each spliced after a nearby flop of its
       chain, and the ECO writes its own chain file. The hold rounds mend the
       new links.
     - ``make GRADE=eco check-scan``: 16 chains of 529, shifted through (run
       22).
   * - E3
     - A level that resets on the plain ring reset clears at the same edge
       as the command request. With the queue full and a commit held open,
       the core could copy the released fields intact with a level of zero.
     - serious
     - The level is the first member of the configuration type and resets
       with the other pending registers, inside the qualified configuration
       crossing.
     - The bench's ring reset during a held commit with the level set, swept
       over the release time, and at four points of the handshake.
   * - E4
     - Copying the FIFO's output cone and the ring's 25-way read select
       whole would add about 450 to 650 cells and remove 200 to 450 repaired
       ones.
     - serious
     - The clip sits in the interpolators' round stage, so only the two
       ``pix`` cones change, and the ring response is patched at the end of
       its released cone. The ECO's targets come from a trial patch.
     - The frozen check's figures against the targets in
       signoff/rze_eco.toml (runs 21 and 22).
   * - E5
     - The released ECO rounds read the pre-ECO database, let resized cells
       move and may remove buffers, and the start database is filled.
     - minor
     - The ECO has its own round script, which removes the fill, locks every
       released cell and removes no released buffer.
     - The frozen check's placement item (runs 21 and 22).
   * - E6
     - A member added after the others renames every bit of the
       configuration type, so the search by name would copy about 540
       released flops.
     - minor
     - WHITE_LEVEL is the first declared member, so released bits keep their
       indices.
     - The frozen check's figures (84 flops added, runs 21 and 22).
   * - E7
     - The plan patched neither the interface document nor the model, and
       the case format holds twenty configuration bytes per stripe.
     - minor
     - doc/interface.rst gains the register, the model gains the clip with
       every released case regenerated byte for byte, and new cases carry a
       level per stripe in a file of their own. The rule reads "while
       WHITE_LEVEL is zero".
     - CI's ``check-cases`` and the model's tests, and the bench's level
       cases. The targets stay the project's, set from the trial patch.

Spare cells, release 1.3
------------------------

The plan of the spare cells (clusters of spare gates, ties and spare scan
flops in release 1.2's base layers) was reviewed against the requirements,
the released floorplan, clocking and scan, release 1.2's ECO scripts and the
kit's cell views, before any layout was built. The rows below give each
finding, its fix and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The pair registers and hold cells stand beside the macro pins, at
       least 38.4 um above the highest row below the macro row, so no
       cluster below the row reaches them within 30 um.
     - serious
     - A cluster in each of the seven channels, where free sites allow, else
       at its foot; the channels' cells are held to 50 um, since every
       channel path keeps over 400 ps of setup slack. All seven channels had
       free sites, and their clusters stand among their cells.
     - ``make GRADE=spare check-spares`` (reach, 33.8 um in the channels)
       and its planted fault of a cell out of reach.
   * - P2
     - At SS the xp33 and xp5 gates gain 38 to 73 ps from 0.72 to 5.76 fF,
       against a worst path of +37.7 ps, and a metal-only fix cannot swap a
       spare for a stronger one.
     - serious
     - x1 drives or more. doc/plan.rst gives each spare's delay at full
       reach from the SS Liberty tables and the slack a path needs to take
       it; the worst released path can take none.
     - scripts/spare_delays.py, whose tables stand in doc/plan.rst.
   * - P3
     - One tie for 23 pins breaks the limit of 16 pins a tie.
     - serious
     - Two TIELOx1 a cluster, each with half the cluster's pins (13 at most).
     - The tie check on the spare layout and its planted fault of a tie of
       17 pins and a floating input.
   * - P4
     - SDFH chains invert at every stage, so a chain that takes an odd number
       of spares stops inverting and release 1.2's patterns mis-compare.
     - serious
     - Bit-for-bit only in func and mbist; every chain takes exactly four
       spares (533 stages, still inverting), as doc/integration.rst and the
       hand-off chain file state.
     - ``make GRADE=spare check-scan`` (every chain shifted through) and the
       chain check (16 of 533, inverting).
   * - P5
     - Two flops in each of 33 clusters overrun the four a chain, and grid
       columns 28 um apart leave strips of about 18 um without a spare.
     - serious
     - Exactly 64 flops, four a chain, in clusters inside the chain's strip;
       grid points move into the strips that lack one.
     - The chain check (each spare inside its chain's strip) and the frozen
       check's cell figures.
   * - P6
     - The region below the row is 66.5 um tall, and the cost was understated.
     - minor
     - The plan's figures are corrected.
     - doc/plan.rst's cost table from the first build (71.7 um2, 58.0% to
       58.2%).
   * - P7
     - An incremental route moves neighbouring wires whatever their type.
     - minor
     - No claim that released wires are held in this base-layer stage; the
       nets-rerouted figure shows the cost.
     - The frozen check's nets_rerouted figure against its target.
   * - P8
     - No hold delay in the mix, while macro inputs need 50 ps of hold.
     - minor
     - One HB1xp67 a cluster; its delay at FF is in doc/plan.rst.
     - The mix check on the spare layout and its planted fault.
   * - P9
     - Removed fill and new clock sinks could fail the frozen placement and
       clock tree items with only ``spare*`` excepted.
     - minor
     - The spares are named ``spare_*``, which covers the new sinks. Removed
       fill and the hold cells of the new links fail no kept item.
     - The frozen check of the first spare build (run 24).
   * - P10
     - Targets from the first build bound only later rebuilds, and a leaf
       that took release 1.2's flops can reach six added flops.
     - minor
     - The targets are checked against the plan's counts before they are
       set. A leaf takes two spares at most and four added flops at most with
       release 1.2's counted; each touched leaf's slew is reported.
     - The frozen check's figures (run 24), the clock check's count of added
       flops on each touched leaf, and the clock report of run 24.

Metal-only fix, release 1.4
---------------------------

The plan of STATUS.CLIPPED in metal on release 1.3's spares was reviewed
against the requirements, the architecture, the spare plan, the released RTL,
the spare map and the sign-off command's notes, before the change list was
written. The rows below give each finding, its fix and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - A ``clip`` register in each interpolator and one spare flop for
       ``over0 | over1`` leave the RTL with two registers that can differ and
       the netlist with one, so a register-by-register comparison fails.
     - serious
     - The RTL names the registers that the netlist holds: one ``clip_q`` of
       ``over0 | over1`` in rze.sv, chosen because both ``over`` nets lie
       about 5 um from c15 and its datapath flops.
     - Sign-off's equiv (against the resynthesized netlist) and rtl, and
       ``make GRADE=metal eq`` (against the patched RTL), in runs 27 and 28.
   * - M2
     - The ECO method destroys and reroutes every net whose pins change, so a
       tap on ``over``, ``pair_valid``, a reset or an enable would rewire all
       its released sinks and could move its M6 and M7 shapes.
     - serious
     - A tapped net is held with every other net and gets only a branch,
       routed in the scratch layout from its nearest released pin and
       spliced onto its released wiring. Tapped nets count as rerouted.
     - Sign-off's frozen check with V5 to V9, M6 to M9 and Pad held and 40
       nets rerouted against a target of 40, and the tap table of every
       tapped net's released sinks (run 27).
   * - M3
     - The sticky flag needs an ungated leaf, and the FIFO's nearby cluster
       c15 holds only datapath flops.
     - minor
     - ``clipped_q`` takes f11 in c11, on ``clknet_leaf_40_clk_core``; its
       four inputs are timed at their real lengths.
     - The new paths' slack in the stage's timing (run 27) and sign-off's
       slack; the bench's CLEAR and reset cases while the datapath is idle.
   * - M4
     - STATUS bit 7 has no term today, so the read term and the copy's load
       and reset need 13 or more gates against c07's 10.
     - minor
     - The 0x21 decode exists inverted in the read mux and was proved equal,
       so the read term and the copy take 8 of c07's gates. c05 and c06 were
       not needed, and c12 holds the status word's stage.
     - The tap proof (``make GRADE=metal taps``), equivalence, and the
       bench's STATUS reads.
   * - M5
     - The clusters hold TIELO only, so a gate used with fewer inputs than it
       has cannot take a 1.
     - minor
     - An unused input is tied to the gate's other live input (OAI22 A1 and
       A2, NAND2 as an inverter). metal/changes.txt states the rule.
     - Equivalence, and sign-off's structure check of floating and constant
       pins.

Derivative with 256x128 line buffers, release 1.5
-------------------------------------------------

The plan of the derivative (seven ``fakeram_256x128`` line buffers instead of
fourteen ``fakeram_256x64``, built as ``rze_wide``) was reviewed against the
requirements, the derivative's locked limits, the released plan, interface and
RTL, and the macros' abstracts and Liberty, before its RTL was written. The
rows below give each finding, its fix and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The released writer keeps ``in_ready`` high while its word register
       is free, so it takes the first two beats of a row before the row's
       buffer is granted. With four beats a word the register stays free
       until the fourth beat, so the derivative would take four beats before
       the grant and fail release 1.4's row-start check.
     - serious
     - The port behaviour stays release 1.4's. The writer holds ``in_ready``
       low after the second beat of a row until the grant.
     - Release 1.4's bench on the derivative with its buffer release watch
       (the row-start check), the run ``rowstart`` of a row start whose two
       beats arrive before the grant, and ``make wide-bench-fault``, where a
       writer that takes four beats fails it (runs 31 and 32).
   * - W2
     - A facing-pair channel of 256x128 macros serves two buffers: two 56-bit
       read words, the 112-bit write bus, the addresses and enables, about
       250 signals at its south end against about 140 in release 1.0. M1 to
       M4 are blocked over the macros, and the same pin density per micron
       does not size the channel's mouth. A 7 um channel has about 202 free
       vertical tracks on M5 and M7.
     - serious
     - The half select stands in the channel, so 56 bits a buffer leave it.
       The channel is sized from the mouth's signal count against the
       vertical tracks of M5 and M7 in its width, less the straps: at least
       8.5 um for 250 signals, and 10.5 um with the router's 20% reserve. The
       first placement compares facing pairs with one channel per macro by
       global-route overflow at the mouths.
     - The channel derivation in the plan (section Macro channels) and the
       channel trials of run 30: 9.882 um facing-pair channels with no
       overflow at the mouths, where 7 um channels overflowed.
   * - W3
     - Sign-off adds the locked figure to each macro's Liberty power, about
       2.99 mW at 941 ps for both kit macros. At the 4.0 mW a macro first
       planned, the derivative would
       count 7 x 6.99 = 48.9 mW, lighter than release 1.0's 69.9 mW (run 13)
       for the same memory.
     - minor
     - The locked figure is 7.0 mW, so each 256x128 macro counts as the two
       256x64 macros that it replaces, 69.9 mW in all, drawn by half as many
       macros.
     - Sign-off's IR drop on the workload and the mbist power run on the
       derivative, 0.42% and 0.45% with 70.0 mW in the macros (run 32,
       estimates).
   * - W4
     - The requirements state IR drop at 2.0 mW per active macro and a March
       test of all fourteen macros, and the derivative's limits have no
       die-area goal.
     - minor
     - None to the targets. The derivative's March test covers all seven of
       its macros, and 7.0 mW a macro, which counts each macro as the two it
       replaces, is stricter than 2.0 mW. The die-area goal is added from 52%
       utilization at the derivative's RTL freeze, and the floorplan check
       holds the outline until then. The cell ceiling stays twice the planned
       48,000.
     - The derivative's floorplan check (runs 31 and 32) and, once locked,
       the die goal from the frozen outline.
   * - W5
     - The writer keeps each even four-pixel word in ``low_q`` until the odd
       word after it writes the macro word. Loaded on every edge instead
       (mutant 90 of draw 11), ``low_q`` would hold the odd word itself if
       that word waited for its write.
     - minor
     - No change. An odd word is formed after the even word of the same
       row, and the word register changes only when a word is formed, so at
       the edge that loads the odd word ``low_q`` takes the even word in
       both designs. The row was granted before its even word left, and
       stays granted until its last word, so the odd word is written in the
       cycle after it is formed. Every row starts at an even word, and
       padding continues in order. Mutant 90 changes no port and stays
       listed.
     - A copy of the RTL that compares the mutant's ``low_q`` with the real
       one at every write of an odd word found no difference at 47,139
       writes in the twelve runs, and no odd word that waited. A ``low_q``
       loaded with odd words differed at 46,849 of them (run 33).
   * - W6
     - A read enable that reaches buffer 0 on every read of the window
       (mutant 16 of draw 23, ``line_mask[0]`` stuck at 1). In release 1.4
       it wrote the other macro of buffer 0 (row S18).
     - minor
     - No change. Each buffer is one macro, and a write takes its address
       and write enable ahead of a read, so a write to buffer 0 in the same
       cycle is unchanged. Otherwise the macro reads a word and reloads its
       read data register and half select. The window takes a buffer's read
       word only at a fixed latency after a read that it sent to that
       buffer, and the memory test compares it only while it drives the
       macro. Mutant 16 changes no port and stays listed.
     - Every run passes with the mutant, which in the twelve runs adds
       24,668 reads of buffer 0, 1,992 of them in a cycle that writes it
       (run 33).
   * - W7
     - The scan pins stand together at x 206.9 to 254.5 um, and chains cut
       as vertical strips with both ends at their foot met those pins over
       up to 200 um of wire inside the 375 ps port budget. The worst setup
       path of run 32, +22.3 ps, ran from ``scan_in[2]``, about 160 um away,
       into a ring node flop.
     - major
     - Each chain starts and ends on a core flop beside its own pins
       (wide/scan_chains.py), and the long wire is a link between flops.
     - Run 34 (setup +23.1 to +37.5 ps in the layout tools' timing), the
       floorplan and scan shift checks on runs 35 and 36.
   * - W8
     - After routing, the ECO's hold repair replaced the input buffer of
       ``out_ready`` with a delay cell although no hold path through it was
       short, and the port's setup path into the output FIFO lost 26 ps.
     - minor
     - The buffers that placement puts at the ports are marked don't touch
       at the end of the tree stage (wide/cts.tcl), so hold cells go behind
       them.
     - Run 34 (setup +37.5 to +44.3 ps, hold unchanged), runs 35 and 36.
   * - W9
     - The macro clock tap of channel 0 reaches the macros 10.5 ps ahead of
       their input registers at FF, against 23.0 ps in run 30. The tree
       stage found 16.1 ps with the new chains and 10.5 ps with the spares
       (run 34).
     - minor
     - No change. Hold into the macros is met at sign-off, with the macro
       input paths' own hold cells.
     - Sign-off hold at FF on runs 35 and 36.
   * - L1
     - A gate on each macro's clock, opened by its chip enable, adds about
       70 ps at FF from ICGx1 and 25 ps from the strongest gate, while the
       released taps of pairs 0, 1, 5 and 6 lead their pair registers by
       only 14.7 to 32.6 ps at FF. Their input bits would need about 80 ps
       more hold padding each.
     - serious
     - The macro clocks stay ungated in release 1.6 (see L3). A later gate
       on a macro clock is planned with a clock tree trial before RTL freeze
       and a hold budget per pair.
     - ``make GRADE=lp tap-offsets``: offsets per pair at FF and SS against
       release 1.0's, and the hold cells at macro inputs against 75 (run 39
       and the recorded run 42).
   * - L2
     - A gate on a pair's write data opened by its read request loads the
       write data bus, which changes with every written word, so a read
       pair's 56 data flops and its macros' ``wd_in`` pins follow the bus as
       before.
     - serious
     - Write data loads behind a gate of its own, enabled by the pair's
       write or the BIST select. Address and write enable load on the
       pair's request.
     - The write data check in lp/tb.patch (a pair's write data changes
       only into a write of that pair, BIST aside) and its planted open
       gates (run 38), and the breakdowns of runs 37 and 39, in which the
       pair input registers fall from 0.802 to 0.152 mW.
   * - L3
     - The first plan's 30 mW saving came from the kit macro's clock pin
       charge, which its Liberty gives on every edge whatever ``ce_in`` is.
       The requirements' 2.0 mW a macro does not change with gating, and
       the physical saving would be about 0.14 mW.
     - serious
     - The goal is on the power outside the macros, ``power_mw -
       macro_power_mw`` at most 20.4 mW, with the total beside it. Macro
       clock gating is not taken, and the plan and the integration notes say
       why.
     - The locked goal ``logic_power_mw`` in the level's sign-off (run 42).
   * - L4
     - The workload is one 2,048-pixel stripe with its configuration and
       fill, so its averages differ from a steady stream.
     - minor
     - Every power figure names its window (0 to 23,048.7 ns at zoom 1.0),
       and the register activity gives the stripe's own window beside it.
     - Runs 37 and 39.
   * - L5
     - A fresh layout of the same function may differ from release 1.4's
       logic power, as release 1.5 drew 24.3 mW outside its macros.
     - minor
     - Release 1.4 and the first pass are both broken down, and each step
       is judged against the build just before it. The goal stays absolute.
     - Runs 37, 39, 40 and 41.
   * - L6
     - A gate stuck open changes nothing at the ports, so its mutant would
       survive the bench.
     - minor
     - Each gated group has a bench check that it changes only in a cycle
       with its load condition, seen to fail once on a planted open gate.
     - lp/tb.patch and ``make GRADE=lp lp-gate-faults`` (run 38), and the
       level's mutant draw in CI.

The review did not reach scan chain balance, the clock-tap offsets up the
84 um channels, or a core reset while a word is partly assembled. The chains
came out at 563 to 564 stages (567 to 568 with the spares, run 34), the taps
stood 23.0 to 54.2 ps ahead of their input registers at FF (run 30), and the
run ``word_reset`` resets the core with one, two or three beats of a word
taken.
