Run 013: detailed route to GDS, and the first full sign-off run
===============================================================

Run 013 is a release pass in the clone ``/work/rel4`` of this repository,
made on this machine. Its build folder was run 012's: synthesis, floorplan,
power grid, placement, clock tree and global route were taken from there by
their content stamps, since no input of those stages has changed since
0d27dbb. The detailed route ran with the route stage of 6654a9e (bounded at
20 iterations), started by ``RECORD=1 make signoff THREADS=8``. While it
ran, the ECO stage gained a new input file, so that make process was ended
(the router's own process ran on to its end) and a second ``RECORD=1 make
signoff THREADS=8`` at 2f3d6bc took over the routed database. It stopped in
the ECO stage (see below). A third call at fcbd733 took the routed database
through the ECO stage, the final stage, the GDS, the sign-off command and
the project's own scripts. The route stage's content is the same at 6654a9e
and fcbd733, and the ECO and final stages ran only at fcbd733. When the
second call's flow failed, its script went on to the sign-off command, which
was ended by hand before it finished, since it judged no final database.
Beside the detailed route ran only probes of one or two threads on run 012's
global-route database (clock arrivals, hold repair, the clock balance, and
trials of the final stage, the GDS stream and the scan simulation); the ECO
trial and the layout picture below ran beside the sign-off command.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis to global route
     - run 012
     - as run 012: 96,569 cells after synthesis; no global-route overflow;
       on the global routes after repair setup SS -180.6 ps, hold SS -112.4
       ps, FF -102.3 ps
   * - Detailed route
     - 152 min (router 2 h 26 min, 12 threads, peak 41.0 GB)
     - 21 iterations, 12 markers left (below)
   * - ECO (round switched off)
     - about 4 min
     - extracted and timed; no repair (below)
   * - Final
     - about 3 min
     - 318,405 fillers; every row full; VDD and VSS each in one piece
       (check_power_grid)
   * - GDS
     - about 4 min
     - 194 MB; every cut layer of the DEF is in the GDS
       (``scripts/check_gds_vias.py``: V1 2,923,210 to V8 173,349)

The flow step of ``scripts/run_signoff.sh`` (ECO, final and GDS, from the
routed database) took 682 s.

Detailed route
--------------

The marker counts after each iteration were 59,776 (iteration 0, 25.5 min),
16,531 (1, 33.7 min), 14,365 (2, 31.6 min), 1,514 (3, 21.3 min), 493, 212,
114, 102, 78, 78, 48, 40, 38, 38, 17, 17, 12, 18, 12, 12 and 12 (iteration
20). Iterations 4 to 20 took 14 seconds to 5.4 minutes each. The counts to
iteration 20 are those of run 012, whose route stage differed only in the
bound. ``scripts/marker_map.py`` on the last report: nine M2 spacing markers,
one M2 short, one M4 and one M5 spacing marker, all in x 80 to 100 um and y 0
to 60 um, along the monitor keep-out's west edge.

Clock imbalance on the routes
-----------------------------

Run 012's global routes held 3,756 hold-missing endpoints at FF (1,476 of
them SRAM data inputs). A probe of clock arrivals by subtree (placement
estimate against global routes, FF) found the cause: the register tree's
5,899 sinks moved from a mean of 302 ps to 409 ps, the gated subtrees by
about 35 ps. The tree builder had placed the register tree's three delay
buffers (``delaybuf_27`` to ``29``) near the mclk pin, where it first rooted
that tree; the clock tree stage then hangs both roots on the trunk's end at
the core's centre, so the register tree's path runs about 200 um south from
the centre and back north. The placement estimate, at M5's resistance,
undervalues that wire; the global routes put most of it on M4.

``flow/clock_balance.tcl`` (f8100f4) measures the mean arrival of both
roots' sinks and lengthens the gate tree's delay chain while that brings
them closer at SS and FF. On run 012's global routes eight buffers took
setup at SS from -180.6 to -83.0 ps (TNS -37.7 to -13.5 ns) and hold at FF
from -111.4 to -61.9 ps (TNS -171.5 to -16.8 ns).

ECO stage
---------

On the extracted detailed routes, before any repair, setup at SS was -251.7
ps (TNS -60.3 ns), hold at SS -99.8 ps (TNS -22.6 ns) and at FF -105.5 ps
(TNS -139.5 ns); setup at FF had +27.8 ps.

In the second call (2f3d6bc) the ECO round ran: the clock balance added
seven buffers (register root later by 90.6 ps at SS and 77.2 ps at FF
before, -6.3 and 13.6 ps after); setup repair resized 916 cells (828 of them
to another threshold voltage), added 4 buffers and 5 clones and swapped pins
on 61, for a worst setup of -47.4 ps at SS (TNS -10.3 ns) by the repair's
own count; hold repair found 1,931 endpoints and added 130 hold buffers,
leaving -22.7 ps by its count. 3,121 cells were new, resized or moved, and
4,439 routed nets lost their wires. The incremental detailed route then held
27.4 GB at 10% of its first iteration and 45.6 GB at 20% (12 threads), and
the kernel ended the process at 49 GB. The stage had saved no database. The
full route of this block takes about 2.5 hours, so the round was switched
off in fcbd733: the stage now times the routed database and passes it on
unchanged.

