Run 019: a release pass stopped by overflow in the global repair
=================================================================

Run 019 is a release clone of this repository (``/work/rel9``) at 84cd0c3,
started from an empty build folder by one call of ``RECORD=1 make signoff
THREADS=8`` at 09:13. It is run 018's flow with one change ahead of the
routes: the global router routes the worst 30% of nets first
(``critical_nets_percentage 30``, d00602b), against the router's default of
10%. Synthesis, floorplan, power grid, placement and clock tree gave run
018's results to the last digit. The global route stage stopped in its
repair session, so no detailed route, GDS or sign-off figure comes from this
run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (end)
     - Result
   * - Synthesis, floorplan, power grid
     - 9 min (09:22)
     - as run 018
   * - Placement
     - 22 min (09:44)
     - WNS -28.25 ps, TNS -256.31 ps at SS, as run 018
   * - Clock tree
     - 18 min (10:02)
     - setup -24.4 ps at SS, hold +11.5 ps at SS and -32.0 ps at FF, as
       run 018
   * - Global route, first session
     - 10 min (10:12)
     - no overflow, 1,399,155 um; before the clock balance setup at SS
       -412.7 ps (TNS -120.7 ns), against run 018's -376.0 ps (TNS -121.5 ns)
   * - Global route, repair session
     - 37 min (10:48), failed
     - routed afresh with no overflow; setup repaired; the incremental
       route after the repair ended with overflow (GRT-0116)

The placement and clock tree stages took a few minutes longer than run
018's because probes ran beside them.

Repair session
--------------

The fresh routes of the repair session read setup at SS -330.1 ps (TNS
-132.2 ns) and hold at SS -75.1 ps, against run 018's -300.0 ps (TNS -115.8
ns) on the same stage. The repair then did better than run 018's:

.. code-block:: text

   Iteration | ... |    WNS   |     TNS    | ... | Endpoint
          0* | ... | -155.869 |   -33717.9 | ... | info_queue\[0\]\[21\]$_DFFE_PP_/D
       final | ... |  -40.879 |   -10951.6 | ... | drain_beat1\[39\]$_DFF_P_/D
   [ERROR GRT-0116] Global routing finished with congestion.
   Error: global_repair.tcl, 65 GRT-0116

Setup after the repair read -40.9 ps (TNS -10.95 ns), against run 018's
-68.2 ps. The repair added 175 buffers and resized 1,656 cells, and
detailed placement moved cells by 23.6 um at most. The incremental route
of the changed nets then ended with overflow after its extra iterations,
and the stage stopped on the router's error. The congestion report of that
route was not written, so where the overflow stood is not known.

The probe of d00602b ran the setup repair on the critical-net routes but
left out the incremental route, which is why it did not show the overflow.
``flow/global_route_settings.tcl`` is back at 10% (fa921f1), the setting of
runs 017 and 018, whose incremental routes passed.

``scripts/run_signoff.sh`` went on after the failed flow to the four-state
simulation and the sign-off command, which was ended by hand at 10:50, as
there was no layout for it to judge.

Not checked
-----------

- No detailed route, ECO, GDS or sign-off ran, so milestone 2 still lacks
  one call of ``make signoff`` from an empty build folder to the report.
- Whether 30% passes when only the first session uses it was not tried.
