Route of the freeze outline with the clock relocation and the port hold budget (commit 4070831)
===========================================================================================

The route of commit 02f98c1 failed sign-off on a 0.230 ns setup miss, hold misses of up to 0.356 ns at
the test bus inputs and one fanout buffer at 300.2 fF. We traced each to its cause on that database:

- The hold misses came from the flow's constraints. After the tree, ``constraints/flow.sdc`` moved
  every input's early bound by the neighbours' extra tree depth, so the flow repaired port hold
  against a budget about 1 ns easier than the specification's 0 ns. The inputs now keep 0 ns in the
  flow, and hold from an input straight to an output is left to sign-off and the port-timing check.
- The test bus registers' capture clock came 0.65 ns after the mean. Legalization had put
  ``clkbuf_6_3_0`` of clk_core at (572, 427) in the channel beside ``line2``, while its driver and
  both its loads stood near (540, 140). ``flow/cts_relocate.tcl`` now moves each clock buffer, leaves
  first, onto one of its loads where that shortens its driver-to-farthest-load length by over 50 um.
  On the tree of 02f98c1 it moved 90 of 860 buffers, and the clock report at placement went from
  0.625 to 0.456 ns of clk_core skew at the slow corner.
- The setup miss ran through two hold buffers (1.5 ns at the slow corner) that the tree's repair had
  put before ``A_DIN[6]`` of ``a1``, while the routed hold slack through them was 0.38 ns at the fast
  corner. The ECO's second round now removes such buffers where hold keeps its margin
  (``flow/eco_hold_excess.tcl``). On that database it removed both, and the path read +0.100 ns.
- The fanout buffer was inserted by the ECO's first round, judged before its nets had wires. The
  second round now repairs slew, capacitance and fanout against its own extraction too.

The flow ran from synthesis with ``make flow-final`` at eight threads, then ``signoff run
signoff/upwell_grd.toml -j 8 --record`` and ``make own-checks``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis, floorplan, placement
     - 125 s, 18 s, 271 s; placed setup -0.100 ns (TNS -0.477 ns)
   * - Tree
     - 93 s; 89 of 844 clock buffers moved toward their loads, 18 clock nets split for 81 registers
       behind a macro, 953 hold buffers (863 on 02f98c1, the test bus inputs now among them)
   * - Global route
     - 601 s, no overflow; setup -0.316 ns after the repair, -0.619 ns after legalizing and routing
       the repair's buffers (TNS -34.5 ns)
   * - Route with the two-round ECO
     - 5,170 s; 711 and 7,277 nets routed again; 0 hold buffers removed (4 kept), 109 hold buffers
   * - Flow's own view after the ECO (extracted)
     - setup -0.379 ns, hold +0.014 ns, pair loop +0.182 ns; one macro input slew, one macro output
       load and one fanout over their limits

Sign-off and own checks
-----------------------

Timing passed at sign-off, with thin margins. The flow's own view after the ECO read 0.4 ns worse
than sign-off. Three groups failed, each on one or two pins:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   FAIL  antenna      net37987 on Metal2 at place34577/A (ratio 322.50, at most 200.00)
   FAIL  electrical   slew u_state_bank.u_a0.u_macro/B_BIST_DIN[30] 0.6281 ns (at most 0.5952), and
                      A_BIST_DIN[30]; capacitance u_state_bank.u_a0.u_macro/B_DOUT[29] 70.07 fF (at most 64)
   FAIL  clocks       port_skew/func/slow_1p08V_125C/clk_core: 0.62962 ns (at most 0.5),
                      u_bist.access_select[1]$_DFF_PN0_/CLK at 2.423, mean 1.794; 8 of 200 port registers over

.. list-table::
   :header-rows: 1

   * - Figure
     - Route of 02f98c1
     - Route of 4070831
   * - Worst setup, every mode and corner
     - -0.230 ns
     - +0.024 ns (func, slow, ``a1`` read to ``bank_a_word[11]``)
   * - Worst hold
     - -0.356 ns (48 endpoints)
     - +0.014 ns (func, fast, ``u_bist.test_data[8]`` to ``a0``)
   * - Pins over slew, capacitance or fanout
     - 1
     - 3 (two of them one net)
   * - Antenna
     - clean
     - one net
   * - Port registers within 0.5 ns of the mean
     - passed
     - 8 of 200 over, up to 0.630 ns
   * - clk_core skew, slow corner, own clock report
     - 0.619 ns
     - 0.837 ns (1.594 to 2.431 ns)
   * - Utilization (``make utilization``)
     -
     - 50.7%, 794,867 um2 of standard cells

The own checks passed reset-x, scan-shift, check-pins, port-timing and utilization, and failed the
clock report on the 0.837 ns skew. The late registers are the same pocket south of ``line2`` as
before, now behind another stage: ``clkbuf_6_4_0`` at (572, 412) drives 0.35 pF, about 1.5 mm of
wire, to ``clkbuf_7_8__f`` at (540, 151), and that stage reads 0.57 ns. Manhattan distance sees a
300 um net there, so the relocation left it. The wire goes round ``line2`` rather than down the 40 um
channel between ``line2`` and ``a0``. We did not look at the channel's global-route usage, nor into why
the legalization after the global-route repair costs 0.3 ns.

.. image:: img/route_4070831_small.png

Not run on this route: ``make views``. The narrow outline's trial from the netlist of commit 0f9092d
with this flow stopped in global routing after the antenna repair with GRT-0232 (congestion too
high), where the same netlist had routed without overflow before the relocation and the budget
change. It was not looked into.
