Run 033: the clock tree's delay buffers, and bridges round the keep-out
=======================================================================

Run 032 left efd10db's layout at the global route stage, with setup at SS
at -591.5 ps on fresh routes against -25.7 ps after the clock tree. This run
measures why the routes part so far from the placement estimate, mends the
tree stage and the placement stage for it, and judges each mend on a global
route before any detailed route. The RTL is efd10db throughout; only flow
scripts change.

Clock arrivals on the estimate and on the global routes
-------------------------------------------------------

A probe read efd10db's clock tree database (``build/flow_d/5_1_cts.odb``),
timed every pin of every clock net on the placement estimate, routed the
design globally with the stage's settings at four threads, and timed the
pins again on the routes. At every register clock pin the routes were later:

.. list-table::
   :header-rows: 1

   * - Tree
     - Corner
     - Sinks
     - Routes minus estimate (ps): min, median, 90%, 99%, max
   * - run 032 (efd10db)
     - SS
     - 15,403
     - 64.4, 91.8, 118.9, 136.5, 217.0
   * - run 032 (efd10db)
     - FF
     - 15,403
     - 54.6, 76.8, 99.7, 113.2, 182.9
   * - delay buffers on their loads (probe)
     - SS
     - 15,403
     - -3.2, 19.3, 39.2, 78.1, 133.0
   * - delay buffers on their loads (probe)
     - FF
     - 15,403
     - -7.3, 14.8, 29.0, 60.0, 110.7

Traced pin by pin, the common part came from one place. The tree builder
balances the trees' latencies with chains of ``delaybuf_*`` buffers, placed
on the way from where it first rooted each tree, near the ``mclk`` pin. The
trunk (flow/cts.tcl) then hangs both roots at the core's centre, so the
register root's chain of five ran from the trunk's end at (117, 90) um south
to (86, 17) um and north again to the root at (116, 96) um. On the routes the
register tree's sinks gained 109 ps in that loop, and the gate tree's sinks
60 ps from the trunk's last net, whose far branch was the loop's first wire.

The rest came from nets that the global router detoured round congestion:

* ``delaynet_1_mclk``, from a leaf west of the keep-out to the encoder's stage
  gate east of it, 84.6 ps more than the estimate at its worst pin: its route
  climbed to y = 115 um to get round the keep-out.
* leaves of the tracker's entry gates and of the host write headers near the
  north edge, 20 to 50 ps each: a route from (62, 168) um to (29, 164) um
  dropped 50 um south to find a free horizontal track.

A probe that only moved each delay buffer with one load onto that load, on
the same database, gave the third and fourth rows above: the common part is
gone, and the spread left is the detours.

The data paths across the keep-out
----------------------------------

The first pass with the tree mended (``build/flow_e``, below) still read
-525.8 ps on fresh routes. Its worst path ran from the encoder's
``held_r[1]`` to ``dfi_wrdata[237]``: +287.3 ps of setup slack on the tree
stage's estimate, -525.8 ps on the routes. Two of its nets crossed the
keep-out low on both sides, ``_111897_/Y`` from (87, 19) to (151, 20) um and
``_116002_/Y`` from (80, 13) to (149, 13) um, with 11.2 and 12.0 fF of wire
on the estimate and 38.7 and 42.7 fF on the routes. The placement stage had
listed 468 such nets (``4_keepout_crossing``), and said of them that neither
placement nor its repair sees the detour.

The mends
---------

* Delay buffers on their loads (flow/cts.tcl): once the trunk is hung, each
  delay buffer with one load is set on that load, the last of a chain first,
  before legalisation. 29 moves; the 16 delay buffers with more than one
  load stay where the tree builder put them.
* Bridges round the keep-out (flow/keepout_bridges.tcl): a net with pins
  beside the keep-out on both sides, below its top, keeps its driver and the
  pins on the driver's side, and the pins on the far side go behind a buffer
  at the keep-out's north corner on their side. Each of the two nets then
  runs one way round the keep-out, and the estimate follows the route.
  Placement bridges signal nets after the port buffers and before the
  repairs (``BUFx4f``); the tree stage bridges clock nets after the leaf
  splits and a legalisation (``BUFx12f``). Scan inputs stay on the driver's
  net, since the tree stage stitches the chains again by leaf.
* Two-way clock balance (flow/clock_balance.tcl): with the loop gone, the
  register root led the gate root by 32.4 ps at SS and 19.9 ps at FF on the
  global routes. The global route stage's balance now lengthens a chain of
  its own ahead of the register root when both gaps are negative, as it
  lengthened the gate chain when both were positive.

The passes
----------

