Run 022: the ECO round on the routed database (trial)
======================================================

Run 022 is a set of trials of the ECO round on run 021's routed database
(``5_2_route.odb`` of 3aa15ef), made in a clone at 5cae23d with its own
build folder, every OpenROAD session at 4 threads with its OOM score
raised. The stage now runs in sessions of its own:

.. list-table::
   :header-rows: 1

   * - Session
     - Script
     - Saves
   * - Timing of the routes
     - ``flow/eco_time.tcl`` (``ECO_TIME_STAGE=5_2_route``)
     - ``5_2_route.spef`` and reports, no database
   * - Repair
     - ``flow/eco.tcl``
     - ``5_3_eco_repaired.odb``
   * - Route of the changed nets
     - ``flow/eco_route.tcl``
     - ``5_3_eco.odb``
   * - Timing of the round
     - ``flow/eco_time.tcl`` (``ECO_TIME_STAGE=5_3_eco``)
     - ``5_3_eco.spef`` and reports, no database
   * - Threshold swap
     - ``flow/eco_swap.tcl``, as before
     - ``5_3_eco.odb``

``ECO_ROUND=0`` keeps the first and last sessions only, which is the stage
of run 021. No session that extracts saves its database, since
extraction drops the router's patches.

Why the round's router ran out of memory
----------------------------------------

On a database that holds routes, the router marks every net that has
wires as routed and, in its first three passes, routes only the nets
without wires. Those passes still visit every tile of the die, and each
tile's worker keeps its copy of the shapes within 2 um around it until the
batch it belongs to ends. In the router's source a batch is a quarter of
the die's tiles (at most 1,024), so with the standard tiles of 7 gcells
(4 um) the copies cover the die about once over. The memory therefore
follows the die's area, not the size of the change, and fewer threads do
not lower it:

.. code-block:: text

   trial 1, 5 nets to route, standard tiles, 4 threads
   [INFO DRT-0195] Start 0th optimization iteration.
   21:04:47 rss 13.5 GB, no 10% report about 4 min into the pass (ended by hand)

   trial 3, the same with tiles of 3 gcells
   21:44:39 rss 16.2 GB, no 10% report about 5 min into the pass (ended by hand)

This is what run 013's round met at 12 threads (45.6 GB at 20%) and at
4 threads (21.5 GB before 10%).

Fix
---

``flow/eco_route.tcl`` starts the router with ``-single_step_dr`` and runs
its passes itself with ``drt::step_dr``. The first pass routes only the
nets without wires (rip-up mode 3) in tiles of 30 gcells (17.1 um), whose
copies overlap far less, with the router's own first-pass costs. A marker
pass with the same tiles follows. With the standard tiles the marker pass
after trial 4's first pass held 22.5 GB at its first 10% and was ended.

.. code-block:: text

   trial 4, 5 nets to route, first pass in tiles of 30 gcells
   Completing 10% with 0 violations.   elapsed time = 00:01:38, memory = 9361.42 (MB).
   Completing 50% with 76 violations.  elapsed time = 00:10:38, memory = 11759.13 (MB).
   Completing 100% with 498 violations. elapsed time = 00:23:14, memory = 12020.84 (MB).
   [INFO DRT-0267] cpu time = 01:13:36, elapsed time = 00:23:15, memory = 12020.88 (MB), peak = 16578.74 (MB)
   Total wire length = 1207892 um.

The session's peak was 17.0 GB (``ps``), pin access took 9 min 26 s and
track assignment 35 s ahead of the pass. The wire length is run 021's
1,207,890 um and 2 um for the five nets.

The round on the full repair
----------------------------

The repair session took 10 min 16 s and peaked at 6.4 GB. With the global
routes as the estimate for the changed nets, ``repair_design`` stopped on
RSZ-0074 (no global route to a pin), so the changed nets are timed on a
placement estimate and the others on the extracted parasitics.

