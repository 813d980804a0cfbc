Run 027: setup rounds at the global route, and a full pass to sign-off
======================================================================

Run 027 takes run 026's build folder (``/var/cache/mdp/rel12``, release
clone ``/work/rel12``) on from its clock tree stage with edf118e, which adds
two rounds of setup repair to the global repair session, then through the
detailed route, the ECO stage, GDS and sign-off (``RECORD=1 make signoff``,
global route at 8 threads as in run 026, the rest at 12).

Cause
-----

Run 026 ended its global repair session with setup at SS of -130.6 ps,
against run 021's -68.2 ps. Two probes on run 026's databases (not part of
the flow) read where the slack went.

- Fresh routes. Rerouted from ``5_2_balanced.odb``, run 026 read -446.2
  ps and run 021 -300.0 ps with the same placement. The worst path is the
  same in both (``u_write_path.w4_poison`` to ``dfi_wrdata[236]``, 757 um
  of Manhattan length from the write path to the east pocket, round the
  keep-out) with the same cells. Its long nets carry 7 to 20% more wire
  capacitance on run 026's routes (41.1 to 49.7 fF on ``place13125``),
  which adds 123 ps of data delay. The total wirelength is the same
  (1,390,946 against 1,395,171 um), so the router placed a few crossing
  nets differently, not worse overall.
- After the repair. The setup repair reported -45.8 ps on its own
  parasitics at its end, and the incremental route that followed it read
  -130.5 ps. The repair changed 1,077 buffers' worth of nets first
  (``repair_design``), and their new routes took the gain back. The worst
  path after the repair is a tracker compare to ``info_queue[1][23]``
  (launch clock 558.5 ps, capture 456.8 ps with the early derate), not a
  DFI path.

A third probe ran further rounds of ``repair_timing -setup`` (5% of the
failing endpoints), ``detailed_placement`` and an incremental route on run
026's final global routes at three threads:

.. code-block:: text

   saved routes   slow max worst -130.6 ps total -48272.0 ps
   round 1        slow max worst  -46.9 ps total  -1380.0 ps
   round 2        slow max worst  -39.8 ps total   -914.2 ps
   round 3        slow max worst  -39.0 ps total   -925.5 ps

A repair on routes that already carry the first repair's changes touches
few nets, so the reroute keeps what it gains. edf118e runs two such rounds
after the first repair and ahead of the hold repair.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis to clock tree
     - taken from run 026
     - as run 026
   * - Global route, first session
     - 6 min 2 s
     - as run 026: no overflow, 1,390,946 um, setup at SS -271.4 ps before
       the clock balance
   * - Global route, repair session
     - 42 min 58 s (run 026: 35 min 16 s)
     - fresh routes -446.2 ps at SS and after the first repair -130.5 ps,
       as run 026; setup rounds -34.7 ps (TNS -1.11 ns) and -34.7 ps (TNS
       -0.30 ns); after the hold repair (1,502 endpoints, RSZ-0064, 273
       buffers) setup -34.9 ps at SS (TNS -4.37 ns), hold -19.1 ps at SS
       (one endpoint) and -27.4 ps at FF (TNS -0.10 ns); no overflow; M4 to
       M7 hold 37.6% of the guide area after routing and 37.3% after
       repair; 52 nets low on both sides of the keep-out
   * - Detailed route
     - 2 h 13 min at 12 threads, peak 41.3 GB
     - 21 iterations: 62,007, 17,309, 14,335, 1,633 and 501 markers after
       iterations 0 to 4, and 6 after iteration 20 (run 021: 25), all on
       the keep-out's west edge (x 87.79 to 88.07 um): M2 spacing to the
       keep-out's obstruction at y 26.8, 57.2 and 57.7 um, and M4 and M5
       spacing and end-of-line on ``delaynet_29_mclk`` at its north-west
       corner; 1,483,959 vias
   * - ECO
     - 11 min 18 s
     - extracted routes: setup at SS -107.2 ps (TNS -11.9 ns; run 021:
       -143.0 ps), hold -15.5 ps at SS and -22.7 ps at FF; the threshold
       swap gave 3,724 LVT cells their SLVT twins, setup -45.5 ps (TNS
       -0.29 ns; run 021: -71.8 ps), hold -14.9 and -22.2 ps
   * - Final, GDS
     - 7 min 7 s
     - setup at SS -51.2 ps (TNS -0.46 ns; run 021: -61.4 ps and -6.53
       ns), hold -14.9 ps at SS and -22.2 ps at FF (TNS -0.41 ns; run 021:
       +7.2 and -11.9 ps)

