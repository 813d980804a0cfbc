Run 034: efd10db routed in detail, the first sign-off of the mended RTL
=======================================================================

Run 034 took run 033's global route database of efd10db (``build/flow`` at
2d15e6f) through the detailed route, the ECO stage with its round off, the
final stage and the GDS, and then ran ``RECORD=1 make signoff THREADS=8``
at c46cf03. It is the first layout of the mended RTL to reach the sign-off
command. A trial of the ECO round on its routes ran beside it in a build
folder of its own (``build/flow_eco_b``).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Detailed route
     - 80 min at 12 threads, peak 20.3 GB (run 027: 2 h 13 min, 41.3 GB)
     - 21 iterations: 71,585, 19,179, 16,705, 2,054 and 746 markers after
       iterations 0 to 4, 40 after iteration 20, all within 1 um of the
       keep-out's north-west corner (x 87.1 to 88.2 um, y 58.0 to 60.0 um)
       but three on its west edge; 1,626,018 vias
   * - ECO, round off
     - 12 min
     - extracted routes: setup at SS -133.6 ps (TNS -25.32 ns, 1,214
       endpoints), hold at FF -8.1 ps (3 endpoints), 1,087 slew misses;
       the threshold swap gave 4,696 LVT cells their SLVT twins, setup
       -99.7 ps (TNS -3.78 ns), hold at FF -5.5 ps
   * - Final, GDS
     - 8 min
     - setup at SS -97.1 ps (TNS -3.64 ns), hold at FF -5.5 ps; 119,308
       cells, 11,906 SLVT (10.0%)

Setup fell from -92.4 ps at the end of the global route stage to -133.6 ps
on the extracted routes, as in run 027 (-34.9 ps to -107.2 ps). The worst
paths after extraction are input ports whose hold cell sits between the
port and its port buffer and drives the wire to it:

.. code-block:: text

   Startpoint: host_wreq_data[243] (input port clocked by mclk)
   Endpoint: u_host_write.beats[563]$_DFF_P_
    470.0  994.1 ^ input external delay
     10.5 1004.6 ^ host_wreq_data[243] (in)
    237.8 1242.4 ^ hold18535/Y (HB4xp67_ASAP7_75t_L)      25.7 fF, slew 501.7 ps
    178.2 1420.6 ^ port_buffer_1149/Y (BUFx2_ASAP7_75t_L)
     35.3 1455.9 ^ u_host_write.beats[563]$_DFF_P_/D
           -133.6   slack (VIOLATED)

The 1,214 failing endpoints spread over the tracker's entry state, the
descriptors, the drain's beat registers and the write buffer's data inputs,
from ``u_tracker.address_column``, ``u_tracker.g_entry[*].use_bits`` and
``u_drain.d1_entry`` most of all.

Router markers at the keep-out's corner
---------------------------------------

The markers that the router leaves are where the keep-out's west edge meets
its top. Nets from the west side to the logic above the keep-out all turn
there, and 197 cells stand within 3 um of the corner, among them the west
bridges of run 033 (57 of the 449). The router packs the turning wires
against the keep-out's obstruction on M2 to M7. Sign-off reads 10 of the 40
markers as shorts, and its LVS reads 7 shorts among the same nets.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL mdp (not signed off): 19 passed; failed: gatesim, routing, lvs;
   open: bench, coverage, mutants, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Run 027 (edf118e)
     - Run 034 (efd10db)
   * - Setup at SS
     - -52.6 ps, 48 endpoints, TNS -0.52 ns
     - -95.3 ps, 195 of 32,531 endpoints, TNS -3.54 ns; TT -3.3 ps on one
       scan input path
   * - Hold at FF
     - -22.2 ps, 123 endpoints
     - -5.5 ps, one scan path (``u_tracker.address_column[510]`` QN to
       ``[124]`` SI)
   * - Port skew, mclk at SS
     - 15 registers over, 83.4 ps
     - 68 of 2,643 over, 159.4 ps (``u_codec.u_encoder.held_msg[143]``)
   * - Slew at SS
     - 390 pins over
     - 1,050 pins over, worst ``keepout_bridge_303/A`` 874.5 ps
   * - Capacitance
     - 4 pins over
     - 2 pins over, ``hold18535/Y`` 25.67 fF
   * - Routing
     - 6 markers, no short
     - 30 markers and 10 shorts at the keep-out's north-west corner
   * - LVS
     - pass
     - 7 shorts, the routing's
   * - Gate-level bench
     - pass (old RTL)
     - synthesized and final netlists fail ``test=resets,sweep_reset``
       (``test_mode_reset``: ``reg_irq`` does not return after
       ``cfg_rst_n`` alone with ``test_mode`` high, and every later
       register read times out) and ``test=rmw,drain_rate`` (the partial
       write rate, as at RTL); the other 20 runs pass. With the bench of
       f47f7e4 only ``test=rmw,drain_rate`` fails (below)
   * - DRC, IR drop, power, equiv, rtl, macros, grid
     - pass
     - pass; power 78.5 mW

