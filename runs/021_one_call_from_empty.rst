Run 021: one call from an empty build folder to the sign-off report
===================================================================

Run 021 is a release clone of this repository (``/work/rel11``) at 3aa15ef,
whose flow is run 018's (10ee11b) with the threshold swap's corrected
checks (1e50818) and the global router's default share of critical nets set
by name (fa921f1). One call of ``RECORD=1 make signoff THREADS=8``, started
at 14:52 in an empty build folder, built every stage from synthesis to the
GDS, ran ``signoff run signoff/mdp.toml --record`` in both modes at SS, TT
and FF, and the project's scripts beside it. It is the first pass of the
project that one call has taken from an empty build folder to the sign-off
report. Beside it ran only the probes below, at two to four threads with
their OOM score raised; the row-split trial's global route was stopped
while the detailed route held 41 GB and started again after it.

Every stage repeated run 018 (first call to the detailed route, second call
from the ECO stage) figure for figure: the flow and its thread counts are
the same, and its results do not depend on the date or the build folder.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (end)
     - Result
   * - Synthesis, floorplan, power grid
     - 8 min (15:00)
     - as run 018
   * - Placement
     - 19 min (15:19)
     - WNS -28.25 ps, TNS -256.31 ps at SS
   * - Clock tree
     - 18 min (15:37)
     - setup -24.4 ps at SS (TNS -0.55 ns), hold +11.5 ps at SS and -32.0
       ps at FF
   * - Global route, first session
     - 6 min (15:43)
     - no overflow, 1,395,171 um; setup at SS -376.0 ps before the clock
       balance, which put 4 buffers in the gate chain (register root -4.0
       ps at SS, +7.9 ps at FF from the gate root)
   * - Global route, repair session
     - 53 min (16:36)
     - fresh routes -300.0 ps at SS (TNS -115.8 ns); after the setup repair
       -68.2 ps; after the hold repair (1,000 iterations, RSZ-0064, 122
       buffers) setup -68.2 ps at SS, hold -13.1 ps at SS and -20.1 ps at
       FF; no overflow (M2 58.99%, M3 58.47%, M7 13.31%); M4 to M7 hold
       37.5% of the guide area after routing and 37.1% after repair
   * - Detailed route
     - 2 h 03 min (18:39); router 1 h 59 min at 12 threads, peak 41.7 GB
     - 21 iterations: 62,965, 17,110, 14,530, 1,729, 411 markers after
       iterations 0 to 4, and 25 after iteration 20, all in the 20 um tile
       at x 80 to 100 um and y 40 to 60 um (``scripts/marker_map.py``);
       1,207,890 um of wire, 1,488,650 vias
   * - ECO
     - 10 min (18:49)
     - extracted routes: setup at SS -143.0 ps (TNS -39.9 ns), hold +9.2
       ps at SS and -18.1 ps at FF; the threshold swap gave 7,666 LVT
       cells their SLVT twins (pass 2 undone), setup -71.8 ps, hold +7.2
       and -11.9 ps; 114,909 routed nets kept
   * - Final, GDS
     - 7 min (18:56)
     - setup at SS -61.4 ps (TNS -6.53 ns), hold +7.2 ps at SS and -11.9
       ps at FF; VDD and VSS each in one piece; every cut layer of the DEF
       in the GDS (V1 to V8, ``scripts/check_gds_vias.py``)

The flow step took 14,629 s (4 h 04 min), against run 018's 4 h 19 min in
two calls.

Sign-off and the project's scripts
----------------------------------

``signoff run signoff/mdp.toml --record`` on the final database, netlist
and GDS, in both modes at SS, TT and FF, took 2,744 s beside the project's
scripts, and the call ended at 19:45 with ``7 passed, 0 failed`` over its
steps (flow, four-state reset simulation, scan shift simulation, floorplan
and scan check, SLVT share, clock report, sign-off command):

.. code-block:: text

   SIGNOFF OPEN mdp (not signed off): 21 passed; open: routing, ir, drc,
   lvs, slack, clocks, electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Every miss stands under a row of ``signoff/pending``, so no check failed;
