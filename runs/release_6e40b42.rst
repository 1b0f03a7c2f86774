Release run of commit 6e40b42: freeze outline passes, narrow outline's last ECO stops
=====================================================================================

``scripts/release_run.sh 6e40b42 /var/cache/upwell_grd/release_6e40b42``: a clean clone of the
repository checked out at 6e40b42 in a new folder, with a build folder of its own that starts empty,
then ``make signoff SIGNOFF_ARGS=--release`` and ``make views``. Started 2026-12-25 13:09:47 UTC.
No release is made from it: the narrow outline's last ECO stopped on an OpenROAD error, so neither
the narrow sign-off nor its views ran.

.. code-block:: text

   commit 6e40b42908a32602bb371064ddaedfb1d9a33d5d
   started 2026-12-25T13:09:47Z
   step signoff: make signoff SIGNOFF_ARGS=--release -> exit 2 in 15692 s
   step views: make views -> exit 2 in 1503 s
   ended 2026-12-25T17:56:22Z

Freeze outline
--------------

Stage times from the empty folder (eight threads): synthesis 89 s, floorplan 14 s, placement 261 s,
tree 111 s, global route 609 s, route 5,811 s, last ECO 1,220 s, final 217 s. The slack, overflow
and wire-length lines of the placement, tree and global-route logs equal those of the build of c09bc06
(``runs/route_c09bc06.rst``).
The detailed route did not: its database differs from that build's, and the router's session ended at
a worst hold slack of +0.012 ns where that build's ended at +0.001 ns. The router's results differ
between the two folders at the same thread count; the cause was not looked for here
(``runs/repeat_c187acf.rst`` finds it).

``signoff run signoff/upwell_grd.toml -j 6 --release``, run by ``make signoff`` beside the narrow flow:

The lock check was not applicable in the release checkout, which has no lock source beside it; CI
compares the lock.

.. code-block:: text

   PASS  design, size, structure, placement, antenna, crossings, grid, equiv, parasitics, electrical,
         slack, corners, routing, lvs, bench, macros, coverage, drc, power, exceptions, clocks,
         constrained, sdc, gatesim, ir, mutants, rtl, goals
   PASS  record       16 of 16 items passed
   figures: setup_slack_ns=0.076692 hold_slack_ns=0.050022 power_mw=61.485 cell_area_um2=7.9704e+05 wire_length_um=3.849e+06
   SIGNOFF PASS upwell_grd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The worst setup path is ``a1``'s ``B_DOUT[31]`` to ``u_state_bank.bank_a_word[31]`` (+0.077 ns, func,
slow); the worst hold is +0.050 ns at ``a1``'s ``A_DIN[10]`` (func, fast). The record check found every
figure within 2% of ``runs/signoff.csv`` (setup +0.077 ns against the recorded +0.061 ns). The lock
check had nothing to compare in a folder outside the project's checkout; CI compares it.

The freeze outline's own checks, run by ``make signoff``, all pass:

.. code-block:: text

   reset-x: PASS 1_2_yosys.v: control outputs known in 1523 core cycles after reset and scan_out in 1000 shift cycles
   scan-shift: PASS 6_final.odb: 8 chains of 80 to 529 flops shifted 1122 cycles without a mismatch
   clock      corner  sinks      min     mean      max     skew
   clk_core   slow     3727    1.594    1.768    1.976    0.382
   clk_reg    slow       80    1.709    1.750    1.854    0.144
   clk_core   fast     3727    0.733    0.830    0.964    0.231
   clk_reg    fast       80    0.768    0.807    0.837    0.069
   clock_tree_report: PASS
   check_pins: passed
   input_stream   slow      39    0.376  s_axis_tvalid           1.375  s_axis_tready
   register_port  fast      64    1.266  s_axil_awready          0.162  s_axil_wready
   port_timing: PASS
   utilization 50.7% (planned 49.9%), 795,326 um2 of standard cells, 59,693 cells
   utilization: PASS

``make views`` then built the freeze outline's views (80 s) and ``check_views`` passed on them.

Narrow outline
--------------

