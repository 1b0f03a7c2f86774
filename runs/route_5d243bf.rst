Route with the ECO's extraction in its own process (commit 5d243bf)
===================================================================

The RTL of commit b8f92f7 went through ``make flow-final`` and ``make signoff THREADS=8`` with the
flow of commit 5d243bf: synthesis 75 s, placement 197 s, tree 355 s, global route 510 s, route with
the ECO 3,000 s and final 182 s at eight threads. The ECO now writes the routed database and
extracts it in a child process, so the router's minimum-area patches stay in the routed wires.

Placement read -1.401 ns (TNS -208.3 ns) on clk_core, against -0.947 ns for the RTL of commit 30b4f71.
The second pixel's masks, now wired from the first's, took 74 registers out and moved the
placement. Global routing's repair ended at -1.093 ns by estimate. After detailed routing:

::

   == routed, extracted
   worst slack max -0.595
   worst slack min -0.244
   tns max -71.051
   u_state_bank.u_b1.u_macro/A_ADDR[1]     0.60    0.68   -0.08 (VIOLATED)
   == after the ECO, extracted
   worst slack max -0.571
   worst slack min -0.020
   tns max -59.017

Sizing for setup took 10 minutes for 24 ps, and the hold repair added 49 buffers.

.. list-table::
   :header-rows: 1

   * - Group
     - commit b264213
     - commit 5d243bf
   * - routing
     - 9,492 minimum-area and 16 spacing markers
     - pass
   * - drc
     - 69,020 markers
     - pass (2,674 s)
   * - rtl
     - 179 of 3,792 registers differ
     - pass (one compare point, ``code_high[15]``, rests on 20,000 random cycles)
   * - slack
     - setup -0.185 ns, hold -0.013 ns in shift
     - setup -0.571 ns on 164 endpoints, hold +0.004 ns
   * - electrical
     - one slew pin, 11 scan ports without a buffer
     - one slew pin (``b1`` ``A_ADDR[1]``, 0.673 ns against 0.595 ns)

Every other group passed, and so did the own checks (reset simulation, scan shift of eight chains of
80 to 527 flops, clock trees, pins and ports against the neighbours). The sign-off ended with
``SIGNOFF FAIL`` only on the pending rows of rtl, routing and drc, which are removed, and on slack and
electrical. The clock trees read 1.455 to 1.787 ns on clk_core (0.332 ns of skew) and 1.645 to
1.774 ns on clk_reg (0.129 ns) at the slow corner.

The worst setup path starts at the MQ core's ``lane_select_inverted[0]`` and runs 60 cells to
``code_window[25]``. Its capture clock comes 0.14 ns before the launch clock, and four buf_1 in a row
(rebuffer cells with 4 to 6 fF each, 0.54 ns) sit in its middle. The routed database holds 403
rebuffer cells, 171 of them driven alone by another buffer.

Standard cells take 788,591 um2 without fill (59,510 cells, 46.1% of the core), so 50% at 1.6 to 1
needs a core of 2,179.68 x 1,364.58 um and a die of 2,195.04 x 1,379.70 um (3,028,497 um2)
(``scripts/outline.tcl``).
