Run 026: the flow at 225fdad from an empty build folder to the global route
===========================================================================

Run 026 is a release clone of this repository (``/work/rel12``) at
225fdad, taken by ``make global-route THREADS=8`` from an empty build
folder (``/var/cache/mdp/rel12``) to check that the flow with run 024's
grid, run 023's clock tree (build E) and the fences switched off builds
through the global route stage before a full pass carries it. Beside it
ran trial t5 of run 025 (four threads) and two clean-clone CI runs.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis, floorplan, power grid
     - 7 min 5 s, 17 s, 85 s
     - floorplan as run 021 (outline from the settings); grid of run 024
   * - Placement
     - 20 min 27 s
     - WNS -28.25 ps, TNS -256.31 ps at SS and 869,986 um after
       legalisation, as run 021; 426 nets with pins low on both sides of
       the keep-out (``reports/4_keepout_crossing.txt``)
   * - Clock tree
     - 18 min 28 s, clock report 92 s
     - setup -35.4 ps at SS (TNS -2.21 ns), hold -29.5 ps at SS (one
       endpoint) and -25.0 ps at FF (TNS -0.14 ns); latest register 521.1
       ps, skew 84.5 ps at SS and 55.9 ps at FF, port registers 31.0 ps off
       the mean at SS (296 over the tree's 22 ps target), clock-pin slew
       31.3 ps at TT, no leaf wider than 25 um, all on the placement
       estimate
   * - Global route, first session
     - 6 min 48 s
     - no overflow after 12 extra iterations, 1,390,946 um (run 021:
       1,395,171 um); setup at SS -271.4 ps before the clock balance (run
       021: -376.0 ps), hold -65.9 ps at SS and -74.3 ps at FF; the
       balance put 5 buffers in the gate chain (register root -8.2 ps at
       SS and +0.9 ps at FF from the gate root)
   * - Global route, repair session
     - 35 min 16 s
     - fresh routes -446.2 ps at SS (TNS -103.1 ns; run 021: -300.0 ps);
       after the setup repair -130.5 ps (run 021: -68.2 ps); after the hold
       repair (RSZ-0064, 265 buffers) setup -130.6 ps at SS (TNS -47.6
       ns), hold +24.7 ps at SS and -11.3 ps at FF (TNS -0.08 ns; run 021:
       -13.1 and -20.1 ps); both incremental routes passed with no
       overflow; M4 to M7 hold 37.6% of the guide area after routing and
       37.2% after repair; 52 nets with pins low on both sides of the
       keep-out, clock nets included (run 021: 62)

Run 021's clock tree stage read setup -24.4 ps (TNS -0.55 ns) and hold
+11.5 ps at SS and -32.0 ps at FF. The tree's figures equal those of run
023's build E on the same placement, so the grid change did not move
them.

Result
------

The flow at 225fdad builds through the global route stage with no
overflow, and hold after the repair is better than run 021's at both
corners. Setup on the global routes is 62 ps worse than run 021's. Each
change alone, on run 021's databases, had stayed near run 021's: the
grid gave -72.8 ps (run 024) and the tree of build E -63.0 ps (run 023).
Together, the fresh routes already read 146 ps worse than run 021's,
before any repair. The cause was not traced in this run. The feed stacks
above the keep-out take tracks from the corridor that the crossing nets
use, and the tree's split buffers and later port registers change the
launch and capture times there. Both are suspects, to be separated at the
global route stage before a detailed route (the next step's bar is setup
within about 30 ps on the global routes).

Not checked
-----------

- No detailed route, ECO, GDS or sign-off ran.
- The worst paths on the global routes were not read.
