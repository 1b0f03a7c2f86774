Wire parasitics fitted to the sign-off extraction (commit 7a48069)
==================================================================

The route of commit 5e28e47 missed setup by 2.73 ns at sign-off, while the flow's own estimate after
global routing had shown -0.48 ns and its repair had stopped there. We loaded that run's
``5_1_grt.odb`` once with the platform's wire parasitics and once with figures fitted to the sign-off
extraction of the same run, estimated from the global routes in both, and compared them with the
sign-off figure (slow corner, function mode, propagated clocks).

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Worst setup slack
     - TNS
     - Worst endpoint
   * - Platform figures, global-route estimate
     - -0.49 ns
     - -52.3 ns
     - ``u_row_store.assembly[27]``
   * - Fitted figures, global-route estimate
     - -2.83 ns
     - -1,340.9 ns
     - ``u_state_bank.u_a0.u_macro/A_DIN[17]``
   * - Sign-off extraction of the routed design
     - -2.73 ns
     - not compared
     - ``u_state_bank.u_a0.u_macro/A_DIN[17]``

``scripts/fit_layer_rc.py`` fits the figures by least squares over the 53,943 signal nets of the
routed DEF against the sign-off's nominal extraction, and writes ``flow/layer_rc.tcl``. The nominal
fit against the platform's figures:

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform (fF/um)
     - Fitted (fF/um)
     - Signal wire on the layer
   * - Metal2
     - 0.169
     - 0.139
     - 616 mm
   * - Metal3
     - 0.183
     - 0.187
     - 1,050 mm
   * - Metal4
     - 0.166
     - 0.166
     - 801 mm
   * - Metal5
     - 0.086
     - 0.199
     - 1,018 mm

Resistance came out at 0.44 ohm/um on Metal2 to Metal5 and 20 ohm a via, against 0.6 to 2.5 ohm/um
and 2 ohm a via in the platform's figures. The slow and fast corners scale capacitance by 1.12 and
0.88 as sign-off does. Metal5 carries 29% of the signal wire at less than half its real capacitance
in the platform's figures, which is most of the gap.

With the fitted figures the netlist of commit 24e0023 gave the following on the floorplan of commit
7683119 (``make flow-place-report`` and ``make flow-grt`` in a clean worktree of commit 7a48069):

::

   worst slack max -1.391       (placement, was -0.868 with the platform's figures)
   tns max -253.051
   final | ... | -0.773 | ... | u_state_bank.u_b0.u_macro/A_ADDR[0]      (after the tree)
       0* | ... | -3.394 | ... | u_row_store.assembly\[17\]$_DFF_PN0_/D  (global route, before repair)
    final | ... | -1.144 | ... | u_row_store.assembly\[17\]$_DFF_PN0_/D  (global route, after 300 moves)

The estimate now agrees with sign-off, and the figures the RTL has to meet at placement are lower.
The worst paths at global routing run from the MQ core's ``lane_bits`` through both decisions into the
row store's ``assembly`` register and the MQ core's ``code_high``, ``code_window`` and ``carry_mark``,
about 60 cells with 0.2 ns of clock skew against them.

Route and the first ECO on it
-----------------------------

The same run was taken through detailed routing (``make flow-route``, 56 minutes at six threads, of
which the five antenna rounds after the route took about 20). The extraction of the routed design
read better than the global-route estimate, as expected from the estimate's longer wires:

::

   == routed, extracted
   worst slack max -0.823
   worst slack min -0.163
   tns max -106.330

A first ECO was run on that route in the router's session (``flow/eco.tcl`` as of this record, with
repair of slew, capacitance, setup and hold). Its repair believed -0.501 ns of setup and +0.021 ns
of hold, but extracted again after the new route it read:

::

   == after the ECO, extracted
   worst slack max -1.238
   worst slack min -0.011
   tns max -153.221

The new worst path, into ``u_state_bank.g_macro[0].sweep_address[6]``, runs through a fanout buffer
that the ECO's design repair had put on ``u_context.row_running`` (``fanout37187``, 1.29 ns once
routed). The repair sees new nets without wire load until they are routed (EST-0027), so commit
b264213 keeps only the hold repair in the ECO and moves the margins for slew and capacitance to the
repair after global routing. Hold went from -0.163 to -0.011 ns, and the repair reached +0.021 ns by
its own estimate.

Two earlier forms of the ECO, which read the routed database in a session of their own, never
routed: the router stopped with DRT-1010 (a wire that is not orthogonal) on the stubs of 34 nets at
macro pins and ports, and with the wires of every such net cleared it reported 619,784 violations
after its first pass. The ECO therefore runs as a hook at the end of detailed routing.