The narrow flow started from this build's freeze netlist, which differs from that of the build of
c09bc06 by the router's choices above. Stage times: netlist 15 s, floorplan 22 s, placement 255 s,
tree 273 s, global route 927 s, route 2,219 s (the tree and global route shared the machine with the
freeze sign-off).

Global route. The first repair and the second repair after legalizing went as on the build of
c09bc06 (-0.625 and -0.400 ns in the flow's view). The incremental route after the second repair then
ended over capacity (GRT-0115, which the narrow outline's wrapper allows) and its estimate read
-5.970 ns, TNS -3,098 ns, where the build of c09bc06 read -0.678 ns, TNS -51.9 ns, at the same point.

Last ECO. The routed design's first extraction read -4.750 ns (TNS -1,876 ns) with 109 slew and
capacitance misses, weak cells on long nets among them (``place34953`` at 0.98 pF against 0.30 pF,
a ``nor2_1`` at 0.340 pF and 4.3 ns of slew in the pair loop). Round 1
climbed the feeder's four late gated leaves (FLW-0994), clocked 156 capture registers later and three
launch registers earlier, and read -0.385 ns (TNS -2.006 ns, hold -0.124 ns) after its route. Round 2
inserted 29 hold buffers, legalized them, and stopped:

.. code-block:: text

   [ERROR ODB-0269] Unable to open _108823_/A _112722_/A _112863_/B _112864_/A1 _112975_/B1 _112977_/A2 place34238/A place34241/A {u_mq_core.shift_fill_inverted\[1\]$_DFF_PN1_/Q} to write markers
   Error: eco_final_narrow.tcl, 147 ODB-0269

The stage stopped at this point each time it ran: ``make signoff`` runs the narrow stages once for
its own narrow flow and again from ``signoff-narrow``, and ``make views`` ran them a third time. The
same ECO, run again on a copy of this run's narrow folder with a wrapper script (not committed) that
prints the Tcl stack on an error, stopped at the same place with another name:

.. code-block:: text

   [ERROR ODB-0269] Unable to open M-0/M-1B$V to write markers
   "grt::end_incremental"
       (procedure "upwell_global_route_stock" line 80)
   "global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_5_4_eco.rpt"
       (procedure "eco_final_route" line 20)

So OpenROAD's incremental global route, ending over capacity (the narrow outline allows that) and
writing its congestion report, opened a file name that was not the one given: once a net's pin list,
once ``M-0/M-1B$V``. Both look like memory reused after the name was freed. The ECO's own route calls
are as on every earlier run; on those runs the incremental routes ended within capacity and wrote no
report.

A way round it, now in ``flow/legalize_narrow.tcl``: incremental routes on the narrow outline get no
congestion report file. Tried with a wrapper of the same effect (not committed) on another copy of
this run's narrow folder: the ECO's round 1 and round 2 incremental routes ended without an error
(1,252 and 644 nets then routed again), where the run above had stopped in round 2. That ECO ran
its three rounds in 2,475 s and ended at -0.337 ns of setup (TNS -1.077 ns) and +0.050 ns of hold in
its own view, with six slew and capacitance misses left after the last round, by its log. Its
database and logs were then deleted before the final stage or a sign-off: the narrow flow, asked for
its final stage, found the global route out of date (its wrapper had changed in the meantime) and
cleared the later stages. Whether this run's narrow outline passes sign-off is not known.

A trial on a copy of this run's narrow folder, not committed: routing the design globally again in
full after the second repair gave no overflow and -2.345 ns (TNS -161 ns); repairing slew and
capacitance on that route, legalizing and routing in full once more gave -2.503 ns (TNS -94 ns), with
the repair's wire repeaters placed on the south macros and moved up to 1,532 um to a row by
``flow/legalize_narrow.tcl``. Neither was carried further.

What it shows
-------------

- The freeze outline rebuilds from an empty folder and passes sign-off with ``--release`` and every own
  check, with its views.
- The narrow outline does not rebuild: from a freeze netlist that differs only by the router's
  choices, its global route ends over capacity after the second repair, and its last ECO stops with
  ODB-0269 in round 2. The signed-off narrow route (``runs/narrow_6e40b42.rst``) comes from the build
  of c09bc06's freeze netlist and cannot be reproduced from this one.
