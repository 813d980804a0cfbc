Run 032: the sweep record's reset, and a pass to the global routes
===================================================================

The sweep record was cleared in any ``mclk`` cycle in which both
synchronized resets were low, so a ``cfg_rst_n`` of its minimum length that
overlapped an ``mrst_n`` in mid-sweep cleared it, and the restore then took
re-encoded lines for untouched ones. This run mends that in the RTL, adds
the case to the bench, and takes the RTL from an empty build folder through
the global route stage at eight threads (``make signoff`` with
``RECORD=1``, stopped before the detailed route). A path that the mend made
on the reset pins then led to a second RTL change, whose pass from an empty
build folder (``build/flow_d``) started before this record was written.

RTL and bench
-------------

* 9c6a542: the record is cleared once both synchronized resets have been
  low at 45 edges in a row, counted by a 45-bit thermometer. A shift
  register, unlike a count, is known 45 edges after power-up from any
  state. Both synchronizers have two stages, so an overlap of the raw
  resets shorter than 43 cycles keeps the record and one of 46 cycles or
  more clears it.
* efd10db: the compare of the two synchronized resets is registered. Under
  ``test_mode`` the synchronizers are bypassed, and in fb930e4 the reset
  pins reached the thermometer's 45 flops through the compare (see the
  global route below).
* fb930e4 changes only documents and a comment in the sweeper.

The bench's sweep_reset case now drops ``cfg_rst_n`` for exactly 4
``cfg_clk`` cycles 10 cycles into the ``mrst_n`` of its second round and
with it in its third, and ends with both resets held together for 48
cycles. On the RTL before 9c6a542 it failed at seed 1 (region 31: the
record read 0 and 96 of 240 lines were lost; region 32: 240 lost). It
passes on 9c6a542 at seed 1 and on efd10db at seeds 1 and 2. A copy of the RTL whose
record is never cleared was built and run once, not committed: the case
failed on SWEEP_RECORD after both resets together (0x00001020). The whole
bench at efd10db gave the figures of 51a8455: 15 of 16 runs pass, and the
partial write run fails at 4.031 as before.

The pass of fb930e4
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 693 s
     - 106,278 cells, 9.1% SLVT
   * - Floorplan, grid
     - 31 s, 154 s
     - 59.02% utilization in the outline fixed at RTL freeze
   * - Placement
     - 2,337 s
     - setup at SS -11.3 ps (TNS -0.17 ns); 60.10% placed; 15 scan chains
       of 1,020 flops and one of 84; 436 nets with pins on both sides of
       the keep-out
   * - Clock tree
     - 1,253 s
     - setup -24.7 ps (TNS -1.25 ns); hold SS +16.2 ps, FF +2.9 ps with
       2,518 hold buffers (run 031 at bf14647: 1,787)
   * - Global route, first session
     - 695 s
     - no overflow, 1,485,264 um (run 027: 1,390,946 um); setup at SS
       -961.9 ps and at FF -478.7 ps before the clock balance, which put 5
       buffers in the gate chain
   * - Global route, repair session
     - about 170 min
     - see below

The repair session's figures, each on that session's routes:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Step
     - Setup SS
     - Hold SS
     - Hold FF
   * - Fresh routes
     - -749.0 ps
     - -152.3 ps
     - -159.9 ps
   * - First repair (1,041 buffers for 550 slew and 6 load misses, then
       timing), routed again
     - -311.5 ps
     - -80.4 ps
     - -88.1 ps
   * - First setup round
     - -116.6 ps
     - -80.4 ps
     - -88.1 ps
   * - Second setup round
     - -54.2 ps (TNS -10.89 ns)
     - -80.4 ps
     - -88.1 ps
   * - Hold repair (855 buffers), routed again
     - -244.3 ps (TNS -133.75 ns)
     - +1.6 ps
     - -16.8 ps

Run 027 read -446.2, -130.5, -34.7 and -34.7 ps at the same steps. On its
own parasitics the first repair reached -54.4 ps, and its last worst
endpoint was ``both_reset_run[20]``. A probe of the balanced routes
(``5_2_balanced.odb`` routed again at four threads) found the path-delay
group's worst paths on the thermometer's D pins at -54.4 ps: ``mrst_n``,
the ``test_mode`` bypass mux, an OR2 with 45 loads and two buffers, against
the reset pins' bound of one period from the port's arrival (about 325 ps
left at SS). The D pin's setup arc without a condition keeps that path
timed in the shift mode too, so efd10db registers the compare. The worst
mclk paths of that probe ran from ``u_write_path.w5_valid`` (a QN at a 565
ps slew) to ``dfi_wrdata``, all slew and load from the fresh wires, which
the first repair removes.

