Run 012: routing test cases, and the release pass through detailed route
========================================================================

Run 012 is a release pass in a clean clone of 0d27dbb, whose detailed
route stage ran with the flow file of 4e07d60 (12 threads, a marker report
after each iteration; the clone was moved to 4e07d60, then to 779877c,
while the stage ran, and neither changes an input of a stage that ran). It was made on this machine with nothing
else heavy beside the detailed route, one stage at a time with
``make place``, ``make global-route`` and ``make route`` (``THREADS=8``).
Beside the clock tree and global route stages, test cases cut from its
placed database were routed to find where the detailed router spends its
time. It did not finish the detailed route, and did not reach the ECO stage, the GDS or a sign-off run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 532 s
     - 96,569 cells, SLVT 9.4% (9,117 cells)
   * - Floorplan, power grid
     - 24 s, 103 s
     - as run 011
   * - Placement
     - 1,367 s
     - WNS -25.42 ps, TNS -260.85 ps at SS; the placer's own count is
       15,389 um2 of cells in 24,921 um2 free of macros, keep-out and halos
       (61.7%)
   * - Clock tree
     - about 18 min, with its clock report (69 s)
     - setup SS -17.2 ps (TNS -95.1 ps); hold SS +8.3 ps, FF +1.0 ps; 1,338
       hold buffers; mclk skew 68.8 ps at SS (insertion 439.0 to 507.8 ps),
       49.1 ps at FF, placement parasitics
   * - Global route with repair
     - 1,535 s
     - no overflow; use M2 58.7%, M3 58.4%, M4 53.5%, M5 45.8%, M6 31.6%,
       M7 14.2%; 1,385,855 um of wire. Before repair setup SS -850.1 ps, hold
       SS -55.6 ps, FF -57.9 ps; after repair (1,076 buffers on 539 nets for
       slew, 97 for setup, 1,442 cells resized) setup SS -180.6 ps (TNS
       -37.7 ns), hold SS -112.4 ps (TNS -36.2 ns), FF -102.3 ps (TNS -162.0 ns)
   * - Detailed route
     - see below
     - see below

Detailed route
--------------

At 12 threads the router's first iterations took:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers after it
     - Elapsed
     - Peak memory
   * - 0
     - 59,776
     - 29.6 min
     - 37.3 GB
   * - 1
     - 16,531
     - 38.5 min
     - 41.8 GB
   * - 2
     - 14,365
     - 31.1 min
     - 41.8 GB

The counts after the later iterations were 1,514 (iteration 3, 20.2 min),
493, 212, 114, 102, 78 (8), 78, 48, 40, 38, 38, 17, 17 (15), then 12 from
iteration 16 to 43, with 18 after iteration 17 and 13 after 25 (the router
skipped iterations 22, 29 and 36). Iterations 16 to 42 took 15 seconds to 5
minutes each, iteration 43 took 26.1 minutes. All 12 markers after
iteration 43 lie at the keep-out: nine M2 spacing markers at x 87.79 um
between the pin wires of cells that stand flush with its west edge and its
obstruction, which begins at 87.804 um, and three at its north-west corner.
In iteration 44 (a "guides tiles" iteration) only one thread was busy, and
a debugger's backtrace showed it in one worker's maze route
(``initMazeCost_marker_route_queue_addHistoryCost``); the session ended
before it finished. The stage saves its
database only at the end, so this pass has no routed database.

Run 010's first iteration took 49.6 minutes at 14 threads, and run 011's
78.9 at 8, on another host and with other jobs beside them at times; this
host synthesizes in 532 s against 897 s in CI at 922c1c1.

``scripts/marker_map.py`` reads the marker report written after iteration 1
(16,531 markers):

