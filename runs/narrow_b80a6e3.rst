Narrow outline, flow of commit b80a6e3: macro-pin buffers on the nearest row
=============================================================================

The route of 6ec1556 (``runs/narrow_6ec1556.rst``) with the last ECO and final stages of commit
b80a6e3, the only change being that the last ECO puts the buffers it places beside macro pins on the
row point nearest their place before each legalization (``flow/eco_final_narrow.tcl``). Run as
``make narrow-final NARROW_WORK=build/flow_narrow_m`` on a copy of that route's work folder (stages
up to the route up to date, seven threads), which then took the place of ``build/flow_narrow``. The
narrow outline starts from the freeze outline's final netlist of the build of c09bc06 from an empty
folder, equal byte for byte to that of the flow of 6d2602b (``runs/narrow_10b82cd.rst``).

Last ECO
--------

3,146 s in three rounds; the final stage took 142 s. ``line1``'s ``A_DOUT[6]`` buffer no longer
appears among the moves over 100 um (FLW-0989), where on 6ec1556 it went 208 um.

.. code-block:: text

   routed, extracted            setup -3.317  hold -0.256  TNS -29.103
   round 1: 18 late clock leaves, 70 slew and capacitance misses, worst hold slack -0.256 ns
            useful skew: 5 launch registers earlier, 56 capture registers later; 965 nets routed again
   round 1, routed, extracted   setup -0.422  hold -0.064  TNS -1.030
   round 2: 4 late clock leaves, 18 slew and capacitance misses, 1 antenna pin
            useful skew: 1 launch register earlier, 1 capture register later; 287 nets routed again
   round 2, routed, extracted   setup -0.432  hold +0.046  TNS -1.207
   round 3: 4 late clock leaves, 2 slew and capacitance misses
            useful skew: 1 capture register later; 77 nets routed again
   round 3, routed, extracted   setup -0.431  hold +0.050  TNS -0.858
   after the last round: 4 late clock leaves, 0 slew and capacitance misses, 0 antenna pins

The -0.431 ns is ``s_axil_awready`` against the flow's output budget; the pair loop's worst path reads
+0.034 ns. 52 capture registers are clocked through a delay cell of their own.

Sign-off
--------

``signoff run signoff/upwell_grd_narrow.toml -j 12 --record`` on the final database, with
``signoff/pending`` empty and the freeze outline's final database of the build of c09bc06 as
``[frozen] start``:

.. code-block:: text

   PASS  lock, design, size, structure, antenna, grid, placement, parasitics, corners, crossings,
         constrained, exceptions, sdc, equiv, bench, frozen, macros, coverage, routing, gatesim,
         power, mutants, ir, lvs, rtl
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed, 1607 s
   figures: setup_slack_ns=0.033689 hold_slack_ns=0.05008 power_mw=60.903 cell_area_um2=7.9572e+05 wire_length_um=3.9267e+06
   SIGNOFF PASS upwell_grd_narrow: 30 passed; not applicable: rebuilt, levels, faults, record

The worst setup path is ``u_state_bank.bank_b_word[50]`` to ``u_mq_core.code_high[10]`` (+0.034 ns,
func, slow), in the pair loop; the worst hold is +0.050 ns at ``b1``'s inputs (func, fast). The ir
check's logs read 0.36% (4.38 mV) of drop on VDD and 1.39 mV on VSS. ``runs/signoff.csv`` holds
this sign-off's figures for ``upwell_grd_narrow``.

Own checks
----------

``make own-checks`` with the narrow outline's stage, netlist, database and folder (as
``signoff-narrow`` runs it), then ``make check-outline-pins`` and ``make outline-tests``:

.. code-block:: text

   reset-x: PASS 6_final.odb: control outputs known in 1523 core cycles after reset and scan_out in 1000 shift cycles
   scan-shift: PASS 6_final.odb: 8 chains of 80 to 529 flops shifted 1122 cycles without a mismatch
   clock      corner  sinks      min     mean      max     skew
   clk_core   slow     3727    1.538    1.780    2.243    0.705
   clk_reg    slow       80    1.691    1.733    1.878    0.186
   clk_core   fast     3727    0.756    0.865    1.152    0.396
   clk_reg    fast       80    0.767    0.801    0.864    0.097
   clk_core earliest 1.538 ns at u_packer.m_axis_tdata[31]$_DFF_PN0_/CLK
   clk_core latest 2.243 ns at u_byte_feeder.feeder_test_result[31]$_DFF_PN0_/CLK
   FAIL: clk_core skew 0.705 ns at the slow corner is over 0.600 ns
   check_pins: passed
   group          corner ports    setup  worst setup port         hold  worst hold port
   input_stream   slow      39    0.157  s_axis_tlast            1.403  s_axis_tready
   register_port  fast      64    1.251  s_axil_awready          0.191  s_axil_awvalid
   output_stream  fast      36    3.883  m_axis_tready           0.216  m_axis_tdata[13]
   port_timing: PASS
   utilization 56.3% (planned 55.5%): 794,357 um2 of standard cells without fill, decap, taps and
     diodes over 1,411,370 um2 of free core, 59,735 cells
   compare_outline_pins: passed (22 north, 113 south, 138 west, 36 east pins; strip 115.680 um)
   outline-tests: the pair passes; a moved north pin and two swapped east pins fail, as they must

Every own check passes but the clock report: clk_core's skew at the slow corner is 0.705 ns against
the specification's 0.6 ns. The latest sink is a feeder test result register on the feeder's gated
clock, four of whose leaf buffers the last ECO finds late (0.55 to 0.77 ns after the median leaf in
its own view) and does not move, having no on-time net of the same start within 300 um. The earliest
sinks are the packer's output registers. The skew step's cap (0.55 ns over the earliest register)
did not stop this, since it counts only registers on buffer-driven leaves and the late leaves were
there before it.

Views
-----

``make views-outline VIEWS_RESULTS=build/flow_narrow/results/ihp-sg13g2/upwell_grd/base
VIEWS_OUT=build/views/upwell_grd_narrow`` built the narrow outline's views in 79 s, and
``scripts/check_views.tcl`` passed on them. Their port figures (``upwell_grd_ports.txt``) are in the
integration notes.

Pictures
--------

``runs/img/narrow_b80a6e3_small.png`` (routing) and ``runs/img/narrow_b80a6e3_congestion_small.png``
(congestion) are the flow's final report pictures, scaled to 776 pixels wide with ImageMagick's
``convert -resize 776x``.
