Narrow outline from the final netlist of the clean build of c09bc06, flow of commit b5fca7e
======================================================================================

``make narrow-final`` started the narrow outline from the freeze outline's final netlist of the build
of c09bc06 from an empty folder (``runs/route_c09bc06.rst``): its scan chains as stitched, its tree and
repair buffers stripped, then floorplan, placement, tree, global route, route and last ECO on the narrow
core. Netlist to tree ran at eight threads (netlist 13 s, floorplan 22 s, placement 279 s, tree
158 s) from a checkout whose inputs to those stages are those of b5fca7e, and the global route at eight
threads with the global-route inputs of commit 72b4199, which are those of b5fca7e. The route and
the last ECO ran at seven threads (``NARROW_LATE_CORES``) in the folder ``build/flow_narrow_e``, which
then took the place of ``build/flow_narrow``.

Global route
------------

The repair after global routing (``flow/global_route_repair_narrow.tcl``) ends at -0.372 ns. Before
legalizing, ``flow/legalize_narrow.tcl`` put the cells that it had left off the rows on the row point
nearest the centre of their connections:

.. code-block:: text

   worst slack max -0.372
   [INFO FLW-0982] 64 cells off the rows moved toward their connections, 18217.7 um in all, 838.9 um at most
   max displacement           45.1 u
   worst slack max -0.662
   [INFO GRT-0015] Inserted 154 diodes.
   [INFO GRT-0015] Inserted 16 diodes.

On the same netlist without that move, legalization had moved a repair repeater 384.5 um (from the
south edge of ``a0``) and the worst slack after it read -3.375 ns (``runs/narrow_c09bc06.rst``). The
global route used 48.5% of the tracks (43.0% on the freeze outline) with no overflow, 5.09 m of wire.

Read back from the stage's database with global-route parasitics, the worst path reads -2.040 ns: it
ends at ``a0``'s ``A_DIN[18]``, whose net (``net26003``, a buf_8 at (1477.9, 483.8) um to the pin at
(1035, 393) um, 534 um apart) was routed round through x = 2,001 um and y = 986 um, 0.572 pF of wire.

Route
-----

The first detailed route ended with no violation after 7 passes (1,360 s), and the antenna loop with
one more diode and no violation; the stage took 2,075 s.

