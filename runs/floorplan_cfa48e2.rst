One arrangement for the freeze and narrow outlines (commits 9ee5eb9 to cfa48e2)
==============================================================================

The locked limits now hold the die to the freeze outline (3,015,000 um2 at most), and the narrow
outline gives up a 115.28 um strip off the east edge. On the 50% core the old arrangement's ``a1`` and
``b1`` reached 40 um into that strip, and the state macros could not move west without a new west side.
Beside the state macros the west side has about 540 um, too little for ``fifo`` on its side and an
upright line buffer next to each other, so ``line2`` was turned. Every run below used the netlist of
the freeze RTL at eight threads. Placement figures come from ``make flow-place-report`` (func mode,
slow corner, placement parasitics), and overflow from the global route's congestion reports.

In this flow global routing finds no capacity over any macro, upright or turned. The congestion
reports give ``capacity:0`` in gcells over ``b0`` as well as over ``fifo`` and ``line2``, so every net
between two sides of a macro goes round it. A turned macro in the middle of the west side is therefore
a wall, and the nets that must pass it decide whether the arrangement routes.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Placed WNS, TNS (ns)
     - Global route
   * - ``line2`` turned on the core's floor, facing ``fifo`` across 110 um, state macros at core x
       523.68 (commit 9ee5eb9)
     - -0.092, -0.427
     - 407 gcells of overflow after 10 rip-up iterations, 599 after 50, stopped. Most of it over
       ``line2`` and ``fifo``: the test bus's broadcast nets from the pins between ``line2`` and
       ``a0`` to the BIST pins in the channel, and the channel's nets to the loop channel.
   * - ``line2`` raised 160 um so that the channel opens at both ends
     - -0.118, -2.861
     - 100, 95 and 81 after 10, 30 and 50 iterations, then rounds that took the non-default rule off
       one clock net after another, as on commit 69f73db. Stopped.
   * - Channel of 170 um, state macros at core x 583.68
     - -0.106, -2.133
     - Gave up after 67 iterations (GRT-0230) with 54 gcells of overflow, every one along
       ``fifo``'s pin edge.
   * - The same, with a global-route region adjustment over the channel
     - not placed again
     - Stopped at once: on gcells of no capacity the adjustment underflowed (GRT-0113) and read Metal3
       at 3,978,038 tracks, 658% over the layer. Not used.
   * - The same, with the tie cells at their macro pins (commit cfa48e2)
     - -0.114, -2.199
     - No overflow after 54 s, 4.99 m of wire. The repair after global routing left -0.503 ns
       (TNS -62.8 ns), against -0.549 ns on the old arrangement's route of commit 8136624.

The overflow along ``fifo``'s pin edge came from its tie cells. Each unused macro input has a tie
cell of its own (100 on ``fifo``, 67 on each state macro, 33 on each line buffer, 484 in all with four
in the logic), and the placer had left them up to 140 um from their pins, in the channel and under
``line2``. ``flow/tie_cells.tcl`` now moves every tie cell that drives macro pins alone to its first
pin after placement, and legalization puts it on the nearest row, 20 um from the macro's side (467
moved).

.. list-table::
   :header-rows: 1

   * - Placement of 9ee5eb9
     - ``line2`` raised
     - cfa48e2
   * - .. image:: img/place_9ee5eb9_small.png
     - .. image:: img/place_line2_raised_small.png
     - .. image:: img/place_cfa48e2_small.png

Placed slack
------------

The same netlist placed on these four arrangements read between -0.092 and -0.118 ns, all after the
placement's setup repair. The worst path into the MQ core's registers always started at a bank output
register (``bank_a_word[18]``, ``[7]``, ``[10]``) and ended at ``code_high`` or ``carry_mark``, which
is the pair loop. Before that repair, placements of one netlist on the old arrangement had read
-1.023 and -1.423 ns. The repair sizes the cells on those paths for their wires, so what used to move
between placements is now taken up by the repair, and a region for the MQ core and the bank output
registers was not tried.

What was not run
----------------

The old arrangement (``line2`` upright, state macros at core x 690) was not placed on the 50% core,
since its ``a1`` and ``b1`` cannot fit the narrow outline and its pins between the state macros would
have to move there. The arrangements were judged at global routing only, except the last, whose route
and sign-off have a record of their own.
