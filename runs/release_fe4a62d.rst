Release run of commit fe4a62d: both outlines pass, release 1.0
================================================================

``scripts/release_run.sh fe4a62d /var/cache/upwell_grd/release_fe4a62d``: a clean clone of the
repository checked out at fe4a62d in a new folder, with a build folder of its own that starts empty,
then ``make signoff SIGNOFF_ARGS=--release`` and ``make views``. Started 2026-12-25 19:05:10 UTC,
beside other runs on the same machine (the trials of ``runs/narrow_d42b988.rst``), so its stage times
are longer than a quiet run's. Both steps passed, and commit fe4a62d is tagged ``v1.0``.

.. code-block:: text

   commit fe4a62d2ab129114c399be4389a1b35c8bf0cdc2
   started 2026-12-25T19:05:10Z
   step signoff: make signoff SIGNOFF_ARGS=--release -> exit 0 in 17536 s
   step views: make views -> exit 0 in 198 s
   ended 2026-12-26T00:00:44Z
   SIGNOFF PASS upwell_grd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS upwell_grd_narrow: 30 passed; not applicable: lock, rebuilt, levels, faults

In the release checkout the lock check is N/A, since there is no lock source outside the checkout; CI
compares the lock.

Freeze outline
--------------

Stage times from the empty folder (eight threads): synthesis 61 s, floorplan 8 s, placement 213 s,
tree 66 s, global route 411 s, route 4,531 s, last ECO 1,321 s, final 139 s. The last ECO's slack lines
(setup -0.379, -0.375 and -0.352 ns in the flow's view, TNS -0.753 to -0.700 ns) equal those of the
build of c09bc06 (``runs/route_c09bc06.rst``); its hold lines do not (+0.014 ns where that build read
+0.001 ns after the router's session), and the final netlist differs from that build's in a few net
names and buffers.

``signoff run signoff/upwell_grd.toml -j 6 --release``:

.. code-block:: text

   PASS  design, size, structure, placement, antenna, crossings, grid, equiv, parasitics, electrical,
         slack, corners, routing, lvs, bench, macros, coverage, drc, power, exceptions, clocks,
         constrained, sdc, gatesim, ir, mutants, rtl, goals
   PASS  record       16 of 16 items passed
   figures: setup_slack_ns=0.079741 hold_slack_ns=0.050464 power_mw=61.478 cell_area_um2=7.9729e+05 wire_length_um=3.8503e+06
   SIGNOFF PASS upwell_grd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Own checks, all PASS: reset-x, scan-shift (8 chains of 80 to 529 flops, 1,122 cycles), clock report
(clk_core 1.594 to 1.977 ns, skew 0.383 ns, and clk_reg 1.710 to 1.854 ns, 0.144 ns, slow; clk_core
0.732 to 0.967 ns, 0.234 ns, and clk_reg 0.768 to 0.838 ns, 0.070 ns, fast), check-pins, port-timing
(+0.394 ns setup at ``s_axis_tvalid``, slow; +0.162 ns hold at ``s_axil_wready``, fast) and
utilization (50.7%, 795,502 um2, 59,703 cells).

Narrow outline
--------------

From that build's final netlist, with the narrow flow of fe4a62d (seven threads from the route on):
netlist 28 s, floorplan 58 s, placement 756 s, tree 268 s, global route 1,523 s, route 2,099 s, last
ECO 3,755 s, final 162 s. Every slack line of the global route and the last ECO equals that of the
narrow outline of 6e40b42 (``runs/narrow_6e40b42.rst``): -2.303 and -0.678 ns after the two repairs at
global routing, -3.317 ns at the last ECO's first extraction, then -0.433, -0.437 and -0.437 ns.

``signoff run signoff/upwell_grd_narrow.toml -j 6 --release``:

.. code-block:: text

   PASS  design, size, placement, structure, antenna, crossings, frozen, parasitics, electrical, slack,
         corners, grid, constrained, clocks, exceptions, sdc, routing, bench, coverage, equiv, power,
         lvs, drc, macros, ir, gatesim, mutants, rtl, goals
   PASS  record       16 of 16 items passed
   figures: setup_slack_ns=0.025904 hold_slack_ns=0.050028 power_mw=60.897 cell_area_um2=7.9541e+05 wire_length_um=3.9232e+06
   SIGNOFF PASS upwell_grd_narrow: 30 passed; not applicable: lock, rebuilt, levels, faults

The figures equal those of the narrow outline of 6e40b42 in ``runs/signoff.csv``. Own checks, all
PASS, with the same figures as that route: clock report (clk_core 1.536 to 2.104 ns, skew 0.569 ns,
slow), port-timing (+0.157 ns setup at ``s_axis_tlast``, +0.191 ns hold at ``s_axil_wready``),
utilization (56.3%, 794,085 um2, 59,727 cells), ``check-outline-pins`` (22 north, 113 south, 138
west, 36 east pins; strip 115.680 um) and ``outline-tests`` (the pair passes; a moved north pin and
two swapped east pins fail, as they must).

Views
-----

``make views`` (198 s) found both outlines current and built both outlines' views into
``build/views/upwell_grd`` and ``build/views/upwell_grd_narrow``; ``scripts/check_views.tcl`` passed on
each (the narrow outline's in 91 s). The narrow outline's port table equals the one in the integration
notes.

What it shows
-------------

- This run built both outlines of commit fe4a62d from committed files and an empty build folder to
  SIGNOFF PASS with ``--release``, with every own check and both outlines' views. A second build did
  not repeat it (below).
- The release run of 6e40b42 (``runs/release_6e40b42.rst``) made a freeze netlist from which the
  narrow flow of fe4a62d does not pass; this run made one from which it does. Three builds of the
  freeze outline at eight threads have given three final netlists; the narrow outline's result
  depends on which. The narrow flow after fe4a62d (``runs/narrow_d42b988.rst``) passes from both
  netlists seen, and has not been through a release run.

A second build of fe4a62d
-------------------------

``make signoff SIGNOFF_ARGS=--release`` on a fresh clone checked out at fe4a62d, with an empty build
folder and the lock beside it, ended with exit status 2 after 20,001 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
     - Second build
   * - Freeze sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS (30 passed, lock among them), record 16 of 16
   * - Freeze setup / hold (ns)
     - +0.080 / +0.050
     - +0.053 / +0.051
   * - Freeze last ECO, setup in the flow's view (ns)
     - -0.379, -0.375, -0.352 (two rounds)
     - -0.379, -0.374, -0.348, -0.375 (three rounds)
   * - Freeze clk_core, slow (ns)
     - 1.594 to 1.977, skew 0.383
     - 1.593 to 1.978, skew 0.385
   * - Narrow sign-off
     - SIGNOFF PASS
     - SIGNOFF FAIL on slack, electrical and record
   * - Narrow setup (ns)
     - +0.026
     - -0.027, ``line1`` ``A_DOUT[2]`` to ``u_row_store.above_two[2]`` (func, slow)
   * - Narrow electrical
     - clean
     - 10 pins over slew (worst ``_129977_/B``, 4.132 ns against 2.507 ns), 3 over capacitance
       (``_125513_/Y`` 745.9 fF, ``u_bist.test_mask[11]`` Q 705.5 fF, against 600 fF)
   * - Narrow wire length (um)
     - 3.9232e6
     - 4.0101e6
   * - Narrow clk_core skew, slow (ns)
     - 0.569
     - 0.580
   * - Narrow clk_reg, slow (ns)
     - 1.692 to 1.877
     - 2.292 to 2.468
   * - Narrow ``s_axis_tkeep[0]`` against the neighbours' tree (ns)
     -
     - +0.024

The narrow last ECO ended its third and last round with 13 slew and capacitance misses that it had
counted, and the stage passed. Release 1.0 therefore does not rebuild: the freeze outline's stages do
not repeat from one empty folder to the next, and the narrow outline passes or fails with the netlist
that it starts from.