The make run and its parent were ended once the RTL had changed, and the
repair session, left on its own, then ran its hold repair to the end. It
found 1,287 endpoints and took about 73 minutes (from 08:57 to 10:10 by the
reports' times), against 79 minutes for run 029's whole session. A stack
sample in its middle showed a hold buffer waiting on the incremental global
router's search for congested nets (``FastRouteCore::getCongestionNets``
under ``EstimateParasitics::updateParasitics``). The repair met its 10 ps
margin on its own parasitics with 855 buffers, and lingered on
``dfi_wrdata[118]`` at -64.1 ps on the way. On the routes that followed,
setup fell to -244.3 ps at SS (TNS -133.75 ns), and hold read +1.6 ps at SS
and -16.8 ps at FF. The session saved ``5_2_global_route.odb``; no
detailed route was started from it.

A second probe of the same routes counted the hold misses before any
repair: 718 endpoints at FF and 379 at SS. The most start at the host
read's response and bypass registers (``rsp_value``, ``bypass_dir``) and
the host write port's inputs, and end at the drain's ``entry_value``, the
host write headers and the capture log's data pins. The clock's arrivals
there spread far wider than the clock tree stage's estimate (503.9 to 589.3
ps at SS): ``u_codec.u_encoder.held_msg[429]`` was clocked at 833.9 ps at
SS, against 504.7 ps for a register that feeds it, and the worst hold
skew read -384.2 ps. ``dfi_wrdata[118]``, where the hold repair stalled
later, met hold on the fresh routes (+1.3 ps at FF).

A third probe expanded that register's clock path at SS. Two stages took
far longer than the rest (15 to 45 ps each): ``delaybuf_0_mclk``, 143.5
ps behind ``delaybuf_1_mclk`` for an 18.8 fF load, and ``clock_split_529``,
133.5 ps behind the encoder's gated leaf driver
``clkbuf_3_5__f_u_codec.u_encoder.stage_clk`` for a 0.7 fF load. Both
delays lie in the wires into those buffers, which the clock tree stage's
estimate (M5 resistance) put far shorter. The encoder's twin gate branch,
which clocks ``burst[174]``, arrived at 529.9 ps. The cells' places in the
balanced database show both wires running round the keep-out, which spans
(87.8, 0) to (146.3, 58.5) um: ``delaybuf_1_mclk`` stands at (86.3, 35.6)
west of it and ``delaybuf_0_mclk`` at (112.1, 58.9) above it, and the
encoder's leaf driver stands at (146.7, 40.2) east of it, with three of its
split buffers beside it and ``clock_split_529`` at (123.0, 59.1) above it.
So the hold misses on the global routes come from clock wires round the
keep-out's north corners rather than from the data paths, and the next
pass has to keep the tree's nets off those corners, or estimate them as
routed, before it repairs hold.

A count over the databases' clock nets, by the sides of the keep-out on
which their pins stand (west, east, or north above it), found 15 nets with
pins on two sides in fb930e4's balanced database and 8 in efd10db's clock
tree database. In efd10db they are the tree's nets ``clknet_1_1_0_mclk``
(183.0 um half-perimeter) and ``mclk_trunk_net_4`` (119.2 um), the delay
chain nets ``delaynet_0_mclk``, ``delaynet_1_mclk`` and
``delaynet_30_mclk`` (41.7 to 94.2 um), the encoder's leaf
``clknet_3_5__leaf_u_codec.u_encoder.stage_clk`` (48.0 um), a register
leaf and one of the drain's hold register leaves. In fb930e4 the drain's
entry clock nets at the keep-out's north-east corner were among them as
well. The script is a probe and is not committed.

.. image:: units_032_place.png

The picture is drawn from ``4_place.odb`` of fb930e4 as the README's,
with the colours of its table.

The pass of efd10db
-------------------

``make gds`` at eight threads in ``build/flow_d``, from an empty folder,
beside the end of the repair session above.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 658 s
     - 105,913 cells, 9.2% SLVT
   * - Floorplan, grid
     - 31 s, 130 s
     - 58.89% utilization
   * - Placement
     - 2,076 s
     - setup at SS -10.3 ps (TNS -0.47 ns); 60.00% placed; 14 scan chains
       of 1,020 flops, one of 1,021 and one of 84; 468 nets with pins on
       both sides of the keep-out
   * - Clock tree
     - 1,126 s
     - setup -25.7 ps (TNS -0.08 ns); hold SS +19.4 ps, FF +7.2 ps with
       2,739 hold buffers; the clock report's estimate misses 5 of its 11
       targets (skew at SS 76.2 ps against 74, 821 port registers more
       than 22 ps off the mean at SS)

Its global route's first session (804 s) routed without overflow
(1,470,329 um) and read setup -591.5 ps at SS and -165.1 ps at FF, and
hold -40.3 ps at SS and -63.1 ps at FF, before the clock balance, which put
3 buffers in the gate chain. Its repair session was running when this
record was written, and is not reported.

Not done
--------

* The detailed route, the ECO and final stages, the GDS and the sign-off
  command have not run on either RTL. The pass of efd10db in
  ``build/flow_d`` is to be taken on from the stage that it reached.
* Coverage, mutants and gate-level simulation: blocked by the partial write
  run as before.
* The slow hold repair on the global routes has no fix yet. Its cause was
  read from one stack sample only, and the long clock wires were traced for
  one register only.
