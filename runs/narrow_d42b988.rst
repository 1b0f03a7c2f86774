Narrow outline, flows of 66397c8 and d42b988, on two freeze netlists
====================================================================

The narrow outline's global route and last ECO, changed so that the outline rebuilds from freeze
netlists that differ by the router's choices. Two freeze netlists serve as inputs:

- A: the final netlist of the build of c09bc06 from an empty folder (``build/flow``), from which the
  narrow outline of 6e40b42 passed (``runs/narrow_6e40b42.rst``).
- B: the final netlist of the release run of 6e40b42 (``runs/release_6e40b42.rst``), from which the
  narrow outline of 6e40b42 did not rebuild.

Each trial is ``make narrow-final NARROW_WORK=<folder> NARROW_START=<freeze 6_final.odb>`` on a copy
of a work folder whose stages up to the tree were current, so each reran from the global route (or,
for d42b988, from the last ECO), with the stage thread counts of ``flow/narrow.mk``. Sign-off is
``signoff run <configuration> -j 6 --out build/signoff/<trial>`` with a configuration equal to
``signoff/upwell_grd_narrow.toml`` but for its ``[files]``, which name the trial's folder, and its
``[frozen] start``, which names the trial's freeze database; those configurations are not committed,
and no trial's figures went into ``runs/signoff.csv``. The own checks are ``make own-checks`` and
``make check-outline-pins`` with the trial's stage, database and folder, as ``signoff-narrow`` runs
them.

Cause: detours in the global route
----------------------------------

On netlist B with the flow of 9d0ef70, a copy of the global-route stage with a diagnostic report added
to its hook (not committed) read, after the second setup repair's incremental route:

.. code-block:: text

   first repair, legalized, routed          setup -0.625 ns  TNS -51.2 ns
   second repair                            setup -0.400 ns
   [WARNING GRT-0115] Global routing finished with congestion.
   second repair, routed                    setup -5.970 ns  TNS -3,098.3 ns
     u_context.stage_count[0] to u_row_store.above_two[17]:
       _086314_ (nor2_1)  0.359 pF  slew 4.558 ns
       _086318_ (inv_1)   0.330 pF  slew 2.064 ns
       _142442_ (nor2_1)  0.392 pF  slew 4.977 ns

The congestion report written at that route listed eight gcells over capacity by one or two
tracks, five of them within (460.8 to 482.4, 799.2 to 828.0) um, at the south-east corner of ``line1`` (``u_row_store.u_line1``, lower
right corner at 468.5, 830.3 um). The three nets join cells below ``line1`` (x 440 to 463 um) to
cells east of it (x 535 to 550 um); each spans about 150 um, and the sums of the lengths and widths of
their guide boxes in the stage's database were 2,692.8, 2,577.6 and 2,952.0 um.

Global-route trials
-------------------

Each trial reran the global-route stage on netlist B at four threads in a scratch worktree whose hook
printed the slack after each incremental route; neither the diagnostics nor the switches below are
committed. Slack is the flow's, with global-route parasitics.

.. list-table::
   :header-rows: 1

   * - Trial
     - First route
     - After the second repair's route
     - End of the stage
   * - e0: the flow of 9d0ef70 (eight threads)
     - 5,089,046 um, no overflow
     - GRT-0115, -5.970 ns, TNS -3,098.3 ns
     - -5.970 ns
   * - e1: incremental routes with ``-critical_nets_percentage 20``
     - as e0
     - the same, to the picosecond
     - -5.970 ns
   * - e2: incremental routes with ``-congestion_iterations 3``
     - as e0
     - the same, to the picosecond
     - -5.970 ns
   * - e3: a full route after that incremental route, ``-critical_nets_percentage 20``
     - as e0
     - as e0, then -4.202 ns, TNS -177.9 ns after the full route
     - -4.202 ns
   * - e4: as e3, with ``-resistance_aware``
     - as e0
     - as e0, then -4.237 ns, TNS -121.2 ns
     - -4.237 ns
   * - e5: reductions 0.5, 0.35, 0.15, 0.15 on Metal2 to Metal5
     - 4,937,508 um, no overflow
     - no congestion, -0.399 ns, TNS -24.2 ns
     - -0.399 ns
   * - e6: reductions 0.4, 0.25, 0.1, 0.1
     - 4,890,765 um, no overflow
     - no congestion, -0.418 ns, TNS -24.3 ns
     - -0.418 ns

In e3 the worst path ran through a buf_2 that drove 1.116 pF on a net of three loads about 1 mm from
it. The freeze outline's reductions were 0.65, 0.5, 0.15 and 0.15. Commit 66397c8 gives the narrow
outline e5's reductions (``flow/global_route_narrow.tcl``, its global-route stage's pre-hook); they are
stored in the database, so the last ECO's routes use them too. The freeze outline is unchanged.

A further trial (p1) placed netlist B again at a target density of 0.80 in place of 0.70 with e5's
reductions: placement ended at -0.130 ns against -0.065 ns, and the global-route stage at -0.452 ns
(TNS -31.7 ns) against -0.399 ns. It was left out.

