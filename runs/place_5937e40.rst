Trial synthesis and first placement (commit 5937e40)
====================================================

The full RTL at commit 5937e40 went through ``make flow-place`` and ``make flow-place-report`` in a clean
clone, on 6 threads. Synthesis took 92 s, floorplan 12 s and placement 214 s. Every check of
``make flow-place`` passed, and ``signoff run --early`` on the placed database gave SIGNOFF PARTIAL with
``sdc``, ``constrained`` and ``exceptions`` passing.

Cell count
----------

Synthesis gave 93,531 cells, of which 48,712 are buffers that ABC inserted and 8 are macros. Without
them the design has 44,811 standard cells and 3,473 flops. The plan estimated 28,000 to 34,000, so the
count is about 32% over the top of that range. The extra cells sit in the MQ core, where the second
decision is worked out for each of the three outcomes of the first and every candidate state has its
own table lookup. The count stays below the size check's ceiling of 90,000.

Timing at placement
-------------------

::

   worst slack max -4.516
   worst slack min -0.568
   tns max -2070.994
   == cells: 63348 standard cells (18061 buffers, 3473 scan flops), 764423 um2

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ns)
   * - Worst, ``u_mq_core.code_window[41]`` from the pair loop
     - -4.516
   * - Pair loop, ``u_state_bank.s2_context_first[0]`` to ``u_mq_core.code_window[7]``
     - -3.700
   * - Macro read, ``u_a1`` ``B_DOUT[31]`` (7.83 ns) to ``u_state_bank.bank_a_word[27]``
     - -2.290
   * - Register port, ``s_axil_awvalid`` to ``s_axil_awready``
     - 0.820

Two causes stand out. The pair loop runs through about 80 gate levels, where the budget allows about 45,
because the forwarding compare of the previous pair's contexts and the code-window refill still sit in
the loop cycle. The macro read has about 20 levels of merge logic between ``B_DOUT`` and the bank output
register, where the plan allows a wire and one select. Both need RTL changes. The flow itself is not the
limit: the same paths are as long in the unplaced netlist.

The global placer ended at an overflow of 0.175 after reporting a routing overflow near 700 during its
routability passes. Global routing has not been run, so congestion is not yet known.

.. image:: img/place_5937e40.png
   :width: 600

Not run: clock tree, global and detailed routing, sign-off beyond ``--early``.