run 018's sign-off had failed slack and electrical on three rows of run 013
under which nothing failed any more, and those rows went after it. Each
figure repeated run 018's: setup at SS -0.0634 ns (300 endpoints, -7.107
ns in all, ``sch_cmd_tag[5]`` to ``command_valid``), hold at FF -0.0119 ns
(67 endpoints, func and shift), mclk port skew 0.0603 ns at SS on one
register, clock slew 178.65 ps at TT on 98 pins, 304 signal pins over the
slew limit at SS and 2 over capacitance, 25 router markers and 5 shorts at
the keep-out's north-west corner, 3 M8.S.5 markers at x 46.30 um, and a
static drop of 13.59% on VDD at ``u_capture_log`` and 3.51% on VSS at
``clkbuf_leaf_21_mclk`` (123.93, 58.86 um), in the first row above the
keep-out. ``runs/signoff.csv`` as recorded equals run 018's record. The
rows of ``signoff/pending`` now name both runs.

Layout
------

The final database with its signal wires on M2 to M7 (M1, M8 and M9
hidden), drawn by ``scripts/layout_image.tcl`` with ``SHOW_LAYERS`` and
reduced to 640 pixels and 64 colours by ImageMagick. The keep-out at the
middle of the south edge is empty.

.. image:: routed_021.png

The three parts of run 020's grid
---------------------------------

Run 020's grid change (d822fb9) had three parts, and with all three the
global repair session stopped on the router's errors (GRT-0229, GRT-0228).
Beside this run's synthesis to global route, each part was tried alone on
run 018's balanced database (``5_2_balanced.odb`` of ``/work/rel8``, the
same placement, clock tree and first-session routes as this run's): the
part was applied to the grid in the session, and the global repair session
of the flow at 3aa15ef then ran as written, at two threads, up to the save.

.. list-table::
   :header-rows: 1

   * - Part
     - Fresh routes, setup at SS
     - After setup repair
     - After hold repair (setup SS, hold SS, hold FF)
     - Result
   * - M8 straps carried across the SRAMs (493 straps)
     - -300.0 ps (TNS -115.8 ns)
     - -68.2 ps
     - -68.2, -13.1, -20.1 ps
     - passed; the figures of run 018, since the part changes only M8, V8
       and M9, which the global router does not use
   * - No stacks on straps that only graze an SRAM (440 shapes removed)
     - -308.1 ps (TNS -168.3 ns)
     - -79.6 ps
     - -180.2, +1.9, -19.4 ps (115 hold buffers)
     - passed; M4 to M7 hold 37.6% of the guide area after routing and
       37.1% after repair
   * - M9 straps ending 0.2 um above the keep-out (grid built again)
     - -338.0 ps (TNS -116.2 ns)
     - not reached
     - not reached
     - stopped: the incremental route after the setup repair ended with
       overflow (GRT-0116)

