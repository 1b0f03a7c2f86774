Placement after the first pair-loop restructuring (commit 95ffa3a)
==================================================================

Commit 95ffa3a moved the code-window shifts and carry copies of the MQ core to the start of the cycle
and registered the state bank's forwarding selects a cycle earlier. Unplaced, without scan flops, the
three loop modules went from -4.3 ns to -0.66 ns. The same ``make flow-place`` and
``make flow-place-report`` as in ``place_5937e40`` ran on this commit (synthesis 96 s, floorplan 14 s,
placement 321 s), and every check of ``make flow-place`` passed.

::

   worst slack max -6.551
   worst slack min -0.636
   tns max -2662.744
   == cells: 65056 standard cells (18907 buffers, 3475 scan flops), 776812 um2
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

.. list-table::
   :header-rows: 1

   * - Path
     - ``place_5937e40``
     - ``place_95ffa3a``
   * - Worst setup slack
     - -4.516 (MQ code window)
     - -6.551 (state bank sweep bookkeeping, ``g_macro[1].sweep_touched``)
   * - Pair loop, bank output register to the MQ core
     - -3.700
     - -3.861
   * - Loop from the MQ core's own registers
     - not reported
     - -4.324 (``lane_bits[0]`` to ``carry_mark[18]``)
   * - From a state macro's output
     - -2.290 (to ``bank_a_word``)
     - -2.200 (to ``bank_test_result``)
   * - Synthesized cells without ABC buffers and macros
     - 44,811
     - 45,667

The gain seen on the unplaced modules did not survive placement. The loop's paths lose about 3.5 ns to
wire and buffering across the 620 um channel, since its selects fan out to about 130 bits, and the
state bank's sweep bookkeeping now has the worst path, from ``band_template`` through the word compare
to ``sweep_touched``. That path has no reason to sit in one cycle and should be registered. The test
result register after the macro output also carries a select that belongs in the next cycle. The
global placer stopped short of its congestion target, so the channel is crowded before any tree or
repair.

Fixes for the next run, each justified by these paths: register the sweep's word compare, take the
test-result select after a plain register, duplicate the outcome selects so each drives a local group
of bits, and place the bank output registers and the MQ core as one group in the middle of the channel.

.. image:: img/place_95ffa3a.png
   :width: 600

Not run: clock tree, global and detailed routing, sign-off beyond ``--early``.
