Placement of the restructured pair loop (commit 24e0023)
========================================================

Commit 24e0023 restructured the MQ core, the state bank and the context former for the clock (see
its message), and was placed with the floorplan of commit 3aef367 at a density of 0.70, with
``make flow-final`` run in a clean worktree of that commit. The placed design was reported with
``flow/report_place.tcl`` (slow corner, function mode, placement parasitics, ideal clocks).

::

   worst slack max -0.868
   worst slack min -0.478
   tns max -64.075
   == cells: 52561 standard cells (11119 buffers, 3691 scan flops), 674794 um2

.. list-table::
   :header-rows: 1

   * - Path
     - ``place_95ffa3a``
     - ``place_24e0023``
   * - Worst setup slack, clk_core
     - -6.551 (state bank sweep)
     - -0.868 (MQ core ``code_high[2]``)
   * - Worst setup slack, clk_reg
     - not reported
     - +0.827 (``s_axil_awready``, input to output)
   * - Pair loop, bank output register to the MQ core
     - -3.861
     - -0.848 (``bank_tag`` to ``code_high[2]``, 50 cells)
   * - Macro read, state macro to the bank output register
     - -2.200 (to ``bank_test_result``)
     - +0.385 (``a1`` to ``bank_a_word[29]``)
   * - TNS
     - -2,662.7
     - -64.1
   * - Synthesized cells without ABC buffers and macros
     - 45,667
     - 41,643
   * - Placed cells and area
     - 65,056, 776,812 um2
     - 52,561, 674,794 um2

The worst paths run from the bank output registers and the MQ core's own registers through the two
decisions into ``code_high``, ``code_window``, ``carry_mark`` and ``interval``. About a fifth of the
50 cells on the worst path are placement buffers on nets of fanout 4 to 8. After the tree and its
bounded repair the worst slack was -0.139 ns with 25 failing endpoints, and hold met its 50 ps margin
at both corners, so the design was taken on to global routing.

Item 9 of the trial netlist asks for -0.5 ns at placement, which this run misses by 0.37 ns. Hold at
placement is before any repair.

.. image:: img/place_24e0023.png
   :width: 600

Not run here: detailed routing and sign-off, which follow in the route records.