All from efd10db's placement inputs (``build/flow_d`` up to the power grid),
at eight threads, with the probes beside them at two to six. The machine's
load stayed under its 15 cores.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Stage
     - ``build/flow_e``: tree mended
     - ``build/flow_f``: and first bridges
     - ``build/flow_g``: bridges as committed (de71d1e)
   * - Placement
     - that of run 032 (``build/flow_d``): -10.34 ps, TNS -0.47 ns, 468
       crossing nets
     - 393 nets bridged; -10.34 ps, TNS -0.47 ns; 176 crossing nets left
     - 451 nets bridged; -10.34 ps, TNS -0.47 ns; 136 crossing nets left
   * - Clock tree
     - setup -0.1 ps; hold SS +10.3 ps, FF -16.6 ps (TNS -1.46 ns) after
       139 buffers, RSZ-0064; skew 98.2 ps at SS
     - 2 clock nets bridged; setup -0.1 ps; hold FF -16.6 ps after 138
       buffers, RSZ-0064
     - 2 clock nets bridged; setup -0.1 ps; hold FF -16.6 ps after 138
       buffers, RSZ-0064; skew 98.2 ps at SS
   * - Fresh global routes
     - setup -525.8 ps (TNS -108.0 ns); hold SS -65.6 ps, FF -81.6 ps
       (TNS -3.03 ns)
     - setup -471.0 ps (TNS -81.8 ns); hold SS -27.3 ps, FF -50.4 ps
       (TNS -0.87 ns)
     - setup -284.1 ps (TNS -74.5 ns); hold SS -19.8 ps, FF -34.9 ps
       (TNS -1.79 ns)
   * - Clock balance
     - register root 32.4 ps ahead at SS; the step then did nothing
     - two register delays: +4.7 ps at SS, +4.0 ps at FF
     - two register delays: +1.7 ps at SS, +0.9 ps at FF

Run 032's pass of the same RTL (``build/flow_d``) read -591.5 ps on fresh
routes (TNS -98.9 ns), with hold at SS -40.3 ps and at FF -63.1 ps (TNS
-6.06 ns). Its tree stage had met hold with 2,739 buffers; the mended tree
stage stops after 138 on ``u_wbuf_half1.u_macro/wd_in[132]`` (RSZ-0064,
-17.1 ps at FF), which the global route stage's hold repair takes up.

``flow_f``'s first bridges left out every net with a scan input among its
pins, which took in most register outputs: its worst path on fresh routes
ran from the encoder's ``held_r[0]``, whose output net carried 44.1 fF at a
574 ps slew. The committed bridges keep the scan inputs on the driver's net
instead, and count a cell still inside the keep-out on the side of its
nearest edge.

The repair sessions and the router's fault
------------------------------------------

The global route stage's second session (flow/global_repair.tcl) routes the
design again and repairs it in the router's incremental mode. Two sessions
on the mended layouts stopped on the same fault:

* ``build/flow_f`` (run by hand, at eight threads): the first repair ended
  at -26.5 ps on its own parasitics (441 buffers by the design repair, 112
  by the setup repair, 1,524 cells resized), the incremental route after it
  left the first setup round at -665.1 ps on 1,110 endpoints, and that
  round's repair stopped on ``[ERROR GRT-0228] Horizontal edge usage exceeds
  the maximum allowed. (152, 32) usage=65535 limit=3300``.
* ``build/flow_g`` (``make global-route``): the first setup repair, at
  -121.9 ps after the design repair, stopped on the same error at edge
  (350, 198).

A usage of 65535 is a 16-bit count that has wrapped below zero, not a
route. Run 029's halo trial stopped on the same error. The clock tree held
205 nets with the tree builder's non-default rule of double spacing
(``CTS_NDR_*``: M4 and M5 at width 24 and spacing 48 nm), and the router's
handling of such nets when it rips them up is where the count goes wrong, by
a public bug report on the router, which this project has not checked in the
router's source. The tree is now built with ``-apply_ndr none``
(2d15e6f), and ``build/flow_g`` was run again from its tree stage:

.. list-table::
   :header-rows: 1

   * - ``build/flow_g``
     - With the rules (de71d1e)
     - Without them (2d15e6f)
   * - Tree stage
     - setup -0.1 ps, hold FF -16.6 ps
     - the same
   * - First session's routes
     - 676 s; setup -284.1 ps (TNS -74.5 ns); hold SS -19.8 ps, FF
       -34.9 ps (TNS -1.79 ns)
     - 461 s; setup -301.8 ps (TNS -93.0 ns); hold SS -61.7 ps, FF -80.5 ps
       (TNS -9.46 ns)
   * - Clock balance
     - register root 33.4 ps ahead at SS; two buffers, +1.7 ps
     - register root 25.4 ps ahead at SS; one buffer, -6.6 ps

