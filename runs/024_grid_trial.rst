Run 024: a power grid for the SRAMs and the rows above the keep-out
===================================================================

Run 024 is a trial of the power grid stage, not a pass. The grid of
``flow/pdn.tcl`` at 2ff594f was built on copies of run 021's
databases (``/var/cache/mdp/rel11``) and judged by the grid's own checks,
by the floorplan check, and by the sign-off command's ir check on run
021's final database with its grid rebuilt. No stage after the power grid
ran on the new grid except CI's placement and one global repair session
on run 021's balanced database.

The grid
--------

The rails, the M8 and M9 mesh and the one-cut stacks are run 021's. Three
things change, each in its own commit:

* No stacks on an M9 strap that overlaps an SRAM by less than 0.2 um
  (c027b0e). This removes the cause of the three M8.S.5 markers, see
  below.
* Each M8 strap that clears every stack pad over an SRAM by 75 nm is
  carried across it, with mesh vias on the M9 straps of its net
  (b0d6324). This is the first part of d822fb9, unchanged. On this
  floorplan 493 straps are carried across and 1,091 stay cut.
* A few M9 straps of each net over the keep-out's width end 0.2 um above
  the keep-out instead of 1 um, so that their stacks reach the three rails
  at 58.86 (VSS), 59.13 (VDD) and 59.40 um (VSS) that run 021's grid fed
  only from the keep-out's sides (2ff594f).

For the last part, pdngen runs with the keep-out's M9 obstruction replaced
by a notched stand-in, which is lowered by 0.8 um only where a feed strap
passes. The stage picks the feed straps so that no rail runs further than
``keepout_feed_span`` (22 um) between stacks. The full-height straps
nearest the keep-out stand at x 83.43 and 148.23 um (VSS) and 80.73 and
150.93 um (VDD), so VSS needs two feeds and VDD three:

.. list-table::
   :header-rows: 1

   * - Net
     - Feed straps (centre x, um)
     - Stacks added
     - Longest rail run between stacks
   * - VSS
     - 105.03, 126.63
     - 4 (rails at 58.86 and 59.40 um)
     - 21.6 um
   * - VDD
     - 96.93, 118.53, 134.73
     - 3 (rail at 59.13 um)
     - 21.6 um

Letting every strap down, as d822fb9 did, adds 34 stacks in the same
rows. The stand-in obstruction is removed after pdngen and the keep-out's
own obstruction is put back.

The M8.S.5 markers
------------------

Sign-off's drc report of run 021 gives the three markers:

.. code-block:: text

   M8.S.5 46.292 168.035 46.311 168.068
   M8.S.5 46.292 162.652 46.311 162.692
   M8.S.5 46.292 166.492 46.311 166.495

``u_region_table`` (MY) has its west edge at x 46.332 um, and the VSS
strap beside it spans x 44.830 to 46.430 um, 0.098 um over the SRAM. The
macro grid connects that sliver to the SRAM's M4 VSS pins with a stack at
x 46.405 um, and pdngen stretches the stack's M8 pad to the M8 minimum
area (0.188 by 0.040 um), so the pad runs from x 46.311 to 46.499 um. The
mesh strap at the same height is cut 40 nm short of the SRAM, at x 46.292
um, 19 nm from the pad. This happens at 13 of the SRAM's VSS pins, which
lie at the height of a VSS mesh strap. Sign-off's deck flags three of them
as M8.S.5, and the kit deck run in windows for run 020 flagged all 13.
Where a strap overlaps an SRAM further (0.3 um at the write buffers), the
pads stay inside the SRAM and clear of the strap ends.

The fix removes the 55 stacks (440 shapes) on that strap. A geometric scan
of the grid alone for M8 edges of different shapes closer than 40 nm
found 13 such pairs on run 021's grid, all at x 46.29 um, and none on the
new grid.

Sign-off's drc check was also run (``--only drc``) on run 021's final
database with the new grid rebuilt, streamed to GDS as the flow does. It
drew the same 92 windows as run 021's sign-off and found no M8.S.5 or
M8.S.3 marker. It found 25 markers in ten rules on M4 to M6, V3 and V4,
all at x 105.0 um and y 58.9 to 59.5 um, on the feed stacks of the VSS
strap at 105.03 um, the only feed that a drawn window holds. Run 021's
routes pass there (62 wire pieces on M3 to M7 cross the 0.26 by 0.7 um
box round those stacks in ``6_final.def``), so these markers come from routes that were
made before the stacks existed and do not judge the grid.