.. code-block:: text

   [INFO RSZ-0038] Inserted 24 buffers in 104 nets.
   final |  0 |  333 |  74 |  0 |  21 |  +0.0% |  -44.968 |  -11276.4 |  -223.3 |  12 | u_drain.u_hold_gate.u_icg/ENA
   [INFO RSZ-0051] Resized 333 instances: 70 up, 0 up match, 0 down, 263 VT
   [INFO RSZ-0046] Found 583 endpoints with hold violations.
   final |  0 |  579 |  0 |  +0.3% |  10.005 |  0.000 | u_codec.u_encoder.burst[56]$_DFF_P_/SI
   eco: 1120 cells new, resized or moved, 2309 nets changed, 1471 routed nets unrouted

The hold repair met its 10 ps margin at both corners, so no delay cell was
added after it. Legalisation with every unchanged cell locked moved the 1,120
cells by 11.7 um at most.

The route session started when 30 GB were free and had 2,331 nets to
route and 113,416 routed nets to keep. Pin access took 9 min 08 s and the
first pass 29 min 29 s, with a peak of 16.3 GB (``ps``):

.. code-block:: text

   Completing 50% with 1460 violations.  elapsed time = 00:14:16, memory = 10583.70 (MB).
   Completing 100% with 4502 violations.
   [INFO DRT-0267] cpu time = 01:48:03, elapsed time = 00:29:29, memory = 10885.38 (MB), peak = 15906.35 (MB)
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0    553     33    437      5    202     23    109      4     62      0      6
   eolKeepOut           0    777      0    267      0    237      0     39      0     28      0      7
   Total wire length = 1210857 um.

The first pass routes with three maze iterations a tile, so it leaves
markers as the route stage's first iteration does (62,965 for the whole
block in run 021). The route stage clears them in 20 passes over the whole
die, and here each pass in the large tiles costs about as long as the
first.

The marker pass in the large tiles held up to 17.9 GB and is slow:

.. code-block:: text

   Completing 10% with 4502 violations.  elapsed time = 00:04:05, memory = 13433.72 (MB).
   Completing 20% with 4502 violations.  elapsed time = 00:12:43, memory = 15595.09 (MB).
   Completing 30% with 3785 violations.  elapsed time = 00:30:08, memory = 15667.89 (MB).
   Completing 50% with 3785 violations.  elapsed time = 00:41:09, memory = 12488.82 (MB).

So one pass over the first pass's markers takes well over an hour at 4
threads, and the route stage needs about 20 of them. The round is
therefore off by default (``ECO_ROUND ?= 0`` in ``flow/backend.mk``) until
its route clears its markers within a session. When this draft was
written the marker pass was still running, so the round's database, its
wiring check and its extracted timing were not reached.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routes of run 021, extracted
     - After the repair, its own estimate
     - After the round's route, extracted
   * - Setup at SS
     - -143.0 ps, TNS -39.90 ns, 1,283 endpoints
     - -45.0 ps, TNS -3.63 ns
     - not reached
   * - Hold at SS
     - +9.2 ps
     - +19.1 ps
     - not reached
   * - Hold at FF
     - -18.1 ps, TNS -0.52 ns, 93 endpoints
     - +10.0 ps
     - not reached
   * - Pins over the slew limit, any corner
     - 409
     - not counted
     - not reached
   * - Pins over the capacitance limit
     - 2
     - not counted
     - not reached
   * - Cells new, resized or moved
     -
     - 1,120 (579 hold cells, 98 buffers, 337 resized, the rest moved)
     - the same
   * - Router markers
     - 25 (route stage)
     -
     - 4,502 after the first pass, 3,785 at half the marker pass
   * - Time and peak memory
     - not measured
     - 10 min 16 s, 6.4 GB
     - pin access 9 min 08 s, first pass 29 min 29 s, 16.3 GB; marker pass 50% after 41 min, 17.9 GB

