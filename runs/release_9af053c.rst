Release run of commit 9af053c (the 1.1 flow)
=============================================

The first build of the 1.1 flow to the end: ``scripts/release_run.sh 9af053c FOLDER``, a clean clone
and an empty build folder, ``make signoff SIGNOFF_ARGS=--release`` at eight threads (seven for the
narrow outline's late stages), started at 22:37 UTC. The 1.1 flow runs no ECO in the router's session,
runs each round of the last ECO in a session of its own, carries the spare groups, and reads one set of
hooks and capacity reductions for both outlines.

Freeze outline
--------------

The flow took 2 h 9 min: synthesis 96 s, floorplan 19 s, placement 373 s, clock tree 165 s, global
route 844 s, route 3,587 s, last ECO 2,429 s, final 228 s.

The last ECO took four rounds and a fifth that found nothing to repair:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup, flow's view (ns)
     - Hold (ns)
     - What it read
   * - 1
     - -0.257
     - -0.137
     - 2 late clock leaves, 21 slew and capacitance misses, 9 fanout misses, 24 setup misses
   * - 2
     - +0.052
     - +0.017
     - 9 slew and capacitance misses, 5 antenna pins
   * - 3
     - +0.053
     - +0.050
     - 2 fanout misses, 1 antenna pin
   * - 4
     - +0.052
     - +0.048
     - 2 slew and capacitance misses
   * - 5
     - 
     - 
     - ``FLW-0970 nothing left to repair after 4 rounds``

Round 1 read the same figures as the two empty-folder builds of cab3a0a (``runs/repeat_c187acf.rst``),
whose flow files are the same. It climbed one late leaf past its lone buffer and moved the other onto a
net 70 um away, buffered 12 macro pins over 90% of their slew or capacitance limits, and took six hold
buffers off paths near a setup miss.

Sign-off, with ``--release``:

.. code-block:: text

   SIGNOFF PASS upwell_grd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   figures: ... cell_area_um2=8.0281e+05 wire_length_um=3.8422e+06 power_mw=61.427 setup_slack_ns=0.052519
     hold_slack_ns=0.03552 ...

``lock`` is not applicable because the release folder has no lock folder beside it; CI compares the lock.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run of 9af053c
     - Build of c09bc06 (1.0's flow)
   * - Setup, slow
     - +0.053 ns, ``u_context.row_loading`` to ``b0``; pair loop +0.058 ns (``bank_a_word[9]`` to
       ``code_high[11]``)
     - +0.061 ns
   * - Hold, fast
     - +0.036 ns, ``bist_mask[14]`` to ``u_bist.test_mask[14]``
     - +0.050 ns
   * - clk_core, slow (``make clock-report``)
     - 1.528 to 1.892 ns, skew 0.364 ns
     - 1.593 to 1.976 ns, 0.383 ns
   * - clk_reg, slow
     - 1.703 to 1.863 ns, skew 0.160 ns
     - 1.711 to 1.855 ns, 0.144 ns
   * - clk_core and clk_reg, fast
     - 0.733 to 0.905 ns (0.172 ns), 0.765 to 0.836 ns (0.071 ns)
     - 0.731 to 0.969 ns (0.237 ns), 0.769 to 0.838 ns (0.069 ns)
   * - Port registers' clock (sign-off)
     - 0.212 ns
     - 0.220 ns
   * - Ports against the neighbours' trees (``make port-timing``)
     - +0.284 ns setup (``s_axis_tvalid``, slow), +0.229 ns hold (``s_axil_awvalid``, fast)
     - +0.400 ns, +0.162 ns
   * - IR drop
     - 0.171% (2.05 mV)
     - 0.273% (3.27 mV)
   * - Power on the workload, typical
     - 61.4 mW
     - 61.5 mW
   * - Wire length
     - 3,842,153 um
     -
   * - Utilization (``make utilization``)
     - 51.1%, 800,996 um2; 50.5% without the 496 spare cells (7,987 um2)
     - 50.7%, 795,500 um2
   * - Placed cells (sign-off)
     - 60,406
     - 60,025

Every own check passed on the freeze database: reset-x, scan shift (eight chains of 86 to 537 flops,
1,138 cycles), clock report, pins, ports, utilization and the spare check (31 groups).

Clock routes (``scripts/clock_routes.tcl`` on the final database): 887 clock nets, 6 more than 200 um
over their pins' spanning tree, one more than 500 um (``clknet_3_7_0_u_byte_feeder.result_clock``, 940
um routed for 430 um), none more than 1,000 um. The build of c09bc06 had two clock nets round ``line2``
at 2,513 and 1,994 um for 320 and 657 um.

The aims of the 1.1 plan were met on this outline: setup +0.053 ns against +0.05 ns, clk_core skew 0.364
ns against 0.5 ns. Hold (+0.036 ns) is on an input of the test bus, held to the specification's 0 ns
early bound.

Narrow outline
--------------

The narrow flow started from the freeze outline's final netlist: floorplan 40 s, placement 454 s, clock
tree 224 s, global route 1,010 s, route 3,885 s. At global routing the repair read -0.831 ns after
legalizing (54 cells moved onto rows, 437.6 um at most), -0.449 ns after the second repair, and -0.686 ns
(TNS -47.9 ns) at the end of the stage. The last ECO's first round read setup -0.605 ns and hold -0.387
ns in the flow's view, 14 late clock leaves against a median arrival of 2.151 ns, 18 slew and
capacitance misses, 7 fanout misses and 80 setup misses.

Round 2 read setup -0.758 ns, hold -0.097 ns, 6 late leaves, 20 slew and capacitance misses, 27 setup
misses and 9 antenna pins, and then stopped in the useful-skew step:

.. code-block:: text

   [INFO FLW-0991] useful skew: launch u_mq_core.candidate_lane_inverted[1]$_DFF_PN1_ (setup -0.139 ns)
     moved from clknet_leaf_180_clk_core_root_regs to clknet_7_55_0_clk_core_root_regs, 0.129 ns earlier
   [WARNING RSZ-0069] -net argument is ignored if there is only one load pin.
   Error: eco_final.tcl, 158 TypeError in method 'sta_to_db_inst', argument 1 of type 'Instance *'

``eco_skew_registers`` (``flow/eco_skew.tcl``) puts a clock delay cell in front of a late capture
register with ``insert_buffer -net NET -load_pins REG/CLK -buffer_name eco_skew_N_``. When the
register is the only load of its clock net, as it is once an earlier round gave it a delay cell of its
own, ``insert_buffer`` ignores ``-net`` (RSZ-0069), the buffer is not found under the name that the
step looks for, and the step stops on the empty result. In 1.0 the narrow outline's useful skew ran in
the first round only; in 1.1 it runs in every round. The stage failed, so the narrow outline has no
final database, no sign-off and no views.

The round-2 worst path is the pair loop, ``u_state_bank.bank_a_word[25]`` to
``u_mq_core.code_high[4]``: 10.175 ns of data, with the capture clock 0.117 ns earlier than the launch
(2.038 against 2.155 ns) and five repair buffers in a row on one net of the loop. clk_core's median
leaf on this outline arrives at 2.15 ns, against 1.80 ns on the freeze outline, and its late leaves at
2.5 ns.

Step results
------------

.. code-block:: text

   step signoff: make signoff SIGNOFF_ARGS=--release -> exit 2 in 15586 s
   step views: make views -> exit 2 in 159 s
   step digests: make stage-digests -> exit 0 in 223 s

``make views`` built the freeze outline's views in 152 s and their check passed (``check_views:
PASS``), then stopped on the narrow outline's failed stage. The stage digests of both outlines (every stage of the freeze outline, and the narrow
outline's through the route) are kept in the release folder, not in the repository.

Not run or not checked
----------------------

No second build of 9af053c was made, so whether this flow repeats to the end rests on the earlier pairs
(``runs/repeat_c187acf.rst``) and this run's stage digests, which the release folder keeps.
