Run 029: a routing halo at the keep-out, and the hold repair unbounded (trial)
==============================================================================

Run 029 took the RTL of run 027 through the flow of 8b4dcc7 from an empty
build folder in ``/var/cache/mdp/s16/old`` at six threads, to judge two
changes at the global route: a routing halo round the monitor keep-out,
for the six router markers that run 027 left on its west edge, and the
hold repair on the global routes with no bound on its iterations. The
scan chains were stitched again by clock leaf after the tree
(``flow/scan_reorder.tcl``), the first pass from empty to carry it. The
detailed route was not run.

Halo
----

The halo took half the M2 to M5 capacity in 2.16 um bands along the
keep-out's west, north and east edges, by region adjustments in both
global route sessions. It made the routes round the keep-out longer and
broke the incremental route:

::

   keep-out halo: 2.16 um bands at 87.804, 146.340 and y 58.590 um, adjustment 0.50 on M2 to M5
   slow max worst -567.1 ps total -108262.1 ps        (repair session, fresh routes)
   slow max worst -455.5 ps total -66416.0 ps         (after the first repair and its incremental route)
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (257, 41) usage=65535 limit=3300

The usage of 65535 is an unsigned count gone below zero at the east band,
where the incremental router took away more usage than the reduced edge
held. The halo was withdrawn at d698aa8, and the same build folder was
taken through both global route sessions again without it, at the same
thread count.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Setup at SS
     - Run 026 (no reorder)
     - 029 with halo
     - 029 without halo
   * - First session, before repair
     - not recorded
     - -421.9 ps
     - -256.1 ps
   * - Repair session, fresh routes
     - -446.2 ps
     - -567.1 ps
     - -419.0 ps
   * - After the first repair, on its incremental routes
     - -130.5 ps
     - -455.5 ps
     - -75.9 ps
   * - After the two setup rounds
     - (run 027: -34.7 ps)
     - stopped on GRT-0228
     - -58.7 and -56.1 ps

After the clock tree stage hold was met (+14.2 ps at SS and +5.9 ps at FF,
setup -37.4 ps). The tree stage's hold repair found 4,080 endpoints and
inserted 308 buffers. The hold repair
on the global routes then started from -30.5 ps at FF on 1,492 endpoints.

With no bound on its iterations the repair met its 10 ps margin on the
repair's own estimate with 2,067 buffers (run 027: stopped on RSZ-0064 at
-27.4 ps at FF after 1,000 iterations and 273 buffers). After the
incremental route that follows it, the stage ended at:

::

   slow max worst -56.5 ps total -1017.6 ps
   slow min worst 12.3 ps total 0.0 ps
   fast min worst 2.7 ps total 0.0 ps
   5_2_global_repair done in 4760 s

Hold is met at both corners on the global routes, at a cost of 0.4 ps of
setup against the end of the rounds and 0.8% of area.
The session took 79 minutes at six threads, against 43 minutes for run
027's at eight, and 54 nets still cross the keep-out on its database.

Not run
-------

The detailed route, the ECO stage and sign-off were not run, so the
halo's effect on the markers was never seen; the markers stay open. The
mended RTL of this session (run 030) replaces this RTL, so the trial is
not carried further.