Flow of 66397c8
---------------

.. code-block:: text

                           netlist B (t1)                       netlist A (t2)
   global route stage      809 s, -0.399 ns, TNS -24.2 ns       832 s, -0.471 ns, TNS -30.6 ns
                           no stage route over capacity         no stage route over capacity
   detailed route          3,226 s                              3,564 s
   last ECO, extracted     -0.341 ns, hold -0.149, TNS -8.967   -0.650 ns, hold -0.231, TNS -4.473
   after three rounds      -0.242 ns, hold +0.051, TNS -1.796   -0.535 ns, hold +0.051, TNS -1.617
   sign-off setup          FAIL -0.2324 ns, 15 endpoints,       FAIL -0.2048 ns, 4 endpoints,
                           1.315 ns in all                      0.566 ns in all

The last ECO's figures are the flow's view, in which ``s_axil_awready`` against the flow's output
budget is the worst path (as on the route of 6e40b42); sign-off and ``make port-timing`` judge the
ports against the neighbours' trees. On netlist A the narrow outline of 6e40b42 had started its last
ECO at -3.317 ns (TNS -29.1 ns). t1's sign-off was ended by the kernel's out-of-memory killer, with
too many runs on the machine at once, after 25 groups had passed and before drc, mutants, rtl, goals
and record reported. t2's ran to its end: every group passed but slack and record, whose wire length
(3.8366e+06 um) lay 2.2% under the 3.9232e+06 um recorded for the route of 6e40b42.

Sign-off's worst path on netlist B, ``u_mq_core.window_fill[3]`` to ``u_mq_core.code_window[19]`` (func,
slow), in the pair loop: a nand2_2 at (263.0, 415.8) um, west of ``line2``, drove 0.185 pF to an
o21ai_1 at (618.7, 415.8) um, east of it (slew 0.909 ns, 0.745 ns; the o21ai_1 then 0.658 ns). The
nand2_2 has no larger size, and the last ECO's setup repair sizes only. On netlist A the worst path
was ``line2``'s ``A_DOUT[23]`` to ``u_row_store.row_test_result[23]``.

The freeze outline's ECO in the router's session buffers such drivers (``flow/eco_drive.tcl``); the
narrow outline leaves that ECO out (``flow/narrow.mk``), so its last ECO had no such step.

Flow of d42b988
---------------

The last ECO runs the freeze outline's drive-buffer step once, ahead of the first round's useful skew
(``flow/eco_final_narrow.tcl``): a driver on a path within 0.2 ns of a setup miss whose output slew is
over 0.45 ns gets a buf_8 beside it, and macro pins over 90% of their limits get one too. Each trial
reran the last ECO and final stages on a copy of its 66397c8 folder (t1d, t2d).

.. code-block:: text

                           netlist B (t1d)                      netlist A (t2d)
   drive buffers           45                                   84
   round 1, extracted      -0.250 ns, hold +0.035, TNS -0.721   -0.519 ns, hold +0.025, TNS -1.201
   round 2, extracted      -0.242 ns, hold +0.050, TNS -0.483   -0.515 ns, hold +0.048, TNS -1.153
   after three rounds      -0.242 ns, hold +0.050, TNS -0.483   -0.515 ns, hold +0.050, TNS -1.014
   worst path inside       +0.017 ns, candidate_lane_inverted   +0.012 ns, candidate_lane[2] to
                           [1] to code_high[0]                  code_window[40]
   last ECO, final         3,030 s, 168 s                       3,567 s, 231 s

Sign-off on netlist A: the t2d database was copied to ``build/flow_narrow`` (the narrow outline of
6e40b42 moved to another folder), where ``make narrow-final`` at d42b988 found every stage current, and
``signoff run signoff/upwell_grd_narrow.toml -j 6 --record`` ran on it:

.. code-block:: text

   PASS  lock, design, size, structure, placement, frozen, equiv, parasitics, electrical, slack,
         corners, crossings, antenna, grid, power, lvs, bench, ir, coverage, clocks, constrained,
         exceptions, sdc, routing, macros, gatesim, mutants, rtl, goals
   PASS  drc          3 of 3 items passed, 2153 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: setup_slack_ns=0.01172 hold_slack_ns=0.050075 power_mw=61.099 cell_area_um2=7.9471e+05 wire_length_um=3.8382e+06
   SIGNOFF PASS upwell_grd_narrow: 30 passed; not applicable: rebuilt, levels, faults, record

The worst setup path is ``u_mq_core.candidate_lane[2]`` to ``u_mq_core.code_window[40]`` (+0.012 ns,
func, slow), the worst hold +0.050 ns at ``u_state_bank.clear_address[0]`` into ``a1`` (func, fast);
the ir check's logs read 0.32% (3.85 mV) of drop on VDD and 1.38 mV on VSS. ``runs/signoff.csv`` now
holds these figures for ``upwell_grd_narrow``. The trial configuration's run on t2d itself, before
that, passed every group but record, whose wire length (3.8382e+06 um) lay 2.2% under the 3.9232e+06
um then recorded for the route of 6e40b42.

