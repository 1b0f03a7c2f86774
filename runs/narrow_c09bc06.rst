Narrow outline from the final netlist of commit c09bc06
====================================================

``make narrow-final`` at commit c09bc06 started the narrow outline from the freeze outline's final
netlist of the route of c09bc06 (``runs/route_c09bc06.rst``): its scan chains as stitched, its tree and
repair buffers stripped, then floorplan, placement and tree on the narrow core.

Global route
------------

With the freeze outline's hook, the antenna repair after global routing stopped this outline with
GRT-0232 on the netlist of 0f9092d. Allowed to end over capacity (``repair_antennas ...
-allow_congestion``), a full global route of the result had 10 gcells over by one track, each of no
capacity. ``flow/global_route_repair_narrow.tcl`` gives the narrow outline that allowance alone, and
the global route of c09bc06's netlist then passed at eight threads (1,000 s):

.. code-block:: text

   worst slack max -0.486     after the repair with global-route parasitics
   max displacement 384.5 u   legalizing the repair's cells
   worst slack max -3.375     after legalizing and the incremental global route
   GRT-0015 Inserted 216 diodes, then 18

Read again from the stage's database with global-route parasitics (-2.954 ns), the worst path is the
core reset's distribution: ``_138722_`` (inv_1) at (309.6, 1107.5) um drives about 460 um of wire to
a buf_16 and reads 4.1 ns.

Route
-----

The first route was stopped by hand at -3.375 ns. A second, at seven threads, stopped in the router's
ECO: its design-rule repair had put wire repeaters on macros, and detailed placement found no site for
two of them (``DPL-0036``, ``wire38345`` and ``wire38356``). The router's own extraction before the ECO
read setup -2.201 ns and hold -0.213 ns.

Where legalization moves cells
------------------------------

The narrow global-route hook was run again to just before its legalization, and the legalization was
run on that database in a session of its own. 104 cells moved over 20 um. The largest moves were all
repair repeaters (``wire*``, mostly buf_8) on the macros or in the west pin strip, where there are no
rows: ``wire38023`` from (949.4, 7.6) on ``a0`` to (565.0, 7.6), 384.5 um, and 13 more of 104 to
181 um. 11 of the 104 started on a macro. In that session's database the worst slack went from
-0.486 to -0.668 ns through legalization and the incremental global route, not to -3.375 ns, so the
-3.375 ns above comes from the router's state in the flow's own session as much as from the moves.

A trial hook, not committed, moved every cell whose centre lay on no row, or in a hard blockage, to
the nearest row point to the centre of the pins it connects to, before each legalization. On a copy of
the same tree at seven threads it moved 59 cells (17,161 um in all), and legalization's largest move
fell from 384.5 to 58.6 um. The incremental global route after it then stopped with GRT-0232, so the
trial was dropped.

Not done: the narrow route, its sign-off, own checks and views.
