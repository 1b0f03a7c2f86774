Clock tree trial on the placement of commit 808f1f4
===================================================

We built the clock trees on the placed database of commit 808f1f4 with the flow's first tree settings
(stock tree builder, clusters of 8, a buffer every 100 um) and the post-tree hook that reads the
constraints again and repairs timing. The repair was stopped by hand after about 1,350 iterations,
because the worst slack stayed at -6.673 ns on ``s_axil_awready`` while only the total moved:

::

       Iter | Removed | Resized | Inserted | Cloned |  Pin |   Area |    WNS |      TNS | Viol | Worst
        ...
      1352+ |       6 |     282 |       98 |      0 |   67 |  +0.1% | -6.673 |   -822.6 |  942 | s_axil_awready

The same tree, rebuilt in a session of its own and reported without repair, showed the cause. The
path starts at ``scan_mode``, an input with a clk_core budget, and runs through the register domain's
reset bypass to the AXI4-Lite ready outputs, whose budget on the 20 ns clk_reg leaves 2 ns:

::

   Startpoint: scan_mode (input port clocked by clk_core)
   Endpoint: s_axil_awready (output port clocked by clk_reg)
                            17.54 ^ input external delay
                            19.27 ^ s_axil_awready (out)
                            12.43   data required time
                            -6.84   slack (VIOLATED)

``scan_mode`` is static in both modes and only selects the synchronizers' bypass. Sign-off's function
mode holds it at 0 and its shift mode at 1, but the flow's constraints left it free together with
``scan_en``. The flow now holds ``scan_mode`` at 0 by case analysis and leaves ``scan_en`` free for the
hold repair of the shift paths. With this fixed, the worst path is again the state bank's sweep
bookkeeping (-6.34 ns to ``g_macro[1].sweep_touched[3]``).

The same report gave the tree's shape. A clk_core leaf sat 2.54 ns after the clock edge at the slow
corner, behind 20 buffers of which 13 were single-fanout repeaters of 0.12 to 0.13 ns each along the
trunks. At the platform's clock wire resistance and capacitance, 100 um of wire between two of them
costs about 10 ps, so the repeaters, not the wire, set the delay. clk_reg's leaves arrived at 1.73 ns
after nine delay buffers that the builder added to balance it. 2.54 ns leaves little of the 2.7 ns
cap for routing, so the next tree puts a buffer every 200 um and starts each clock from a root
buffer at the south end of its entry gap (clk_core between ``b0`` and ``b1``, clk_reg between
``line0`` and ``b0``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial tree
   * - Worst setup slack after the tree, before repair
     - -6.84 ns (false path from ``scan_mode``), -6.34 ns without it
   * - clk_core leaf arrival, slow corner, placement parasitics
     - 2.54 ns, 20 buffers
   * - clk_reg leaf arrival
     - 1.73 ns, 13 buffers
   * - Clock gates and their nets
     - 5 on clk_core (32 to 36 sinks), 2 on clk_reg (50 and 17)

Not run: hold repair, routing, and any check of the tree at the fast corner.
