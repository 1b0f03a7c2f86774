Spare cells, flow of commit a3016f1
===================================

The freeze outline had no spare cells, so a functional fix after its base layers are taped out would
need a full respin. The flow of a3016f1 adds 31 spare groups to both outlines (the specification's
floorplan section). This record holds the freeze build of that flow and the narrow outline built from
its database, with the checks that were run on each.

Runs
----

- Freeze: ``make flow-place`` and ``make flow-early`` at c0cf691, then ``make flow-stage-final`` at
  a3016f1 (eight threads) from the synthesized netlist of main's build, whose synthesis inputs hash the
  same. The ECO stage stopped (below), so the route stage's database was finished by hand with ORFS's
  ``do-finish do-gds`` into the same folder. Every freeze figure here is of that database, which has
  not had the last ECO.
- On it: ``signoff run signoff/upwell_grd.toml -j 6 --only equiv,rtl,constrained,electrical,structure
  --out build/signoff/spares_freeze``, and the scripts of ``make scan-shift``, ``make reset-x`` (on
  the synthesized netlist and on the final one), ``make check-spares``, ``make utilization`` and
  ``make clock-report``, each run directly, since the make targets would have started the stopped
  ECO stage again.
- Narrow: ``make narrow-place`` and ``make narrow-early`` from that database
  (``NARROW_START`` at its default), then ``make narrow-stage-final``.
- Before the freeze build was routed, a trial ``make narrow-place`` and ``make narrow-early`` from the
  placed freeze database of c0cf691 (``NARROW_WORK=build/flow_narrow_trial``).

The spare step
--------------

The first placement stopped in detailed placement (``DPL-0006 Site aligned check failed (360)``):
the step aligned a group to the free stretch it was fitted into, whose start is a keep-out edge less
the 2 um clearance. It now aligns to the core's site grid. The narrow trial then stopped at the
spare step with ``ODB-0369 Attempt to connect iterm of dont_touch instance spare_00_aoi``, because the
netlist's spare gates had been made dont_touch before the floorplan. Plain ``global_connect`` also
passes over dont_touch cells (``ODB-0383``), which had left 992 supply pins open on the second
placement, so the step connects the supplies itself (c0cf691) and takes the mark off while it does
(a3016f1).

.. code-block:: text

   [INFO FLW-0942] 31 spare groups created
   [INFO FLW-0945] 31 spare groups placed
   [INFO FLW-0910] 3843 scan flops enabled from scan_en
   [INFO FLW-0948] 62 spare flops clocked from the registers around them
   [INFO FLW-0924] Scan chain 7: 86 flops, ends on u_reg_reset_sync.second_stage$_DFF_P_

Six spare flops went to ``clk_reg``, so chain 7 has 86 flops where it had 80. On the narrow outline
the strip kept all 31 groups and the floorplan's dead-logic removal took none of them
(``Removed 0 unused instances``, ``FLW-0946 496 spare cells made dont_touch``); the tie fanout
repair inserted 339 and 145 ties, as on main's narrow build without spares.

Freeze build
------------

