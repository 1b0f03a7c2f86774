Upwell-GRD runs
===============

One row for each run that decided something. Slack is setup (WNS, TNS) and hold at the slow corner in
function mode, with 0.3 ns uncertainty and 5% derate. Hold at placement is before any hold repair.
Overflow is the global placer's final overflow until a global route exists. Area is standard-cell area
without fill. The records below give the tools' lines and the diagnosis.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - ``place_5937e40``
     - 5937e40
     - global and detailed placement
     - -4.516
     - -2,071.0
     - -0.568
     - 0.175 (placer), no global route
     - not run
     - 63,348
     - 764,423

   * - ``place_95ffa3a``
     - 95ffa3a
     - global and detailed placement
     - -6.551
     - -2,662.7
     - -0.636
     - placer could not reach its congestion target, no global route
     - not run
     - 65,056
     - 776,812

   * - ``cts_808f1f4``
     - 808f1f4
     - clock tree, repair stopped by hand
     - -6.34 before repair
     - not recorded
     - not recorded
     - no global route
     - not run
     - about 65,500
     - not recorded

   * - ``route_69f73db``
     - 69f73db
     - global route, stopped without converging
     - -2.145 after the tree
     - -960.7
     - -0.445
     - 1,335 after two iterations
     - not run
     - 65,564
     - 810,064 (after the tree)

   * - ``place_24e0023``
     - 24e0023
     - placement, then the tree (-0.139 after repair)
     - -0.868
     - -64.1
     - -0.478 (before repair), 0.050 after the tree
     - 55 after 30 iterations, global route stopped
     - not run
     - 52,561
     - 674,794

   * - ``grt_24e0023``
     - 24e0023, 614d152
     - global route, stopped with overflow
     - -0.139 after the tree
     - -1.2 (end points)
     - 0.050 after the tree
     - 55 (30 iterations), 61 (100 iterations)
     - not run
     - about 53,700
     - not recorded

   * - ``route_7683119``
     - 7683119 to b92b25b
     - GDS and the whole sign-off
     - -2.557 (routed, sign-off, slow)
     - -1,156 (sum of misses)
     - -0.220 slow, -0.113 fast
     - 0
     - 0 (router and sign-off DRC)
     - 54,814
     - 734,890

   * - ``rc_7a48069``
     - 7a48069
     - route, then an ECO on it
     - -1.391 placed, -0.823 routed (extracted), -1.238 after the ECO
     - -253.1 placed, -106.3 routed
     - -0.163 routed, -0.011 after the ECO
     - 0 at global route
     - 0 (router)
     - 53,867 placed
     - 689,109 placed

   * - ``place_30b4f71``
     - 30b4f71
     - placement
     - -0.947
     - -79.6
     - not recorded
     - placer only
     - not run
     - 56,313
     - 719,357

   * - ``route_b264213``
     - 30b4f71, b264213
     - GDS and the whole sign-off
     - -0.185 (routed, sign-off, slow)
     - -0.401 (sum of misses)
     - -0.013 fast in shift, met in func
     - 0
     - 69,020 sign-off markers (minimum area), router 0
     - 59,267
     - 791,570

   * - ``route_5d243bf``
     - b8f92f7, 5d243bf
     - GDS and the whole sign-off
     - -0.571 (routed, sign-off, slow); -1.401 placed
     - -58.7 (sum of misses); -208.3 placed
     - +0.004
     - 0
     - 0 (router and sign-off DRC)
     - 59,510
     - 788,591

   * - ``route_90f5e5a``
     - 90f5e5a
     - GDS and the whole sign-off, RTL frozen
     - +0.058 (routed, sign-off, slow); -1.023 placed
     - 0 (routed); -137.3 placed
     - +0.016
     - 0
     - 0 (router and sign-off DRC)
     - 59,267
     - 783,418

   * - ``route_e0c8b28``
     - e0c8b28
     - GDS and the whole sign-off, setup repair at placement
     - -0.043 (routed, sign-off, slow); -0.144 placed (-1.423 before the repair)
     - -0.043 (sum of misses); -0.728 placed
     - +0.016
     - 0
     - 0 (router and sign-off DRC)
     - not recorded
     - not recorded

   * - ``route_8136624``
     - a512d1f, 8136624
     - GDS and the whole sign-off, drive buffers in the ECO
     - +0.024 (routed, sign-off, slow); -0.144 placed
     - 0 (routed); -0.728 placed
     - +0.016
     - 0
     - 0 (router and sign-off DRC)
     - 58,921
     - 782,964

   * - ``place_9ee5eb9``
     - 9ee5eb9
     - freeze outline, turned ``line2`` on the floor, global route stopped (not converging)
     - -0.092 placed
     - -0.427 placed
     - -0.462 placed
     - 599 after 50 iterations
     - not run
     - 55,821
     - 711,539

   * - ``grt_cfa48e2``
     - cfa48e2
     - freeze outline, ``line2`` raised, 170 um channel, tie cells at their pins; global route
     - -0.114 placed; -0.503 after the global-route repair
     - -2.199 placed; -62.8 global route
     - -0.546 placed
     - 0
     - not run
     - 56,160
     - 714,014

   * - ``route_0f9092d``
     - 0f9092d
     - freeze outline, GDS and the whole sign-off, two-round ECO; SIGNOFF FAIL on capacitance and clock slew
     - +0.001 (routed, sign-off, slow); pair loop +0.064
     - 0 (sign-off)
     - +0.015
     - 0
     - 0 (router and sign-off DRC)
     - not read
     - 788,810

   * - ``route_02f98c1``
     - 02f98c1
     - freeze outline from synthesis, GDS and the whole sign-off; SIGNOFF FAIL on setup, hold and capacitance
     - -0.230 (routed, sign-off, slow); pair loop +0.120 in the flow's view
     - -0.230 (sign-off)
     - -0.356 (slow, test bus inputs)
     - 0
     - see its record
     - not read
     - not read

   * - ``route_4070831``
     - 4070831
     - freeze outline from synthesis, GDS and the whole sign-off; SIGNOFF FAIL on one antenna net, three macro pins and port skew
     - +0.024 (routed, sign-off, slow); pair loop +0.182 in the flow's view
     - 0 (sign-off)
     - +0.014 (fast, sign-off)
     - 0
     - 0 (router and sign-off DRC)
     - not read
     - 794,867 (``make utilization``)

   * - ``route_c09bc06``
     - c09bc06
     - freeze outline with the last ECO stage, GDS and the whole sign-off, twice: from the placement of 4070831 (same inputs), and from an empty folder; SIGNOFF PASS both
     - +0.093 and +0.061 (routed, sign-off, slow); -0.375 in the flow's view, at two register-port outputs against the flow's budget
     - 0 (sign-off)
     - +0.050 (fast, sign-off), both
     - 0
     - 0 (router and sign-off DRC)
     - 60,007 and 60,025 placed (sign-off)
     - 795,418 and 795,500 (``make utilization``)

   * - ``release_6e40b42``
     - 6e40b42
     - release run from a clean checkout: freeze outline to SIGNOFF PASS with --release, own checks and views; narrow outline's last ECO stopped with ODB-0269 in round 2
     - freeze +0.077 (sign-off); narrow -5.970 at the global route, -0.385 after the last ECO's round 1
     - narrow -3,098 at the global route, -2.006 after round 1
     - freeze +0.050 (sign-off); narrow -0.124 after round 1
     - narrow: over capacity after the second repair (GRT-0115)
     - freeze clean (sign-off); narrow not reached
     - freeze 59,693 (``make utilization``)
     - freeze 795,326 (``make utilization``)

   * - ``release_fe4a62d``
     - fe4a62d
     - release run from a clean checkout: both outlines to SIGNOFF PASS with --release, every own check, outline pins and tests, both outlines' views; release 1.0 (tag v1.0)
     - freeze +0.080, narrow +0.026 (sign-off)
     - 0 (sign-off)
     - +0.050 both (sign-off)
     - 0 at the global route, both
     - clean (sign-off), both
     - freeze 59,703, narrow 59,727 (``make utilization``)
     - freeze 795,502, narrow 794,085 (``make utilization``)

   * - ``narrow_d42b988`` (t2d)
     - d42b988
     - narrow outline from the build of c09bc06's netlist: more global-route capacity on Metal2 and Metal3 (66397c8), drive buffers in the last ECO; SIGNOFF PASS, recorded; every own check passes (clk_core skew 0.566 ns)
     - +0.012 (sign-off); -0.471 at the global route
     - 0 (sign-off)
     - +0.050 (sign-off)
     - 0 at the global route
     - clean (sign-off)
     - 59,729 (``make utilization``)
     - 793,609 (``make utilization``)

   * - ``narrow_d42b988`` (t1d)
     - d42b988
     - narrow outline from the release run of 6e40b42's netlist, as t2d; SIGNOFF PASS (second run; the out-of-memory killer ended the first); every own check passes (clk_core skew 0.547 ns)
     - +0.017 (sign-off); -0.399 at the global route
     - 0 (sign-off)
     - +0.050 (sign-off)
     - 0 at the global route
     - clean (sign-off)
     - 59,814 (``make utilization``)
     - 792,479 (``make utilization``)

   * - ``narrow_66397c8`` (t1, t2; in ``narrow_d42b988.rst``)
     - 66397c8
     - narrow outline from both netlists with more global-route capacity and the last ECO of 6e40b42; sign-off fails on setup (t1, ended by the out-of-memory killer before drc, mutants and rtl; t2, with record)
     - t1 -0.232, t2 -0.205 (sign-off)
     - t1 -1.315, t2 -0.566 (sign-off)
     - +0.051 (flow's last extraction), both
     - 0 at the global route, both
     - clean (sign-off), both
     - t1 59,771 (``make utilization``)
     - t1 791,432 (``make utilization``)

   * - ``narrow_6e40b42``
     - 6e40b42
     - narrow outline: the route of b80a6e3's flow with late clock leaves climbing past a lone-load buffer in the last ECO; SIGNOFF PASS; every own check passes (clk_core skew 0.569 ns)
     - +0.026 (sign-off)
     - 0 (sign-off)
     - +0.050 (sign-off)
     - 0 at the global route
     - clean (sign-off)
     - 59,727 (``make utilization``)
     - 794,085 (``make utilization``)

   * - ``narrow_b80a6e3``
     - b80a6e3
     - narrow outline: the route of 6ec1556 with macro-pin buffers on the nearest row in the last ECO; SIGNOFF PASS; own clock report over its skew target (0.705 ns)
     - +0.034 (sign-off); -0.678 at the global route
     - 0 (sign-off)
     - +0.050 (sign-off)
     - 0 at the global route
     - clean (sign-off)
     - 59,735 (``make utilization``)
     - 794,357 (``make utilization``)

   * - ``narrow_6ec1556``
     - 6ec1556
     - narrow outline: least-wire rows by net, useful skew in the last ECO, routed, GDS; sign-off fails on line1's A_DOUT[6] only
     - -0.003 (sign-off); -0.678 at the global route
     - -0.003 (sign-off)
     - +0.050 (sign-off)
     - 0 at the global route
     - clean (sign-off)
     - not counted
     - 795,770 (sign-off cell area)

   * - ``narrow_10b82cd``
     - 10b82cd
     - narrow outline: far registers moved in the tree, a second repair after global routing, routed, last ECO, GDS; sign-off cut short after its timing groups
     - -0.377 (sign-off); -0.566 at the global route
     - -3.103 (sign-off)
     - +0.052 (last ECO's extraction)
     - 0 at the global route
     - 0 (router); sign-off DRC not run
     - not counted
     - not counted

   * - ``narrow_b5fca7e``
     - b5fca7e
     - narrow outline from the final netlist of the clean build of c09bc06, routed, last ECO, GDS; sign-off fails (setup, slew and capacitance, one clock pin, frozen logic)
     - -0.190 (sign-off); -0.662 after legalizing at the global route
     - -0.882 (sign-off)
     - +0.050 (sign-off)
     - 0 at the global route
     - clean (sign-off)
     - 59,695 (``make utilization``)
     - 793,517 (``make utilization``)

   * - ``narrow_c09bc06``
     - c09bc06
     - narrow outline from the final netlist of c09bc06, global route with the antenna repair allowed over capacity; route stopped (DPL-0036 in the router's ECO)
     - -0.486 after the global-route repair, -3.375 after legalizing; -2.201 routed (router's extraction)
     - -100.96 global route
     - -0.213 routed (router's extraction)
     - 0 at the global route
     - not run
     - not read
     - not read

   * - ``narrow_4070831``
     - 4070831
     - narrow outline from the netlist of 0f9092d, global route stopped after the antenna repair (GRT-0232)
     - -0.644 after the global-route repair, -1.245 after legalizing
     - -136.2 global route
     - not read
     - stopped on congestion
     - not run
     - not read
     - not read

   * - ``narrow_02f98c1``
     - 02f98c1
     - narrow outline from the netlist of 0f9092d, global route
     - -1.658 after the global-route repair
     - -154.1 global route
     - not read
     - 0
     - not run
     - 58,419
     - not read

   * - ``narrow_37edd51``
     - 37edd51
     - narrow outline, global route failed on congestion (stand-in netlist of commit 8136624)
     - -0.031 placed, -0.166 after the tree
     - -0.069 placed
     - -0.504 placed
     - 1,232 after the tree (740 at placement)
     - not run
     - 55,426
     - 706,578

   * - ``spares_a3016f1``
     - a3016f1
     - freeze: routed, last ECO stopped (RSZ-0074), finished by hand; narrow: to the GDS
     - -0.242 (freeze, route stage), -0.399 (narrow, last ECO), flow's view
     - -0.484, -0.982
     - +0.038, +0.050
     - 0 at the first global route, both
     - 0 (router), both
     - 59,989; 60,039
     - 798,866; 801,350
   * - ``release_9af053c``
     - 9af053c
     - release run of the 1.1 flow from a clean clone: freeze outline to SIGNOFF PASS with --release, every own check and its views; narrow outline's last ECO stopped in round 2 (useful-skew step)
     - freeze +0.053 (sign-off); narrow -0.686 at the global route, -0.758 in the last ECO's round 2, flow's view
     - freeze 0 (sign-off); narrow -47.9 at the global route
     - freeze +0.036 (fast, sign-off); narrow -0.097 in round 2
     - 0 at the global route, both
     - freeze clean (sign-off); narrow not reached
     - freeze 60,406 placed (sign-off)
     - freeze 800,996 (``make utilization``)
   * - ``antenna_1ea7fbe``
     - b465b32, 1ea7fbe, 0a5e631, ea4c71b
     - b465b32: to the GDS, ``make antenna-gds`` FAIL (250.1 on one net into ``b0``); ea4c71b: freeze outline to SIGNOFF PASS with every own check, ``make antenna-gds`` with no marker
     - ea4c71b +0.059 (sign-off); -0.408 at the global route, flow's view
     - 0 (sign-off)
     - +0.032 (fast, sign-off)
     - 0 at the global route
     - clean (sign-off)
     - 60,021 standard cells without fill, decap, taps and diodes (``make utilization``)
     - 800,290 (``make utilization``)

Records
-------

* ``place_5937e40.rst``: trial synthesis and first placement of the full design.
* ``place_95ffa3a.rst``: placement after the first pair-loop restructuring.
* ``cts_808f1f4.rst``: the first clock tree, a false path from ``scan_mode`` and the tree's repeaters.
* ``route_69f73db.rst``: the first route attempt, the west floorplan it changed, and the SRAM clocks.
* ``place_24e0023.rst``: placement of the restructured pair loop and state bank.
* ``grt_24e0023.rst``: global routing of that netlist and the test bus pins.
* ``route_7683119.rst``: the first routed GDS, its sign-off and the repair it called for.
* ``rc_7a48069.rst``: the flow's wire parasitics fitted to the sign-off extraction, and the first ECO.
* ``route_b264213.rst``: the route with fitted parasitics and the hold ECO, and its sign-off.
* ``route_5d243bf.rst``: the ECO's extraction in a process of its own, which cleared the routing and DRC
  markers, and the first routed run that passes the rtl check.
* ``route_90f5e5a.rst``: the pair loop's first-state select from near flops, chained repair buffers
  removed, slew repaired in the ECO, and the route of the frozen RTL that meets every sign-off limit.
* ``mutants_tb.rst``: the three surviving mutants, the bands that catch b1's sweep reading in its write
  phases, and why the other two stay.
* ``route_8136624.rst``: setup repair at the end of placement, chained repair buffers removed there too,
  and buffers beside drivers that sizing can't help in the ECO, with the failed sign-off of commit
  e0c8b28 that called for them.
* ``narrow_37edd51.rst``: the narrow outline from the freeze outline's routed netlist through global
  routing, on the netlist of commit 8136624, and the congestion along the north state macros.
* ``floorplan_cfa48e2.rst``: one macro arrangement for the freeze and narrow outlines, the arrangements
  whose global routes failed, and the tie cells that cleared the last overflow.
* ``eco_7800d61.rst``: why the ECO counted no nets to route again, and why its drive buffers missed
  the pair loop's slow stages.
* ``route_0f9092d.rst``: the freeze outline's route with the two-round ECO and the sign-off that found
  one capacitance pin and 18 clock pins over their limits.
* ``route_02f98c1.rst``: the route with the clock buffers behind macros and the ECO's margin, which
  passed the clock slew check and missed setup, hold at the test bus inputs and one capacitance pin.
* ``route_4070831.rst``: clock buffers moved back to their loads, the specification's hold budget at
  the inputs in the flow, and hold buffers taken off setup misses, with the sign-off that met setup and
  hold and missed on one antenna net, three macro pins and the skew of the test bus registers.
* ``route_c09bc06.rst``: the last ECO stage after the route, which moves clock leaves that the
  router's detours made late, buffers macro pins over their limits and resizes antenna pins that
  diodes did not mend, with the sign-off that passed.
* ``narrow_c09bc06.rst``: the narrow outline's global route with the antenna repair allowed over
  capacity, where legalization moves the repair's cells, and the route that stopped in the router's ECO.
* ``narrow_b5fca7e.rst``: the narrow outline with repair cells moved onto rows before legalizing, the
  router's ECO that stopped on DRT-0206 and was left out, the last ECO's rounds, and the sign-off that
  found the clock-gate fault of the leaf move.
* ``narrow_10b82cd.rst``: the freeze outline's last ECO of 6d2602b equal byte for byte, trials of the
  narrow tree and of legalizing the repair after global routing, the far registers and the second
  repair of 10b82cd, and a sign-off cut short that found setup -0.377 ns in the pair loop.
* ``narrow_6ec1556.rst``: useful skew in the narrow outline's last ECO, the route whose sign-off fails
  only on line1's A_DOUT[6], and the own clock report's clk_core skew of 0.706 ns.
* ``narrow_b80a6e3.rst``: the narrow outline's signed-off route, with its own checks (clk_core skew
  0.705 ns over its target), views and pictures.
* ``narrow_6e40b42.rst``: the feeder's gated leaves behind buffers 270 um away, the climb that took
  clk_core's skew to 0.569 ns, and the narrow outline's signed-off route with every own check passing,
  its views and pictures.
* ``narrow_d42b988.rst``: the narrow outline's detours in global routing after the second repair,
  the trials at the global route, the smaller Metal2 and Metal3 reductions (66397c8), the drive buffers
  in the last ECO (d42b988), and their results from two freeze netlists.
* ``release_fe4a62d.rst``: the release run of release 1.0, where both outlines passed sign-off with
  ``--release``, with every own check and both outlines' views.
* ``release_6e40b42.rst``: the release run from a clean checkout, where the freeze outline passed
  sign-off with ``--release`` on a route that differs from the build of c09bc06, and the narrow
  outline's global route ended over capacity and its last ECO stopped with ODB-0269.
* ``repeat_c187acf.rst``: two pairs of empty-folder builds compared stage by stage; builds part in the
  repairs after a detailed route in the same session, and the last ECO's rounds now run in sessions
  of their own (0d95c0f).
* ``margins_4de356b.rst``: the freeze outline's clock detours round ``line2`` found at the first global
  route and removed by one set of capacity reductions (4de356b), the flow's view of the register port
  (fd56679), and a region for the pair loop on the narrow outline, which the placer refused.
* ``release_9af053c.rst``: the first build of the 1.1 flow to the end; the freeze outline passes
  sign-off with ``--release`` and meets the 1.1 aims, and the narrow outline's last ECO stops in its
  useful-skew step in round 2.
* ``row_time_9af053c.rst``: 200 model bands and 48 bench bands of the workload's busy halftone; row 2
  of about one band in 14 takes more than 8,600 cycles, and the miss is listed.
* ``spares_a3016f1.rst``: 31 spare groups on both outlines, the spare step's two faults on the way,
  the freeze build whose last ECO stopped with RSZ-0074 after 45 late leaves in the south-west, and
  the checks on both outlines' databases.
* ``antenna_1ea7fbe.rst``: the antenna fault in the GDS of the build of b465b32 that the sign-off does
  not see, the check of the GDS that finds it, a diode beside each SRAM input, the last ECO's fanout
  with the diodes aside and its buffers for nets left over their limits, and the build of ea4c71b that
  passes sign-off and the check.
