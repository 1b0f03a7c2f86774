Route of the freeze outline with the two-round ECO (commit 0f9092d)
==================================================================

The flow of commit 0f9092d (the arrangement of ``runs/floorplan_cfa48e2.rst`` and the ECO of
``runs/eco_7800d61.rst``) was built from its global route at eight threads, in a build folder of its
own, and signed off with ``signoff run signoff/upwell_grd.toml -j 6 --record`` and ``make
own-checks``. The same global route had been routed before with the ECO of commit cfa48e2, which
stopped in its drive pass with ``invalid command name "NULL"``: it looked a register up by its timing
name, which lacks the escapes of the layout name, and this route has such a register on a path near a
miss. Commit fc23dab had fixed that lookup.

The ECO
-------

Detailed routing ended with no violation after 1,408 s, and the antenna loop added 43 diodes. The ECO
then ran in two rounds. Sizing and the slew repair were routed and extracted before the drive buffers
(85) and the hold repair (216 buffers) were judged, and the second round was routed again. The count
of nets to route again now reads what the router routes: 336 in the first round and 5,569 in the
second, of which 2,617 were unchanged nets whose wires the hold repair's undone trials had cleared.
The route stage took 4,210 s, against 2,037 s with the one-round ECO of commit 8136624.

Figures in the flow's own view (func, slow corner, flow SDC, extracted):

.. list-table::
   :header-rows: 1

   * - Step
     - Worst setup (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Pair loop (ns)
   * - Routed, before the ECO
     - -0.547
     - -16.863
     - -0.423
     - +0.054
   * - Sized, routed and extracted
     - -0.403
     - -0.837
     - -0.424
     - +0.054
   * - After the ECO
     - -0.403
     - -0.802
     - +0.027
     - +0.064

The worst setup path of the flow's view is a register-port path timed against the neighbours'
deeper trees, which the flow's SDC adds to the budgets (sign-off's budgets leave it +0.663 ns in
``make port-timing``).

Sign-off
--------

``SIGNOFF FAIL``: 27 groups passed, and two failed.

- electrical: ``fanout37284/X``, a fanout buffer that the ECO's design repair inserted at 290 fF in its
  own view, drove 303.8 fF once routed, against 300 fF. Commit 3f3e668 gives that repair the 20%
  margin of the repair after global routing.
- clocks: 18 clock pins of ``fifo``'s read-back registers (``feeder_test_result``) read up to 295 ps
  of slew at the typical corner, against 150 ps. Their net runs from a buffer west of ``line2`` to
  registers east of it, round the macro. The tree hook of commit 02f98c1 gives such registers a
  buffer of their own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route of commit 8136624
     - This route
   * - Setup slack, worst (func, slow)
     - +0.024 ns, ``candidate_lane_inverted[1]`` to ``code_high[5]``
     - +0.001 ns, ``template_two`` to ``sweep_address[7]``
   * - Pair loop, worst
     - +0.024 ns
     - +0.064 ns, ``loop_state_first_inverted[1]`` to ``code_high[4]``
   * - Macro read, worst
     - not read
     - +0.068 ns, ``a1`` to ``bank_a_word[23]``
   * - Hold slack, worst (fast)
     - +0.016 ns
     - +0.015 ns, ``bist_mask[7]`` to ``u_bist.test_mask[7]``
   * - Die
     - 3,157,450 um2
     - 3,014,916 um2 (the goal is 3,015,000 at most)
   * - Standard cells without fill
     - 782,964 um2
     - 788,810 um2
   * - Power (workload, typical)
     - 60.2 mW
     - 60.2 mW
   * - IR drop, worst rail
     - 0.09%
     - 0.18% (2.16 mV)
   * - Wire
     - 3.73 m
     - 3.85 m

The hold figure is that of an input port. The flow repairs hold at the ports against the neighbours'
deeper trees, where the data arrive later, so the ECO's 0.05 ns margin does not reach sign-off's
budgets there.

The own checks: reset-x, scan-shift, check-pins and port-timing passed. clock-report failed: clk_core
spans 1.456 to 2.096 ns at the slow corner, a skew of 0.641 ns against 0.6 ns, and its latest
register (``u_byte_feeder.slot_byte[26]``) is one of the 70 behind a macro.

Not run on this route: the narrow outline's sign-off from its netlist, and the hand-off views.