* 4,714 markers (28.5%) lie within 0.06 um of a via-stack column, the 4.4%
  of the width under the M9 straps where the power grid's stacks from M2 to
  M9 stand every 0.54 um; 4,271 of them are against VDD or VSS. They are M3
  spacing and shorts (2,817) and M6 spacing (877): signal wires that pass a
  stack's landing pads. The pads of the M3 and M6 layers are off the routing
  tracks (M3 0.08 by 0.034 um, M6 0.12 by 0.032 um, at the rails' height),
  so each blocks more tracks than its width.
* 7,141 markers (43%) lie north of the keep-out, in x 60 to 140 um and y
  60 to 100 um, where the DFI buses from the south edge, split round the
  keep-out, meet the syndrome and encoder logic; the densest square micron
  (213 markers) is at the keep-out's north-west corner.
* The rest are spread thinly, mostly M2 end-of-line keep-out (4,485).

.. image:: route_markers_012.png

The picture is the density of the markers after iteration 1, one pixel per
square micron, drawn by ``scripts/marker_map.py`` (black from 20 markers per
square micron) and enlarged four times by ImageMagick.

Routing test cases
------------------

To see where the time goes without a full route,
``scripts/route_test_case.tcl`` kept the cells inside one window of the placed database,
dropped every other cell and the clock nets, rebuilt the power grid with the
flow's settings or a variant, and routed the rest globally and in detail at
3 threads (4 for the large window):

.. list-table::
   :header-rows: 1

   * - Case
     - Cells
     - Markers after iterations 0, 1, 2, 3
     - Result
   * - Centre, 60 by 60 um north of the keep-out (87 to 147, 60 to 120)
     - 13,436
     - 5,994; 1,287; 999; 53
     - clean after 6 iterations, 1,000 s; iteration 0 took 4.4 min (12.9
       CPU minutes)
   * - The same without M2 rails (stacks from M1)
     - 13,436
     - 5,851; 1,021; 1,001; 60
     - clean after 7 iterations, 923 s: the M2 rails are not the cause
   * - The same with the stack pads of M3 to M7 on the routing grid
       (``add_pdn_connect -ongrid``)
     - 13,436
     - 5,566; 1,305
     - markers on the stack columns after iteration 1 fell from 234 to 107
       (M3 spacing from 97 to 7); stopped after iteration 1 to free memory
   * - The same from the clock-tree database with the clock nets
     - 14,965
     - 6,009
     - the clock nets add nothing; stopped
   * - South-west, 35 to 95 by 1 to 61 um (DFI pins, keep-out's west edge)
     - 13,040
     - 2,655; 454; 348; 9
     - 2 markers left after 20 iterations: M2 spacing between a net and the
       keep-out's obstruction at x 87.79 um, where cells stand flush with
       the keep-out
   * - West buffer column with one write-buffer SRAM and its pins
     - 5,457
     - 1,370; 238; 175; 1
     - clean after 5 iterations, 622 s: the SRAM pin faces route
   * - Large, 120 by 120 um
     - 53,813
     - not finished; iteration 0 reached 60% in 9.4 min at 16 GB
     - stopped before the full route

Iteration 0 of the centre case costs about 1.0 CPU millisecond a cell; the
full design costs 3.3 (337 CPU minutes for about 101,000 cells), so the
full route is slower per cell than any window. The windows lose the wires
that pass through them, and the full design's markers show where those
wires meet the power grid's stacks (M6) and crowd north of the keep-out.

What follows
------------

* The stack pads go on the routing grid (``-ongrid``) for M3 to M7 in the
  next pass: it halved the stack-column markers of the centre case. The
  M6 markers of the full design come from wires passing through, which the
  test case lacks, so that effect is not yet measured.
* The cells that stand flush with the keep-out's west and east edges leave
  markers that the router cannot clear. The ECO stage now moves every cell
  within four sites of those edges, up to one row above the keep-out, out of
  that strip with all other cells locked, and routes their nets again
  (779877c); on this pass's global-route database that moved 192 cells, the
  farthest by 13 um, and left none in the strip. Later passes should end
  the rows short of the keep-out in the floorplan instead.
* The detailed route should stop after a bounded number of iterations once
  the count stops falling (``-droute_end_iter``), and save its database,
  so that a long tail cannot hold the pass.
* The crowding north of the keep-out is the requirements' "fight on the DFI
  buses". A partial placement blockage there, or the buses' flops moved
  closer to the pins, would be judged at global route.
* Hold after repair on the global routes is -102.3 ps at FF on many
  endpoints (TNS -162.0 ns), left to the ECO stage, which has not run.

What was not run
----------------

The end of the detailed route, the ECO stage, the finish and GDS stages and
any ``signoff run`` on this pass. No clean-clone CI run was made for the
commits of this run; they change the route and ECO stages, which CI does not
run, a script outside CI, and documents. No change from the test cases was made to the flow, since a flow
change before this pass's routed database is used would start it again.
