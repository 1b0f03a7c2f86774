Global routing of commit 24e0023 and the test bus pins
======================================================

The restructured netlist of commit 24e0023 passed the tree (-0.139 ns after repair, hold met) and
went to global routing with the floorplan of commit 3aef367. The router stopped after its 30 rip-up
iterations with 55 gcells of overflow at 38% overall usage:

::

   Metal2          158135         78390           49.57%             0 /  1 /  6
   Metal3          271703        143631           52.86%             1 /  0 /  6
   Metal4          386780        125823           32.53%             0 /  1 / 17
   Metal5          499224        156813           31.41%             2 /  0 / 26
   Total          1315842        504657           38.35%             3 /  2 / 55
   [ERROR GRT-0116] Global routing finished with congestion.

All of it lay over ``fifo`` and at the mouth of the 55 um gap between ``fifo`` and ``line2``, on the nets
of the 49 test bus inputs that entered there (``bist_data_in``, ``bist_address``, ``bist_port_b``) and
of ``fifo``'s own pins. A second run with 100 iterations (commit 614d152) ended with 61. The router
gives a rotated macro no horizontal capacity, so every net that the gap could not take was routed
over ``fifo`` at a capacity of zero.

Commit 7683119 therefore brings the whole test bus in at every Metal2 track (0.48 um), through the gap
east of ``line2`` (controls, address and write data) and the gap between ``a0`` and ``a1`` (write mask
and read data), and leaves the gap beside ``fifo`` to ``fifo``'s pins. Global routing of that commit
converged with no overflow at 37.5% usage.

.. list-table::
   :header-rows: 1

   * - Run
     - Test bus pins
     - Overflow at the end of global routing
   * - 24e0023, 30 iterations
     - three gaps at 0.96 um
     - 55
   * - 24e0023, 100 iterations (614d152)
     - three gaps at 0.96 um
     - 61
   * - 7683119, 100 iterations
     - two gaps east of ``line2`` at 0.48 um
     - 0

A third attempt on 24e0023 with ``-allow_congestion`` given on the command line stopped in the
router's incremental pass after timing repair (``GRT-0232``), so no detailed route was tried with
overflow.
