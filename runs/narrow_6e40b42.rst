Narrow outline, flow of commit 6e40b42: late clock leaves climb past a lone-load buffer
=========================================================================================

The route of b80a6e3's flow (``runs/narrow_b80a6e3.rst``, stages up to the route unchanged) with the
last ECO and final stages of commit 6e40b42. Its one change is in the narrow outline's last ECO
(``flow/eco_final_narrow.tcl``): a late clock leaf whose driver is a buffer with no other load joins
that buffer's input net, and the buffer is removed; useful-skew delay cells (``eco_skew_*``) no longer
count as late leaves. Run as ``make narrow-final NARROW_WORK=build/flow_narrow_c`` on a copy of that
route's work folder (seven threads), which then took the place of ``build/flow_narrow``. The narrow
outline starts from the freeze outline's final netlist of the build of c09bc06 from an empty folder.

Cause
-----

A probe of the route of b80a6e3 (slow corner, routed parasitics, derate off, as the own clock report
reads it) traced the feeder's gated result clock (``u_byte_feeder.result_clock``). Its root buffer
drives eight leaf buffers of the tree builder. Four stand beside their registers; the other four
(``clkbuf_3_4__f`` to ``clkbuf_3_7__f``) stand 270 um east of the registers, across a macro, and each
drives only one buffer that the tree stage put beside those registers (``clkbuf_far_11`` to ``14``,
``flow/cts.tcl``). Those 16 test result registers were clocked at 2.179 to 2.243 ns, the latest
clk_core sinks; the next latest, behind useful-skew delay cells, at 2.102 ns.

.. code-block:: text

   clkbuf_0_u_byte_feeder.result_clock   @468480/139860  out 1.762
     clkbuf_3_6__f_..result_clock        @594720/404460  out 1.972  regs 0
       clkbuf_far_12                     @300960/355320  out 2.240  regs 4 (2.241..2.243)
     clkbuf_3_3__f_..result_clock        @468480/136080  out 1.910  regs 4 (1.911..1.912)

Last ECO
--------

2,979 s in three rounds; the final stage took 163 s.

.. code-block:: text

   routed, extracted            setup -3.317  hold -0.256  TNS -29.103
   round 1: 18 late clock leaves, 70 slew and capacitance misses, worst hold slack -0.256 ns
            FLW-0994: clkbuf_far_11 to 14 climbed to clknet_0_u_byte_feeder.result_clock,
                      clkbuf_3_4__f to clkbuf_3_7__f_u_byte_feeder.result_clock removed
            FLW-0974: 14 leaves of the ungated tree moved onto nearby on-time nets
            useful skew: 5 launch registers earlier, 56 capture registers later; 966 nets routed again
   round 1, routed, extracted   setup -0.433  hold -0.064  TNS -1.250
   round 2: 0 late clock leaves, 18 slew and capacitance misses
            useful skew: 1 launch register earlier, 1 capture register later; 246 nets routed again
   round 2, routed, extracted   setup -0.437  hold +0.050  TNS -0.860
   round 3: 0 late clock leaves, 2 slew and capacitance misses; 41 nets routed again
   round 3, routed, extracted   setup -0.437  hold +0.050  TNS -0.860
   after the last round: 0 late clock leaves, 0 slew and capacitance misses, 0 antenna pins

The -0.437 ns is ``s_axil_awready`` against the flow's output budget, as on b80a6e3. 52 capture
registers are clocked through a delay cell of their own. On b80a6e3 four late leaves were left after
every round; here none is.

Sign-off
--------

``signoff run signoff/upwell_grd_narrow.toml -j 6 --record`` on the final database, with
``signoff/pending`` empty and the freeze outline's final database of the build of c09bc06 as
``[frozen] start`` (signoff 1.6d):

.. code-block:: text

   PASS  lock, design, size, structure, antenna, grid, placement, parasitics, corners, crossings,
         constrained, exceptions, sdc, equiv, bench, frozen, macros, coverage, routing, gatesim,
         power, mutants, ir, lvs, rtl, goals
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed, 2227 s
   figures: setup_slack_ns=0.025904 hold_slack_ns=0.050028 power_mw=60.897 cell_area_um2=7.9541e+05 wire_length_um=3.9232e+06
   SIGNOFF PASS upwell_grd_narrow: 30 passed; not applicable: rebuilt, levels, faults, record

