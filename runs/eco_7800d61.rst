ECO after detailed routing on the route of commit 8136624 (commits 1082009 to 422446e)
====================================================================================

The ECO runs as the detailed router's post hook (``flow/eco.tcl``). Two things were looked at on the
route of commit 8136624 (sign-off +0.024 ns setup, +0.016 ns hold): why its count of nets to route
again (FLW-0930) read 0, and why its drive buffers missed the two slow stages of the worst sign-off
path, a ``nor2_2`` driving 102 fF and an ``o21ai_1`` driving 47 fF on the pair loop's path from
``candidate_lane_inverted[1]`` to ``code_high[5]``.

How it was run
--------------

The global-routed database of commit 8136624 was copied into a build folder and ORFS's
``do-5_2_route`` step was run on it at 4 threads, with ``POST_DETAIL_ROUTE_TCL`` pointing at a hook
that writes the routed database before the ECO and then sources the ECO of the checkout inside the
router's session, with figures printed around its steps. The router repeated the route of commit
8136624 exactly (17,483, 4,764 and 4,433 violations after its first three passes, the same 13 diodes),
and the ECO's first extraction equals that commit's ``5_2_eco_before.spef`` but for its date line.
The other experiments loaded databases from disk into openroad with the same environment
(``make run`` of ORFS), where ``grt::have_routes`` gives the session the global routes that the
router's session has.

Nets to route again
-------------------

Resizing a cell and inserting a buffer under ``global_route -start_incremental`` keep every wire in
a session without global routes. With them, as in the router's session, the repairs estimate the nets
they touch again from the global route and clear their wires on the way, also for the changes that
they undo. The old ECO only destroyed the wires of changed nets that still had one, so it found none:

::

   before the ECO                    58,810 nets with wires
   after repair_timing -setup        207 of them without (20 resized, 23 pin swaps)
   after repair_design               210 without (3 buffers)
   [INFO FLW-0930] 213 nets to route again: 3 new, 80 changed and cleared by the repairs,
                   0 changed and cleared here, 130 unchanged but cleared
   when the router started           275 without

Run from disk on the same database, the ECO of commit 8136624 printed ``0 nets to route again`` with
291 nets changed or moved. The router did route every cleared net, so only the count was wrong. The
ECO now records the routed nets before each round and counts after the end of the incremental global
route (commit 45d2e26), which had cleared the last 65 in the run above. From disk, that count read
``121 nets to route again: 3 new, 80 changed ..., 38 unchanged but cleared`` against 118 routed nets
without a wire and 3 new ones. The repairs' undone trials still cost a route of the nets they touched,
and the ECO can't keep them from clearing those wires.

The pair loop's path
--------------------

Slack of the worst path from ``candidate_lane_inverted[1]`` to ``code_high[5]``, function mode, slow
corner, in the flow's view, which reads the database of commit 8136624 at +0.024 ns as sign-off did:

.. list-table::
   :header-rows: 1

   * - Step
     - ECO of commit 8136624
     - ECO of commit 7800d61, router's session
     - ECO of commit 422446e, from disk
   * - Routed and extracted, before the ECO
     - -0.114 ns
     - -0.114 ns
     - -0.114 ns
   * - After sizing, the repairs' own view
     - -0.097 ns (from disk)
     - -0.094 ns
     - -0.097 ns
   * - After sizing, routed and extracted again
     - 
     - -0.041 ns
     - -0.050 ns
   * - After the drive buffers, the repairs' own view
     - -0.077 ns (from disk)
     - stopped (signal 11)
     - not printed
   * - After the ECO, extracted
     - +0.024 ns
     - 
     - +0.214 ns

The view after sizing was not optimistic: the nets of the resized cells, seen by the global route's
estimate, made the path 0.053 ns slower than the extraction after routing them. The path did not get
its buffers because the drive pass searched only the worst path into each endpoint. After sizing it
ran through the ``nor2_2`` (0.66 ns out, 101 fF) and the ``o21ai_1`` (0.73 ns out, 47 fF) that
sign-off found, and through a second ``o21ai_1``. With ten paths per endpoint (commit 7800d61) the
pass picked all three:

::

   eco drive 14: _013637_, slew 0.661 ns out of _098542_/Y, slack -0.041 ns
   eco drive 15: _022952_, slew 0.500 ns out of _107864_/Y, slack -0.041 ns
   eco drive 16: _080618_, slew 0.730 ns out of _168166_/Y, slack -0.041 ns

The run then stopped with signal 11 in ``sta::Path::prevArc``, reading a path found before 33 buffers
had gone in. Commit 422446e inserts the buffers after the search.

The ECO of commit 422446e was then run from disk on the database written before the ECO, with the
routes as well. Read back that way the router raised no DRT-1010 this time: it started each round
from the existing wires (343 violations in the first) and ended every round with none, and the
antenna loop inserted 2 diodes and ended with no violation. The ECO took 2,172 s at 4 threads:

::

   == sized, routed, extracted         worst slack max -0.160, min -0.273, tns max -0.366
   [INFO FLW-0941] 41 drive buffers inserted
   [INFO RSZ-0046] Found 191 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 151 hold buffers.
   [INFO FLW-0930] 1741 nets to route again: 210 new, 206 changed and cleared by the repairs,
                   0 changed and cleared here, 1325 unchanged but cleared
   == after the ECO, extracted          worst slack max -0.160, min 0.041, tns max -0.317

In this view the worst setup path is ``s_axil_awvalid`` to ``s_axil_awready`` against the flow's port
budget, as before. The worst path into the MQ core's registers is now ``bank_a_word[10]`` to
``code_high[1]`` at +0.037 ns, where it was the path above at +0.024 ns. Hold ends at +0.041 ns
against the margin of 0.05 ns, so the buffers' routes still took about 0.01 ns. The hold repair's
trials cleared 1,325 unchanged nets, which the second route had to route again.

The drive buffers' own view
---------------------------

After ``insert_buffer`` the driver keeps the extracted load of its old net and the buffer sees only
its pin loads, until the nets are routed and extracted. From disk on the database before the ECO, the
``nor2_2`` still drove 104 fF after its buffer went in, the buffer 3 fF, and the pair path read
-0.367 ns (WNS -1.041 ns). Reading the extraction again instead dropped the buffered nets (424
STA-1651 warnings) and read the path at +0.135 ns. The hold repair after the drive pass therefore
judges the buffered nets wrongly. Routing and extracting once more before it, or repairing hold ahead
of the drive pass, would avoid that. Neither was run.

Not run or still open
---------------------

- The ECO of commit 422446e has not run to its end in the router's session, only from disk, and no
  sign-off ran on its result. The figures above are the flow's view, which matched sign-off on the
  route of commit 8136624.
- Splitting heavy loads in the repair after global routing was not tried. On the global-routed
  database of commit 8136624, 95 drivers other than buffers and inverters, at their library's
  largest size, drive 80 fF or more by the fitted estimate, 13 of them within 0.3 ns of a miss, the
  ``nor2_2`` among them at 102.6 fF and -0.533 ns.
