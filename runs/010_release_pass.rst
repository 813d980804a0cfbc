Run 010: first release pass towards GDS
=======================================

We ran the release flow in a clean clone, build folder empty, at 8 threads
(detailed routing at 14). The clone was made at 6345695 and ran ``make cts``.
It then pulled 4bfc0f6, which changed only the routing, ECO and finish
stages, and started ``make signoff``, which reused the stages up to the clock
tree through their content stamps. This machine's cores take about twice the
time of the earlier runs' (synthesis 633 s against 337).

Synthesis to clock tree
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Synthesis
     - 633
     - 96,894 cells, SLVT 9.6%
   * - Floorplan, power grid
     - 30, 122
     -
   * - Placement
     - 1,772
     - WNS -35.70 ps, TNS -1.57 ns at SS
   * - Clock tree
     - 1,758
     - see below

Two clock gates got twins across the keep-out (609 and 221 registers), and no
clock net crosses it now. Hold repair added 3,535 cells. After the stage, on
placement parasitics:

.. code-block:: text

   slow max worst -36.7 ps total -4176.1 ps
   slow min worst 12.3 ps total 0.0 ps
   fast max worst 153.1 ps total 0.0 ps
   fast min worst 6.5 ps total 0.0 ps

   clock    corner  sinks   min (ps)  mean (ps)   max (ps)  skew (ps)
   mclk     slow    13462      406.7      462.0      514.2      107.5
   mclk     fast    13462      257.4      299.1      358.0      100.7
   cfg_clk  slow       84      106.9      109.6      117.1       10.1
   cfg_clk  fast       84       61.0       63.5       70.4        9.4

The SRAM clocks arrive 25 to 43 ps after the mclk mean at SS and 14 to 28 ps
at FF.

Global route
------------

Global routing took 14.7 minutes with no overflow (M2 59.0%, M3 59.0%, M4
53.9%, M5 49.8%, M6 35.1%, M7 19.8%; 1,454,429 um). Timing on the global
routes, before and after repair_design (1,158 buffers on 574 nets) and the
setup repair:

.. code-block:: text

                    before repair          after repair
   slow max worst   -397.8 ps              -188.6 ps (TNS -63.9 ns)
   slow min worst   -122.2 ps              -170.0 ps
   fast min worst   -131.4 ps              -147.6 ps (TNS -56.9 ns)

Hold is left to the ECO stage on the extracted routes.

We also timed the clock-tree database on the global routes with every tree
buffer that drives only registers moved to the centre of its registers where
it stood more than 10 um away (24 buffers moved). Setup fell from -397.8 to
-491.4 ps and FF hold from -131.4 to -165.3 ps, so the move was not taken.

Detailed route
--------------

The first detailed route was killed by the kernel for memory at 60% of its
first iteration (35 GB at 14 threads, with a CI run beside it), after 29
minutes and with 29,518 violations open at that point. The scan shift step
of the sign-off runner, which depends on the final database, then started
the routing stage again from the clock tree. The routing stage is now two
stages (commit ea56e5b), so that a detailed route can restart from the
saved global routes.

Sign-off checks run early
-------------------------

With the clock-tree database standing in for the final one, sign-off runs
of the logic checks gave:

* size and equiv passed (89,382 logic cells; every register and output of
  the netlist equal to the synthesized netlist with scan_en and test_mode at
  0).
* structure and crossings failed for entries missing from the
  configuration, and passed once they were written (commit e706cef).
* gatesim failed: ``+test=workload`` does not drain on the synthesized and
  the placed netlist, from three random starts and from all ones ("traffic
  did not drain in 30000 cycles: line 020001ab idle, 1 waiting"). Every
  other bench run passes at gate level.
* rtl failed: 5,028 of 13,504 registers' next states and 732 of 1,846
  macro inputs differ from the RTL, beginning with alloc_slot and the write
  buffer's metadata SRAM inputs, while equiv between the two netlists holds.

The second detailed route started from the clock tree at 12:11 and reached
detailed routing after its global route and repairs. Its first iteration
took 49.6 minutes and left 62,210 violations at a peak of 41.9 GB; the
second had 49,635 open at 40% after 29.6 minutes, at 45 GB of the machine's
47, when it was stopped for the end of the session. Detailed routing now
runs at 8 threads. No routed database, ECO round, GDS or full sign-off run
came out of this pass.

The gatesim failure was traced to the testbench: its DRAM model read its
associative array in a conditional expression, and Verilator then adds a
missing line with a random default under ``+verilator+rand+reset``. The RTL
bench fails the same way from the same starts. The model now reads the array
only under an if. The rtl failure is not traced; most of its 5,028
registers were not paired with the RTL's at all.
