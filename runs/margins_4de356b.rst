Clock detours, the flow's view of the ports, and the pair loop on the narrow outline
====================================================================================

Three causes behind thin margins, each read at global route or placement on databases of earlier
builds: the freeze build of c09bc06 (``build/flow``) and the narrow build of d42b988 on its netlist
(``build/flow_narrow``). The trial sessions and their scripts are not committed; what they changed
went into commits 4de356b and fd56679.

Clock nets round line2
----------------------

On the route of c09bc06 the last ECO moved eight late clock leaves. ``scripts/clock_routes.tcl``
lists each clock net's global-route and routed length against the rectilinear spanning tree of its
pins. On that build:

.. code-block:: text

   database        net                                   pins  estimate  global  routed
   5_1_grt (GR)    clknet_6_4_0_clk_core_root_regs          3     324.1  2512.8       -
                   clknet_7_9__leaf_clk_core_root_regs      6     762.7  1994.4       -
   6_final         clknet_6_4_0_clk_core_root_regs          3     324.1  2512.8  2483.5
                   clknet_7_9__leaf_clk_core_root_regs      6     762.7  1994.4  1936.0
   5_1_grt: 11 clock nets more than 200 um over their estimate, 3 more than 500 um, 2 more than 1 mm

The detour is already in the global route, so it is the router's choice, not a result of the ECO's
moves. A session that repeated the stage's first route from the tree database (with ``pin_access``
and the stage's arguments) gave the same two guides before any repair. The net joins (576, 414) to
(550, 153) through the 40 um gap between ``line2`` (east edge 551.3 um) and ``a0`` (west edge
591.4 um), which has no rows. Guides crossing that gap at y = 200, 250, 300 and 350 um:

.. code-block:: text

   Metal2 (vertical)   23 to 24 nets, of about 25 tracks after the 0.65 reduction
   Metal4 (vertical)   48 to 50 nets, of about 64 tracks after the 0.15 reduction

Metal2 is full in the gap, so the maze router sent the clock net west along the south edge, up
beside ``fifo`` and back east above ``line2``. First routes from the same tree database, each with the
flow's settings and one change (slack estimated from the global route, no repair):