Three earlier routes of the same database, with the freeze outline's ECO in the router's session,
stopped in that ECO's second route with ``DRT-0206``, at six, seven and eight threads, and once more
with the router's net order seeded 3 from the start (``-or_seed``). Every time the router named the
same two nets, ``net555`` (the tie cell ``u_state_bank.u_a1.u_macro_277`` to ``a1``'s ``B_DIN[5]``)
and ``_066697_``: their wires end where a pin of theirs would lie one row up. Clearing the wires of
every cell moved since the last route (``flow/route_narrow.tcl``) found none left to clear, so the
cause was not a cell that a legalization had moved between two routes. The narrow outline's route
stage now leaves that ECO out, and the last ECO makes its repairs in a session of its own.

Last ECO
--------

The last ECO (``flow/eco_final_narrow.tcl``, 2,777 s) worked in three rounds on its own extraction:

.. code-block:: text

   routed, extracted            setup -1.344  hold -0.275  TNS -16.353
   round 1: 18 late clock leaves, 82 slew and capacitance misses, worst hold slack -0.275 ns
            1137 nets routed again
   round 1, routed, extracted   setup -0.498  hold +0.008  TNS -2.908
   round 2: 0 late clock leaves, 16 slew and capacitance misses, worst hold slack 0.008 ns
   round 2, routed, extracted   setup -0.498  hold +0.047  TNS -1.182
   round 3: 0 late clock leaves, 11 slew and capacitance misses, worst hold slack 0.047 ns
   round 3, routed, extracted   setup -0.498  hold +0.050  TNS -1.868
   after the last round: 0 late clock leaves, 11 slew and capacitance misses, 0 antenna pins

Its -0.498 ns is ``s_axil_awready`` against the output budget of ``constraints/flow.sdc``, as on the
freeze outline. Its worst clk_core path, read back from its database with the last round's SPEF in a
session of its own, is -0.190 ns from ``u_mq_core.lane_bits[0]`` to ``u_mq_core.code_high[1]``, in
the pair loop.

Two faults of the flow showed here, and are mended in commit 6d2602b, which has not been run:

- Four of the 18 leaves that round 1 moved (``clkbuf_far_11`` to ``clkbuf_far_14``) were leaf
  buffers of the feeder's gated clock ``u_byte_feeder.result_clock``, and the move took them onto
  nets of the ungated ``clk_core`` tree, since it compared clock names only. Sign-off's frozen-netlist
  check found the 16 test result registers behind them changed. On the freeze outline's route of
  c09bc06 all eight moves stayed within the ungated tree.
- ``flow/legalize_narrow.tcl`` took each connected pin at its cell's centre, which for a macro pin is
  the macro's centre. The buffers that the ECO put at macro pins went toward the middle of the macro's
  edge: ``line1``'s ``A_DOUT[6]``, buffered at 89.4 fF, read 113.7 fF at sign-off.

Own checks on the final database: ``make utilization`` 56.2% (793,517 um2 of standard cells without
fill, decap, taps and diodes over 1,411,370 um2 of free core; 55.5% planned), ``make
check-outline-pins`` passed (22 north, 113 south, 138 west and 36 east pins, strip 115.680 um), and
``make outline-tests`` passed on the pair and failed as it must on a moved north pin and on two
swapped east pins.

Sign-off
--------

``signoff run signoff/upwell_grd_narrow.toml -j 10 --record`` on the final database, with the
freeze outline's final database of the same build as ``[frozen] start``. ``signoff/pending`` was empty
when it started; the narrow outline's misses were listed there after it.

.. code-block:: text

   FAIL  electrical   9 of 19 items passed
         slew/func/slow: 2 pins over; worst wire37432/A 4.811 ns (at most 2.507), _139414_/Y 4.774 ns
         capacitance/func/slow: 5 pins over; worst _139414_/Y 354.2 fF (at most 300),
           u_row_store.u_line1.u_macro/A_DOUT[6] 113.7 fF (at most 64)
   FAIL  slack        41 of 42 items passed
         setup/func/slow_1p08V_125C: -0.19016 ns, u_mq_core.lane_bits[0]$_DFF_PN0_/Q to
           u_mq_core.code_high[1]$_DFFE_PN0P_/D; 14 of 9105 endpoints miss, by 0.8823 ns in all
   FAIL  clocks       14 of 16 items passed
         slew/func/typ_1p20V_25C: 180.95 ps (at most 150), u_packer.m_axis_tdata[1]$_DFF_PN0_/CLK
   FAIL  frozen       2 of 3 items passed
         logic: 16 changes: u_byte_feeder.feeder_test_result[16] (its cell or an input differs) ...
   FAIL  equiv        5 of 6 items passed
         registers: 16 of 3781 registers' next states differ from the synthesised netlist
   FAIL  rtl          4 of 6 items passed
         registers: 16 of 3868 registers' next states differ from the RTL
         macros: 6 of 2040 macro inputs are undecided, with differences elsewhere
   PASS  lock, design, size, structure, antenna, placement, parasitics, corners, crossings,
         constrained, exceptions, sdc, grid, bench, macros, coverage, gatesim, routing, mutants,
         power, ir, lvs
   PASS  drc          3 of 3 items passed, 1661 s
   SIGNOFF FAIL upwell_grd_narrow (not signed off): 24 passed; failed: equiv, rtl, frozen, slack, clocks, electrical
   figures: setup_slack_ns=-0.19016 hold_slack_ns=0.050341 power_mw=60.881 cell_area_um2=7.9473e+05 wire_length_um=3.9099e+06
   drop/VDD 0.20025 % (at most 3), 2.4 mV; drop/VSS 0.116 %, 1.39 mV

The 16 registers are those behind the four leaf buffers that the last ECO moved off the feeder's
gated clock (above). Hold met at every corner (no hold item failed).

Own checks
----------

``make own-checks`` with the narrow outline's stage, netlist, database and folder (as
``signoff-narrow`` runs it), then ``make check-outline-pins`` and ``make outline-tests``; all passed:

.. code-block:: text

   reset-x: PASS 6_final.odb: control outputs known in 1523 core cycles after reset and scan_out in 1000 shift cycles
   scan-shift: PASS 6_final.odb: 8 chains of 80 to 529 flops shifted 1122 cycles without a mismatch
   clock      corner  sinks      min     mean      max     skew
   clk_core   slow     3727    1.563    1.798    2.013    0.450
   clk_reg    slow       80    1.750    1.790    1.928    0.178
   clk_core   fast     3727    0.777    0.881    1.046    0.269
   clk_reg    fast       80    0.803    0.830    0.883    0.080
   clock_tree_report: PASS
   check_pins: passed
   input_stream   slow      39    0.419  s_axis_tvalid           1.348  s_axis_tdata[10]
   register_port  fast      64    1.227  s_axil_awready          0.185  s_axil_wready
   port_timing: PASS
   utilization 56.2% (planned 55.5%)
   compare_outline_pins: passed

Views
-----

``make views-outline VIEWS_RESULTS=build/flow_narrow/results/ihp-sg13g2/upwell_grd/base
VIEWS_OUT=build/views/upwell_grd_narrow`` built the narrow outline's views in 82 s, and
``scripts/check_views.tcl`` passed on them. Their port figures are not entered in the integration
notes.

Pictures
--------

``runs/img/narrow_b5fca7e_small.png`` (routing) and ``runs/img/narrow_b5fca7e_congestion_small.png``
(congestion) are the flow's final report pictures, scaled to 776 pixels wide.