The worst setup path is ``u_state_bank.bank_b_word[50]`` to ``u_mq_core.code_high[10]`` (+0.026 ns,
func, slow), in the pair loop; the worst hold is +0.050 ns at ``b1``'s ``A_DIN[24]`` (func, fast). The
ir check's logs read 0.36% (4.34 mV) of drop on VDD and 1.39 mV on VSS. ``runs/signoff.csv`` holds
this sign-off's figures for ``upwell_grd_narrow``.

Own checks
----------

``make own-checks`` with the narrow outline's stage, netlist, database and folder (as
``signoff-narrow`` runs it), then ``make check-outline-pins`` and ``make outline-tests``:

.. code-block:: text

   reset-x: PASS 6_final.odb: control outputs known in 1523 core cycles after reset and scan_out in 1000 shift cycles
   scan-shift: PASS 6_final.odb: 8 chains of 80 to 529 flops shifted 1122 cycles without a mismatch
   clock      corner  sinks      min     mean      max     skew
   clk_core   slow     3727    1.536    1.779    2.104    0.569
   clk_reg    slow       80    1.692    1.734    1.877    0.185
   clk_core   fast     3727    0.756    0.864    1.030    0.274
   clk_reg    fast       80    0.767    0.802    0.863    0.096
   clk_core earliest 1.536 ns at u_packer.m_axis_tdata[31]$_DFF_PN0_/CLK
   clk_core latest 2.104 ns at u_state_bank.g_macro[0].drained_mask[3]$_DFF_PN0_/CLK
   clock_tree_report: PASS
   check_pins: passed
   group          corner ports    setup  worst setup port         hold  worst hold port
   input_stream   slow      39    0.157  s_axis_tlast            1.402  s_axis_tready
   register_port  fast      64    1.249  s_axil_awready          0.191  s_axil_wready
   output_stream  fast      36    3.883  m_axis_tready           0.215  m_axis_tdata[13]
   port_timing: PASS
   utilization 56.3% (planned 55.5%): 794,085 um2 of standard cells without fill, decap, taps and
     diodes over 1,411,370 um2 of free core, 59,727 cells
   compare_outline_pins: passed (22 north, 113 south, 138 west, 36 east pins; strip 115.680 um)
   outline-tests: the pair passes; a moved north pin and two swapped east pins fail, as they must

Every own check passes. clk_core's skew at the slow corner fell from 0.705 to 0.569 ns against the
specification's 0.6 ns. The feeder's 16 test result registers behind ``clkbuf_far_11`` to ``14`` now
read 1.921 to 1.935 ns (the same probe). The latest sink is now a state bank register behind a
useful-skew delay cell (``dlygate4sd2``), 0.031 ns inside the target. The skew step caps such
registers at 0.55 ns over the earliest register as the ECO reads the clock before routing them.

Useful-skew cells
-----------------

``scripts/skew_cells_report.tcl`` on the final database (slow corner, routed parasitics,
``constraints/func.sdc`` with its derates; the report's own worst setup reads 0.00 ns) gives the setup
slack into each register behind a delay cell and that slack less the cell's shift, all else unchanged:

.. code-block:: text

   eco_skew_19_37995  sg13g2_dlygate4sd2_1 shift 0.333  setup in 0.974 (without 0.641)  u_state_bank.g_macro[0].drained_mask[3]
   eco_skew_9_37985   sg13g2_dlygate4sd2_1 shift 0.332  setup in 0.930 (without 0.598)  u_state_bank.g_macro[0].drained_mask[2]
   eco_skew_23_37999  sg13g2_dlygate4sd1_1 shift 0.227  setup in 0.134 (without -0.093) u_mq_core.code_high[1]
   eco_skew_40_38016  sg13g2_buf_1         shift 0.115  setup in 0.044 (without -0.071) u_mq_core.code_high[13]
   delay cells: 52, needed for setup at the slow corner: 16, not needed: 36

By that estimate 36 of the 52 cells are no longer needed, among them the two that clock clk_core's
latest sinks (``drained_mask[2]`` and ``[3]``). The first round places them against misses before
that round's repairs are routed. The last ECO does not take them out again; that is left open.

Views
-----

``make views-outline VIEWS_RESULTS=build/flow_narrow/results/ihp-sg13g2/upwell_grd/base
VIEWS_OUT=build/views/upwell_grd_narrow`` built the narrow outline's views in 89 s, and
``scripts/check_views.tcl`` passed on them. Their port figures (``upwell_grd_ports.txt``) are in the
integration notes.

Pictures
--------

``runs/img/narrow_6e40b42_small.png`` (routing) and ``runs/img/narrow_6e40b42_congestion_small.png``
(congestion) are the flow's final report pictures, scaled to 776 pixels wide with ImageMagick's
``convert -resize 776x``.