Drop
----

The sign-off command's ir check reads a final database, so each grid was
rebuilt on a copy of run 021's ``6_final.odb``. The supply wires and pins
were taken off, ``flow/pdn.tcl`` was run on it, and ``signoff run CONFIG
--only ir`` was run with a configuration that differs from
``signoff/mdp.toml`` only in ``[files]``. The same procedure with the head
of main (e107999) gave run 021's own figures, so the rebuild itself
changes nothing. The results are trial figures. Such a database is not a
layout, since the signal routes were not made for the new stacks.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - Run 021 (head of main), rebuilt
     - 13.593% (85.6 mV), ``u_capture_log.u_macro``
     - 3.5083% (22.1 mV), ``clkbuf_leaf_21_mclk`` (123.93, 58.86)
   * - SRAM edges only (c027b0e)
     - 13.593% (85.6 mV), ``u_capture_log.u_macro``
     - 3.5083% (22.1 mV), ``clkbuf_leaf_21_mclk``
   * - SRAM edges and M8 across the SRAMs (b0d6324)
     - 4.9756% (31.3 mV), rail at (117.61, 59.13)
     - 3.5087% (22.1 mV), ``clkbuf_leaf_21_mclk``
   * - All three parts (2ff594f)
     - 1.8487% (11.6 mV), ``u_wbuf_half0.u_macro``
     - 2.0244% (12.8 mV), ``u_clientq.u_macro``
   * - d822fb9, every strap let down over the keep-out
     - 1.8487% (11.6 mV), ``u_wbuf_half0.u_macro``
     - 2.0244% (12.8 mV), ``u_clientq.u_macro``

The places that failed in run 021, from the voltage files of the same
runs:

.. list-table::
   :header-rows: 1

   * - Place
     - Run 021
     - New grid
     - d822fb9
   * - ``u_capture_log``, VDD
     - 85.6 mV
     - 5.4 mV
     - 5.4 mV
   * - ``u_region_table``, VDD
     - 60.9 mV
     - 9.7 mV
     - 9.7 mV
   * - Rows above the keep-out, VDD
     - 31.4 mV
     - 6.6 mV
     - 2.5 mV
   * - Rows above the keep-out, VSS
     - 22.1 mV
     - 5.2 mV
     - 2.4 mV

So seven stacks bring the rows above the keep-out well inside the budget
of 18.9 mV, and the worst drop of each net now lies at an SRAM elsewhere.
With ``keepout_feed_span`` at 33 um (one VSS and two VDD feed straps, 4
stacks) the same check read the same worst figures, and 9.7 mV (VDD) and
8.4 mV (VSS) in the rows above the keep-out. That setting is held in
reserve in case the corridor needs every track.

A PDNSim probe of our own (not in the repository) was also built on run
021's placed database with 24.5 mW over the cells and 6 mW for each SRAM.
It placed the hot spots as sign-off does, but read run 021's grid at about
300% on VDD and 90% on VSS, against sign-off's 13.59% and 3.51%, and its
worst places moved to the die's north-west corner on both new grids. Its
figures were not used.

Routing tracks above the keep-out
---------------------------------

The stacks take routing resources from the nets that go round the
keep-out's north side. The tracks were counted on the grid alone (pdn
stage on run 021's floorplan) in x 80 to 155 um and y 58.5 to 75 um: a
track is taken in a 0.57 um global-route cell where a grid shape,
widened by the layer's spacing and half its width, lies across it. The
last column counts y 58.5 to 59.85 um alone, which holds the three rails
that run 021's grid left without stacks.

.. list-table::
   :header-rows: 1

   * - Grid
     - Track-cells taken, M2 to M7, y 58.5 to 75 um
     - The same, y 58.5 to 59.85 um
   * - Run 021
     - 17,217
     - 857
   * - New grid
     - 17,301 (+84, +0.5%)
     - 941
   * - New grid, ``keepout_feed_span`` 33 um
     - 17,264 (+47)
     - 904
   * - d822fb9
     - 17,601 (+384, +2.2%)
     - 1,241