The project's own steps of ``make signoff``: xprop and the scan shift
simulation pass. The floorplan check fails on placed utilization, 65.82%
against at most 65%. The keep-out crossing count is 120 nets against 0. The
clock report misses 6 of 11 targets: insertion 688.9 ps at SS against 580,
skew 215.9 ps at SS and 180.0 ps at FF against 93.7, and 64 port registers
off the mean at each corner. The kit update's ECO stopped in its repair
session, whose hook read the flow's ``ECO_ROUND=0`` as a file to source;
the hook is now ``KIT_REPAIR_TCL`` (c69f5ed). Its extraction under the
kit's rules had read setup -139.5 ps and hold -8.2 ps at FF.

Gate-level ``test_mode_reset``
------------------------------

The gate-level failure of ``test_mode_reset`` came from the simulation. The
netlist builds the bypass of the ``cfg_rst_n`` synchronizer as NAND2
``_142888_`` (``cfg_rst_n``, ``test_mode``) into OA21 ``_142889_``, which is
``test_mode ? cfg_rst_n : stage2``. The bench's class tasks write
``mrst_n``, ``cfg_rst_n`` and ``test_mode``, and Verilator 5.046 evaluates
the logic behind such a write only when another input of it changes. The
NAND2 has no other input, so it kept its time-zero value, and with
``test_mode`` high it held the bridge's ``cfg_clk`` side in reset. A probe
of the reset and bridge nets at both levels put the first difference at the
rise of ``test_mode`` (cycle 16256). The RTL model had a milder form: its
bypass followed ``cfg_rst_n`` only at the next ``cfg_clk`` edge.

The bench now copies the three pins through event controls (4e9292b and
f47f7e4, no check changed). ``signoff run --only bench,gatesim`` on run
034's netlists then read:

.. code-block:: text

   OPEN  bench        15 of 16 items passed
   OPEN  gatesim      22 of 24 items passed
         fail synth/test=rmw,drain_rate ... partial write stream at 4.031 cycles per line
         fail final/test=rmw,drain_rate ... partial write stream at 4.031 cycles per line

The equivalence and rtl checks compare with ``test_mode`` held at 0, so the
test-mode bypass is covered by this bench case alone.

With the same bench on the RTL before 9c6a542 (the sweep record cleared by
any overlap of the two resets), ``test=resets,sweep_reset`` still fails:
``ERROR cycle 52796 [sweep_reset] SWEEP_RECORD 0x0 after mrst_n in a sweep
of region 31 from 0 to 1``.

ECO round with a full route (trial)
-----------------------------------

The round's repair session (``flow/eco.tcl``, 4 threads) ran on the
extracted routes with a setup margin of 0 and of 20 ps. The first was ended
by the kernel's out-of-memory killer while sign-off ran beside it; its
repair had reached the same point as the second:

.. code-block:: text

   extracted routes   slow max worst -133.6 ps total -25321.9 ps
   margin 0           slow max worst  -50.3 ps total   -977.1 ps   fast min -8.1 ps
   margin 20 ps       slow max worst  -50.1 ps total  -1616.3 ps   fast min -8.1 ps
   eco: 1146 cells new, resized or moved, 2441 nets changed, 1860 routed nets unrouted

Both stopped on ``u_drain.other_queued`` (RSZ-0062), and the hold repair
left one scan input at -8.1 ps (RSZ-0064). The incremental global route
kept every net guided and gave the upper layers more guides than the route
stage had (M5 52,393 against 43,625).

The round's route then destroyed every wire and routed the whole block again
from the guides (36b7a79), since the router's memory on a routed database
follows the die and not the change (run 022). Its first start was ended by
the out-of-memory killer at its second iteration, while sign-off held about
25 GB beside it. Started again, with a CI run beside it for its first half
hour, it took 64 minutes at 12 threads and peaked at 21.6
GB, and left 5 markers, all M2 spacing to the keep-out's obstruction on its
west edge (x 87.79 um); none was at the north-west corner. The timing of its
extracted routes was far worse than before the round:

.. code-block:: text

   slow max worst -745.4 ps total -84836.5 ps      1,238 endpoints
   fast max worst -431.6 ps total -14250.0 ps         98 endpoints
   fast min worst  -10.7 ps                           one endpoint
   eco swap: pass 1, 5470 LVT cells on failing paths, 5410 swapped; setup at SS -642.7 ps

   Startpoint: u_codec.u_encoder.held_r[0]$_DFF_P_
   Endpoint: dfi_wrdata[39]$_DFF_P_
     2   80.0   35.4   41.7  795.1 v _107137_/Y (AND2x6_ASAP7_75t_L)
     4   14.8   70.2  495.2 1290.3 v keepout_bridge_89/Y (BUFx12f_ASAP7_75t_SL)
     ...
     1   87.7   24.2   42.5 1554.4 v wire23122/Y (BUFx12_ASAP7_75t_L)
     1   14.7   74.9  541.0 2095.4 v keepout_bridge_235/Y (BUFx4f_ASAP7_75t_L)
                            -745.4   slack (VIOLATED)

Both long stages are nets that the repair changed, so they lost their wires
and were timed in the repair on the placement estimate. Each runs from west
of the keep-out to a bridge at its north-east corner, about 106 um round it
(``_046979_`` from x 84.5 um, y 13.9 um to x 147.4 um, y 57.6 um). On their
new routes they carried 495 and 541 ps. The round is therefore off by default
again (b8ad902). A round that times the nets it changes on their routes, or
keeps the wires of nets it does not change, is still to be found.
