Upwell-GRD runs
===============

One row for each run that decided something. Slack is setup (WNS, TNS) and hold at the slow corner in
function mode, with 0.3 ns uncertainty and 5% derate. Hold at placement is before any hold repair.
Overflow is the global placer's final overflow until a global route exists. Area is standard-cell area
without fill. The records below give the tools' lines and the diagnosis.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - ``place_5937e40``
     - 5937e40
     - global and detailed placement
     - -4.516
     - -2,071.0
     - -0.568
     - 0.175 (placer), no global route
     - not run
     - 63,348
     - 764,423

   * - ``place_95ffa3a``
     - 95ffa3a
     - global and detailed placement
     - -6.551
     - -2,662.7
     - -0.636
     - placer could not reach its congestion target, no global route
     - not run
     - 65,056
     - 776,812

Records
-------

* ``place_5937e40.rst``: trial synthesis and first placement of the full design.
* ``place_95ffa3a.rst``: placement after the first pair-loop restructuring.