A trial copy of the stage with the round on and the router at 4 threads
(beside the sign-off command, in a folder of its own) repeated the repair
exactly (130 hold buffers, 4,439 nets to route) and held 21.5 GB before the
router's first 10% report: fewer threads did not keep the memory down.
It was ended by hand to leave the sign-off command its memory.

Sign-off
--------

``signoff run signoff/mdp.toml --record`` (signoff 1.6d) on run 013's
final database, netlist and GDS, in both modes at SS, TT and FF, took about
60 minutes beside the ECO trial below. Verdict: SIGNOFF FAIL, 21 checks
passed; routing, ir, drc, lvs, slack, clocks and electrical failed; frozen,
antenna, rebuilt, levels, faults and record were not applicable (the record
check wrote 16 figures to runs/signoff.csv, the first record). Each failed
item stands in signoff/pending with its figure.

Passed: lock, design, bench (2.0 cycles a line, 5 cycles of latency, 7.24
degraded), coverage (lines 99.67%, branches 98.82%), mutants (26 of 30, 19
of 20 in control logic; survivors 3, 4, 25, 30 and 109), gatesim (on the
synthesized and the final netlist), size, equiv, rtl (240 of 43,462 compare
points on 20,000 random cycles), structure, crossings (81), placement,
macros, grid, power (76.4 mW at SS), corners, parasitics, sdc, constrained
(59,162 timed endpoints), exceptions and goals.

.. list-table:: Failed items (run 013)
   :header-rows: 1

   * - Check
     - Figures
   * - slack
     - setup func SS -0.2517 ns (1,445 of 28,789 endpoints, -60.44 ns in
       all), TT -0.0745 ns (2), FF +0.0278 ns; hold SS -0.0586 ns (665), TT
       -0.0705 ns (2,069), FF -0.0930 ns (2,919, -106.9 ns), shift alike;
       one output setup miss of 2.4 ps (scan_out[2]), nine output hold
       misses of up to 2.6 ps at FF
   * - clocks
     - mclk port skew 0.0813 ns at SS against 0.04685 ns (1,642 of 3,115
       port registers over), 0.0760 at TT, 0.0721 at FF; clock slew 248.71 ps
       at TT against 60 ps on 181 of 13,515 pins
   * - electrical
     - slew 367 pins over at SS (worst 4.32 ns against 0.32 ns), capacitance
       1 pin (24.32 fF against 23.04 fF), 23 ports with no buffer
   * - routing
     - minimum area on M2 to M6 (22,903 on M2) with no patch on any wire;
       corner spacing on M2 to M7 (12,677 on M3); 9 M2 spacing markers at
       the keep-out's west edge; 1 short at its north-west corner
   * - drc
     - 71,037 markers in 92 of 456 windows: V1.M2.EN.2 28,670, V8.S.1-2
       21,637, M8.S.1 10,948, V6.S.1-2-3 5,541, M3.S.6 3,620, M2.S.6 596,
       V1.S.3 19, M4.S.2 6; 12 M2 shapes of the database missing from the
       GDS
   * - lvs
     - the same 12 missing shapes and the short
   * - ir
     - VDD 5.43% (34.2 mV) at u_region_table.u_macro, VSS 4.51% (28.4 mV),
       against 3%

Read from the reports:

* The minimum-area markers come from the ECO stage, which saved the
  database after extract_parasitics, and extraction drops the router's
  patches (the check's own note: "no wire has a patch"). 014aee9 makes the
  stage copy the routed database unread.
* V8.S.1-2, M8.S.1, M8.W.2 (not judged, stock blocks break it too) and
  V2.M3.AUX.2 lie on the via-stack columns of the power grid; V6.S.1-2-3
  is the M6-M7 via array's spacing. The grid stage needs wider cut pitches.
* V1.M2.EN.2, M3.S.6 and the routing check's corner spacing lie off the
  columns, spread over 70 to 80 tiles of 20 um; not yet read further.
* The hold misses and the port skew have one cause, the register tree's
  late arrival (above).

Project's own scripts
---------------------

``scripts/run_signoff.sh`` then ran, on run 013's final database: the
four-state reset simulation (pass, 120 s), the scan shift simulation of the
final netlist through all sixteen chains (pass, 145 s), the floorplan and
scan check (pass: placed utilization 60.86%, no shape in the keep-out,
signal wires on M1 to M7 and supply straps on M1, M2, M8 and M9 only), the
SLVT share (4,819 of 109,532 cells, 4.4%) and the clock report on the
extracted routes (pass): mclk insertion 455.0 to 624.2 ps at SS (skew
169.2 ps) and 298.5 to 436.2 ps at FF (137.6 ps); cfg_clk skew 9.2 ps; the
SRAM clocks 57.9 to 94.4 ps after the register mean at SS. Its last line:
6 passed, 1 failed, the failed step being the sign-off command.

Layout
------

.. image:: routed_013.png

The final database with its signal wires on M2 to M7 (M1, M8 and M9
hidden), drawn by ``scripts/layout_image.tcl`` with ``SHOW_LAYERS`` and
reduced to 640 pixels and 64 colours by ImageMagick.
