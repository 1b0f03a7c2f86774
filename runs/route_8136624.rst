Setup repair at placement and drive buffers in the ECO (commits e0c8b28 to 8136624)
===================================================================================

The RTL is that of the freeze, with one assertion added in the state bank (a band start must find S1
and S2 empty), which synthesis drops. Three flow changes were made and routed in turn.

Placement
---------

Placement used to repair only slew, capacitance and fanout, so the placed netlist kept the sizes
that synthesis chose without wires. The worst paths lost most of their time in cells too weak for
their loads, for example a ``nor4_1`` taking 1.35 ns to drive 58 fF on the way from the row control
to a state macro's write data. A bounded setup repair (1,500 moves) now ends placement
(``flow/place.tcl``). Its first run left a chain of 40 ``buf_1`` on the way to ``interval``, which
read -0.797 ns afterwards while the repair's own figure was -0.118 ns. The chained-buffer removal of
the global-route repair therefore moved to ``flow/chained_buffers.tcl`` and now runs after both
repairs (22 removed at placement).

``make flow-place-report`` on commit e0c8b28, func mode, slow corner, placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the repair
     - After the repair
   * - clk_core WNS
     - -1.423 ns
     - -0.144 ns
   * - clk_core TNS
     - -180.2 ns
     - -0.728 ns
   * - clk_reg WNS
     - not read
     - +0.808 ns
   * - Standard cells
     - 
     - 55,995 (12,329 buffers, 3,781 scan flops), 711,192 um2

The same netlist had read -1.023 ns without the repair on commit 90f5e5a, so the placed figure
before any repair moves by about 0.4 ns between placements. The paths that R6 asks for, after the
repair:

::

   == pair loop: bank output registers through the MQ core
   Startpoint: u_state_bank.bank_a_word[26]$_DFF_PN0_
   Endpoint: u_mq_core.code_high[12]$_DFFE_PN0P_
                                        -0.083   slack (VIOLATED)
   == pair loop: into the MQ core's registers
   Startpoint: u_mq_core.lane_take[0]$_DFF_PN1_
   Endpoint: u_mq_core.code_high[9]$_DFFE_PN0P_
                                        -0.144   slack (VIOLATED)
   == macro read: state macros to the bank output registers
   Startpoint: u_state_bank.u_a0.u_macro
   Endpoint: u_state_bank.bank_a_word[7]$_DFF_PN0_
                                         0.274   slack (MET)

With less left to repair, the tree's repair went from -0.233 to -0.120 ns in 83 s, and the stage took
115 s against 352 s on commit 90f5e5a. Global routing ended without overflow, at -0.549 ns (TNS
-29.0 ns) by estimate after its repair.

.. image:: img/place_e0c8b28.png
   :width: 600

Sign-off of commit e0c8b28
--------------------------

The route read -0.215 ns extracted and -0.164 ns after the ECO in the flow's view, whose worst path
is ``s_axil_awready`` against the neighbours' deeper trees. ``make signoff`` ended with ``SIGNOFF
FAIL``: 27 groups passed, DRC among them (3,253 s), and two failed.

::

   fail setup/func/slow_1p08V_125C: -0.042722 ns (at least 0),
        u_mq_core.candidate_lane_inverted[1]$_DFF_PN1_/Q to u_mq_core.code_high[5]$_DFFE_PN0P_
   u_state_bank.u_b1.u_macro/A_ADDR[9]     0.595200    0.666931   -0.071731 (VIOLATED)
   u_byte_feeder.u_fifo.u_macro/B_DOUT[4]   64.000000   68.445930   -4.445934 (VIOLATED)

Seven address pins of ``a1`` and ``b1`` read 0.61 to 0.67 ns against the macros' 0.595 ns slew
limit, each driven by a ``nand3_1`` about 50 um away, and two macro outputs drove 68 fF against
64 fF. The setup path ran through a ``nor2_2`` driving 102 fF at 0.67 ns and an ``o21ai_1`` driving
47 fF at 0.73 ns. None of these drivers has a larger size in the library, and the ECO's
``repair_design`` left them, since in the router's session it judges its buffers without wires.

Drive buffers in the ECO
------------------------

