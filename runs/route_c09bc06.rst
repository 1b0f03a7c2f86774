Route of the freeze outline with the last ECO stage (commit c09bc06)
==================================================================

The route of commit 4070831 met setup and hold at sign-off and failed three checks, each on a pin or
two that the router's ECO had left: one antenna pin, three macro pins of ``a0`` over their slew or
load limit, and eight test bus registers clocked 0.630 ns after the mean of the port registers. On
its database the causes were:

- Clock. ``clkbuf_leaf_545`` ended at 2.542 ns against a median leaf of 1.866 ns. The routed net above
  it, ``clknet_6_4_0``, joins (572, 412) to (540, 151), 300 um down the channel between ``line2`` and
  ``a0``, but its wire goes north over ``line2``, west to x = 35 um and back along the south edge,
  about 2.5 mm (0.394 pF). The net below it, ``clknet_7_9``, takes 1.9 mm round ``line2`` (0.447 pF),
  and the leaf's input slew makes it a 0.69 ns stage. Seven more leaves ended 0.26 to 0.76 ns late,
  five of them the buffers that the tree step gives registers behind a macro. Only the routes show
  this: the tree's nets are short by distance.
- Macro pins. ``net34598`` (a buf_1 driving ``A_BIST_DIN[30]`` and ``B_BIST_DIN[30]`` of ``a0``,
  73.7 fF) and ``a0``'s ``B_DOUT[29]`` (70.1 fF) were not buffered by the router ECO's drive pass,
  which runs before its second route of 7,277 nets. The flow's own extraction after that route read
  the same 0.628 ns and 70.1 fF as sign-off, but nothing acted on it.
- Antenna. ``place34577/A`` (buf_1) stood at ratio 322.5 on Metal2 after five rounds of the stock
  repair. Each round's diode was legalized 25 to 35 um away and joined above Metal2, so the report
  gave it no diode credit. ``repair_antennas -jumper_only`` found the net and changed nothing.

``flow/eco_final.tcl``, a stage of its own after the route (``make flow-eco``), reads the router's
database, extracts it as the router's ECO does, and in each round moves each clock leaf that ends
over 0.25 ns after the median onto the input net of the nearest on-time leaf of its clock (within
300 um, no macro between, fanout 8 at most), puts a buf_8 beside each macro pin over 90% of its limit,
runs the design-rule repair with a 20% margin, resizes a pin that the diodes left over the antenna
limit to the smallest cell of its function whose gate area brings it to 80% of the limit, repairs
setup by sizing and hold to 0.05 ns, and routes what changed. It stops after a round that finds
nothing, or after three.

How it was run
--------------

``make flow-route`` from the placement of commit 4070831 (its synthesis, floorplan and placement
inputs are the same), then ``make flow-final`` at commit c09bc06, both at eight threads, then
``signoff run signoff/upwell_grd.toml -j 8 --record`` and ``make own-checks``. The route was not the
same as that of 4070831: its ECO routed 7,280 nets again in its second round where 4070831's routed
7,277. The same eight leaves came out late and the same antenna pin and ``a0`` pins over, with
``a0``'s ``B_DOUT[25]`` at 58.5 fF, over the ECO's 90% bound, besides.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Tree
     - 102 s
   * - Global route
     - 546 s, no overflow
   * - Route with the router's ECO
     - 4,876 s; flow's view after it: setup -0.379 ns, hold +0.010 ns
   * - Last ECO (``5_4_eco.log``)
     - 774 s. Round 1: 8 leaves moved, 27 um to 224 um; 3 macro buffers (``A_BIST_DIN[30]``, ``B_DOUT[25]``
       at 58.5 fF, ``B_DOUT[29]`` at 73.6 fF); ``place34577`` from buf_1 to buf_8 (ratio 1.61 of the
       limit); 13 buffers and 1 resize by the design-rule repair; 22 hold buffers; 93 nets routed
       again and one diode. Round 2 found nothing.
   * - Flow's view after the last ECO
     - setup -0.375 ns, hold +0.050 ns; clk_core leaves 1.044 to 2.107 ns (1.045 to 2.606 ns before)
   * - Final and GDS
     - 173 s

The flow's worst setup, -0.375 ns, is ``s_axil_awready`` and ``s_axil_wready`` against the output
budget of ``constraints/flow.sdc``, which counts from the tree's mean arrival. Sign-off times those
ports with ``constraints/func.sdc`` and the port-timing check with the neighbours' trees, and both
meet them. In the flow's view clk_core's worst endpoint is ``test_capture[68]`` at +0.093 ns, as at
sign-off. This is the 0.4 ns that the flow's view read worse than sign-off on the route of 4070831.

