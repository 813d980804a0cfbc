Davenport-MDP runs
==================

Every figure below comes from the run named in its row. The flow runs were
made by ``make flow-ci`` in a clean clone of the commit given, at 8 threads.
Stages not yet reached are left empty.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns, SS)
     - TNS (ns, SS)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - 001 first synthesis
     - 7974ac0
     - synthesis
     -
     -
     -
     -
     -
     - 24,380 (cells and macros)
     - 95,668
   * - 002 first placement
     - 7974ac0
     - detailed placement
     - -0.377
     - -1,140.7
     - not timed
     - not routed
     - not routed
     - 55.5% placed utilization
     - 98,332

Records:

* "Run 001: first synthesis of the full design"
* "Run 002: first placement"