Sign-off on netlist B (t1d): its first run was ended by the kernel's out-of-memory killer after 18
groups had passed, slack among them (42 of 42 items), with too many runs on the machine at once. Run
again alone, with ``runs/signoff.csv`` holding t2d's recorded figures:

.. code-block:: text

   PASS  every group from lock to rtl, drc (3 of 3 items, 1730 s) among them
   PASS  record       16 of 16 items passed
   figures: setup_slack_ns=0.016557 hold_slack_ns=0.050166 power_mw=60.782 cell_area_um2=7.9352e+05 wire_length_um=3.8367e+06
   SIGNOFF PASS upwell_grd_narrow: 31 passed; not applicable: rebuilt, levels, faults

The worst setup path is ``u_mq_core.candidate_lane_inverted[1]`` to ``u_mq_core.code_high[0]``
(+0.017 ns, func, slow). Its figures lie within 2% of t2d's, so a release run whose freeze netlist is
either of the two would meet the record check.

Views and pin tests on netlist A
--------------------------------

``make views-outline VIEWS_RESULTS=build/flow_narrow/results/ihp-sg13g2/upwell_grd/base
VIEWS_OUT=build/views/upwell_grd_narrow`` built the views of the recorded database in 99 s, and
``scripts/check_views.tcl`` passed on them. Their port table against the block (worst port of each
group, ns; ``upwell_grd_ports.txt``, generated by ``flow/views_table.tcl``):

.. code-block:: text

                    setup           hold            latest out      earliest out   
   corner   ports     model   block   model   block   model   block   model   block
   slow     s_axis    1.752   1.993   1.019   1.119   4.690   4.590   4.221   4.091
   slow     m_axis    1.338   1.450   0.896   1.011   4.928   4.913   3.600   3.545
   slow     s_axil    3.291   3.609   1.071   1.166   6.991   6.886   0.642   0.572
   typical  s_axis    0.921   1.071   0.722   0.786   2.950   2.886   2.638   2.548
   typical  m_axis    0.782   0.854   0.600   0.678   3.048   3.039   2.245   2.203
   typical  s_axil    1.818   2.007   0.706   0.767   4.307   4.241   0.394   0.352
   fast     s_axis    0.502   0.601   0.537   0.581   1.980   1.938   1.785   1.716
   fast     m_axis    0.458   0.506   0.450   0.505   1.994   1.988   1.513   1.477
   fast     s_axil    1.029   1.149   0.503   0.545   2.861   2.816   0.252   0.222

The models lean as those of release 1.0 do (up to 0.318 ns less setup and 0.115 ns less hold than the
block asks, earliest outputs up to 0.130 ns late), so the integration notes' advice stands.
``make outline-tests`` on ``build/flow`` and ``build/flow_narrow``: the pair passes, and a moved north
pin and two swapped east pins fail, as they must.

Own checks
----------

``make own-checks`` and ``make check-outline-pins`` with each trial's stage, database and folder
(against the freeze database of its netlist), all PASS:

.. code-block:: text

                    t1 (66397c8, B)   t1d (d42b988, B)   t2d (d42b988, A)
   reset-x          PASS              PASS               PASS
   scan-shift       PASS              PASS               PASS (8 chains, 1,122 cycles)
   clk_core slow    1.488-2.021 0.532 1.489-2.036 0.547  1.536-2.102 0.566
   clk_reg slow     1.687-1.911 0.224 1.681-1.909 0.228  1.693-1.866 0.173
   clk_core fast    0.717-0.973 0.256 0.717-0.984 0.267  0.758-1.010 0.252
   clk_reg fast     0.768-0.852 0.085 0.765-0.852 0.087  0.759-0.835 0.075
   check-pins       passed            passed             passed
   ports, setup     +0.224            +0.224             +0.159 (s_axis_tvalid, slow, each)
   ports, hold      +0.183            +0.185             +0.201 (fast; s_axil_awready,
                                                            s_axil_awready, bist_data_out[6])
   utilization      56.1%             56.1%              56.2%
   cell area, um2   791,432           792,479            793,609
   cells            59,771            59,814             59,729
   outline pins     passed            passed             passed

Insertion delays and skews are ns at the given corner, against the specification's 2.7 ns and 0.6 ns.
On t2d the latest clk_core sink reads 0.566 ns after the earliest, 0.034 ns inside the target.

Pictures
--------

``runs/img/narrow_d42b988_small.png`` (routing) and ``runs/img/narrow_d42b988_congestion_small.png``
(congestion) are the final report pictures of the recorded database on netlist A (t2d), scaled to 776
pixels wide with ImageMagick's ``convert -resize 776x``.

Open
----

- The flow of d42b988 passes from both freeze netlists seen, in trials; a release run of the commit
  is the test of the rebuild, and has not been made.
- The trials ran beside other runs on the same machine; stage times are not comparable with the
  records of quieter runs.
- The congestion at ``line1``'s corner and the pair loop's spread across ``line2`` are placement
  matters that these changes do not address.
