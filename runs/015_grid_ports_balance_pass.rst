Run 015: grid, port and clock fixes, stopped at global route
============================================================

Run 015 is a release clone of this repository at cac89b1 (``/work/rel6``),
started on this machine from an empty build folder with ``RECORD=1 make
signoff THREADS=8``. It took the fixes for run 013's sign-off misses from
synthesis through the clock tree, and then stopped in the global route
stage twice, on the same resizer error. With the stage split in two at
0e7f37f, ``make global-route`` in the same clone then passed. The run
reached no detailed route, no GDS and no sign-off of a layout. A stage-by-stage copy of the same stages at six
threads (``/var/cache/mdp/ahead``, from run 013's netlist) ran beside it and
stopped at the same place.

Changes under test
------------------

.. list-table::
   :header-rows: 1

   * - Miss in runs 013 and 014
     - Change (cac89b1)
   * - V6.S.1-2-3, V8.S.1-2 and M8.S.1 in the grid's via arrays (38,126
       markers)
     - via stacks with cuts at a 0.1 um pitch; M8 straps moved to stand
       55 nm clear of the stacks' M8 pads on both sides
   * - VDD drop 5.43%, VSS 4.51%
     - M9 straps 1.6 um wide in place of 0.8
   * - markers and a short at cells flush with the keep-out
     - split rows end four sites short of the keep-out
   * - 23 ports meeting logic, a tie net of 173 loads at 4.32 ns
     - ``flow/port_buffers.tcl``: a tie cell for each tie load, a buffer on
       each port whose net holds a pin of any cell but a buffer
   * - register root 90.6 ps (SS) after the gate root on the routes
     - the clock balance moved from the ECO stage to global route

A probe of the power grid stage on run 013's floorplan showed the stacks'
V6 cuts 68 nm apart and their V8 cuts 60 nm apart (deck: 45 and 57), each M8
strap 55 nm from the pads beside it (deck: 40), and none of the 183 PDN-0110
warnings of the old grid at the east SRAMs. The bump points that
``scripts/bump_sources.tcl`` writes from the new grid are the same as those
in ``signoff/mdp.toml``, since the straps keep their centres. No layout check
of the sign-off command has run on the new grid yet.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Synthesis
     - 391
     - 96,578 cells
   * - Floorplan, power grid
     - 21, 69
     - rows end at x 87.588 and start at 146.556 um, 0.216 um clear of the
       keep-out
   * - Placement
     - 1,235
     - WNS -28.25 ps, TNS -256.31 ps at SS; 171 tie cells added, 1,541
       ports buffered
   * - Clock tree
     - 927, report 67
     - see below
   * - Global route, first call (cac89b1)
     - stopped after 412
     - EST-0104 in ``repair_design`` after the clock balance
   * - Global route, second call (17f54ae)
     - stopped after about 420
     - EST-0104 in ``estimate_parasitics`` after the clock balance

After the first stop, ``scripts/run_signoff.sh`` went on to the sign-off
command as it is written to do. With no layout, every layout check failed
(7 passed), and ``--record`` wrote four figures into the clone's
runs/signoff.csv; that file was restored and nothing of it is in the
repository. The second call, with the synthesis to clock tree stages taken
from the first by their content stamps, was ended by hand once its flow
step had failed.

Clock tree
----------

The encoder's stage gate and the write path's output gate got twins across
the keep-out again (608 and 217 registers). After the tree, on placement
parasitics:

.. code-block:: text

   slow max worst -52.7 ps total -3726.8 ps
   slow min worst 0.4 ps total 0.0 ps
   fast max worst 117.2 ps total 0.0 ps
   fast min worst -30.9 ps total -846.0 ps

   clock    corner  sinks   min (ps)  mean (ps)   max (ps)  skew (ps)
   mclk     slow    13440      385.8      458.5      510.9      125.1
   mclk     fast    13440      251.0      296.0      331.1       80.1

Hold repair found 6,237 endpoints and stopped after 105 buffers with
RSZ-0064, where run 012 added 1,338 and ended at +10.0 ps. Setup after the
tree's repair was -52.7 ps at SS against run 012's -17.2 ps, its worst
endpoint the enable of ``u_drain.u_hold_gate.u_icg``. The resizer does not
put a hold buffer where the path's setup slack would not cover it, and a
probe of the database at FF found 480 endpoints still missing hold (137 SRAM
data inputs, 343 flops). The cause of the worse start has not been found;
the port buffers and the new rows are the inputs that changed before the
tree.

Global route
------------

Global routing itself passed, with no overflow and 1,398,439 um of wire.
Before any repair, setup at SS was -371.9 ps and hold at FF -63.3 ps (TNS
-10.4 ns). The clock balance then measured the register root later by 49.3
ps at SS and 35.3 ps at FF, and four buffers took the gap to -5.8 and -0.7
ps:

.. code-block:: text

   clock balance:  2 buffers in the gate chain, register root later by 49.3 ps at SS and 35.3 ps at FF
   clock balance:  6 buffers in the gate chain, register root later by -5.8 ps at SS and -0.7 ps at FF

The balance makes its buffers with odb calls, outside the resizer. Once
parasitics have been estimated in a session, such edits leave the estimator
with stale nets, and the next resizer command stops with EST-0104
(inconsistent parasitics state). A second ``estimate_parasitics`` did not
clear it, in the release run and in a test on run 012's global routes, nor
did routing the new nets with ``global_route -end_incremental`` first. The
resizer's own ``insert_buffer`` crashed in the detailed placer's legality
check (signal 8 in ``Opendp::pointOffMacro``) on its first buffer.

The stage is now split in two sessions (0e7f37f): ``flow/global_route.tcl``
routes, balances, routes the new buffers' nets and saves
``5_2_balanced.odb``, and ``flow/global_repair.tcl`` reads that database in
a new session and repairs. In the same clone at 0e7f37f, ``make
global-route`` took run 015's clock tree through both sessions (449 s and
787 s). The repair added 1,053 buffers on 517 nets for slew and 114 for
setup and resized 1,164 cells. On the global routes:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 012, after repair
     - Run 015, before the balance
     - Run 015, after the balance
     - Run 015, after repair
   * - Setup, SS
     - -180.6 ps (TNS -37.7 ns)
     - -371.9 ps
     - -321.3 ps
     - -50.1 ps (TNS -4.4 ns)
   * - Hold, SS
     - -112.4 ps
     - -47.6 ps
     - -54.0 ps
     - -57.3 ps (TNS -6.3 ns)
   * - Hold, FF
     - -102.3 ps (TNS -162.0 ns)
     - -63.3 ps (TNS -10.4 ns)
     - -65.9 ps (TNS -15.7 ns)
     - -69.4 ps (TNS -13.5 ns)

Hold is not repaired at global route, so the FF misses stand as the clock
tree stage left them, with the balance's small change on top. The detailed
route did not start, since it takes about 2.5 hours and would not have ended
in this session.

The floorplan and scan check (``make check-floorplan``) passed on run 015's
placement at 0e7f37f: utilization 55.08%, rows and metal clear of the
keep-out, SLVT 3.1% of 98,542 cells, 16 chains of 895 or 896 flops and one
of 84 on cfg_clk.

Not run
-------

Detailed route, the ECO, final and GDS stages, the sign-off command on a
layout, and the project's layout scripts. Runs 013 and 014 remain the
latest layout results.
