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

   * - 003 placement after the bypass fix
     - 06c408a
     - detailed placement
     - -0.418
     - -1,306.5
     - not timed
     - not routed
     - not routed
     - 55.2% placed utilization
     - 98,054 placed, 95,705 synthesized

   * - 004 TRACKED_LINES 32, scan stitched
     - 7d209eb
     - detailed placement
     - -0.219
     - -250.9
     - not timed
     - not routed
     - not routed
     - 54.9% placed utilization
     - 96,298 placed, 94,883 synthesized

   * - 005 setup repair in placement
     - 748294a
     - detailed placement
     - -0.084
     - -69.0
     - not timed
     - not routed
     - not routed
     - not checked
     - 95,961 synthesized
   * - 006 scan enable buffered, drain table
     - 6427d7b
     - detailed placement
     - -0.029
     - -1.7
     - not timed
     - not routed
     - not routed
     - 54.9% placed utilization
     - 97,748 placed, 96,902 synthesized

   * - 007 clock tree and global route of run 006
     - 6427d7b, route trial
     - global route
     - -0.429 at global route, -0.044 after repair
     - -206.5 at global route, -10.3 after repair
     - SS +9.7, FF +3.2 after the tree; -0.158 at global route
     - 0
     - not routed
     - not checked
     - 2,207 hold cells added by the tree stage
   * - 008 CI at 0521af1
     - 0521af1
     - detailed placement
     - -0.039
     - -1.4
     - not timed
     - not routed
     - not routed
     - 54.9% placed utilization
     - 96,903 synthesized
   * - 009 SRAMs on tracks, gate twins, routing trial
     - c2107e6 to 6345695, working tree
     - hold repair on the global routes (lost in a machine restart)
     - -0.136 after repair at global route
     -
     - -0.189 FF at global route
     - 0
     - not routed
     - not checked
     -
   * - 010 release pass
     - 6345695, then 4bfc0f6 and e706cef
     - detailed route running
     - -0.0357 placed, -0.0367 after the tree, -0.189 at global route after repair
     - -1.57 placed, -63.9 at global route
     - SS +12.3, FF +6.5 after the tree; SS -0.170, FF -0.148 at global route
     - 0
     - not finished
     - 3,535 hold cells from the tree stage
     - 96,894 synthesized
   * - 011 netlist pairing and routing capacity trial
     - 2b78d3a, 922c1c1; run 010's clock-tree database
     - floorplan (new netlists); global route and first detailed-route iteration (run 010's)
     -
     -
     -
     - not reached at 0.5 and 0.4 on M2 (overflow after 50 iterations)
     - 62,210 after the first iteration, as run 010
     -
     - 96,569 synthesized
   * - 012 release pass to detailed route, routing test cases
     - 0d27dbb, route stage of 4e07d60
     - detailed route, still in its 44th iteration when the session ended; no routed database
     - -0.0254 placed, -0.0172 after the tree, -0.181 at global route after repair
     - -0.26 placed, -37.7 at global route after repair
     - SS +8.3, FF +1.0 after the tree; SS -0.112, FF -0.102 at global route
     - 0
     - 12 router markers after iteration 43 (59,776 after iteration 0)
     - 61.7% of the free area in the placer's count
     - 96,569 synthesized
   * - 013 detailed route to GDS, first full sign-off
     - fcbd733 (route stage of 6654a9e, stages to global route from run 012)
     - GDS and ``signoff run --record``: SIGNOFF FAIL, 21 checks passed
     - -0.2517 after routing (sign-off)
     - -60.44 after routing (sign-off)
     - SS -0.0586, TT -0.0705, FF -0.0930 after routing (sign-off)
     - 0
     - 12 router markers after iteration 20; 71,037 DRC deck markers in 92 of 456 windows
     - 16,142 um2 of cells (sign-off placement)
     - 109,532 placed, 96,569 synthesized
   * - 014 layout checks with the router's patches kept
     - 7bb13bb (databases to detailed route from run 013)
     - GDS; ``signoff run --only routing,drc,lvs``: all three fail
     - as run 013
     - as run 013
     - as run 013
     - 0
     - 12 router markers (9 M2 at the keep-out, 1 M4, 1 M5, 1 short); 38,126 DRC deck markers, all in the grid's via arrays
     - as run 013
     - as run 013
   * - 015 grid, port and clock fixes
     - cac89b1 (global route at 0e7f37f), empty build folder
     - global route
     - -0.0501 at global route after repair
     - -4.42 at global route
     - SS -0.0573, FF -0.0694 at global route
     - 0
     -
     -
     - 96,578 synthesized
   * - 016 hold repair at global route
     - 4ee5de6 (stages to the clock tree from run 015)
     - detailed route stopped after iteration 7
     - -0.0501 at global route
     - -5.51 at global route
     - SS +0.0015, FF +0.0005 at global route (1,520 hold buffers)
     - 0
     - 4,322 router markers after iteration 7, 87% at the keep-out's north-west corner
     -
     - as run 015
   * - 017 one-cut stacks, fresh routes in the repair session
     - 6ef274b (empty build folder), then 5b963ad (global route on)
     - detailed route, in iteration 7 at the landing
     - -0.0969 at global route after repair
     - -32.77 at global route
     - SS -0.0279, FF -0.0439 at global route
     - 0
     - 113 router markers after iteration 6 (run 013: 114)
     -
     - as run 015
   * - 018 release pass from empty, one call to the route
     - 10ee11b (empty build folder); ECO stage on with ``flow/eco_swap.tcl`` of 1e50818
     - sign-off (second call from the ECO stage)
     - -0.0634 (sign-off)
     - -7.11 (sign-off)
     - FF -0.0119, SS met (sign-off)
     - 0
     - 25 router markers after iteration 20; 3 DRC markers (M8.S.5), 5 shorts
     - 62.27% placed utilization
     - 96,578 synthesized, 113,589 final
   * - 019 release pass from empty, 30% critical nets
     - 84cd0c3 (empty build folder)
     - global route, repair session (stopped on overflow)
     - -0.0409 at global route after setup repair
     - -10.95 at global route after setup repair
     - SS -0.0751 at global route before repair
     - overflow in the incremental route after repair
     -
     - as run 018
     - as run 018
   * - 020 new grid and split clock leaves
     - 184671e (build folder started at a66f7be)
     - global route, repair session (stopped on GRT-0229)
     - -0.1631 at global route after repair_design
     - -32.44 at global route after repair_design
     - SS -0.0693, FF -0.0641 at global route before repair
     - 0 before the repair
     -
     - as run 018
     - as run 018 after synthesis
   * - 021 one call from empty to the sign-off report
     - 3aa15ef (empty build folder, one call)
     - sign-off
     - -0.0634 (sign-off)
     - -7.11 (sign-off)
     - FF -0.0119, SS met (sign-off)
     - 0
     - as run 018: 25 router markers, 3 DRC markers (M8.S.5), 5 shorts
     - 62.27% placed utilization
     - 96,578 synthesized, 113,589 final
   * - 022 ECO round trial on run 021's routes
     - 5cae23d, on run 021's databases
     - ECO repair and the round's first route pass
     - -0.045 (repair estimate)
     - -3.63 (repair estimate)
     - FF +0.010 (repair estimate)
     - 0
     - 4,502 router markers after the round's first pass
     - as run 021
     - 1,120 cells changed
   * - 023 clock tree trial on run 021's placement
     - 40fea3c (build E)
     - global route and repair
     - -0.0630
     - not read
     - SS +0.0104, FF -0.0010
     - 0
     - not routed
     - as run 021
     - as run 021 with the tree's buffers
   * - 024 grid trial on run 021's databases
     - 2ff594f
     - global repair on run 021's balanced database; ir and drc on the final one with the grid rebuilt
     - -0.0728
     - not read
     - SS -0.0032, FF -0.0271
     - 0
     - no M8.S.5 in the 92 drawn windows
     - as run 021
     - as run 021
   * - 025 data flow fences
     - eba90c5 to e326a5b (trials t1 to t5)
     - placement; t3b to the first global route
     - -0.0237 (t3b), -0.0539 (t5)
     - -0.19 (t3b), -6.39 (t5)
     - not timed at placement
     - t3b: 202,163 (probe, three extra iterations)
     - not routed
     - 73% outside the fences (t3b)
     - as run 021 with the split buffers
   * - 026 flow at 225fdad to the global route
     - 225fdad (empty build folder)
     - global route and repair
     - -0.1306
     - -47.6
     - SS +0.0247, FF -0.0113
     - 0
     - not routed
     - as run 021
     - 112,708 at the global repair
   * - 027 setup rounds, full pass
     - edf118e (run 026's folder from its tree)
     - sign-off (SIGNOFF FAIL on five stale pending rows, OPEN once they went)
     - -0.0526
     - -0.52
     - SS -0.0149, FF -0.0222
     - 0
     - passes; 6 router markers, no short
     - 62.16% after layout
     - 112,787
   * - 028 kit update ECO on run 021 (trial)
     - 57792fe
     - ECO repair and guides; detailed route ended by the OOM killer
     - -0.0481 (repair's estimate)
     - -0.78
     - SS +0.0050, FF -0.0039 (estimate)
     - 0 (guides at 0.10)
     - not routed
     - as run 021
     - 118,106 standard cells
   * - 029 keep-out halo and unbounded hold repair (trial, old RTL)
     - 8b4dcc7, then d698aa8's global route; empty build folder
     - global route with its repairs
     - -0.0565 without the halo
     - -1.02
     - SS +0.0123, FF +0.0027 at global route
     - 0 without the halo (GRT-0228 with it)
     - not routed
     - 61.81% in the placer's count
     - 96,569 synthesized
   * - 030 mended RTL
     - 0d3de59, empty build folder
     - placement, then the clock tree
     - -0.1228 placed, -0.0584 after the tree
     - -52.70 placed, -14.53 after the tree
     - SS -0.0147, FF -0.0212 after the tree
     - not routed
     - not routed
     - 56.78% at the floorplan, 65.25% in the placer's count
     - 101,910 synthesized
   * - 031 write buffer data, spare response register
     - 2f82db9, then bf14647; empty build folders
     - the clock tree
     - -0.1146 placed at 2f82db9, -0.0952 after its tree; -0.0181 placed at bf14647, -0.0177 after its tree
     - -2.41 and -15.92 at 2f82db9; -0.53 and -0.17 at bf14647
     - after the tree: SS +0.0114, FF +0.0063 at 2f82db9 (2,743 buffers); SS +0.0137, FF +0.0023 at bf14647 (1,787 buffers)
     - not routed
     - not routed
     - 58.83% at the floorplan, 60.55% placed (bf14647)
     - 105,878 synthesized (bf14647)
   * - 032 sweep record's reset
     - fb930e4, empty build folder; then efd10db in another
     - the global route stage at fb930e4; the clock tree stage at efd10db
     - -0.0113 placed, -0.0247 after the tree, -0.0542 on the global routes after two setup rounds and -0.2443 after the hold repair (fb930e4); -0.0103 placed, -0.0257 after the tree (efd10db)
     - -0.17, -1.25, -10.89 and -133.75 (fb930e4); -0.47 and -0.08 (efd10db)
     - after the tree: SS +0.0162, FF +0.0029 (2,518 buffers); global routes before the hold repair SS -0.0804, FF -0.0881, after it (855 buffers) SS +0.0016, FF -0.0168 (fb930e4); after the tree SS +0.0194, FF +0.0072 (2,739 buffers, efd10db)
     - 0 (fb930e4)
     - not routed
     - 59.02% at the floorplan, 60.10% placed (fb930e4); 58.89%, 60.00% (efd10db)
     - 106,278 synthesized (fb930e4), 105,913 (efd10db)
   * - 033 delay buffers and bridges round the keep-out
     - efd10db with the flow of de71d1e and 2d15e6f, from efd10db's power grid
     - the global route stage with its repairs (``build/flow_g`` at 2d15e6f); three earlier passes to the first session, whose repair sessions stopped on GRT-0228
     - -0.0103 placed, -0.0001 after the tree, -0.3018 on fresh global routes, -0.0649 after the setup rounds, -0.0924 at the stage's end (flow_g at 2d15e6f; at de71d1e -0.2841 on fresh routes, flow_e -0.5258, flow_f -0.4710)
     - -0.47, -0.0001, -93.01, -2.96 and -6.52 (flow_g at 2d15e6f)
     - after the tree FF -0.0166 (138 buffers, RSZ-0064); fresh global routes SS -0.0617, FF -0.0805; at the stage's end SS +0.0238, FF -0.0018 (1,626 buffers)
     - 0 (flow_g)
     - not routed
     - 58.89% at the floorplan (efd10db)
     - 105,913 synthesized
   * - 034 detailed route and sign-off
     - efd10db with the flow of c46cf03, from run 033's global route database (``build/flow``)
     - GDS and sign-off (SIGNOFF FAIL: gatesim, routing, lvs), ECO round off; the round's trial through its route and timing (``build/flow_eco_b``)
     - -0.1336 on the extracted routes, -0.0997 after the threshold swap, -0.0953 at sign-off; the round's trial -0.0501 on its repair's estimate and -0.7454 on its routes
     - -25.32, -3.78 and -3.54
     - FF -0.0055 at sign-off (one scan path); SS met
     - 0
     - 40 router markers (10 shorts), LVS 7 shorts, DRC pass; the round's trial 5 markers
     - 65.82% placed on the final database
     - 119,308 final
   * - 035 clearance at the keep-out's north corners
     - efd10db with the flow of 9e4dbe1, from an empty build folder (``build/flow``)
     - GDS; the sign-off command's placement, routing, lvs and drc checks only
     - -0.0139 placed, -0.0374 at the global route stage's end, -0.0921 on the extracted routes, -0.0435 after the threshold swap, -0.0464 at the final stage
     - -0.40 at the global route stage's end, -0.74 at the final stage
     - FF -0.0138 at the global route stage's end, -0.0085 at the final stage
     - 0
     - 12 router markers (3 shorts), LVS 1 short, short-edge deck no marker on the whole GDS
     - not measured
     - not counted
   * - 036 read-modify-write rate mends
     - a5fd201 with the flow of 8848144, at 4e0556e, from an empty build folder (``build/flow``)
     - global route; the repair session stopped on GRT-0228 in its second setup round
     - -0.0126 placed, -0.0065 after the tree, -0.1946 on the fresh global routes, -0.0879 after the first setup round
     - -0.18 placed, -69.1 on the fresh global routes, -26.7 after the first setup round
     - FF +0.0059 after the tree, -0.0463 on the fresh global routes
     - 0 on the fresh routes
     - not routed
     - not measured
     - 106,338 after synthesis

Run 003 is the CI flow on a clean clone after the drain was made to yield the
host response port to the bypass. Its worst slack moved by 41 ps against run
002 with no change in the paths' cause, which run 002 describes.

Run 004 is the CI flow on a clean clone of 7d209eb, the first with
TRACKED_LINES at 32, the faster correction unit, the sixteen stitched scan
chains and the response select taken off host_rrsp_ready. It took 38
minutes in all, 19 of them placement.

Runs 005 and 006 were made by ``make cts THREADS=8`` in clean clones of
their commits. Run 005 was stopped in its clock tree stage once its
placed database was found to hold an unbuffered scan_en net, and run 006
is its successor.

Run 007 took run 006's placed database through the clock tree stage of
commit 6427d7b and a global-route trial of the routing stage. Run 008 is the
CI flow on a clean clone of 0521af1, the commit after the register bridge
fix, 40 minutes in all.

Run 012 is a clean clone of 0d27dbb taken stage by stage to the detailed
route on this machine, which synthesizes in 532 s against 897 s in CI at
922c1c1, with routing test cases cut from its placed database beside it.

Run 013 took run 012's build folder through detailed route, the ECO stage
(round switched off), the final stage and the GDS, and ran the sign-off
command on the result, all on this machine. Run 014 rebuilt run 013's ECO,
final and GDS stages with the routed database copied unread and ran the
layout checks of the sign-off command on them.

Run 015 is a release clone of cac89b1 started from an empty build folder,
which ran from synthesis through the clock tree and stopped in the global
route stage, with a copy of the same stages at six threads beside it.

Run 016 took run 015's build folder on from global route at 4ee5de6, with
hold repaired on the global routes, and its detailed route was stopped
after iteration 7 for want of convergence.

Run 017 took a release clone from an empty build folder at 6ef274b to the
detailed route, stopped it, and routed again at 5b963ad in the same build
folder; the landing ended its route in iteration 7.

Run 018 is a release clone of 10ee11b that one call of ``RECORD=1 make
signoff`` took from an empty build folder through the detailed route; it
stopped in the ECO stage on the threshold swap's hold check, and a second
call with that check corrected (1e50818) ran the ECO, final and GDS stages,
the sign-off command and the project's scripts.

Run 019 is a release clone of 84cd0c3 that one call of ``RECORD=1 make
signoff`` took from an empty build folder to the global route stage, where
the incremental route after the repair ended with overflow; with the
router's 30% of critical nets it is run 018 up to the clock tree.

Run 020 is a release clone of 184671e taken by ``make signoff
THREADS=12`` to the global route stage, with the grid change of d822fb9
and the clock leaf split of 184671e, where the global repair session
stopped on the router's GRT-0229; both changes are out again (92090cb,
99494f5).

Run 021 is a release clone of 3aa15ef that one call of ``RECORD=1 make
signoff THREADS=8`` took from an empty build folder through the GDS, the
sign-off command and the project's scripts, with every figure as in run
018. Its record also holds trials of run 020's grid change part by part,
a drop probe, and a trial of the rows split above the keep-out.

Runs 022 to 025 are trials on run 021's databases, made side by side at
two to four threads, with no detailed route or sign-off of a new layout:
the ECO round on the routed database (022), the clock tree (023), the
power grid and its drop (024), and the fences that move the DFI logic to
its pins' side of the keep-out (025). The grid of 024 and the tree of
023's build E are in the flow; the ECO round and the fences are switched
off by a setting. Run 026 took the flow with the grid and tree from an
empty build folder to the global route stage: no overflow and better
hold, but setup 62 ps worse than run 021's.

Run 027 took run 026's build folder on from its clock tree stage with two
more setup rounds in the global repair session, through the detailed
route and sign-off. Run 028 is a trial of the kit update's ECO on run
021's final database, beside it.

Run 029 took run 027's RTL from an empty build folder to the global route
with a routing halo round the keep-out, which was withdrawn, and then
without it, to judge the chains stitched by clock leaf and the unbounded
hold repair. Run 030 synthesized and placed the RTL mended for the design
review's faults L1 to L6. Run 031 placed the RTL after the write buffer's
data were selected ahead of the D0 start and after the spare response
register, in build folders of their own. Run 032 took the RTL with the
sweep record's new reset (fb930e4) from an empty build folder into the
global route's repair session, and the RTL with its compare registered
(efd10db) from another empty build folder on from there. Run 033 took
efd10db's power grid database through placement, the clock tree and the
global route's first session three times, to judge the mended tree stage
and the bridges round the keep-out. Run 034 took run 033's global route
database through the detailed route to GDS and the sign-off command, and
tried the ECO round with a route of the whole block on its routes. Run 035
rebuilt efd10db from an empty build folder with cells kept clear of the
keep-out's north corners, and measured the short-edge gaps of its GDS.

The status of the block as the README told it up to run 021, with the
open items of that time, is kept in "Davenport-MDP run history".

Records:

* "Run 001: first synthesis of the full design"
* "Run 002: first placement"
* "Run 004: placement at 32 tracked lines"
* "Run 005 and 006: setup repair and the buffered scan enable"
* "Run 007: clock tree and global route"
* "Run 009: SRAM pins on tracks, clock gate twins and a routing trial"
* "Run 010: first release pass towards GDS"
* "Run 011: netlist pairing with the RTL, and a routing capacity trial"
* "Run 012: routing test cases, and the release pass through detailed route"
* "Run 013: detailed route to GDS, and the first full sign-off run"
* "Run 014: layout checks with the router's patches kept"
* "Run 015: grid, port and clock fixes, stopped at global route"
* "Run 016: hold repair at global route, and a slow detailed route"
* "Run 017: one-cut grid stacks, and the repair session's guides"
* "Run 018: a release pass from an empty build folder to sign-off"
* "Run 019: a release pass stopped by overflow in the global repair"
* "Run 020: the new grid and split clock leaves, stopped in the global repair"
* "Run 021: one call from an empty build folder to the sign-off report"
* "Run 022: the ECO round on the routed database (trial)"
* "Run 023: clock tree trial, leaf slew, clock gate balance and port registers"
* "Run 024: a power grid for the SRAMs and the rows above the keep-out"
* "Run 025: data flow fences round the monitor keep-out, judged at placement and global route"
* "Run 026: the flow at 225fdad from an empty build folder to the global route"
* "Run 027: setup rounds at the global route, and a full pass to sign-off"
* "Run 028: the kit update's ECO on run 021's final database (trial)"
* "Run 029: a routing halo at the keep-out, and the hold repair unbounded (trial)"
* "Run 030: the mended RTL, synthesis timing and placement"
* "Run 031: write buffer data ahead of the D0 start, and the third partial write schedule"
* "Run 032: the sweep record's reset, and a pass to the global routes"
* "Run 033: the clock tree's delay buffers, and bridges round the keep-out"
* "Run 034: efd10db routed in detail, the first sign-off of the mended RTL"
* "Run 035: a clearance at the keep-out's north corners"
* "Run 036: the read-modify-write rate mends, laid out from an empty build folder"