So the keep-out part stops the session, here with overflow, in run 020 with
a usage count gone below zero. Its stacks stand on the rows just above the
keep-out, in the corridor through which the nets that cross the keep-out
go round its north side (see run 018's record). The resources that the
router counted differ little between the trials (M2 939,167 against
938,949 tracks in the second part's trial, M3 to M7 within 0.01%), so the
stop shows how little margin that corridor has rather than a measured loss
of capacity; the router wrote no congestion report before it stopped, so
where the overflow lay was not recorded. The second part alone left setup
after the hold repair at -180.2 ps against run 018's -68.2 ps on the same
placement: the global routes move when a few stack shapes go, and the
result after repair moves with them.

The drop at the rows above the keep-out
---------------------------------------

The drop probe of run 020 (PDNSim on run 018's placed database, 3 mW for
each SRAM and the rest by cell area, bumps as in ``signoff/mdp.toml``), run
again with 24.5 mW over the cells and 6 mW for each SRAM, weights at which
it reads run 018's grid at 12.17% on VDD and 2.60% on VSS, against
sign-off's 13.59% and 3.51%:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst place
   * - Run 018's
     - 12.17%
     - 2.60%
     - ``u_capture_log`` (VDD), ``u_clientq`` and the rows above the
       keep-out (VSS)
   * - M8 across the SRAMs, no grazing stacks
     - 1.95%
     - 2.46%
     - the rows at y 59.13 and 59.40 um above the keep-out
   * - The same, the 203 cells of those rows without power
     - 1.81%
     - 1.92%
     - ``u_wbuf_half0`` (VDD), ``u_clientq`` (VSS)
   * - All three parts of d822fb9
     - 1.81%
     - 1.92%
     - as the line above

pdngen holds the 1.6 um M9 straps 1 um clear of the keep-out's M9
obstruction, so over the keep-out's width they end at y 59.59 um, and the
rails at 58.86, 59.13 and 59.40 um get no stack: they are fed along their
length from the keep-out's sides. Taking those rows out of the floorplan
feeds the rest as well as the stacks of the keep-out part do, without
putting any shape into the corridor. The probe is not the sign-off's
analysis: on run 018's grid it read VSS 2.60% where sign-off read 3.51%.

A trial of the rows split above the keep-out
---------------------------------------------

A clone of 3aa15ef with three changes (not committed) was built from
synthesis through the global route stage at three threads: the M8 straps
carried across the SRAMs and the grazing stacks removed (the first two
parts of d822fb9), the rows above the keep-out split as far up as the M9
straps end (rows at 58.86, 59.13 and 59.40 um over the keep-out's width,
besides the one at 58.59 um that the floorplan already split), and a check
in the power grid stage that fails on any rail over the keep-out's width
below the straps' ends. That check failed, as it should, on this run's own
grid ("VDD rail at y 59.121 um above the keep-out lies below the M9
straps' ends at 59.59 um"), and passed on the trial's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 021
     - Trial
   * - Placement, setup at SS
     - -28.25 ps (TNS -0.26 ns)
     - -39.51 ps (TNS -1.25 ns)
   * - Clock tree: setup at SS; hold at SS and FF; mclk skew at SS
     - -24.4 ps; +11.5 and -32.0 ps; 103.9 ps
     - -44.0 ps; -38.8 and -38.0 ps; 110.3 ps
   * - First global routes, setup at SS before the balance
     - -376.0 ps (TNS -121.5 ns)
     - -608.0 ps (TNS -252.3 ns); the balance then put 6 buffers in the
       gate chain, against 4
   * - Repair session: fresh routes; after the setup repair
     - -300.0 ps; -68.2 ps
     - -440.6 ps (TNS -186.3 ns); -90.8 ps on 2,432 endpoints found
   * - End of the setup repair's incremental route
     - no overflow
     - stopped with overflow (GRT-0116)

The trial's placement differs from the run's throughout, since the rows
moved, and it times worse at every stage; which of its changes causes that
was not separated. Three configurations have now stopped with overflow in
the same incremental route after the setup repair: run 019 (30% critical
nets), the keep-out part above, and this trial; the fresh route at the
start of the same session passed in each. The incremental route is the
stage's weak point, whatever the grid.

The trial's repair session was then run again on its own balanced
database at four threads, with the two incremental routes allowed to end
with overflow (``-allow_congestion``) and each followed by a fresh route of
all nets, as at the session's start:

.. code-block:: text

   fresh routes          slow max worst -440.6 ps total -186279.7 ps
   after setup repair,   slow max worst -435.6 ps total  -80495.8 ps
   routed afresh         fast min worst  -73.9 ps total  -15575.3 ps
   after hold repair,    slow max worst -267.4 ps total  -88003.1 ps
   routed afresh         slow min worst  -19.7 ps
                         fast min worst  -46.2 ps total   -4333.1 ps

Both fresh routes ended with no overflow, but the setup repair's gain,
-90.8 ps on its own routes, was mostly lost on the fresh ones (-435.6 ps),
so routing afresh after the repair is not a fix as it stands. The cause of
the overflow in the incremental route, and how the repair's routes can be
kept without it, stay open.
