Antenna diodes at the SRAM inputs (commit 1ea7fbe)
===================================================

The sign-off's antenna check runs check_antennas on the routed wires, which does not see the metal
and gates inside the macros. ``make antenna-gds`` (``scripts/antenna_gds.sh``) runs the kit's antenna
deck on the final GDS, macros included, with each layer's metal counted against the gates unless a
diffusion joins the net through that layer or one below. The sign-off command's notes on closing give
that deck's figures an allowance: a cumulative ratio up to 220, against the rule's 200, may stand.

Cause
-----

We built commit b465b32 (the flow of the release run of 9af053c) from an empty folder, at six
threads. Its stage databases through the clock tree have the same netlist and DEF digests as the
build of 1ea7fbe at eight threads, and its last ECO read the same figures round by round as the
release run of 9af053c. Its GDS fails the check on one net and has five more within the allowance,
all on gates inside the SRAMs:

.. code-block:: text

   antenna-gds: the deck ran in 818 s at 4 threads on .../6_final.gds
   antenna-gds: 56 markers on 12 gates (worst metal ratio 250.1 against 200); 10 stand within 220, 2 fail,
     and 0 markers of other rules fail
   marker (908.605, 1034.818) 250.1 Ant.b_Metal4 fails: u_state_bank.u_b0.u_macro (RM_IHPSG13_2P_1024x32_c2_bm_bist)
   marker (140.387, 333.475) 208.3 Ant.b_Metal3 stands: u_byte_feeder.u_fifo.u_macro (RM_IHPSG13_2P_256x32_c2_bm_bist)
   marker (135.940, 382.945) 206.3 Ant.b_Metal4 stands: u_byte_feeder.u_fifo.u_macro (RM_IHPSG13_2P_256x32_c2_bm_bist)
   marker (242.310, 1220.457) 205.1 Ant.b_Metal4 stands: u_row_store.u_line0.u_macro (RM_IHPSG13_1P_512x32_c2_bm_bist)
   marker (367.382, 457.160) 202.9 Ant.b_Metal4 stands: u_row_store.u_line2.u_macro (RM_IHPSG13_1P_512x32_c2_bm_bist)
   marker (242.310, 1217.822) 202.6 Ant.b_Metal4 stands: u_row_store.u_line0.u_macro (RM_IHPSG13_1P_512x32_c2_bm_bist)

Each gate appears twice, as two gate shapes. The failing one lies under ``b0``'s ``B_ADDR`` pins
(``B_ADDR[7]`` on ``net31307`` among them). An SRAM's own wire behind an input takes up to 82 of the
200 by its LEF (ANTENNAMAXAREACAR), and where the router joins the top wire to its driver only through
Metal5, the Metal2 to Metal4 pieces on the pin's side count against the macro's gate alone. This run is
also the bad input on which the check was seen to fail.

Fix
---

After the repairs at global routing, ``flow/macro_diodes.tcl`` puts a diode on the free row site
nearest each macro input, within 30 um, and holds it there (LOCKED) while the rest is legalized.
Each round of the last ECO gives a diode to any macro input net that a repair split off. The
sign-off leaves antenna diodes out of a pin's fanout and the timer counts them, so the last ECO
judges and repairs fanout with the diodes off their nets and puts each back on the net of its nearest
pin. The gates that an SRAM output drives get no diode, since the macro's driver joins its Metal2 pin
below any wire of the top.

.. code-block:: text

   [INFO FLW-0934] macro diodes: 2040 macro inputs, 1738 diodes added (1 with no free site in reach),
     the others' diodes within 29.3 um
   [WARNING FLW-0935] 1 macro inputs have no diode within 30 um
   worst slack max -0.408
   tns max -13.615

Tried and left out
------------------

- Diodes at the same step without holding them. Legalization moved them out of reach where pins
  crowd: after three passes on the tree's database, 615 of 2,566 pins had no diode within 30 um.
- Diodes also beside each gate that an SRAM output drives, with the fanout counted with diodes
  (first build of this change). Setup at the end of global routing went from -0.245 ns to -0.374 ns.
  The last ECO read 21 fanout misses in round 1, nets into eight mask pins at fanout 16, and in round
  2 four buffers from the repair of those were at fanout 9 with their new diodes, so the rounds would
  not have ended. The build was stopped in round 3.
- Diodes placed at the floorplan, FIRM, ahead of the standard cells. The clock-tree step stopped with
  signal 11 after ODB-0047 (``instance macro_diode_255 has no output pin``) on a diode on a macro's
  clock net. Without the clock pins, placement read -0.168 ns, and global routing -0.592 ns after its
  first repair and -0.838 ns at the end of the stage, against -0.260 and -0.245 ns without diodes.

