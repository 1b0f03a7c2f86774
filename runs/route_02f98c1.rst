Route of the freeze outline with the clock and margin fixes (commit 02f98c1)
===========================================================================

Commit 02f98c1 carries three changes over the route of commit 0f9092d: the ECO's design repair keeps
a 20% margin (3f3e668), chained repair buffers go one call at a time (ce03a58, after ``remove_buffers``
stopped the global-route stage with signal 11 in ``grt::GlobalRouter::removeNet`` on 45 names in one
call), and registers behind a macro get a clock buffer of their own after the tree (02f98c1). Its RTL
has the simulation-only assertions of commit 2990a35, so synthesis gave a different netlist. The flow
ran from synthesis with ``make flow-final`` at eight threads, then ``signoff run signoff/upwell_grd.toml
-j 8 --record``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Placement
     - 312 s
   * - Tree
     - 99 s; 20 clock nets split, 94 registers moved to their own buffer; 863 hold buffers
   * - Global route
     - 488 s, no overflow; 43 chained buffers removed one at a time
   * - Route with the two-round ECO
     - 4,228 s; 893 and 2,835 nets routed again, 94 drive buffers, 238 hold buffers
   * - Pair loop in the flow's view (routed, sized, after the ECO)
     - -0.073, +0.098, +0.120 ns

Sign-off failed on slack and electrical, and passed the clock slew check that the route of commit
0f9092d had failed:

- setup: -0.230 ns on one endpoint, ``u_context.pair_index[2]`` to ``a1``'s ``A_DIN[6]``; the pair loop
  and the macro reads passed;
- hold: -0.356 ns at the slow corner, 48 endpoints, most of them the test bus's input registers
  (``bist_data_in[16]`` to ``u_bist.test_data[16]``). The capture clock reaches that register at 2.41
  ns against the 1.76 ns mean arrival that the input budget counts from, after a tree stage of 0.53 ns
  that drives a long wire round a macro. The flow repairs port hold against the neighbours' deeper
  trees, where these inputs arrive about 1 ns later, so it did not see the misses;
- capacitance: ``fanout37683/X`` at 300.2 fF against 300 fF, a fanout buffer of the ECO's repair, so
  the 20% margin did not hold once its nets were routed.

DRC, LVS, rtl, coverage, mutants and the other 27 groups passed (``SIGNOFF FAIL``, 27 passed; power
61.9 mW, 796,000 um2 of standard cells, synthesis 90,712 cells). The own checks passed reset-x,
scan-shift, check-pins and port-timing, and failed clock-report: clk_core spans 1.658 to 2.276 ns at
the slow corner, a skew of 0.619 ns against 0.6 ns (clk_reg 0.185 ns).

This route is further from sign-off than the route of commit 0f9092d. Not looked into: which nets of
the tree above the leaves go round macros, and why the ECO's margin did not keep the fanout buffer
under its limit.
