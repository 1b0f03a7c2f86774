First route attempt and the floorplan it changed (commit 69f73db)
===================================================================

``make flow-final`` ran on commit 69f73db from an empty build folder, with the post-tree repair
bounded (``UPWELL_CTS_REPAIR_ARGS="-repair_tns 0 -max_iterations 400"``) and no repair at global route
(``SKIP_INCREMENTAL_REPAIR=1``), since the netlist was known to miss setup by whole nanoseconds.
Synthesis, floorplan, placement and the tree passed (80 s, 12 s, 236 s, 121 s). After the tree the
worst setup slack was -2.145 ns, and hold repair left -0.445 ns on the FIFO's data inputs. Global
routing never converged: each round of 30 rip-up iterations ended with overflow and took the
non-default rule off one more clock net. We stopped it after about 30 minutes.

::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_reg_root
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_regs.read_clock
   ...

Each of the following was judged by global routing the same tree database for two iterations with
``-allow_congestion`` and reading the congestion report.

Overflow
--------

The first report gave 1,335 gcells of overflow at 50% overall usage, 946 of them in gcells of zero
capacity. Nearly all lay west of the state macros, around ``fifo``, ``line2`` and ``line1`` and in the
corner between ``line1``, ``line0`` and ``b0``. Lower layer adjustments (0.5, 0.35, 0.15, 0.15 and 0.4,
0.3, 0.1, 0.1 in place of 0.65, 0.5, 0.15, 0.15) did not converge either, so the cause was local. The
nets over the rotated macros told it: ``line2``'s pins faced the feeder channel while its logic lay
east of it, the test bus entered the same 88 um channel, and the tie cells of ``fifo``'s unused
inputs had been pushed east of ``line2``, so many nets had to cross a rotated macro, over which the
router found no horizontal capacity. The register-port pins also ran past the bottom of ``line1``.

Placement
---------

The global placer read the same layer adjustments, since they were set with the routing layers at the
floorplan. Its routability mode then inflated the cells against a congestion target it could not
reach (``GPL-0089``), by 43% at a density of 0.55 and by 60% at 0.70, and spread the MQ core's
registers over 1,500 um of the 1,780 um channel. A placement at 0.70 with the same inflation already
cut the pair loop from -3.86 to -2.00 ns and the worst slack from -6.55 to -5.08 ns. With the
adjustments moved to a hook before global routing, the inflation fell to 20 to 23% and the global
route's wirelength from 6.09 m to 5.21 m.

.. list-table::
   :header-rows: 1

   * - Trial, same RTL
     - Placement area growth
     - Global route wirelength
     - Overflow after two iterations
   * - Commit 69f73db (density 0.55, adjustments at the floorplan)
     - +43%
     - 6.09 m
     - 1,335
   * - State macros 100 um east, ``line1`` 60 um up, test bus beside ``line2``, density 0.70
     - +60%
     - not recorded
     - 749
   * - The same with the adjustments moved to global routing
     - +23%
     - 5.21 m
     - 1,329
   * - The same with ``line2`` turned to face east and no keep-out beside it
     - +20%
     - 5.12 m
     - 2,998
