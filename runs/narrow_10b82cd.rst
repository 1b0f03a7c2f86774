Narrow outline, flow of commit 10b82cd, and the trials before it
================================================================

The narrow outline from the freeze outline's final netlist of the build of c09bc06 from an empty folder
(``runs/route_c09bc06.rst``). Netlist, floorplan and placement are those of the route of b5fca7e
(their inputs are unchanged). This record covers the trials of the tree and of the global route's
repairs that led to commit 10b82cd, its route and last ECO, and a sign-off of it that was cut short.

Freeze outline at commit 6d2602b
--------------------------------

Commit 6d2602b changed the last ECO's clock-leaf move (``flow/eco_final_steps.tcl``, an input of the
freeze outline's ECO stage). ``make flow-final`` reran the freeze outline's last ECO and final stages
on the route of c09bc06 (a copy of that build, eight threads): the same eight leaves moved, as in that
build, and ``6_final.odb``, ``6_final.v`` and ``6_final.def`` came out equal byte for byte to those of
c09bc06 (SHA-256 of the database ``f0dc7564c029...`` for both). The freeze outline's sign-off of
c09bc06 therefore stands for the flow of 6d2602b.

The narrow outline's changes to ``flow/cts.tcl`` in 10b82cd act only where ``UPWELL_CTS_FAR_REGISTER``
is set (``flow/narrow_cts.mk``). A rebuild of the freeze outline from its tree stage with them gave a
tree database equal byte for byte to the signed-off one (``4_cts.odb``), and a global route database
that differs in its bytes but not in its figures (-0.316 ns after repair, -0.619 ns after legalizing,
4,964,731 um of wire, as in c09bc06's build). That rebuild was stopped in its route to free the cores
for the narrow outline, so the freeze outline has not been routed with the tree stage of 10b82cd.

Tree
----

The route of b5fca7e read one clock pin at 181 ps of slew at the typical corner
(``u_packer.m_axis_tdata[1]``). The tree builder had put that register, which also ends scan chain 2
at the north pins and so stands 1.4 mm west of the other output registers, on a leaf with three
registers at the east edge, 1,125 um from the leaf's buffer. On the narrow outline ``flow/cts.tcl``
now moves a register more than 500 um from its leaf's driver onto the nearest leaf of the same start
of the tree with room; four packer registers move:

.. code-block:: text

   [INFO FLW-0986] u_packer.m_axis_tdata\[1\]$_DFF_PN0_ moved from clknet_3_6_0_u_packer.output_clock (driver 1125 um away) to clknet_3_2_0_u_packer.output_clock (163 um away)
   [INFO FLW-0987] 4 registers far from their leaf's driver moved to a nearer leaf

The same route's last ECO found 18 leaves 0.6 ns later than the median leaf, 14 of them in the pocket
between ``fifo``, ``line2`` and ``a0``: the builder left the level-5 buffer and three level-7 buffers
of ``clk_core``'s register tree stacked at (571, 480) um in the channel east of ``line2``, 450 to 770 um
from their leaf buffers, and several leaf buffers on the bottom row, up to 190 um from their
registers. Moving tree buffers by the sum of the distances to their loads, in place of the farthest
load, moved 222 of 782 buffers (91.8 mm shorter in all), or 95 when limited to buffers whose farthest
load is over 250 um away. Global routing read worse with either:

.. list-table::
   :header-rows: 1

   * - Trial (global route, narrow)
     - After the repair
     - After legalizing
     - After a second repair and legalizing
   * - Tree of b5fca7e, cells off the rows to their pins' centre (route of b5fca7e)
     - -0.372
     - -0.662
     - (no second repair)
   * - Sum cost for every buffer, pins' centre
     - -0.776
     - -1.297
     - (no second repair)
   * - Sum cost over 250 um, pins' centre
     - -0.438
     - -5.127
     - (no second repair)
   * - Sum cost over 250 um, least wire to each pin
     - -0.438
     - -1.010
     - -0.637 (TNS -69.6)
   * - Tree of b5fca7e, least wire to each pin
     - -0.372
     - -1.658
     - -0.479 (TNS -49.7)
   * - Far registers moved (10b82cd), least wire to each pin
     - -0.451
     - -1.721
     - -0.566 (TNS -51.6)

Figures are the flow's worst setup slack in ns, in the view of ``constraints/flow.sdc``. The sum cost
was left out (``flow/narrow_cts.mk``); the last ECO moves the late leaves instead.

Global route
------------

Legalizing after the repair cost 0.3 to 1.3 ns in every trial above. ``flow/legalize_narrow.tcl``
first moved cells off the rows to the centre of their connections; that sent a wire repeater 1,053.5 um
(``wire37294``, from the south edge by ``fifo`` to ``a0``'s north edge) and setup to -5.127 ns. In
10b82cd it takes the row point with the least wire to the cell's pins, nearest the cell's place
among equals, and logs each move over 100 um (FLW-0989). ``flow/global_route_repair_narrow.tcl`` then
repairs setup a second time from legal places, ahead of the antenna repair; run after the antenna
repair it stopped with EST-0104 (inconsistent parasitics state). On 10b82cd:

.. code-block:: text

   first repair                      worst slack max -0.451   tns max -40.067
   [INFO FLW-0982] 59 cells off the rows moved to the row point with the least wire, 9051.3 um in all, 800.2 um at most
   after legalizing                  worst slack max -1.721   tns max -118.540
   second repair (-max_iterations 300)                      -0.546
   after legalizing again            worst slack max -0.566   tns max -51.570

Route and last ECO
------------------

The route stage (seven threads) took 2,166 s and ended with no violation. The last ECO (1,695 s, three
rounds) allowed its setup repair to buffer; it inserted none, since new nets have no parasitics in
that session (EST-0027), and only resized (67, 19 and 4 cells). Four of the 18 late leaves were leaf
buffers of the feeder's gated clock; the move of 6d2602b left them where they were (FLW-0973, no
on-time net of the same start within 300 um), where the route of b5fca7e had moved them onto the
ungated tree.

.. code-block:: text

   round 1: 18 late clock leaves, 85 slew and capacitance misses, worst hold slack -0.256 ns
   round 2, routed, extracted   setup -0.546  hold +0.010  TNS -3.663
   round 3, routed, extracted   setup -0.529  hold +0.030  TNS -3.261
   last                         setup -0.529  hold +0.052  TNS -4.161
   after the last round: 4 late clock leaves, 6 slew and capacitance misses, 0 antenna pins

The worst clk_core path after round 2 was -0.246 ns (``u_mq_core.lane_bits[0]`` to
``u_mq_core.code_high[10]``); the -0.529 ns is ``s_axil_awready`` against the flow's output budget.

Sign-off, cut short
-------------------

``signoff run signoff/upwell_grd_narrow.toml -j 8 --record`` on the final database, with the pending
rows of b5fca7e in place. It was ended by mistake after its coverage group (about 15 minutes in),
together with a trial of the last ECO that had been started in the same command and so shared its
process group; drc, lvs, ir, rtl, gatesim and mutants never ran. What it had judged:

.. code-block:: text

   slack        setup/func/slow_1p08V_125C: -0.37678 ns, u_mq_core.lane_bits[0]$_DFF_PN0_/Q to
                u_mq_core.code_high[6]$_DFFE_PN0P_/D; 16 of 9105 endpoints miss, by 3.103 ns in all
   electrical   slew/func/slow: wire37459/A 3.211 ns, _139414_/Y 3.194 ns (at most 2.507)
                capacitance/func/slow: line1 A_DOUT[6] 79.59 fF (at most 64), place34458/X 310 fF (at most 300)
   frozen, equiv, clocks: each fails only on its pending row, which nothing fails under any more
   PASS  lock, design, size, structure, antenna, crossings, grid, placement, parasitics, corners,
         bench, constrained, exceptions, sdc, routing, macros, power, coverage

So the 16 test result registers of b5fca7e are no longer changed (frozen and equiv pass), and no clock
pin is over its slew limit. ``wire37459`` is a repeater that legalization had moved 299 um toward its
loads, which left its nand3_1 driver a long wire; ``line1``'s ``A_DOUT[6]`` buffer went the same way.
Its ``--record`` wrote nothing, since it never ended.

Next flow
---------

Commit 6ec1556 counts each net of a cell off the rows once, at the median of its other pins, so that
a buffer stays between its driver and its loads, and adds useful skew to the narrow outline's last ECO
(``flow/eco_skew_narrow.tcl``). Tried on this route's last extraction in a session of its own, the
skew step took ``u_mq_core.lane_bits[0]``'s clock from the net above its leaf (0.141 ns earlier) and
clocked 14 capture registers 0.07 to 0.29 ns later; the flow view's setup TNS went from -3.01 to
-1.13 ns and hold stayed +0.052 ns.
