Narrow outline through global routing, on a stand-in netlist (commit 37edd51)
============================================================================

The narrow flow of commit 37edd51 starts from the freeze outline's routed database, strips it back to
its logic and places it again in the core less the east strip. The freeze outline of the new floorplan
had not been routed yet, so we used the routed database of commit 8136624 (old floorplan, same RTL)
as ``NARROW_START``, copied into the build folder. The runs were ``make narrow-place NUM_CORES=4
FLOW_CHECK_THREADS=4``, ``make narrow-place-report`` and ``make narrow-grt NUM_CORES=4``. Congestion at
placement comes from a scratch script that runs ``global_route`` with 100 congestion iterations and the
layer adjustments of ``flow/global_route.tcl`` on ``3_place.odb``. It is not part of the flow.

The strip kept 43,681 cells::

   [INFO FLW-0952] 221908 cells removed, 43681 kept
   removed   9314 buffer sg13g2_buf_1 placeN
   removed   1172 buffer sg13g2_dlygate4sd3_1 holdN
   removed    537 buffer sg13g2_buf_16 clkbuf_leaf_N_clk_core_root_regs
   removed 189917 physical sg13g2_fill_2 FILLER_N_N

Every synthesized logic cell stayed: the inverters number 4,662 and the NAND2 cells 8,245, as in the
synthesized netlist, and the 3,781 scan flops kept their chains (``FLW-0916``, ``FLW-0926``).
Sign-off's logic checks were run on the placed narrow database, with a copy of
``signoff/upwell_grd_narrow.toml`` in the build folder whose ``files.odb`` names ``3_place.odb``:
``frozen`` against the stand-in found 0 changes in logic, ports and pin order, and ``equiv``,
``structure``, ``crossings`` and ``rtl`` passed (``rtl`` with one of 13,626 compare points,
``u_mq_core.code_high[15]``, on random cycles). ``make narrow-early`` and ``scan_shift_check.py`` on
the same database passed too (eight chains of 80 to 529 flops).

Stage times at four threads were 13 s for the start netlist, 26 s for the floorplan, 541 s for
placement (6 min 50 s of it global placement), 107 s for the tree and 35 min 22 s for global routing,
which failed:

::

   Metal2          131447         82471           62.74%             0 /  2 / 101
   Metal3          225579        148332           65.76%             2 /  0 / 240
   Metal4          320718        142264           44.36%             0 /  2 / 325
   Metal5          426617        177222           41.54%             2 /  1 / 566
   Total          1104361        550289           49.83%             4 /  5 / 1232
   [ERROR GRT-0116] Global routing finished with congestion.

.. list-table::
   :header-rows: 1

   * - Figure
     - Freeze, commit 8136624
     - Narrow, density 0.70
     - Narrow, density 0.62
     - Narrow, density 0.78
   * - Utilization at placement
     - 41.6%
     - 50.1%
     - 51.0%
     - 49.9%
   * - Setup WNS, TNS at placement (ns)
     - -0.144, -0.728
     - -0.031, -0.069
     - -0.342, -3.570
     - -0.059, -0.314
   * - Hold WNS at placement (ns)
     - -0.468
     - -0.504
     - not reported
     - -0.518
   * - Cells, area at placement
     - 55,995, 711,192 um2
     - 55,426, 706,578 um2
     - 56,459, 720,059 um2
     - 55,399, 704,762 um2
   * - Global-route overflow at placement (usage)
     - 0 (37.3%)
     - 740 (47.1%)
     - 2,959 (51.5%)
     - 578 (45.1%)
   * - Setup WNS after the tree's repair (ns)
     - -0.120
     - -0.166
     - not run
     - -0.147
   * - Global-route overflow after the tree (usage)
     - 0 (38.6%)
     - 1,232 (49.8%), failed
     - not run
     - 795 (48.2%), failed

The freeze column is the stand-in's own run in the old floorplan, from its kept logs. The runs at
0.62 and 0.78 were ``make narrow-place`` with ``PLACE_DENSITY`` set, each in a folder of its own, and
the one at 0.78 went on with ``make narrow-grt``. The
database of the run at 0.62 was lost to a later rerun, so only its log's figures stand. The main
checkout's build of the new floorplan, with floorplan changes that were not committed yet, read 106
gcells of overflow at placement by the same script and failed global routing after the tree with 54.

Slack is not the problem. The narrow placement starts from the freeze outline's sizes and reads
better than the freeze outline's own placement did. Congestion is. Half of the overflow after the tree
lies in the band from die x 400 to 1,200 um and y 800 to 1,200 um, along the pin edge of b0 and b1 and
around the clk_reg lane and the two root buffers 20 um below it. Most of the rest lies around fifo and
line2 in the south-west corner. A lower target density spread the cells and made it worse, and a higher
one helped a little (795 after the tree at 0.78, against 1,232 at 0.70), not enough to route.

Open: the narrow outline does not pass global routing, nor did the main checkout's build of the
freeze outline in the new floorplan. The band below the north state macros needs more room or fewer
wires before the narrow route can be tried. Detailed routing, the ECO, the GDS and the sign-off of
``upwell_grd_narrow`` were not run, and none of this has been run on the freeze outline's own final
netlist.
