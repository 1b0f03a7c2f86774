Builds that repeat: where two builds of one commit part
=======================================================

Three builds of the freeze outline at eight threads had given three final netlists (the build of
c09bc06 and the release runs of 6e40b42 and fe4a62d), and a second empty-folder build of fe4a62d did
not repeat its release run. This record finds the stage at which builds of one commit part, and why.

First pair: commit c187acf
--------------------------

Two clones of commit c187acf in new folders, each with an empty build folder, ran
``make flow-stage-final`` side by side (``/var/cache/upwell_grd/repeat/a`` and ``b``), on a machine
that also ran other flows (load average about 30 on 15 cores). The freeze outline's stage inputs of
c187acf equal those of 6e40b42 and fe4a62d, so the two release runs' build folders count as two more
builds of the same inputs. ``scripts/stage_digests.tcl`` gave each stage database's netlist digest
(sorted connections) and DEF digest; the first 12 hex digits are shown.

.. code-block:: text

   stage                  release 6e40b42, release fe4a62d,     netlist        DEF
                          pair a and pair b
   1_2_yosys.v            all four equal                         2eee432cc076   -
   1_synth                all four equal                         728c5d07190e   bee1ac34fa39
   2_floorplan            all four equal                         69817a1060a4   490f93d93bbd
   3_3_place_gp           all four equal                         6717cdbafe16   924bd68f6b46
   3_place                all four equal                         0df11cc9b59b   22274e8cfefa
   4_cts                  all four equal                         0fb84ed4d622   b33f8bf79f43
   5_1_grt                all four equal                         0a64f7623417   55d194a0125b
   5_2_route              6e40b42 ba1cab066d97 f9201b399ea1, fe4a62d 84b0e8fc7937 3dafe8de35e8
   5_4_eco, 6_final       differ between the release runs; the pair was stopped in its route stage

Synthesis, floorplan, placement, the tree and global routing repeat exactly. The route stage does not.
Its log is the same in all four builds, apart from folder names and times, through the first
detailed route and its antenna repair. The builds part in the ECO that ran in the router's session
after that route (flow/eco.tcl of c187acf):

.. code-block:: text

   release 6e40b42, release fe4a62d, pair a (round 1, after sizing and design-rule repair)
     u_state_bank.u_a0.u_macro/A_BIST_DIN[20]    0.60    2.09   -1.50 (VIOLATED)
     [INFO FLW-0930] 711 nets to route again: 47 new, 119 changed and cleared by the repairs, ..., 545 unchanged but cleared
   pair b
     u_state_bank.u_a0.u_macro/A_BIST_DIN[20]    0.60    2.08   -1.49 (VIOLATED)
     [INFO FLW-0930] 707 nets to route again: 47 new, 119 changed and cleared by the repairs, ..., 541 unchanged but cleared

   release 6e40b42 and fe4a62d (round 2, after drive buffers and hold repair)
     [INFO FLW-0930] 7271 nets to route again: 425 new, 3473 changed ..., 3373 unchanged but cleared
     [INFO FLW-0930] 7269 nets to route again: 425 new, 3473 changed ..., 3371 unchanged but cleared

The repairs made the same changes (the same new and changed nets, the same slack lines), and the
extractions between the rounds were equal but for their date line. What differed is which unchanged
nets lost their wires to the repairs and the incremental global route, and the estimated parasitics
of a changed net: the state that those steps read after a detailed route in the same session. Once
the set of nets to route again differs, the router's results, and everything after, differ.

Repairs on a database read from disk repeat
-------------------------------------------