Worst paths of the final report (``reports/6_final_setup_path.txt`` and
``6_final_hold_path.txt``):

.. code-block:: text

   Startpoint: host_rrsp_ready (input port clocked by mclk)
   Endpoint: u_drain.host_count[6]$_SDFFE_PN0P_
    470.00 1016.01 ^ input external delay
     17.44 1038.91 ^ port_buffer_977/Y (BUFx12f_ASAP7_75t_SL)
     ... 12 gates of the drain's response count
     22.83 1390.51 ^ _171114_/Y (OA21x2_ASAP7_75t_SL)
            -51.17   slack (VIOLATED)

   Startpoint: u_write_path.w4_poison$_DFFE_PP_
   Endpoint: u_codec.u_encoder.held_msg[392]$_DFF_P_
            -22.19   slack (VIOLATED)

The setup miss is now an input port's path: ``host_rrsp_ready`` arrives
470 ps after the clock (its budget in the specification's timing budgets)
and passes 13 gates of the drain's response count before its register.
The repair has nothing left to size on it, so it needs a change in the
drain's logic or in the budget's reference register.

Sign-off and the project's scripts
----------------------------------

``signoff run signoff/mdp.toml --record`` on the final database (58 min,
beside a CI run and the trial of run 028) ended:

.. code-block:: text

   SIGNOFF FAIL mdp (not signed off): 21 passed; failed: routing, ir, drc, lvs, clocks;
   open: slack, electrical

The FAIL comes from five pending rows whose misses are gone ("nothing fails
under the pending row ... remove the row"): the lvs and routing shorts, the
drc markers, the ir drop and the clock slew. With those rows removed
(this commit), the misses left are all under rows of ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 021
     - Run 027
   * - Setup at SS
     - -63.4 ps, 300 endpoints, TNS -7.11 ns
     - -52.6 ps, 48 endpoints, TNS -0.52 ns
   * - Hold
     - -11.9 ps at FF (67 endpoints), SS met
     - -22.2 ps at FF (123 endpoints), -14.9 ps at SS (one)
   * - Router markers, shorts
     - 25, 5 (lvs failed on them)
     - 6, none (lvs passes)
   * - DRC
     - 3 M8.S.5 markers
     - passes
   * - Static drop, VDD and VSS
     - 13.59%, 3.51%
     - 1.85%, 2.03% (passes)
   * - Clock-pin slew at TT
     - 178.65 ps, 98 pins over
     - 40.46 ps, passes
   * - Port registers off the mean at SS
     - 60.3 ps, 1 over
     - 83.4 ps, 15 over
   * - mclk skew at SS, latest register
     - 123.3 ps, 580.5 ps
     - 141.0 ps, 644.1 ps (project's clock report)
   * - Slew, capacitance
     - 304 and 2 pins over at SS
     - 390 and 4 pins over at SS
   * - Power at SS
     - 77.9 mW
     - 78.0 mW
   * - Cells, SLVT share
     - 113,589, 10.9%
     - 112,787, 7.6%
   * - Utilization after layout
     - 62.27% (run 018)
     - 62.16%

Of the project's scripts, xprop (52 of 52), the scan shift simulation (16
of 16 chains), the floorplan check and the SLVT share passed. The
keep-out crossing count failed with 52 nets (clock nets included), and the
clock report missed 6 of its 11 targets: latest register 644.1 ps against
580, skew 141.0 ps at SS and 99.5 ps at FF against 93.7, and port
registers off the mean by 83.4, 65.0 and 54.5 ps against 46.85. The
``make signoff`` call ended with 5 passed and 3 failed.

Result
------

The grid of run 024 and the clock tree of run 023 hold at sign-off: the
drop, drc and clock-slew misses are gone, and with the setup rounds the
router left 6 markers and no short, so lvs passes. Setup is better than
run 021's, but hold at FF is worse, since the bounded hold repair on the
global routes stopped 27.4 ps short, and the tree's skew and port
registers are worse on the extracted routes than the tree stage's
estimate showed.

Not checked
-----------

- The ECO round (``ECO_ROUND=1``) did not run, so the hold and slew misses
  were not repaired on the routes.
- The chains stitched by clock leaf (f6a1481) and the kit update's ECO
  (run 028) came after this pass and are not in it.
- The six router markers were not tried with a wider routing halo round
  the keep-out; that is the next step for them.

Scan chains by clock leaf (trial beside the pass)
-------------------------------------------------

Run 021's final netlist held 10,517 HB4xp67 hold cells, and run 022 found
4,889 of its hold cells on shift paths between flops of different clock
leaves, because the chains are stitched by location after global
placement, before the tree exists. ``flow/scan_reorder.tcl`` (f6a1481, now
in the clock tree stage after the tree's own steps and before the timing
repair) deals each leaf's flops to one chain, visits the leaves on a short
path, prefers steps into earlier-clocked leaves, and keeps every chain's
ports, length and inversion count. On run 026's placement (trial at four
threads in ``/var/cache/mdp/h15scan``, with 6188d13's global repair) it
read:

.. list-table::
   :header-rows: 1

   * - 
     - Run 026
     - Trial
   * - Changes of clock leaf along the chains
     - 8,455
     - 1,977
   * - SI nets, half-perimeter
     - 116,139 um
     - 119,053 um (+2.5%)
   * - Tree stage hold repair: endpoints, area, end
     - 7,118, +3.0%, -28.6 ps (RSZ-0064)
     - 4,080, +2.1%, +10.0 ps (margin met)
   * - HB cells on paths into SI pins, after the tree
     - 3,970
     - 757
   * - HB4xp67 cells after the global route stage
     - 9,060
     - 7,403
   * - Global repair's hold buffers
     - 265
     - 1,775 (SRAM data inputs)
   * - Setup at SS / hold at SS and FF on the final global routes
     - -130.6 / +24.7 / -11.3 ps
     - -76.1 / +12.3 / -18.5 ps

``make scan-sim`` passed 16 of 16 chains on the trial's tree and global
route databases, and failed chain 3 (443 faults) on a copy with two SI
pins swapped, on which the reorder step also stopped (100 scan flops on
no chain).

The trial's balanced database was then taken through edf118e's global
repair session (setup rounds included) at three threads
(``/var/cache/mdp/s15/comb``):

.. code-block:: text

   fresh routes        slow max worst -419.0 ps total -110952.0 ps
   first repair        slow max worst  -75.9 ps total   -1088.8 ps
   setup round 1       slow max worst  -58.7 ps total    -425.1 ps
   setup round 2       slow max worst  -56.1 ps total    -377.8 ps
   after hold repair   slow max worst  -56.5 ps, hold +12.3 ps at SS and -18.5 ps at FF

Against the pass's -34.9 ps, -19.1 ps and -27.4 ps, the reordered chains
give better hold and 22 ps worse setup on the global routes. The two ran
at different thread counts, so the setup difference is not separated from
the router's variation. The reorder stays in the flow for the next pass,
since it removes four fifths of the shift paths' hold cells, which are
also most of what the kit update's ECO must replace.