.. list-table::
   :header-rows: 1

   * - Reductions, Metal2 to Metal5
     - Wire length (um)
     - Clock nets over 2x span + 300 um
     - Setup WNS / TNS (ns)
   * - 0.65, 0.5, 0.15, 0.15 (freeze until now)
     - 4,964,731
     - 2 (2,513 and 1,994 um)
     - -1.107 / -152.0
   * - 0.5, 0.35, 0.15, 0.15 (the narrow outline's)
     - 4,870,663
     - 0
     - -1.102 / -121.9
   * - 0.5, 0.5, 0.15, 0.15
     - 4,913,956
     - 1 (a feeder clock net, 1,426 um)
     - -1.204 / -144.0
   * - 0.65, 0.5, 0.15, 0.15 with clocks on Metal3 to Metal5 only
     - 4,963,370
     - 2 (1,634 and 1,512 um)
     - -1.220 / -159.9

Commit 4de356b gives both outlines the narrow outline's reductions, which had also removed the
narrow outline's congestion at ``line1``'s south-east corner (``runs/narrow_d42b988.rst``). A clock
layer range made the detours shorter but not gone and cost TNS, so no clock rule was kept. No wider
clock rule was tried: it would take Metal3 from the clocks' horizontal runs and leave them Metal4,
which every macro blocks, for the vertical ones.

On the narrow build of d42b988, which already had these reductions, the global route's two longest
clock detours are feeder result-clock nets from a buffer at the mouth of the gap (588, 406) to a
``clkbuf_far`` buffer west of ``line2`` (330, 406): the straight line crosses the macro, so any route
goes round it. That is the tree's topology, not the router's capacity. The final narrow database has
4 clock nets over 200 um and none over 500 um above their estimate.

The flow's view of the register port
------------------------------------

On the final database of the build of c09bc06, with the flow's extraction and ``constraints/flow.sdc``
read after the tree, ``s_axil_awready`` read -0.650 ns at the slow corner: the input budget carried the
neighbours' lag (0.968 ns) and the capture at the output did not. With the change of fd56679
(``set_max_delay 22.7`` from the register port's inputs to its outputs) it reads +0.273 ns, and the
flow's worst setup path is the design's: ``u_byte_feeder.s_axis_tready`` at +0.023 ns. Register-to-
output budgets are unchanged. The comparison of the flow's and sign-off's worst path on a 1.1 route is
still to be made.

The pair loop on the narrow outline
-----------------------------------

The loop is taken as every register of the MQ core and the state bank's output registers
(``u_state_bank.bank_*``), 318 in all, with the cells on paths between them. On the placed databases:

.. code-block:: text

   outline   cells    area (um2)  west of a0's edge   x at 5%, 50%, 95% (um)
   freeze    23,007   227,045       263                631, 951, 1,646
   narrow    22,907   225,931     2,654                523, 864, 1,557

The narrow outline's channel lost 115.68 um at its east end, and one cell in nine of the loop spilled
west of ``a0``, out of the loop channel. Attempt 1 kept the loop in the channel by a region
(``odb::dbRegion_create``, a group of the loop's cells created before global placement, with later
buffers joining it before each legalization):

- An inclusive region over the whole channel stopped global placement: the placer counts a region as
  a fence and read the rest of the core at 125.2% (GPL-0301).
- An exclusive band along the middle of the channel, sized for 60% density, read 117.6% inside the
  band, since the placer counted a fixed 106,360 um2 there that no instance or blockage accounts for.
- A band sized for 30% density (y 476.0 to 899.8 um) placed, with the rest of the core at 80.7%
  against a target density of 0.70 (GPL-0302), and the timing-driven placer's repair then stopped
  with RSZ-2008 (wire step options empty).

The attempt is not committed. The loop's spill west of ``a0`` stays open, with the narrow outline's
setup margin.

The register clock's depth on the narrow outline
------------------------------------------------

A second build of fe4a62d read clk_reg at 2.292 to 2.468 ns on the narrow outline at the slow corner,
where its release run had read 1.692 to 1.877 ns. Every narrow build in ``build/`` (d42b988 on both
freeze netlists, 6e40b42) reads 1.681 to 1.909 ns (``make clock-report``), and the tree builder's
latency balancing inserted 7 delay buffers for clk_reg in each of them (CTS-0036). The second build's
database is not at hand, so the 0.6 ns could not be traced; the whole range moved, which points at a
stage above every register (the balancing chain or the root's repeaters) rather than at a leaf. The
clock report of each 1.1 build is to show whether it repeats.

Global route with the 1.1 flow
------------------------------

Both outlines' global-route stage with the flow of cab3a0a (one set of reductions, the least-wire
legalization and a second repair on both outlines, the register-port constraint of fd56679, spare
groups). Freeze: the build ``/var/cache/upwell_grd/repeat2/a`` from an empty folder. Narrow:
``make narrow-grt NARROW_WORK=build/flow_narrow_i`` from the final netlist of the build of c09bc06,
which has no spares, so the spare step created them (62 spare flops joined the chains). Slack is the
flow's, estimated from the global route:

.. code-block:: text

                                   freeze (cab3a0a)       freeze (c09bc06)     narrow (cab3a0a)
   first repair                    -0.260 ns, TNS -14.5   -0.316 ns            -0.516 ns, TNS -62.3
   legalized and routed            -0.269 ns, TNS -18.8   -0.619 ns            -0.873 ns, TNS -83.4
   second repair, routed           -0.245 ns, TNS -10.3   (none)               -0.494 ns, TNS -51.5
   first route's wire length       4,929,372 um           4,964,731 um         4,982,572 um
   clock nets over estimate
     by 200 / 500 / 1,000 um       8 / 1 / 0              11 / 3 / 2           13 / 7 / 0

On the freeze outline the legalization now costs 9 ps where it cost 0.3 ns, and no clock net is a
millimetre over its estimate. On the narrow outline the legalization moved 61 repair cells off the
macros and the west strip onto rows, 8,532 um in all and 518 um at most, and cost 0.36 ns, which the
second repair won back. Its longest clock routes are feeder and root-register nets whose pins lie on
both sides of ``line2`` (``clknet_3_4_0_u_byte_feeder.result_clock`` 1,339 um for pins 361 um apart):
the tree builder clusters sinks across the macro, and no capacity setting shortens such a route. That
is left open.