``flow/eco_drive.tcl`` puts a ``buf_8`` beside each such driver, or beside the macro output, before
the hold repair: macro inputs over 90% of their slew limit, macro outputs over 90% of their
capacitance limit, and drivers slower than 0.45 ns on paths near a setup miss. At a 0.05 ns margin
(commit a512d1f) it placed 17 buffers. ``signoff run --only slack,electrical`` on that route passed
all 19 electrical items and still missed setup by 0.0015 ns on the same path, whose two slow stages
had not been picked. At 0.2 ns (commit 8136624) it placed 31:

::

   eco drive 8: _053514_, slew 0.664 ns at u_state_bank.u_b1.u_macro/A_ADDR[9]
   eco drive 9: u_byte_feeder.fifo_result[4], 68.1 fF on u_byte_feeder.u_fifo.u_macro/B_DOUT[4]
   eco drive 29: _018952_, slew 1.156 ns out of _103857_/Y, slack 0.191 ns
   [INFO FLW-0941] 31 drive buffers inserted

The ECO still did not pick the ``nor2_2`` and ``o21ai_1`` of the worst path, so in its view after
sizing that path was more than 0.2 ns from a miss. The path went from -0.0015 to +0.024 ns with the
other buffers of this pass, and which of them gained it was not traced. Why the ECO's view differs
from the extraction after it was not worked out either. The ECO's own count of nets to route again (FLW-0930) still reads 0.

Sign-off of commit 8136624
--------------------------

The flow ran from commit 8136624 (place, tree and global route reused from commit e0c8b28, whose
inputs to those stages are the same), and ``make signoff THREADS=8`` ran on the checkout of commit
d3e379b, which adds the bench bands of ``runs/mutants_tb.rst`` and changes no flow input.

Worst slack of each mode and corner, from sign-off's ``setup.rpt`` and ``hold.rpt``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
     - Worst setup path
   * - func
     - slow
     - +0.024
     - +0.067
     - ``candidate_lane_inverted[1]`` to ``code_high[5]``
   * - func
     - typical
     - +1.163
     - +0.062
     - ``s_axil_awvalid`` to ``s_axil_awready``
   * - func
     - fast
     - +1.348
     - +0.016
     - the same
   * - shift
     - slow
     - +4.413
     - +0.067
     - ``rst_reg_n`` to ``s_axil_arready``
   * - shift
     - typical
     - +5.740
     - +0.062
     - the same
   * - shift
     - fast
     - +6.445
     - +0.016
     - the same

Standard cells take 782,964 um2 without fill (58,921 cells, 45.8% of the core), so 50% at 1.6 to 1
needs a core of 2,175.84 x 1,360.80 um and a die of 2,191.20 x 1,375.92 um (``scripts/outline.tcl``).

.. image:: img/route_8136624.png
   :width: 600

Every group passed:

::

   PASS  electrical   19 of 19 items passed, 128 s
   PASS  slack        42 of 42 items passed, 132 s
   PASS  drc          3 of 3 items passed, 2796 s
   figures: bench_row_cycles=8502 synth_cells=90590 cell_area_um2=7.8296e+05 wire_length_um=3.7255e+06
   power_mw=60.246 period_ns=10 setup_slack_ns=0.023754 hold_slack_ns=0.015929
   SIGNOFF PASS upwell_grd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

DRC notes that density was not checked, and the SRAM macros are black boxes in DRC and LVS. Two
mutants survive (30 and 31, ``runs/mutants_tb.rst``), within the bars.

The own checks all passed on the same database: the reset simulation, the scan shift of eight chains
(529 flops on chains 0 to 5, 527 on chain 6, 80 on chain 7), the pins, the ports against the
neighbours' trees (worst setup +0.379 ns on ``s_axis_tvalid`` at the slow corner, worst hold
+0.144 ns on ``s_axil_awvalid`` at the fast corner), and the clock trees:

::

   clock      corner  sinks      min     mean      max     skew
   clk_core   slow     3727    1.510    1.805    1.875    0.365
   clk_reg    slow       80    1.696    1.719    1.763    0.066
   clk_core   fast     3727    0.720    0.844    0.898    0.177
   clk_reg    fast       80    0.770    0.786    0.807    0.037

The setup margin of +0.024 ns is thinner than the +0.058 ns of commit 90f5e5a, and the worst path
is now the pair loop's, through the two slow stages that the ECO did not pick.