Two changes to the last ECO followed from the diodes. Taking the diodes off their nets while fanout
was judged and repaired (1ea7fbe) cleared the wires of every net they were on, and each round routed
about 1,480 nets again where the build of b465b32 routed 1,175, 34, 5 and 4. In its place the repair
holds the 20 nets that are over the limit only with their diodes (0a5e631). And an o21ai_1 driving a
flop 260 um away stayed at 2.54 ns against its 2.51 ns slew limit through rounds 3 to 5, since the
rounds' design-rule repair has no wire estimate, so such nets now get a buffer beside the driver
(ea4c71b).

Results
-------

The build of ea4c71b: the stages through the clock tree from the first make run in this build folder
(their files are those of b465b32), global routing and the route from 1ea7fbe's files, and the last
ECO and final stage from ea4c71b's, all at eight threads. Each stage's inputs are those of ea4c71b.
Global routing took 627 s, the route 1,876 s, the last ECO 1,593 s and the final stage 131 s.

.. code-block:: text

   [INFO FLW-0970] round 1: 1 late clock leaves, 40 slew and capacitance misses, 0 fanout misses,
     29 setup misses, 0 antenna pins, worst hold slack -0.190 ns
   [INFO FLW-0980] eco_rule_15 on _051560_, -max_slew 2.51 2.55 -0.04 (VIOLATED) at
     u_byte_feeder.feeder_test_result[28]$_DFF_PN0_/D
   [INFO FLW-0970] round 2: 0 late clock leaves, 4 slew and capacitance misses, 0 fanout misses,
     0 setup misses, 6 antenna pins, worst hold slack 0.026 ns
   [INFO FLW-0970] round 3: ... 0 antenna pins, worst hold slack 0.030 ns
   [INFO FLW-0970] round 4: ... 1 antenna pins, worst hold slack 0.028 ns
   [INFO FLW-0970] nothing left to repair after 4 rounds

   SIGNOFF PASS upwell_grd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   antenna-gds: the deck ran in 655 s at 4 threads on .../6_final.gds
   antenna-gds: 0 markers on 0 gates (worst metal ratio 0.0 against 200); 0 stand within 220, 0 fail,
     and 0 markers of other rules fail

.. list-table::
   :header-rows: 1

   * - Figure
     - Build of b465b32 (release run of 9af053c for sign-off)
     - Build of ea4c71b
   * - ``make antenna-gds``
     - FAIL: 250.1 on one net, five more from 202.6 to 208.3
     - PASS, no marker
   * - Diodes (macro inputs, antenna repair, spare)
     - 0, 272, 62
     - 1,738, 121, 62
   * - Setup at the end of global routing (flow's view)
     - -0.245 ns before the antenna repair
     - -0.408 ns
   * - Last ECO, round 1 (flow's view)
     - -0.257 ns setup, -0.137 ns hold
     - -0.378 ns, -0.190 ns
   * - Setup, sign-off
     - +0.053 ns
     - +0.059 ns (``line2``'s ``A_DOUT[20]`` to ``u_row_store.above_two[20]``)
   * - Hold, sign-off
     - +0.036 ns
     - +0.032 ns (``bist_mask[8]`` to ``u_bist.test_mask[8]``)
   * - clk_core skew, slow (``make clock-report``)
     - 0.364 ns
     - 0.409 ns
   * - IR drop, power
     - 0.171%, 61.4 mW
     - 0.164%, 61.4 mW
   * - Utilization (``make utilization``)
     - 51.1%
     - 51.0%, 800,290 um2 without fill, decap, taps and diodes

Every own check passed (``make own-checks``: reset-x, scan-shift, clock-report, check-pins,
port-timing, utilization, check-spares and antenna-gds), and so did ``make spares-tests``. The
sign-off wrote its figures to ``runs/signoff.csv``.

The diodes' places on the final database (``5_4_eco_macro_diodes.txt``): 1,173 macro inputs have one
within 15 um, 831 within 30 um, 33 within 60 um and 3 within 75.2 um. At the end of global routing
only one input had none within 30 um, so the route stage's legalization moved the rest. The check of
the GDS passes with them where they are.

Not run
-------

The narrow outline was not built with the diodes, and no second build of ea4c71b was made to compare.
``make row-time`` and the hand-off views were not run on this build. ``flow/macro_diodes.tcl`` keeps
two procedures that nothing calls any more (``upwell_detach_diodes``, ``upwell_attach_diodes``), so
that the global-route stage of this build rebuilds from the same file.
