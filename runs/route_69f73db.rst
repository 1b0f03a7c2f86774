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
   * - ``line2`` upright facing one open pocket, state macros 190 um east, test bus one bus to a gap
       (commit 3aef367)
     - +21%
     - 5.17 m
     - 210

The last floorplan is the one committed in 3aef367 and described in the specification. Its remaining
overflow lies over ``line1``, where the pocket below and the row store above it meet, and the router's
full 30 iterations are left to clear it in the next run.

Clock tree on the new floorplan
-------------------------------

On the new placement the tree builder again gave the SRAMs a tree of their own and balanced it against
the registers' tree with a chain of sixteen delay buffers, so ``a0``'s clock pins came 2.85 ns after
the edge, over the 2.7 ns cap. Taking the SRAM clock pins off before the tree and giving each macro a
buffer from the nearest register leaf removed the chain. Moving each clock gate to its registers
first shortened the gated branches, which had spanned up to 800 um.

.. list-table::
   :header-rows: 1

   * - Slow corner, placement parasitics
     - SRAM tree balanced by the builder
     - SRAMs on the register tree, clk_reg deepened
   * - clk_core insertion delay (min, mean, max)
     - 2.354, 2.535, 2.849 ns
     - 1.875, 2.011, 2.200 ns
   * - clk_core skew
     - 0.495 ns
     - 0.325 ns
   * - clk_reg insertion delay (mean)
     - 1.294 ns
     - 1.829 ns
   * - clk_reg mean minus clk_core mean
     - -1.241 ns
     - -0.182 ns
   * - Worst setup slack after bounded repair
     - not recorded
     - -1.309 ns
   * - ``make clock-report``
     - FAIL (insertion delay)
     - PASS

``make port-timing`` on the second tree still failed on the setup of two inputs after the bounded
repair (``m_axis_tready`` -0.537 ns, ``bist_select[1]`` -0.909 ns at the slow corner), while every
port met hold at both corners.

