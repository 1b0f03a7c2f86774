Route with fitted parasitics and the hold ECO (commit b264213)
==============================================================

The RTL of commit 30b4f71 went through ``make signoff THREADS=10`` in a clean worktree of commit
b264213: the flow to the GDS (synthesis 71 s, placement 181 s, tree 167 s, route with the hold ECO
2,184 s, final 150 s at eight threads), the whole sign-off and the own checks.

With the parasitics fitted to the extraction, global routing started at -0.800 ns (it had started at
-3.394 ns on the older netlist) and its repair ended at -0.297 ns by estimate. Its antenna repair,
now the last step of the hook, cleared 197 violations before detailed routing. After routing:

::

   == routed, extracted
   worst slack max -0.216
   worst slack min -0.166
   tns max -0.798
   [INFO RSZ-0032] Inserted 75 hold buffers.
   == after the ECO, extracted
   worst slack max -0.216
   worst slack min 0.004
   tns max -0.828

Sign-off ended with ``SIGNOFF FAIL``, 20 checks passed (``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Group
     - Result on commit b264213
   * - slack (open)
     - setup -0.185 ns on 5 of 9,071 endpoints, slow corner, func (state macro read data into the
       test read-back's ``test_capture``), hold -0.013 ns in shift at the fast corner on ``rst_reg_n``
   * - electrical (open)
     - one macro input over slew (``b1`` ``A_ADDR[7]``, 0.645 ns against 0.595 ns), 11 scan ports
       without a port buffer
   * - routing, drc (fail)
     - 9,492 minimum-area and 16 spacing markers in the routing check, 69,020 DRC markers, nearly all
       minimum area on Metal2 to Metal4; the router's own passes ended with none
   * - rtl (fail)
     - 179 of 3,792 registers and 317 of 2,040 macro inputs differ from the RTL; the bench passes on
       the RTL and both netlists, and equiv passes
   * - structure, crossings, antenna
     - passed on every item, failed only on their pending rows, which are now removed
   * - all others
     - pass, among them LVS, IR drop, power, gate simulation, coverage and mutants

The own checks all passed: clk_core 1.449 to 1.794 ns with 0.345 ns of skew and clk_reg 1.635 to
1.755 ns with 0.120 ns at the slow corner, eight scan chains of 80 to 527 flops, ports against the
neighbours, pins and the reset simulation. Standard cells take 791,570 um2 without fill (46.3%), and
50% at 1.6 to 1 needs a core of 2,182.08 x 1,364.58 um (die 2,197.44 x 1,379.70 um, 3,031,808 um2).

The markers in routing and DRC are new with this run. The route of b92b25b, which had neither the
hook's antenna repair nor the ECO in the router's session, passed both, so those two steps are the
first to examine. The rtl miss is new with the RTL of commit 30b4f71.

.. image:: img/route_b264213.png
   :width: 600

.. image:: img/congestion_b264213.png
   :width: 600
