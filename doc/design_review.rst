Upwell-GRD design review
========================

The plan was reviewed before design work began, from the requirements and the plan alone, and a second
review later worked five more cases through it. Release 1.0 and the plan for release 1.1 were reviewed
after that release (rows Q and U). Each row gives the failing case, its severity, the fix
now in the specification, and the bench run or flow run that covers it. A row stays open until that
test or run exists and passes on the current design. The sign-off's gate simulation also runs every
bench run on both netlists. Bench runs are named by their plusargs
(``test=resets``), flow runs by their record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 18 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - R1
     - After 0xFF a byte of 0x80 to 0x8F carries its top bit into the 0xFF. ``3A FF 85`` is the code value
       ``3B 00`` then ``0000101``, and a feeder that drops the bit decodes one unit low.
     - high
     - The feeder applies the BYTEIN rules, and a marker supplies 1-bits.
     - ``test=markers``, ``test=carry``, model self-test
     - passes on the RTL at 38b52b4
   * - R2
     - With asynchronous resets, ``rst_reg_n`` alone at 109.7 ns clears settings inside the core's
       capture window at 110 ns, and ``rst_core_n`` does the same to status flops on ``clk_reg``.
     - high
     - Each reset passes a synchronizer on its own clock. The core copies its settings at start, and a
       start while the core is in reset is dropped and reported.
     - ``test=resets``
     - passes on the RTL at 38b52b4
   * - R3
     - At width 6, template 2 and AT (2,-1), the first pair of a row needs pixels of the row above that
       were decided one or two pairs earlier. An odd width decodes a phantom pixel.
     - high
     - A row starts only once the row above is complete in its buffer. The AT range is bounded, and a
       phantom pixel is never decided.
     - ``test=widths``
     - passes on the RTL at 38b52b4
   * - R4
     - The FIFO holds 32 data bits only, so a band of 4,097 bytes followed at once by the next band loses
       its end, three null bytes reach the decoder and the next band starts at the wrong byte.
     - high
     - Band-end records in flops beside the macro, and the feeder discards up to and including TLAST.
     - ``test=bands``
     - passes on the RTL at 38b52b4
   * - R5
     - The first floorplan stacked copy B, a 250 um channel, copy A and the row store in 1,212 um of a
       1,245 um core, with 564 row-store pins facing a pinless edge across 33 um.
     - high
     - The row store and FIFO move to a west region with their own pin channels, and the loop channel is
       475 um tall.
     - Placement and global-route runs, floorplan check in CI; ``route_90f5e5a`` routes without
       overflow and CI's floorplan check passes on it
     - closed
   * - R6
     - The loop budget had no line for the wire from the macro pins, about 830 um for a far byte, and
       scan flops add 0.16 ns.
     - high
     - Bank output registers beside the MQ core, so the wire is in the read cycle. Copy A's macro is
       selected by a bit from the row above.
     - Sign-off slack of the routed design of commit 8136624 (+0.024 ns, on the pair loop; the macro
       read into the bank output registers was the worst path on commit 90f5e5a at +0.058 ns), with
       the loop and macro read paths at placement recorded in ``route_8136624``
     - closed
   * - R7
     - A write on the edge that the read port reads the same word makes the other lanes undefined, and
       the kit's model hides it.
     - medium
     - No word is written on the edge that it is read. The wrapper asserts the rule.
     - Assertion in ``grd_sram_2p_1024x32`` and ``grd_sram_2p_256x32``, every run
     - passes on the RTL at 38b52b4
   * - R8
     - On busy content most pairs make two updates, and with four buffer entries a cycle model gave
       8,911 cycles a row.
     - medium
     - Coalescing write buffer of 8 entries a macro, macro select from the row above, busy band in the
       workload.
     - Model buffer statistics, ``test=workload``
     - passes on the RTL at 38b52b4
   * - R9
     - A clear of 1,024 cycles at band start made the first row take at least 9,216 cycles, and the mean
       hid it.
     - medium
     - Band tag with a background sweep, so no clear at start. ``row_cycles`` is the worst row, the first
       timed from its start.
     - ``test=workload``
     - passes on the RTL at 38b52b4
   * - R10
     - A start pulse two core cycles long was seen twice, and an interrupt clear could wipe a new done.
     - medium
     - Events cross as one pulse that the core takes on its rising edge. Set wins over clear.
     - ``test=events``
     - passes on the RTL at 38b52b4
   * - R11
     - The rotated FIFO's Metal4 stripes run parallel to the Metal5 straps, so no strap reaches them.
     - medium
     - A macro grid with TopMetal1 straps crossing the stripes of ``fifo``, the one rotated macro.
     - Grid and macros checks of the first sign-off run; both pass on ``route_90f5e5a``
     - closed
   * - R12
     - ``cells = 60000`` lets the size check pass up to 90,000 cells.
     - medium
     - The limit stays as a ceiling against gross error. The planned 28,000 to 34,000 cells is
       corrected to the freeze netlist's count: 43,184 cells without ABC's buffers and the macros,
       90,590 with the buffers, from the flow's synthesis of commit 8136624. The specification gives
       the count by unit.
     - Flow synthesis of commit 8136624 and the floorplan's buffer removal (47,406 cells); a
       synthesis of the same RTL that keeps the units, 6.2% above the flat count
     - closed
   * - R13
     - ``clk_reg`` entered at the north-west, 700 um from the register port.
     - low
     - ``clk_reg`` enters between ``line0`` and ``b0``.
     - Clock tree report of the first full pass; ``make clock-report`` passes on ``route_90f5e5a``
       (clk_reg 1.673 to 1.750 ns at the slow corner)
     - closed
   * - S1
     - On a band's first row over zero rows above, every pair reads the same copy B word, so updates
       to it could drain only in stalls and the row took about 10,650 cycles.
     - high
     - The write buffer coalesces updates by word and forwards them, so a word read every cycle holds
       one entry. State reads are disabled during a stall.
     - Busy halftone band's first row in ``test=workload``, model buffer statistics
     - passes on the RTL at 38b52b4
   * - S2
     - A one-bit band tag lets states from two bands back, or from before a reset, pass as current
       when a short band ends before any sweep reaches them.
     - high
     - Full clear after core reset. A sweep on port A rewrites only stale lanes, and a start waits
       until the sweep of the band before has finished.
     - ``test=tags``, ``test=resets``
     - passes on the RTL at 38b52b4
   * - S3
     - Port budgets count from our own tree, while the neighbours are timed against 2.7 ns trees. A
       1.7 ns tree hides 1 ns at the input and a hold miss at the output.
     - high
     - After the tree, the flow's constraints add the difference to the neighbours' depth to the
       input budgets and the output hold bounds, clk_reg's tree is deepened toward clk_core's, and
       ``scripts/port_timing.tcl`` checks every port against fixed-latency outside clocks at each
       corner.
     - ``make port-timing`` on the routed database; passes on ``route_90f5e5a``
     - closed
   * - S4
     - With toggles, a reset of one domain alone after an odd number of starts makes a false start or
       drops an interrupt clear.
     - high
     - A start is a pulse one ``clk_reg`` cycle long, taken on its rising edge, with the pulse reset to 0
       and the core's previous value to 1. Interrupt clears stay in the register domain.
     - ``test=resets``, ``test=events``
     - passes on the RTL at 38b52b4
   * - S5
     - The carry after 0xFF must reach code bits that the MQ core has already taken, as in a band that
       starts ``12 FF 85`` or holds ``FF 7F FF 80``.
     - high
     - Code units carry a carry flag, and the MQ core adds it to C at the BYTEIN point from a copy
       prepared at the start of the cycle.
     - ``test=carry``
     - passes on the RTL at 38b52b4
   * - M1
     - The row time depends on how busy the content is. Row 2 of a band of the workload's busy halftone
       (texture 0.5) is the first with two rows of content above, and in 7 of 200 bands it takes more
       than 8,600 cycles, up to 8,656. Busier halftone (texture 0.7) takes up to 9,051.
     - medium
     - None in the present RTL. The stalls are the room register's, and in about equal parts for all
       four macros, because dense updates fill every buffer while the register keeps room for two more
       pairs. Ten entries a macro bring the seven missing texture 0.5 bands to 8,528 cycles at most in
       the model, and 24 entries the texture 0.7 bands to 8,471, at 440 and 5,056 more flops. That needs
       a new layout of both outlines and is not made. The specification gives the content for which the
       limit holds, and the miss is listed.
     - ``make row-time`` (48 bands, fails on two), buffer statistics ``--pipeline``, which gives the
       bench's worst rows exactly, and the specification's table under Throughput
     - open, listed miss
   * - P1
     - The floorplan can't build either refit. On the 50% core ``b1`` and ``a1`` reach 40 um into the
       narrow outline's strip (FLW-903), and moving them moves the pins in the gaps between macros.
     - high
     - One macro arrangement for both outlines (``flow/plan.tcl``), placed from neighbours' edges, and
       one committed pin table (``flow/pins.txt``). ``line2`` is turned to face ``fifo`` so that the
       state macros end 65.7 um west of the narrow edge.
     - ``make flow-place`` (floorplan and pin checks against the plan and the table),
       ``tests/floorplan/run.sh``, ``runs/floorplan_cfa48e2.rst``, ``make narrow-grt``
     - freeze outline routed and signed off (``route_c09bc06``); narrow outline routed from that
       route's netlist and signed off (``narrow_6e40b42``), its pins checked against the freeze
       outline's with ``make check-outline-pins`` and ``make outline-tests``, every own check
       passing (clk_core skew 0.569 ns against 0.6 ns); both rebuilt from a clean checkout by the
       release run of fe4a62d (``release_fe4a62d``, release 1.0)
   * - P2
     - Margins of +0.024 ns (setup) and +0.016 ns (hold) rest on an ECO that judges a view without
       extraction after its own sizing, with a 0.02 ns hold target.
     - high
     - The ECO routes and extracts the sized design before its drive buffers and hold repair, searches
       ten paths an endpoint for slow drivers, and holds to 0.05 ns. The view without extraction turned
       out pessimistic. The pair loop's path had been missed because only the worst path into each
       endpoint was searched.
     - ``runs/eco_7800d61.rst``, sign-off of ``route_0f9092d``, sign-off of ``route_c09bc06``
     - closed on ``route_c09bc06``: setup +0.061 ns (a macro read path), hold +0.050 ns at sign-off,
       after the last ECO stage repairs hold to 0.05 ns on its own extraction after the route
       (``route_0f9092d`` read +0.001 ns and +0.015 ns, and ``route_02f98c1`` missed hold)
   * - P3
     - The phase between ``clk_reg`` and ``clk_core`` at the pins has no bound, so a crossing path with
       hold slack h fails once the chip's skew exceeds h.
     - medium
     - The integration notes bound the phase error at 0.2 ns, and every path between the two clocks
       carries 0.2 ns more uncertainty for setup and hold, in both directions, in the flow and in both
       sign-off modes.
     - Sign-off timing of ``route_0f9092d`` (the SDC as read shows 0.5 ns and 0.25 ns between the
       clocks)
     - closed
   * - P4
     - The README claimed sign-off at the targets while the outline missed 50%, CI had no coverage after
       the freeze, and some figures had no value or the wrong run.
     - medium
     - The README states the outline and figures of the run that made them, CI runs coverage, and
       reset-x names its netlist.
     - ``.ci/run`` (``make ci``), the README's targets table
     - README at the sign-off of ``route_c09bc06``, which passed; closed for the freeze outline
   * - P5
     - The CI floorplan check's band (38 to 47%) and plan table fitted only the old core, and no check
       compared pin coordinates between outlines.
     - medium
     - The floorplan check finds the outline from the core, takes its band from the outline's target
       and its plan from ``flow/plan.tcl``. The pin check compares every pin with ``flow/pins.txt``.
       Both fail on bad inputs in ``tests/floorplan/run.sh``.
     - ``make flow-place`` and ``tests/floorplan/run.sh`` in CI
     - closed; the checks failed on each bad input on the placement of cfa48e2
   * - Q1
     - Three builds of the freeze outline at eight threads gave three final netlists, and the narrow
       flow of 1.0 failed from one of them (-5.970 ns in global routing on the release run of 6e40b42).
     - high
     - Builds part in the repairs that follow a detailed route in the same session. Neither outline
       runs an ECO in the router's session, and each last ECO round runs in a session of its own that
       reads the last round's database. The release run keeps each stage's netlist and DEF digests
       (``make stage-digests``).
     - ``runs/repeat_c187acf.rst`` (two pairs of empty-folder builds compared stage by stage), the
       1.1 release record
     - fixed in 0d95c0f; the second pair is identical through the route stage and the last ECO's first
       round, and the release run of 9af053c read the same first round; no two 1.1 builds have been
       compared to the end
   * - Q2
     - The layout had no spare cells, so a functional fix after the base layers are taped out needs a
       full respin.
     - high
     - Spare groups (two scan flops, gates, a delay cell, two diodes) on a grid, denser in the loop
       channel and beside the register block, carried by both outlines (``flow/spares.tcl``).
     - ``make check-spares`` and ``make spares-tests`` (a missing and a connected spare fail), sign-off
       of both outlines with spares
     - freeze outline signed off with spares in the release run of 9af053c, with the spare check and
       its tests; the narrow outline's route with spares has no sign-off yet
   * - Q3
     - The narrow outline passed with setup +0.012 to +0.026 ns and clk_core skew 0.569 ns of 0.6. Pair
       loop cells sit on both sides of ``line2`` and ``line1``'s south-east corner is congested.
     - high
     - One set of capacity reductions (0.5, 0.35, 0.15, 0.15) for both outlines relieves the corner.
       A region for the loop was tried and failed in the placer (GPL-0301, RSZ-2008).
     - ``runs/margins_4de356b.rst``, placement and global-route records of both outlines
     - open: the loop's spill west of ``a0`` is not fixed
   * - Q4
     - The router took clock nets round ``line2`` in detours of 1.9 and 2.5 mm, and the last ECO moved
       late leaves afterwards.
     - medium
     - Cause: the first global route, with Metal2 in the row-free gap between ``line2`` and ``a0`` at
       24 routes of about 25. The reductions of 4de356b remove the detours at global routing.
     - ``scripts/clock_routes.tcl`` before and after, ``runs/margins_4de356b.rst``
     - fixed on the freeze outline: the release run of 9af053c has no clock net 1,000 um over its
       pins' spanning tree, and its last ECO found 2 late leaves where the route of c09bc06 had 8; the
       narrow outline's last ECO found 14 (``runs/release_9af053c.rst``)
   * - Q5
     - ``s_axil_awready`` and ``s_axil_wready`` read -0.375 to -0.5 ns in the flow's view, because the
       neighbours' lag was added at the input but not at the capture of an input-to-output path.
     - medium
     - Paths from the register port's inputs to its outputs get a period plus the neighbours' 2.7 ns
       depth in ``constraints/flow.sdc``.
     - ``runs/margins_4de356b.rst`` (the flow's worst path on the route of c09bc06), the flow's against
       sign-off's worst path on the 1.1 route
     - fixed in fd56679; on the freeze route of 9af053c the last ECO's last round read +0.052 ns and
       sign-off +0.053 ns
   * - Q6
     - The narrow outline had its own legalization, drive buffers, router retry and wire clearing,
       which the freeze outline needs too, and ``flow/eco_final_steps.tcl`` repeated procedures of
       ``flow/eco.tcl``.
     - medium
     - One set of hooks for both outlines, with the differences in ``flow/narrow_settings.mk``. A last
       ECO that ends with counted misses fails, and a failed stage is not run again in one make run.
     - ``duplicates`` on ``flow/`` and ``scripts/``, the 1.1 release run
     - open: the release run of 9af053c passed on the freeze outline, and the narrow outline's last
       ECO stopped in its second round in the useful-skew step (a delay cell asked for on a clock net
       with one load)
   * - Q7
     - A clone of main holds no tags, so ``git checkout v1.0`` and the README's ``rtl-freeze`` fail.
     - low
     - The README's release table names releases and the RTL freeze by commit.
     - a fresh clone, tried as a new user would
     - closed
   * - U1
     - Spare flops with their clock tied low would be unclocked registers, which CI's placement check,
       the early sign-off and ``constrained`` fail, and which the scan shift check would fail.
     - high
     - Spare flops are the kit's scan flop with data tied, on the tree of the registers around them,
       stitched into the nearest chain.
     - the early sign-off in CI; ``constrained`` and ``make scan-shift`` on both outlines
     - early sign-off of both outlines' placements passes; the routed checks are to come
   * - U2
     - The narrow flow's strip removed cells by master, and the floorplan's buffer removal took what was
       left, so the two outlines would carry different spare sets.
     - high
     - The strip keeps the spare prefix, spare gates are dont_touch before the floorplan, and the spare
       step places a set that the netlist holds.
     - ``make check-spares`` on both outlines, counting each group
     - landed; the check on a routed narrow outline is to come
   * - U3
     - A wider clock rule on Metal3 to Metal5 leaves Metal4, which every macro blocks, as the clock's
       only vertical layer, and takes the Metal3 capacity that cured the narrow outline's detours.
     - high
     - No clock rule. Clocks restricted to Metal3 to Metal5 at global routing still detoured
       (``clknet_6_4_0`` 1,634 um) and read TNS -159.9 ns against -121.9 ns with the new reductions.
     - ``runs/margins_4de356b.rst``
     - closed
   * - U4
     - A later narrow-only fix in a hook that the freeze stages read makes make rerun the freeze outline,
       which then no longer rebuilds the taped-out database.
     - high
     - From release 1.1 on, the freeze stages' files stay as released, and narrow-only fixes go where
       only the narrow stages read them (``flow/narrow_settings.mk`` or a narrow hook).
     - the 1.2 run, which first rebuilds the freeze database and compares its digests with the 1.1
       record
     - open until 1.2
   * - U5
     - A metal-only change can add no cell, yet every ECO here has needed hold buffers, diodes or
       resizes.
     - medium
     - Each spare group holds a delay cell and two diodes.
     - the 1.2 ECO's ``frozen`` and antenna results
     - open until 1.2
