Route of the frozen RTL (commit 90f5e5a)
========================================

Commit 90f5e5a went through ``make flow-final`` and ``make signoff THREADS=8`` in a clean worktree:
synthesis 83 s, placement 250 s, tree 352 s, global route 648 s, route with the ECO 2,880 s and final
179 s at eight threads. It brings three changes over commit 5d243bf.

- The pair loop starts its first-state select from flops beside the MQ core. The core keeps its own
  inverted copy of each update state, the lane select is one-hot, the compare of the pair's upper
  context bits is registered, and the bank output registers hold a flag that a byte is of the
  current band in place of the band tag. The first state's own row takes Qe and the LPS shift from
  the per-source selects.
- After the setup repair at global routing, rebuffer cells that a buffer at least as strong drives
  alone are removed (30 here).
- The ECO runs ``repair_design`` on the extracted routes before hold repair.

Placement read -1.023 ns (TNS -137.3 ns) on clk_core, against -1.401 ns for the RTL of commit b8f92f7
(``make flow-place-report``). The paths that R6 asks for, at placement:

::

   == pair loop: bank output registers through the MQ core
   Startpoint: u_state_bank.bank_a_word[1]$_DFF_PN0_
   Endpoint: u_mq_core.code_window[1]$_DFF_PN0_
                                       -0.959   slack (VIOLATED)
   == pair loop: into the MQ core's registers
   Startpoint: u_mq_core.lane_take[0]$_DFF_PN1_
   Endpoint: u_mq_core.code_window[14]$_DFF_PN0_
                                       -1.023   slack (VIOLATED)
   == macro read: state macros to the bank output registers
   Startpoint: u_state_bank.u_a1.u_macro
   Endpoint: u_state_bank.bank_a_word[31]$_DFF_PN0_
                                        0.090   slack (MET)

The tree's repair ended at -0.369 ns and global routing's at -0.476 ns by estimate. After detailed
routing:

::

   == routed, extracted
   worst slack max -0.311
   worst slack min -0.234
   tns max -1.949
   [INFO RSZ-0038] Inserted 6 buffers in 5 nets.
   [INFO RSZ-0032] Inserted 25 hold buffers.
   == after the ECO, extracted
   worst slack max -0.226
   worst slack min -0.013
   tns max -0.445

The ECO's own count of nets to route again (FLW-0930) read 0 here, as on commit 5d243bf, though it
added 31 buffers. The routing check, DRC and LVS pass on the result, so the router did route the
changed nets. Why the count reads 0 was not looked into.

Sign-off
--------

Every group passed on the first sign-off of this commit. It still ended with ``SIGNOFF FAIL``,
because the pending list of commit 5d243bf named rtl, routing, drc, slack and electrical, and nothing
failed under those rows. With the list emptied, the same database went through ``signoff run
signoff/upwell_grd.toml -j 8 --record`` again, with the locked limits compared:

::

   PASS  drc          3 of 3 items passed, 3046 s
   figures: bench_row_cycles=8502 synth_cells=90712 die_area_um2=3.1574e+06 core_area_um2=3.1021e+06
   cell_area_um2=7.8342e+05 wire_length_um=3.7139e+06 power_mw=60 period_ns=10 setup_slack_ns=0.058186
   hold_slack_ns=0.016323 timed_endpoints=25972 exceptions=8 excepted_endpoints=10 max_delays_ns=30
   SIGNOFF PASS upwell_grd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

DRC notes that density was not checked, and the SRAM macros are black boxes in DRC and LVS.

The own checks all passed: the reset simulation, the scan shift of eight chains of 80 to 529 flops
(3,781 in all), the pins, the ports against the neighbours' trees (worst setup 0.502 ns on
``s_axis_tvalid`` at the slow corner), and the clock trees:

::

   clock      corner  sinks      min     mean      max     skew
   clk_core   slow     3727    1.520    1.794    1.859    0.339
   clk_reg    slow       80    1.673    1.702    1.750    0.077
   clk_core   fast     3727    0.739    0.840    0.884    0.145
   clk_reg    fast       80    0.761    0.778    0.796    0.034

The rtl check proved 13,625 of 13,626 compare points, and ``u_mq_core.code_high[15]`` rests on
20,000 random cycles. The three surviving mutants are those of commit b264213.

Worst slack of each mode and corner, from sign-off's ``setup.rpt`` and ``hold.rpt`` (clk_core and
clk_reg groups):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
     - Worst setup path
   * - func
     - slow
     - +0.058
     - +0.055
     - ``u_a1`` macro read into ``bank_a_word[31]``
   * - func
     - typical
     - +1.153
     - +0.041
     - ``s_axil_wvalid`` to ``s_axil_awready``
   * - func
     - fast
     - +1.351
     - +0.016
     - ``s_axil_wvalid`` to ``s_axil_awready``
   * - shift
     - slow
     - +4.511
     - +0.055
     - ``rst_reg_n`` to ``s_axil_arready``
   * - shift
     - typical
     - +5.787
     - +0.041
     - the same
   * - shift
     - fast
     - +6.469
     - +0.016
     - the same

The worst setup path is now the macro read into the bank output register's flag bit, which placement
read at +0.090 ns. It was +0.45 ns before the flag replaced the tag there, so it holds the least
margin in the block.

Standard cells take 783,418 um2 without fill (59,267 cells, 45.8% of the core), so 50% at 1.6 to 1
needs a core of 2,176.32 x 1,360.80 um and a die of 2,191.68 x 1,375.92 um (3,015,576 um2)
(``scripts/outline.tcl``). The narrow outline's core would be 2,060.99 um wide.

.. image:: img/place_90f5e5a.png
   :width: 600

.. image:: img/route_90f5e5a.png
   :width: 600

.. image:: img/congestion_90f5e5a.png
   :width: 600

The congestion picture shows the loop channel between the state macros as the busiest region. Global
routing ended there without overflow.