.. list-table::
   :header-rows: 1

   * - Stage (flow's view, slow corner)
     - Build of c09bc06 (main, no spares)
     - This build
   * - Placement, setup
     - -0.100 ns, TNS -0.477 ns
     - -0.218 ns, TNS -2.282 ns
   * - Global route, after legalizing the repair
     - -0.619 ns
     - -0.465 ns
   * - Route stage, setup and hold
     - -0.379 ns, +0.001 ns
     - -0.242 ns, +0.038 ns
   * - Last ECO
     - three rounds, 8 late leaves moved in round 1
     - stopped in round 3 with RSZ-0074
   * - Route stage time
     - 5,170 s
     - 10,085 s (the machine's load was 20 to 50)

The last ECO found 45 clock leaves more than 0.25 ns after the median in round 1, nearly all in the
feeder's south-west corner (``clkbuf_leaf_0`` to ``18`` and ``563`` to ``581``), driven by level-7
buffers at (502 to 536, 87 to 144) um below ``line2``. It moved two and found no on-time net within
300 um for the rest, so 43 were still late in rounds 2 and 3, and hold stayed at 0.049 ns against its
0.05 ns margin. In round 3 the design-rule repair stopped:

.. code-block:: text

   [INFO FLW-0970] round 3: 43 late clock leaves, 0 slew and capacitance misses, 0 antenna pins, worst hold slack 0.049 ns
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_139754_/Y' and net '_053233_' at grid (1213200, 752400): found route to 1 pins, expected 2

The net lies in the loop channel, 50 um from the nearest spare group. Whether the spare groups made
the south-west leaves late was not found: the placement differs throughout from main's build, and no
build of this flow without spares was made to compare. The last ECO belongs to other work and was
not changed here.

Checks on the freeze database (routed, without the last ECO):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``structure``, ``equiv``, ``electrical``, ``constrained``, ``rtl``
     - PASS each; equiv compared with ``scan_en = 0``, rtl with one point (``code_high[15]``) on 20,000
       random cycles; SIGNOFF PARTIAL
   * - Scan shift
     - PASS, chains of 537 (six), 535 and 86 flops, 3,843 in all, 1,138 cycles
   * - Four-state reset
     - PASS on the synthesized netlist and on the final one (control outputs known in 1,523 core
       cycles, ``scan_out`` in 1,000 shift cycles)
   * - Spare check
     - PASS, 31 groups, 496 cells without diodes, 7,987 um2, 1.00% of 798,866 um2
   * - Utilization
     - 50.9% with the spare cells, 50.4% without (49.9% planned)
   * - Clock trees, slow corner
     - clk_core 1.540 to 2.057 ns (skew 0.517 ns), clk_reg 1.750 to 1.888 ns (0.138 ns); latest
       clk_core sink ``u_byte_feeder.queue_data[23]``
   * - Clock trees, fast corner
     - clk_core 0.742 to 1.107 ns (0.365 ns), clk_reg 0.784 to 0.846 ns (0.062 ns)

The spare check was seen to fail on spoiled copies of the tree database of this build
(``tests/spares/run.sh``): ``spare_05_xor (sg13g2_xor2_1) is missing`` and ``spare_05_nand0/Y drives
_128232_/A``. On the placed database of c0cf691 it failed on all 62 flops, which were not yet on a
tree leaf. It first failed on the routed database too, on ``spare_28_flop1`` left PLACED by the
repairs at global routing (FIRM on the tree database, at its place on both), and now asks a flop only
to keep its place (c9a9918).

Narrow outline
--------------

The narrow flow kept the set: the strip removed 175,776 cells and kept 44,301, among them all 558
spare cells, and the spare step placed the 31 groups on the narrow grid, the four east ones 52 to 58
um west of their freeze places. Its stages ran without a stop (route 2,918 s, last ECO 1,750 s in
three rounds, ending with no late leaf, no slew or capacitance miss and hold at +0.050 ns in the
flow's view, setup -0.399 ns there).

.. list-table::
   :header-rows: 1

   * - Check on the narrow database
     - Result
   * - ``make narrow-place``, ``make narrow-early``
     - pass; lock, exceptions, constrained and sdc pass in the early run
   * - ``equiv``, ``frozen``, ``constrained``, ``rtl`` (``--out build/signoff/spares_narrow``)
     - PASS each (frozen: logic, ports and pin order against the freeze database); SIGNOFF PARTIAL
   * - ``make check-spares``, ``make spares-tests``
     - PASS, 31 groups; the check fails on the removed ``spare_05_xor`` and on ``spare_05_nand0/Y``
       driving ``_154235_/A``
   * - ``make scan-shift``, ``make reset-x`` (final netlist)
     - PASS, the same chains as the freeze outline, 1,138 cycles
   * - ``make utilization``
     - 56.8% with the spare cells, 56.2% without (55.5% planned)
   * - ``make clock-report``
     - slow: clk_core 1.740 to 2.232 ns (skew 0.493 ns), clk_reg 1.702 to 1.922 ns (0.220 ns); fast:
       clk_core 0.810 to 1.060 ns (0.250 ns), clk_reg 0.786 to 0.881 ns (0.094 ns)

On this database the check first failed on ``spare_25_flop0``, whose scan output also reached the
router's diode ``ANTENNA_186``; diodes that are not spares are now passed over (8402449).

Not run
-------

- The freeze outline's whole sign-off (timing, layout, DRC, LVS, power), ``make port-timing``,
  ``make check-pins`` and the views, since its database has not had the last ECO.
- The narrow outline's sign-off beyond equiv, frozen, constrained and rtl, its port and pin checks,
  ``make check-outline-pins`` and its views.
- The spare step's create path in a stitched netlist (a narrow outline from a freeze database without
  spares), where the new flops join the nearest chain; only the keep path ran on the narrow outline.
- A build of the same flow without spares, which would tell whether the late south-west leaves and
  the placement's -0.218 ns come from the spare groups.