The first column is run 021's ECO stage before its threshold swap, which
took setup at SS to -71.8 ps and sign-off read -63.4 ps after the final
stage.

Hold cells
----------

Run 021's routed database holds 10,559 hold cells (10,517 HB4xp67 and 42
BUFx4), 9.3% of its 113,589 cells, although the logs report 149 and 122
hold buffers for the two hold repairs. Each was counted by what drives its
chain and what the chain feeds (``flow/eco_time.tcl``):

.. list-table::
   :header-rows: 1

   * - Chain
     - Cells
   * - Register to a scan input (SI) with no logic between
     - 4,889
   * - Register to logic
     - 2,377
   * - Logic to logic
     - 1,376
   * - Input port to its port buffer
     - 1,113
   * - Logic to an SRAM input
     - 400
   * - Input port to logic or a register
     - 279
   * - Logic to a register (D 117, SI 8)
     - 125

So 46% of the hold cells sit on scan shift paths, from one flop's output to
the next flop's scan input. The flow leaves scan_en free, so the
functional hold repair also repairs those paths, and sign-off times them in
shift mode. The chains are stitched by location, so neighbours in a chain
hang on different clock leaves, whose arrivals at FF spread over 104.8 ps
(run 021's clock report), while a shift path has only a flop's clock to
output delay. A chain order that follows the clock leaves would remove most
of these cells. This is a proposal for the scan stitch and was not tried.

The 1,392 cells behind input ports come from the port budgets: every
input's minimum delay is 0 ps from the mean clock arrival (354.1 ps at
FF), while the registers behind the ports are clocked up to 53.2 ps later
(max 407.3 ps), and the hold uncertainty adds 8 ps. ``host_wreq_data``
(251 cells) and ``dfi_rddata`` (191) take the most. The SRAM inputs need
their own 50 ps hold at every corner in the macros' views, and the SRAM
clocks arrive 13.9 to 36.7 ps after the mean at FF. On the routed database
the endpoints within 10 ps of a hold miss at FF were 59 SRAM inputs and 34
registers, none fed from a port.

What failed or went unchecked
-----------------------------

- Trials 1 and 3 (standard tiles and tiles of 3 gcells) were ended by hand
  in their first pass for memory. Trial 2, the standard tiles with glibc's
  arenas limited to two and a 64 kB mmap threshold, ran pin access five
  times slower and was ended before routing, so whether fragmentation adds
  to the copies was not settled.
- A marker pass with the standard tiles after trial 4's first pass held
  22.5 GB at its first 10% and was ended. The committed route session
  therefore runs one marker pass, in the large tiles, and leaves what it
  does not clear in the report.
- Trial 4's first pass ended with 498 markers (368 M2 and 106 M1 spacing)
  where run 021's route stage had reported 25. The router's checker alone
  (``drt::check_drc``) on run 021's routed database reached 24.3 GB in 90 s
  and was ended, so whether those markers were in run 021's routes already
  is not known.
- The round's route session was still in its marker pass when this draft
  was written. Its database, the wiring check (every net that had wires
  keeps them, every net of two or more pins is routed, count of kept nets
  whose wires moved), the round's extracted timing and the swap after it
  were not reached. The wiring check was seen to fail on the pre-route
  trial database against the routed one (5 nets without their wires, 8
  unrouted).
- The hold repair met its margin, so the delay cells for what it leaves
  (``insert_buffer -load_pins``) were not exercised on this database.
- With ``ECO_ROUND=0`` the stage's swap was not run again on the new
  timing session's parasitics; that session repeated run 021's figures
  (-143.0 ps, +9.2 ps, -18.1 ps).
- Fillers are not placed in the stage: the final stage writes the netlist
  before its own fillers, so that the SLVT share can name every cell.
- The sign-off command was not run on the round's database, and the final
  and GDS stages were not run after it.
- A chain order for the scan stitch that follows the clock leaves (for the
  4,889 shift-path hold cells) was not tried.