Sign-off and own checks
-----------------------

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed, 2444 s
   figures: ... setup_slack_ns=0.093245 hold_slack_ns=0.050257 ...
   SIGNOFF PASS upwell_grd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Route of 4070831
     - Route of c09bc06
   * - Worst setup, every mode and corner
     - +0.024 ns
     - +0.093 ns (func, slow, ``a1`` read to ``test_capture[68]``; ``a1`` to ``bank_a_word[31]`` +0.100 ns)
   * - Worst hold
     - +0.014 ns
     - +0.050 ns (func, fast, ``entry_data[229]`` to ``b0``)
   * - Pins over slew, capacitance or fanout
     - 3
     - none
   * - Antenna
     - one net
     - clean
   * - Port registers' clock from the mean, slow
     - up to 0.630 ns
     - 0.221 ns (sign-off's port_skew figure)
   * - Clock skew at sign-off, slow
     -
     - 0.399 ns, clock slew 93 ps
   * - clk_core, own clock report, slow
     - 1.594 to 2.431 ns, skew 0.837 ns
     - 1.592 to 1.976 ns, skew 0.385 ns (clk_reg 1.710 to 1.854 ns, 0.144 ns)
   * - clk_core, own clock report, fast
     - 0.733 to 1.269 ns, skew 0.536 ns
     - 0.731 to 0.967 ns, skew 0.236 ns (clk_reg 0.768 to 0.838 ns, 0.069 ns)
   * - Static IR drop
     - 0.304%
     - 0.272% (3.27 mV)
   * - Power on the workload
     - 61.6 mW
     - 61.5 mW
   * - Utilization (``make utilization``)
     - 50.7%
     - 50.7%, 795,418 um2 of standard cells without fill, decap, taps and diodes
   * - Ports against the neighbours' trees
     - +0.390 ns setup, +0.168 ns hold
     - +0.404 ns setup (``s_axis_tvalid``, slow), +0.171 ns hold (``s_axil_wready``, fast)

The own checks passed: reset-x (synthesized netlist), scan-shift (8 chains of 80 to 529 flops, 1,122
cycles), clock-report, check-pins, port-timing and utilization. Coverage read 99.71% of lines and
99.65% of branches, and the mutant groups caught all of both draws.

.. image:: img/route_c09bc06_small.png

Hand-off views
--------------

``make views VIEWS_RESULTS=<this build's results> VIEWS_JOBS=2`` on this route took 180 s from an empty
output folder, and its check passed (309 signal pins and 17 buses in the netlists, the pin table, the
LEF and the three timing models). Against the block, the models ask up to 0.297 ns less setup and
0.098 ns less hold at the stream and register ports and give the earliest output up to 0.155 ns late
(``upwell_grd_ports.txt``, in the integration notes).

The build above reused the synthesis, floorplan and placement of 4070831's build.

Build from an empty folder
--------------------------

With ``build/flow`` and ``build/signoff/upwell_grd`` moved aside, ``make flow-final`` at commit
c09bc06 rebuilt the flow at eight threads, and ``signoff run signoff/upwell_grd.toml -j 8 --record``,
``make own-checks`` and ``make views`` ran on it. ``runs/signoff.csv`` is recorded from this run, and
the README's figures come from it.

.. code-block:: text

   flow: synth took 99 s, floorplan 13 s, place 326 s, cts 87 s, grt 569 s, route 5956 s,
         eco 1434 s, final 165 s
   placed: worst slack max -0.100, tns max -0.477 (as in 4070831's build)
   route:  FLW-0930 707 and 7280 nets to route again (as in the first build)
   eco:    round 1: the same eight leaves moved, 95 nets routed again; round 2: 8 slew and
           capacitance misses, 11 nets; round 3: nothing found
   PASS  antenna, electrical, slack (42 of 42), clocks, drc (2320 s)
   figures: ... setup_slack_ns=0.061011 hold_slack_ns=0.050215 ...
   SIGNOFF PASS upwell_grd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Build from an empty folder
   * - Worst setup
     - +0.061 ns (func, slow, ``a1`` read to ``test_capture[68]``)
   * - Worst hold
     - +0.050 ns (func, fast, ``entry_data[136]`` to ``b1``)
   * - Port skew, clock skew and clock slew at sign-off
     - 0.220 ns, 0.397 ns, 93 ps
   * - Own clock report, slow
     - clk_core 1.593 to 1.976 ns (0.383 ns), clk_reg 1.711 to 1.855 ns (0.144 ns)
   * - Own clock report, fast
     - clk_core 0.731 to 0.969 ns (0.237 ns), clk_reg 0.769 to 0.838 ns (0.069 ns)
   * - Ports against the neighbours' trees
     - +0.400 ns setup (``s_axis_tvalid``, slow), +0.162 ns hold (``s_axil_wready``, fast)
   * - IR drop, power
     - 0.273% (3.27 mV), 61.5 mW
   * - Utilization
     - 50.7%, 795,500 um2
   * - Views
     - ``make views`` 108 s, check passed; models ask up to 0.295 ns less setup and 0.098 ns less
       hold, earliest output up to 0.155 ns late

The own checks all passed: reset-x, scan-shift, clock-report, check-pins, port-timing and
utilization.