M2 is unchanged (the rails), so the difference lies on M3 to M7 at the
seven stacks. Of the 219,186 track-cells on M3 to M7 in the window, the
grid takes 9,268 in run 021 and 9,352 on the new grid.

The global repair session
-------------------------

Run 021's balanced database (``5_2_balanced.odb``) got the new grid in
place of its own, and ``flow/global_repair.tcl`` of 2ff594f then ran as
written at two threads, as in run 021's trials of d822fb9's parts. For the
rebuild only, the 4,517 fixed cells were set to placed and back, and the
stage's connectivity check was not applied. On that database the rebuilt
grid leaves one M1 rail piece of 0.97 um at (108.16, 113.94) um, under
two clock balance buffers, unconnected. Built on the floorplan, as the
flow does, the grid has no such piece. The cause was not looked into.

.. list-table::
   :header-rows: 1

   * - Step
     - Run 021
     - M9 straps let down over the whole keep-out (run 021's trial)
     - New grid
   * - Fresh routes, setup at SS
     - -300.0 ps (TNS -115.8 ns)
     - -338.0 ps (TNS -116.2 ns)
     - -338.3 ps (TNS -114.9 ns)
   * - Incremental route after the setup repair
     - passed, setup -68.2 ps
     - overflow (GRT-0116), stopped
     - passed, setup -72.8 ps (TNS -16.0 ns)
   * - After the hold repair: setup at SS, hold at SS and FF
     - -68.2, -13.1 and -20.1 ps (122 buffers)
     - not reached
     - -72.8, -3.2 and -27.1 ps (176 buffers)
   * - M4 to M7 share of the guide area, after routing and after repair
     - 37.5% and 37.1%
     - not reached
     - 37.4% and 36.9%

Neither incremental route overflowed, and the session saved its
database. The first global routes already differ from run 021's because
the grid changed at the SRAM edges too (run 021's trial of that part
alone read -308.1 ps there), so the slack figures move with the routes and
do not rank the grids. One session on one placement does not show that
the corridor has room to spare.

Checks
------

The power grid stage now fails on any grid shape inside the keep-out, on
a rail across the keep-out's width that runs more than
``keepout_feed_span`` between stacks or has none on one side, and on any
stack via on a strap that grazes an SRAM. Each was seen to fail on a copy
of the stage with one part taken out, run on run 021's floorplan:

* feed straps left out: "VSS rail at y 58.860 um runs 64.8 um between
  stacks above the keep-out", and the same for the rails at 59.13 um
  (70.2 um) and 59.40 um;
* grazing stacks kept: "275 stack vias on M9 straps that only graze an
  SRAM";
* the feed straps ending 0.3 um inside the keep-out: "VSS shape in the
  keep-out at (104230, 58290)" and four more.

The new shapes use only the grid's own vias, the one-cut stacks of pdngen
and the mesh via with its 0.114 um cut pitch, so no M6 to M7 or M8 to M9
cut array changes. ``check_power_grid`` found both nets in one piece on
every grid. The floorplan check (``scripts/check_floorplan.tcl``) passed all 33 items on
run 021's placement with the new grid, among them ``supply_layers`` (no
shape on M3 to M7 longer than a stack pad) and ``keepout_metal``. ``make
flow-ci THREADS=2 PLACE_MODE=ci`` in a build folder of its own ran at
2ff594f from synthesis through the CI placement and the floorplan check
(33 items passed), with the same grid counts as above.

What was not checked
--------------------

* No release placement, clock tree or detailed route ran on the new grid,
  and the global repair session ran once, on run 021's placement. Whether
  the detailed route closes at the keep-out's north-west corner with the
  feed stacks in place is open, and is best judged together with the
  logic that is being moved out of the corridor.
* The drc check saw one of the seven feed stacks, and only on a database
  whose routes did not know of it. The other six, the M8 straps over the
  SRAMs outside the drawn windows, and the routing and LVS checks are
  unchecked.
* The drop figures come from run 021's final database with the grid
  rebuilt, not from a routed layout of this grid. Cells, power and bumps
  are run 021's, and the M9 straps do not move, so the bump points of
  ``signoff/mdp.toml`` still land on them.
