Narrow outline, flow of commit 6ec1556: useful skew in the last ECO
===================================================================

The narrow outline from the freeze outline's final netlist of the build of c09bc06 from an empty folder,
with the netlist, floorplan, placement and tree of the route of 10b82cd (their inputs are unchanged)
and the global route, route, last ECO and final stages of commit 6ec1556, in a work folder of its own
(``make narrow-final NARROW_WORK=build/flow_narrow_n``), which then took the place of
``build/flow_narrow``. Global route at eight threads, route and later stages at seven.

Global route
------------

Each net of a cell off the rows now counts once, at the median of its other pins
(``flow/legalize_narrow.tcl``). 59 cells moved, 8,065.9 um in all and 800.2 um at most; the second
repair then brought setup back:

.. code-block:: text

   after legalizing                  worst slack max -2.303   tns max -158.678
   second repair, legalized again    worst slack max -0.678   tns max -51.903

The route stage took 2,045 s and ended with no violation.

Last ECO
--------

The last ECO took 2,999 s in three rounds. Ahead of each round's setup repair,
``flow/eco_skew_narrow.tcl`` moved clocks: 5, 1 and 0 launch registers one buffer earlier and 56, 3
and 2 capture registers later, 52 of the latter through a clock delay cell of their own (``buf_1`` or
``dlygate4sd1_1``/``dlygate4sd2_1``) and the rest onto a later leaf nearby.

.. code-block:: text

   routed, extracted            setup -3.317  hold -0.256  TNS -29.103
   round 1: 18 late clock leaves, 70 slew and capacitance misses, worst hold slack -0.256 ns
   round 1, routed, extracted   setup -0.420  hold -0.063  TNS -0.979
   round 2: 4 late clock leaves, 21 slew and capacitance misses, 1 antenna pin
   round 2, routed, extracted   setup -0.427  hold +0.049  TNS -1.157
   round 3: 6 late clock leaves, 4 slew and capacitance misses
   round 3, routed, extracted   setup -0.428  hold +0.050  TNS -0.854
   after the last round: 5 late clock leaves, 2 slew and capacitance misses, 0 antenna pins

The -0.428 ns is ``s_axil_awready`` against the flow's output budget. The pair loop's worst path
after round 3 was +0.033 ns (``u_state_bank.bank_b_word[50]`` to ``u_mq_core.code_high[10]``).

In round 1 the skew step acted before the round's repairs had been routed and extracted, on misses
as large as 1.766 ns (``u_state_bank.test_capture[64]``), so some of its 56 delay cells may not have
been needed once the round's slew repairs were in; this was not measured.

Sign-off
--------

``signoff run signoff/upwell_grd_narrow.toml -j 14 --record`` on the final database, with
``signoff/pending`` empty:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
         capacitance/func/slow_1p08V_125C: 1 pins over; worst u_row_store.u_line1.u_macro/A_DOUT[6] 96.58 fF (at most 64)
         (the same pin at 87.65 fF typical and 78.83 fF fast, in both modes)
   FAIL  slack        41 of 42 items passed
         setup/func/slow_1p08V_125C: -0.002905 ns, u_row_store.u_line1.u_macro/A_DOUT[6] to
         u_row_store.queue_two[6]$_DFFE_PN0P_/D; 1 of 9105 endpoints miss
   PASS  lock, design, size, placement, structure, antenna, grid, parasitics, crossings, corners,
         clocks, equiv, constrained, exceptions, sdc, bench, frozen, coverage, macros, gatesim,
         routing, mutants, power, ir, lvs, rtl
   PASS  drc          3 of 3 items passed, 1651 s
   SIGNOFF FAIL upwell_grd_narrow (not signed off): 28 passed; failed: slack, electrical
   figures: setup_slack_ns=-0.002905 hold_slack_ns=0.050007 power_mw=60.908 cell_area_um2=7.9577e+05 wire_length_um=3.927e+06

Both misses are one pin. ``line1``'s ``A_DOUT[6]`` is on the macro's north edge and its loads lie south
of it. The last ECO buffered it beside the pin, and ``flow/legalize_narrow.tcl`` then took the buffer
to the row point with the least wire, which does not see the macro in the way: the row below the
macro, 208 um off (``eco_final_macro_2538387`` at (126.7, 816.5) um), 21 um less wire by its measure. The
pin was left driving the wire round the macro. Commit b80a6e3 puts the last ECO's macro-pin buffers
on the row point nearest their place instead.

The pair loop, which missed by 0.377 ns on the route of 10b82cd, meets setup here. Frozen, equiv and
rtl pass, as do clocks (no clock pin over its slew limit) and hold (+0.050 ns).

Clock report
------------

``scripts/clock_tree_report.tcl`` run on the final database (the own check of ``make clock-report``,
run directly, since the stage stamps of ``build/flow_narrow`` had moved on to b80a6e3):

.. code-block:: text

   clock      corner  sinks      min     mean      max     skew
   clk_core   slow     3727    1.538    1.780    2.243    0.706
   clk_reg    slow       80    1.692    1.733    1.878    0.186
   clk_core   fast     3727    0.756    0.865    1.152    0.396
   clk_reg    fast       80    0.767    0.801    0.864    0.096
   clk_core earliest 1.538 ns at u_packer.m_axis_tdata[31]$_DFF_PN0_/CLK
   clk_core latest 2.243 ns at u_byte_feeder.feeder_test_result[31]$_DFF_PN0_/CLK
   FAIL: clk_core skew 0.706 ns at the slow corner is over 0.600 ns

The latest sink is a test result register of the feeder, on the feeder's gated clock, four of whose
leaf buffers (``clkbuf_far_11`` to ``clkbuf_far_14``) the last ECO found late and no longer moves since
6d2602b (no on-time net of the same start within 300 um); which of them drives this register was not
read. The skew step's own cap, 0.55 ns over the earliest
register, counted only registers on buffer-driven leaf nets, with the timer's derates, and so did not
see this spread either. Neither is mended yet.
