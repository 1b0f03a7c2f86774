Routing of the restructured netlist (commits 7683119 to b92b25b)
================================================================

The netlist of commit 24e0023 with the test bus pins of commit 7683119 ran through ``make flow-final``
in a clean worktree. Placement, tree and global routing were as follows (slow corner, function mode).

::

   flow: place took 229 s
   flow: cts took 569 s
       final |  ... |   -0.516 |  ...  | u_row_store.assembly\[1\]$_DFF_PN0_/D      (setup after the tree)
       final |  ... |    0.050 |  ...  | u_state_bank.u_a1.u_macro/A_DIN[19]         (hold after the tree)
   Total          1315842        493713           37.52%             0 /  0 /  0  (global route)

Global routing converged with no overflow. Its timing repair then took setup from -0.627 to -0.465 ns,
but the hold repair that follows inserted one buffer and legalized the design again at every
iteration for more than 100 iterations while the worst hold slack stayed at -0.012 ns on
``u_state_bank.u_a0.u_macro/A_DIN[31]``. It has no bound of its own, so it was stopped, and commit
8e85e08 leaves timing repair out of global routing.

Detailed routing of 8e85e08 then reached no violations in four iterations (17,679, 4,710, 4,568, 118,
0) in 23 minutes at six threads. The antenna repair after it failed to legalize its diodes:

::

   [INFO DPL-0035]  ANTENNA_296
   [ERROR DPL-0036] Detailed placement failed.

The filler had been placed before detailed routing, as the kit's notes recommend for a clean route,
and had taken every free site. Commit b92b25b places it after the antenna repair.

Commit b92b25b reached the GDS. Detailed routing took 34 minutes at six threads and ended with no
violations, and the antenna repair after it cleared 25 violations in two rounds. The whole sign-off
then ran on the result (``signoff run signoff/upwell_grd.toml -j 10 --record``), which ended with
``SIGNOFF FAIL``, 25 checks passed and 4 failed, and wrote its figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Group
     - Result on commit b92b25b
   * - design, bench, coverage, mutants, gatesim
     - pass (12 runs, row_cycles 8,502; lines 99.7%, branches 99.6%; mutants 93% and 95%)
   * - size, equiv, rtl
     - pass (one compare point of 13,381 rests on 20,000 random cycles)
   * - structure
     - fail: 13 constant outputs and 22 unread inputs of the register port, which the interface
       specifies and which were not yet listed
   * - crossings
     - fail: 416 paths between clk_core and clk_reg, which keep a fixed phase but were not yet
       declared related
   * - placement, macros, grid, routing, antenna, parasitics, corners
     - pass
   * - power, ir
     - pass (58.5 mW on the workload)
   * - drc, lvs
     - pass (DRC with the main and the extra rules, 47 minutes; density not checked)
   * - electrical
     - fail: 75 pins over slew (worst 3.165 ns against 2.507 ns) and 43 over capacitance (state
       macro outputs at 107 fF against 64 fF) at the slow corner, since the design repair of global
       routing had been left out with its timing repair
   * - slack
     - fail: setup -2.557 ns at the slow corner on 1,511 of 8,925 endpoints (into state macro inputs
       behind the slow nets above), hold -0.220 ns at the slow corner and -0.113 ns at the fast one
       on 6 and 19 endpoints at ``fifo``'s data inputs
   * - clocks, sdc, constrained, exceptions
     - pass

The own checks all passed on the same database: ``reset-x``, ``scan-shift`` (eight chains of 80 to
516 flops), ``clock-report`` (clk_core 1.48 to 1.73 ns with 0.245 ns of skew, clk_reg 1.66 to 1.74 ns
with 0.085 ns, slow corner, routed parasitics), ``check-pins`` and ``port-timing``.

The structure and crossings misses are configuration and are listed since commit 9061682. The
electrical and slack misses come from the missing design repair, which commits 7a58e29 to 5e28e47
restore as a hook after global routing. Its first form stopped on ``EST-0104`` after the antenna
repair of global routing, so antennas are now repaired after detailed routing only, and its second
form showed that ``-max_iterations`` does not bound the hold repair, so hold is left as the tree's
repair made it.

.. image:: img/route_b92b25b.png
   :width: 600

.. image:: img/congestion_b92b25b.png
   :width: 600

Design repair after global routing (commit 5e28e47)
---------------------------------------------------

The same placement and tree were routed again with the design repair and a bounded setup repair
after global routing (about 53 minutes from the tree to the GDS), and the timing, electrical,
structure, crossings, antenna and routing checks were run on the result
(``--only slack,electrical,structure,crossings,antenna,routing``). Structure, crossings and routing
passed, so the two listed configuration items are settled. The rest did not improve:

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - b92b25b
     - 5e28e47
   * - Worst setup slack
     - -2.557 ns, 1,511 endpoints
     - -2.726 ns, 1,441 endpoints
   * - Worst hold slack (slow, fast)
     - -0.220, -0.113 ns
     - -0.196, -0.099 ns
   * - Pins over slew, over capacitance
     - 75, 43
     - 79, 41
   * - Antenna violations
     - 0
     - 1 (``bist_address[9]``, ratio 237 against 200)

The worst slew is on a net between two gates of the test read-back's OR of the four state macros'
capture registers (``_141428_``, a ``sg13g2_nor4_1``, driving 3.2 ns into ``_141430_``), and the
worst capacitance on state macro outputs (``a1`` ``A_DOUT[28]`` at 100 fF against 64 fF). The repair
judges them with the global route's estimate, while sign-off reads the extracted parasitics with 12%
more capacitance at the slow corner, so the next attempt gives the design repair a slew and
capacitance margin and repairs the routed database with its extracted parasitics. Without the antenna
repair after global routing, the repair after detailed routing had 252 violations to clear and left
one.