Without the rules the same tree reads 45.6 ps worse in hold at FF on fresh
routes. The rule changes no resistance in the router's parasitics (the width
is the default one), so the difference lies in where the router put the
clock wires. This has not been traced net by net.

The repair session without the rules
------------------------------------

``build/flow_g``'s second session, on the tree of 2d15e6f, passed the point
where the earlier sessions stopped. Setup at SS, as the session wrote it:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (TNS)
     - Hold SS, FF (TNS at FF)
   * - Session's own routes
     - -340.8 ps (-90.0 ns)
     - -74.3 ps, -98.8 ps (-5.25 ns)
   * - First repair, after its incremental route
     - -274.7 ps (-47.1 ns)
     - -66.1 ps, -87.3 ps (-5.66 ns)
   * - First setup round
     - -148.4 ps (-4.83 ns)
     - -66.1 ps, -87.3 ps (-5.69 ns)
   * - Second setup round
     - -64.9 ps (-2.96 ns)
     - -66.1 ps, -87.3 ps (-5.69 ns)
   * - Hold repair, after its incremental route (end of the stage)
     - -92.4 ps (-6.52 ns)
     - +23.8 ps, -1.8 ps (-0.0035 ns)

Run 032's session on fb930e4 read -54.2 ps (TNS -10.9 ns) after its two
rounds and -244.3 ps (TNS -133.7 ns) after its hold repair. This hold
repair found 1,290 endpoints and added 1,626 buffers. For more than 1,000
of its iterations it stood at -14.5 ps on
``u_wbuf_half1.u_macro/wd_in[157]``; on the tree stage's estimate a hold
buffer already stands after the launching flop there, and the AOI gate in
front of the SRAM pin is shared with a path of 57.6 ps setup slack. It then
moved on. It cost 27.5 ps of setup, against 190 ps in run 032. The
whole session took 4,511 s (75 minutes) against run 032's 170 minutes, and
the upper layers kept 37.1% of the guide area. The stage's keep-out count
reads 120 nets with pins low on both sides, clock nets included.
``build/flow_g/5_2_global_route.odb`` is the database that the next pass
routes in detail.

Where the routes still part from the estimate
---------------------------------------------

A probe routed ``build/flow_g``'s balanced database (without the rules)
again at four threads and set each net's routed length against its pins'
half-perimeter. Over the 113,636 signal nets the routes ran 1.26 times the
half-perimeter, and the 2,833 clock nets 1.53 times. By the place of the
driver, in 40 um squares, the ratio was highest beside and above the
keep-out (1.57 for drivers at x 80 to 120 um, y 40 to 80 um) and at the
north-east (1.54). The nets with the most excess were driven from just above
the keep-out, at (121, 59) to (124, 70) um: 10 to 17 pins, 55 to 57 um of
half-perimeter, 216 to 235 um of route. A probe of the router's congestion
map of the balanced database with the rules read 90% or more in the band along the keep-out's top,
against 70 to 89% over most of the core.

A trial held global placement's cell density at 45% in a band 20 um above
the keep-out and 10 um beyond its sides, by a partial blockage removed after
global placement (``build/flow_h``, at six threads, not committed):

* placement: 493 nets bridged, 98 still crossing; setup -18.6 ps (TNS
  -0.90 ns), against -10.3 ps;
* tree: setup 0.0 ps, hold met its margin but for -3.2 ps at FF with 323
  buffers;
* fresh global routes: setup -255.1 ps but TNS -155.1 ns, hold SS -177.3 ps
  and FF -107.0 ps (TNS -12.6 ns); the register root led by 59.6 ps at SS,
  and the balance added four buffers.

The worst path improved, but the total and hold were far worse, so the band
was withdrawn. The trial ran at six threads against the pass's eight, so its
figures compare only roughly.

The picture ``runs/units_033_cts.png`` is ``build/flow_g``'s tree database of
de71d1e (the mended placement and tree, with the rules), drawn by
``scripts/layout_image.tcl`` with ``UNITS=1`` and reduced as the README's
picture. The encoder stands west of the keep-out and low, the drain and the
host read path in the band above it.

What was not run
----------------

* No detailed route, ECO or sign-off of the mended layout.
* The clock tree's remaining spread on the routes (median 24.7 ps, 99% at
  71.5 ps later than the estimate, on ``build/flow_g``'s tree with the rules)
  has not been traced beyond the tracker's entry leaves near the north edge.
* The difference in hold on fresh routes with and without the tree builder's
  rules has not been traced net by net.
