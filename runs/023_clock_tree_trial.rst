Run 023: clock tree trial, leaf slew, clock gate balance and port registers
===========================================================================

Run 023 is a trial of the clock tree stage in the clone ``/work/h14clk``,
built at four threads from run 021's placement. Run 021's synthesis,
floorplan, power grid and placed database were copied with their content
stamps into the build folder ``/var/cache/mdp/h14clk``, so ``make cts``
and ``make global-route`` ran only the clock tree stage, its clock report
and the two global route sessions. Build E (40fea3c, in the build folder
itself) passed the global route stage. Build F (5c47a78, subfolder ``f``)
stopped in it, and build F2, its clock tree with the gates released,
passed it at 8953dc3. The tree trials A, B, G, H and I (I is dbf79dc, the
head of the clone's flow) stopped after the clock tree stage. No detailed
route, ECO, GDS or sign-off ran.

Cause
-----

Run 021 missed three clock checks at sign-off. The clock report now
measures all of them on any stage and, on run 021's final database,
repeats sign-off's figures (see below).

- Clock-pin slew. The 98 pins over 60 ps at TT sat on 18 leaf nets, all
  leaves of clock gate trees (15 of the tracker's entry gates, the host
  write header gate and the host read line gate), each with 8 to 18
  registers spread over 38 to 132 um. The tree builder had chosen clusters
  of 30 sinks and 50 um. The placement estimate read 42.6 ps on the worst
  of these nets, where the routes gave 178.65 ps. Of all run 021's routed
  leaves, those under 25 um (half-perimeter) stayed within 42.8 ps.
- Port register. ``host_rrsp_key[15]`` sat on a leaf of the host read
  line gate that was already 56.5 ps early on the estimate.
- Skew. On the estimate the ungated registers arrived 14.6 ps after the
  mean at SS and most clock gate trees 10 to 33 ps before it (the read
  path's input gate -32.6 ps, the encoder's stage gate twin -24.5 ps, the
  host write beat gates -20.3 ps).
- Insertion. On run 021's routes the trunk took 114 ps at SS, the register
  root's four delay buffers from the tree builder 159 ps with their detour
  from the core's centre back towards the ``mclk`` pin, and six to eight
  tree levels the rest.

Fix
---

The tree builder keeps its own clustering. Four steps follow it in
``flow/cts.tcl``:

- Leaf split. A leaf net still wider than 25 um has its registers parted
  into groups of at most 15 um and 16 sinks, each behind a BUFx8 at its
  centre (the split of 184671e). SRAM clock pins are left out: in trial B
  they were taken as registers and split at the macros' origins, which
  clocked ``u_capture_log`` 150 ps late.
- Clock gate balance. Each gate whose registers arrive early against the
  ungated registers at SS gets one BUFx12f ahead of its clock pin for each
  13 ps of the gap (18 ps from dbf79dc), at most four (69 buffers on 41
  gates in build E, 53 in trial I).
- Port registers. A port register more than 20 ps from the mean at SS is
  moved behind a BUFx4f of its own (early) or to the leaf of its own gate
  within 20 um (30 um from dbf79dc) that arrives nearest the mean (late).
  In build E, 6 early ones went behind 2 buffers and 21 of 25 late ones
  moved; in trial I, 31 of 34 late ones moved.
- Clock cells held. Every clock buffer and gate is set dont touch before
  the repairs (5c47a78), the gates freed again in dbf79dc. In build E the
  setup repair swapped 22 of them to SLVT, the trunk, the gate tree's root
  and seven balance buffers among them, and on the saved database the mean
  had moved 33 ps from where the port step had measured it. dbf79dc builds
  the trunk, which every register shares, of SLVT buffers instead. The
  clock balance of the global route stage releases the cells it rewires
  and holds them again (8953dc3), since odb refuses to disconnect a held
  cell's pin:

  .. code-block:: text

     clock balance:  2 buffers in the gate chain, register root later by 11.0 ps at SS and 22.5 ps at FF (5910 and 7530 sinks)
     [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance clkbuf_0_mclk
     Error: global_route.tcl, 36 ODB-0370

The clock report (``scripts/clock_report.tcl``) adds a TT scene, takes a
port register's arrival as sign-off does (the middle of the early and late
arrival, against ``mean_clock_arrival``), estimates a stage on its global
routes where it has them, and prints each target of the plan's clock
structure section with its verdict. It ends with an error when one is
missed, which stops the clock tree stage. Each build below missed at
least one target on the estimate, and ``make global-route`` was called
again on the saved database to judge the tree on the global routes.

Clock tree stage
----------------

The clock report on the placement estimate, mclk, with the stage's own
slack report:

.. list-table::
   :header-rows: 1

   * - Figure (target)
     - Run 021
     - Trial A
     - Build E
     - Build F
   * - Latest register at SS (530 ps)
     - 530.6 ps
     - 502.2 ps
     - 521.1 ps
     - 557.0 ps
   * - Skew at SS (74 ps)
     - 103.9 ps
     - 120.5 ps
     - 84.5 ps
     - 77.7 ps
   * - Skew at FF (64 ps)
     - 74.8 ps
     - 78.4 ps
     - 55.9 ps
     - 51.0 ps
   * - Port register off the mean, SS / TT / FF (22 ps)
     - 56.5 / 46.4 / 39.6 ps
     - 41.0 / 35.0 / 31.5 ps
     - 31.0 / 21.2 / 17.3 ps
     - 46.0 / 31.0 / 23.0 ps
   * - Clock-pin slew at TT (40 ps)
     - 63.3 ps
     - 84.8 ps
     - 31.3 ps
     - 31.3 ps
   * - Leaf nets over 25 um (none)
     - 167, widest 131.2 um
     - 184, widest 102.0 um
     - 0, widest 24.7 um
     - 0, widest 24.7 um
   * - Setup at SS; hold at SS and FF
     - -24.4; +11.5 and -32.0 ps
     - -28.4; +12.3 and +3.6 ps
     - -35.4; -29.5 and -25.0 ps
     - -37.4; +13.8 and +7.2 ps
   * - Hold buffers of the stage
     - 149
     - 2,715
     - 216
     - 261

Trial A was the tree builder held to clusters of 20 sinks and 20 um with
no other change. Build E is 40fea3c, build F adds the held clock cells.
In build F the trunk and the gate tree's root kept their LVT buffers, so
every register arrives about 30 ps later than in build E. Its worst port
register, ``host_rrsp_id[2]``, sits on a split leaf of the host read line
gate, whose three balance buffers brought the gate's mean to the ungated
registers and its latest leaf 46 ps past the mean. The step that moves late
port registers found no leaf within 20 um for it.

Global route stage
------------------

Build E went through both sessions of the global route stage at four
threads (7 and 32 minutes) with no overflow: the fresh routes of the
repair session used 58.65% of M2, 57.64% of M3 and 14.56% of M7 (run 021:
58.99%, 58.47% and 13.31%), and M4 to M7 held 37.6% of the guide area
after routing and 37.2% after the repairs. The clock balance put three
buffers in the gate chain (run 021: four):

.. code-block:: text

   clock balance:  2 buffers in the gate chain, register root later by 17.5 ps at SS and 14.9 ps at FF (5910 and 7530 sinks)
   clock balance:  3 buffers in the gate chain, register root later by 4.1 ps at SS and 6.2 ps at FF (5910 and 7530 sinks)
   [INFO RSZ-0046] Found 827 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 13 hold buffers.
   global repair: M4 to M7 hold 37.6% of the guide area after routing and 37.2% after repair

Build F's repair session stopped in ``repair_design``, which could not put
a buffer in front of a held clock gate's enable:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_tracker.g_copy\[1\].u_copy_gate.u_icg/ENA' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net _030548_
   Error: global_repair.tcl, 62 RSZ-3006

dbf79dc holds the buffers only. Build F2 is build F's clock tree database
with the hold taken off its 91 clock gates by a short odb script (so not
the flow's own database), taken through ``flow/global_route.tcl`` and
``flow/global_repair.tcl`` at 8953dc3 by hand at four threads.

.. list-table::
   :header-rows: 1

   * - Global route stage
     - Run 021
     - Build E
     - Build F2
   * - First routes, before the clock balance: setup at SS; hold at SS and FF
     - -376.0 ps (TNS -121.5 ns); -38.7 and -52.8 ps
     - -338.5 ps (TNS -102.2 ns); -49.7 and -50.5 ps
     - -332.0 ps (TNS -147.2 ns); -43.2 and -53.8 ps
   * - Buffers in the gate chain after the balance
     - 4
     - 3
     - 3
   * - Fresh routes of the repair session: setup at SS; hold at SS and FF
     - -300.0 ps (TNS -115.8 ns); -68.4 and -83.3 ps
     - -342.2 ps (TNS -137.0 ns); -41.8 and -53.5 ps
     - -299.9 ps (TNS -87.2 ns); -27.0 and -44.4 ps
   * - After the setup repair: setup at SS; hold at SS and FF
     - -68.2 ps (TNS -6.9 ns); -68.0 and -60.4 ps
     - -63.0 ps (TNS -11.3 ns); -33.3 and -66.2 ps
     - -115.5 ps (TNS -30.5 ns); -46.3 and -55.0 ps
   * - After the hold repair: setup at SS; hold at SS and FF
     - -68.2 ps (TNS -14.4 ns); -13.1 and -20.1 ps
     - -63.0 ps (TNS -11.3 ns); +10.4 and -1.0 ps
     - -114.7 ps (TNS -47.5 ns); +13.6 and -17.3 ps
   * - Hold buffers of the hold repair
     - 122
     - 13
     - 1,082
   * - Overflow; M4 to M7 share of the guides after repair
     - none; 37.1%
     - none; 37.2%
     - none; 37.1%

The clock report on the global routes (``make clock-report
CLOCK_STAGE=5_2_global_route``), against the limits:

.. list-table::
   :header-rows: 1

   * - Figure (limit)
     - Run 021
     - Build E
     - Build F2
   * - Latest register at SS (580 ps)
     - 580.9 ps
     - 605.3 ps
     - 654.5 ps
   * - Skew at SS and FF (93.7 ps)
     - 134.0 and 100.6 ps
     - 137.9 and 113.1 ps
     - 129.5 and 98.5 ps
   * - Port register off the mean, SS / TT / FF (46.85 ps)
     - 63.4 / 53.5 / 46.7 ps
     - 61.2 / 48.8 / 42.0 ps
     - 50.5 / 37.3 / 29.8 ps
   * - Clock-pin slew at TT (60 ps)
     - 186.3 ps, 83 pins over
     - 48.5 ps, none over
     - 43.9 ps, none over

In build E the leaf split and the clock gate balance took every clock pin
under 60 ps at TT, but the late end of the tree moved out: the latest
register rose from 580.9 to 605.3 ps and two port registers of the host
write header gates stood 61.2 ps after the mean at SS. Each of those
gates had taken one balance buffer (about 18 ps) for a gap of 10 ps on the
estimate, and the setup repairs of both stages swapped parts of the tree
to SLVT.

In build F2 the held buffers kept the trunk and the gate tree's root in
LVT, so every register arrived about 50 ps later than in build E (mean
566.5 ps at SS) and the latest at 654.5 ps. The port registers moved less
against the mean (50.5 ps at SS, five over, all of the host write header
gates), and hold repaired further (1,082 buffers, +13.6 and -17.3 ps), but
setup after the repair read -114.7 ps at SS against build E's -63.0 ps.
Whether the setup loss comes from the later clock at the ports or from
the repair losing the tree's threshold swaps was not traced. Trial I's
SLVT trunk takes about 25 ps off every register on the estimate, and has
not been through the global routes.

Trials G and H
--------------

Trials G and H built the clock tree stage of build F with the trunk of
SLVT buffers and late port registers looked for within 30 um, and trial H
also counted 18 ps at SS for each balance buffer, as the balance buffers
of build F measured (21.0, 16.9 and 16.7 ps ahead of the host read line
gate), where 13 ps had over-corrected most gates. Both held the clock
gates as well as the buffers.

.. list-table::
   :header-rows: 1

   * - Figure (target)
     - Build F
     - Trial G
     - Trial H
   * - Latest register at SS (530 ps)
     - 557.0 ps
     - 541.2 ps
     - 524.2 ps
   * - Skew at SS and FF (74 and 64 ps)
     - 77.7 and 51.0 ps
     - 81.9 and 50.9 ps
     - 78.7 and 57.9 ps
   * - Port register off the mean, SS / TT / FF (22 ps)
     - 46.0 / 31.0 / 23.0 ps
     - 49.7 / 32.9 / 23.8 ps
     - 38.8 / 24.7 / 18.6 ps
   * - Clock-pin slew at TT (40 ps)
     - 31.3 ps
     - 31.3 ps
     - 33.7 ps
   * - Setup at SS; hold at SS and FF
     - -37.4; +13.8 and +7.2 ps
     - -34.3; +7.5 and -14.6 ps
     - -19.2; -16.0 and -24.6 ps

Trial H's settings are in dbf79dc, which holds the clock buffers only.
Trial I built dbf79dc's clock tree stage as committed (2,933 buffers held,
gates free), and its clock report gave trial H's figures to the tenth of a
picosecond: 3 of 11 targets missed, skew at SS 78.7 ps and the port
register ``host_rrsp_id[2]`` 38.8 ps after the mean at SS and 24.7 ps at
TT. Setup read -19.2 ps at SS (TNS -0.16 ns), hold -16.0 ps at SS and
-24.6 ps at FF, with 14 hold buffers.
The hold repair of the clock tree stage stopped early on RSZ-0064 in most
builds (14 buffers in trial H, 216 in build E), and its count swings with
small changes of the tree (2,715 in trial A).

The clock report as a check
---------------------------

The report was seen to fail on run 021's final database with its
extracted parasitics (``CLOCK_STAGE=6_final``), where it gives sign-off's
own figures:

.. code-block:: text

   mclk insertion, latest register at SS            580.51     580.00 ps   FAIL
   mclk skew at SS                                  123.27      93.70 ps   FAIL
   mclk skew at FF                                  104.82      93.70 ps   FAIL
   mclk port registers off the mean at SS            60.28      46.85 ps   FAIL  1 over, worst host_rrsp_key[15]$_DFF_P_/CLK
   mclk port registers off the mean at TT            53.41      46.85 ps   FAIL  1 over, worst host_rrsp_key[15]$_DFF_P_/CLK
   mclk port registers off the mean at FF            48.27      46.85 ps   FAIL  1 over, worst host_rrsp_key[15]$_DFF_P_/CLK
   clock pin slew at TT                             178.65      60.00 ps   FAIL  98 of 13533 over 60 ps, worst u_tracker.address_column[623]$_DFF_P_/CLK
   clock report: 7 of 11 targets missed (extracted)

On run 021's global routes (``5_2_global_route``) it read 186.3 ps of
clock-pin slew at TT on 83 pins, host_rrsp_key[15] 63.4 ps from the mean
at SS, skew 134.0 ps at SS and the latest register at 580.9 ps, so the
global routes foretell the routed clock within a few picoseconds. The
report counts 3,103 mclk port registers where sign-off counts 3,113,
because it leaves out the scan, reset and test ports.

Not checked
-----------

- No detailed route, ECO, final stage, GDS or sign-off ran on any of these
  trees, so their routed clock-pin slew, port skew and timing rest on the
  global route estimate. On run 021 that estimate read 186.3 ps where the
  routes gave 178.65 ps, and 63.4 ps where sign-off gave 60.3 ps.
- dbf79dc (buffers held, gates free) was built only through the clock
  tree stage (trial I below). Build F2 stands in for it on the global
  routes, on a database edited outside the flow, with trial F's LVT trunk
  and 13 ps balance step.
- No build met every target. The clock tree stage's make target failed on
  the clock report in builds E and F, as it should, and ``make
  global-route`` was called again on the saved database.
- The held buffers stay set in the saved databases. The detailed route,
  the ECO stage and its threshold swap were not run with them.
- The register root's delay buffers still take the detour from the core's
  centre towards the ``mclk`` pin, and nothing here shortens the tree's
  levels, so insertion fell only by the trunk's swap to SLVT.
- The report counts 3,103 mclk port registers where sign-off counts 3,113,
  and the ten left out were not identified.
- The timing budgets section of the plan still places the port registers
  on short branches with 80 ps of insertion. The clock structure section
  now says otherwise, and that paragraph was not edited.
- The trials ran side by side, up to three sessions of four threads beside
  other trials' routes, so their run times are not comparable with run
  021's. CI (``make test``) was not run; it does not reach the clock tree.
