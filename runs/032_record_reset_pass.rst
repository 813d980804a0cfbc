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
record read 0 and 96 of 240 lines were lost; region 32: 240 lost). On
9c6a542 and efd10db it passes at seeds 1 and 2. A copy of the RTL whose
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
     - stopped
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

The hold repair then found 1,287 endpoints. After an hour it still read
-64.1 ps (worst ``dfi_wrdata[118]``) at iteration 510, and a stack sample
showed each hold buffer waiting on the incremental global router's search
for congested nets (``FastRouteCore::getCongestionNets`` under
``EstimateParasitics::updateParasitics``). Run 029's whole session took 79
minutes. The make run and its parent were ended before the detailed
route, since the RTL had changed, and the repair session was left to save
its database for study.

.. image:: units_032_place.png

The picture is drawn from ``4_place.odb`` of fb930e4 as the README's,
with the colours of its table.

Not done
--------

* The detailed route, the ECO and final stages, the GDS and the sign-off
  command have not run on either RTL. The pass of efd10db in
  ``build/flow_d`` is to be taken on from the stage that it reached.
* Coverage, mutants and gate-level simulation: blocked by the partial write
  run as before.
* The slow hold repair on the global routes has no fix yet; its cause was
  read from one stack sample only.
