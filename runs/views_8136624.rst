Hand-off views of the route of commit 8136624
=============================================

We built the hand-off views from a copy of the routed results of commit 8136624 with the checkout of
commit 351525a (``make views VIEWS_RESULTS=<copy>/flow/results/ihp-sg13g2/upwell_grd/base``). From an
empty output folder the target took 131 s with three processes at a time, and its check passed:

.. code-block:: text

   lef: 309 signal pins and 17 buses compared with the netlist
   liberty_fast: 309 signal pins and 17 buses compared with the netlist
   liberty_fast: supply pins VDD power, VSS ground
   check_views: PASS

The check was seen to fail on two bad copies of these views, one with ``m_axis_tvalid`` renamed in the
fast model and one with the ``irq`` pin taken out of the LEF:

.. code-block:: text

   FAIL: liberty_fast: 1 pins of the netlist missing or different: m_axis_tvalid output
   FAIL: liberty_fast: 1 pins not in the netlist: m_axis_tvalud output
   FAIL: lef: 1 pins of the netlist missing or different: irq output

Two faults of the first builds were fixed on the way. ``write_timing_model`` gave ``VDD`` and ``VSS``
as plain inputs (``pin("VDD") { direction : input; capacitance : 0.0000; }``), which a netlist without
supplies can't match, so they are now rewritten as ``pg_pin`` groups. The netlist without supplies
left out the 231 antenna diodes, as the flow's ``6_final.v`` does, and a flat read with the SPEF then
warned on every diode pin (``Warning 1648: ... instance ANTENNA_197:A not found``). Both netlists now
keep the diodes and leave out only fill and decap cells. Their cell counts equal those of the netlists
that sign-off exported from the same database.

Models against the block
------------------------

The integration notes give the models' port figures beside the block's. The models ask less setup
and hold at the inputs than the block does, and give outputs later. Two trial sessions, outside
``make views``, looked at the cause at the slow corner.

.. list-table::
   :header-rows: 1

   * - Session
     - Setup at ``s_axis_tvalid``
     - Latest output at ``s_axis_tready``
   * - Block, 5% derates
     - 1.826 ns
     - 4.488 ns
   * - Model, 5% derates
     - 1.612 ns
     - 4.594 ns
   * - Block and model written without derates
     - 1.612 ns and 1.612 ns
     - 4.274 ns and 4.375 ns
   * - Model with its output pin capacitances set to zero
     - 1.612 ns
     - 4.542 ns

The writer leaves the derates out of the input figures, and the reader counts each output pin's
capacitance (0.0108 pF at ``s_axis_tready``) as load again, which is about half of the output
difference. The rest of it was not traced.

Not done
--------

- The narrow outline is not routed, so its views are not built.
- The SDC files were read back only in function mode at the slow corner (sta, netlist and slow SPEF).
  That session read a worst setup slack of -0.26 ns (``u_state_bank.bank_a_word[2]`` to
  ``u_mq_core.code_high[5]``), where sign-off on the same database read +0.024 ns on another path to
  the same endpoint. The same figure came from openroad on the database, with the committed
  ``constraints/func.sdc``, and with the prima delay calculator. Sign-off's effective SDC differs from
  ours only in the number of digits, and its slow SPEF equals ours but for the date line. The
  cause was not found, so the block figures in the integration notes come from sessions that read the
  block 0.28 ns worse inside than sign-off does.
- The abstract was not placed in a chip, and no top was timed with the models.