Five sessions (``/var/cache/upwell_grd/probe_det``, not committed) each read the routed database of
the build of c09bc06 with its extraction, ran ``repair_timing -hold -hold_margin 0.12
-max_buffer_percent 2``, legalized and ended the incremental global route, three of them plain and two
after ``report_checks`` of 300 and 2,000 paths. All five gave the same instances, places and the same
lists of unrouted nets (3,572 after the repair, 4,355 after the incremental route). Two sessions of the
last ECO of c187acf (``flow/eco_final.tcl``, a session of its own that reads the router's database)
on the same database (``/var/cache/upwell_grd/probe_eco/e1`` and ``e2``) moved the same 8 late leaves,
routed 95 and then 11 nets again in three rounds, and wrote byte-identical databases, although their
second round followed a detailed route of 95 nets in the same session. The builds parted only in a
session that had run the full detailed route of the design, with its eight threads, before the
repairs.

Fix
---

Commit 0d95c0f (merged in c31fef6) keeps repairs out of any session that has run a detailed route:

- Neither outline runs an ECO in the router's session. The route stage is the global route's guides,
  the detailed route and the stock antenna loop, as on the narrow outline before.
- The last ECO runs each round in a new session that reads the last round's database, extracts it,
  judges it, repairs, and ends with its detailed route. Its rounds after a small route repeated in one
  session too (above), so this part is a margin: no repair runs in a session after any detailed route,
  and a round costs one more load of the database (about a minute). Antenna diodes are repaired at the start of a
  round, and a pin that is still over its limit a round later is resized.

Second pair: the fix
--------------------

Two clones of commit cab3a0a (the fix with the one-flow hooks and the spare groups) in new folders
(``/var/cache/upwell_grd/repeat2/a`` and ``b``), each ``make flow-stage-final`` from an empty build
folder, side by side, on the same loaded machine. Through global routing, where both had arrived when
this was written, every stage database is identical (the spare step adds 558 instances at the
floorplan):

.. code-block:: text

   stage                  instances   netlist        DEF            (a and b)
   1_2_yosys.v                    -   2eee432cc076   -
   2_floorplan               44,301   5a2c7585b6a9   87c8ce520904
   3_place                   56,977   d567a5ba8e03   d1317248b01b
   4_cts                     59,264   e0919bf94b5c   1d49dedb1e12
   5_1_grt                   59,801   db70abf44999   d276dc63841b

The route stage, which the fix changed (no ECO in the router's session), is identical too, and so
are the extraction that the last ECO starts from (``5_4_eco_0.spef``, equal but for its date line)
and the first round's judgement:

.. code-block:: text

   stage          instances   netlist        DEF            (a and b)
   5_2_route         59,877   96b0dfc6748c   2c2d1164a1c0
   5_3_fillcell     221,702   f2e9c5eaa142   4fd7b61ddf8f
   last ECO, round 1 (both): 2 late clock leaves, 21 slew and capacitance misses, 9 fanout misses,
     24 setup misses, 0 antenna pins, worst hold slack -0.137 ns; setup -0.257 ns, TNS -2.931 ns

The last ECO's first round, a session of its own that repairs and routes after that judgement,
wrote byte-identical databases in both builds (md5 ``756ecc5cc7d8`` of ``5_4_eco_round_1.odb``), and
the second round's session judged both alike: 0 late clock leaves, 9 slew and capacitance misses, 0
setup misses, 5 antenna pins, worst hold slack +0.017 ns. That is one full stage past the route
stage that the fix changed. The route stage took 7,915 s on the loaded machine. The later rounds and
the final stage were still running when this record was written (``/var/cache/upwell_grd/repeat2``);
the 1.1 release run's record carries the digests of every stage.

The new last ECO on its own was run twice from one database, the router's database of the build of
c09bc06 (``/var/cache/upwell_grd/probe_eco/r1`` and ``r2``, the ECO of 0d95c0f): five rounds of
repairs, each in its own session, and a sixth that found nothing left. Every round's database and the
stage's result were byte-identical between the two runs (md5 of ``5_4_eco_round_1.odb`` to
``5_4_eco_round_5.odb`` and ``5_4_eco.odb``). That database had been made by the old flow, with the
router's ECO and its hold buffers placed on macros; the new flow's legalization moved six of them
122 to 228 um onto rows in the first round, and late leaves were moved in three rounds, so five of
the five allowed rounds were used.
