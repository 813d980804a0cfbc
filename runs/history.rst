Davenport-MDP run history
==========================

These notes carry the status of the block as it was told in the README up
to e107999, run by run. Each figure names the run that made it, and the
run records listed in "Davenport-MDP runs" hold the detail. The README
keeps only the latest figures.

Passes up to run 021
--------------------

The design is not signed off. Run 021 is the latest full pass and the first that one call took from an empty build folder to the sign-off report: a release clone at 3aa15ef, built by ``RECORD=1 make signoff THREADS=8`` on this machine through synthesis, floorplan, power grid, placement, clock tree, global and detailed route, the ECO stage with its threshold swap, the final and GDS stages, then ``signoff run signoff/mdp.toml --record`` in both modes at SS, TT and FF and the project's scripts, in 4 h 53 min (flow 4 h 04 min, sign-off command 46 min beside the scripts), ending with ``7 passed, 0 failed``. Verdict: SIGNOFF OPEN, 21 checks passed; open, every miss under a row of ``signoff/pending``: routing, ir, drc, lvs, slack, clocks, electrical. Every stage and every sign-off figure repeated run 018's (10ee11b, two calls, the second from the ECO stage with ``flow/eco_swap.tcl`` of 1e50818), and ``runs/signoff.csv`` as recorded equals run 018's. With this pass, the pending list, coverage in CI and the RTL freeze, every item of milestone 2 has landed. The layout figures of the table come from runs 018 and 021 unless a row names another run; the misses below remain, above all the nets that cross the monitor keep-out, the VDD drop at the SRAMs, and the ECO round.

Runs 019 and 020 (this machine, both from empty build folders) did not reach the detailed route. Run 019, at 84cd0c3 with the global router's 30% of critical nets (d00602b), repeated run 018 to the clock tree, took setup after the global repair to -40.9 ps (run 018: -68.2 ps), and stopped there because the incremental route after the repair overflowed (GRT-0116); fa921f1 sets the router's default of 10% again. Run 020, at 184671e, tried a grid with M8 straps across the SRAMs and M9 straps ending just above the keep-out (d822fb9), which a drop probe put at 1.8% on VDD and 1.9% on VSS against 12.2% and 2.6% for run 018's grid, and clock leaves split by spread (184671e), which left no register clock pin over 60 ps at TT on the estimate against 14. Its global repair session stopped on the router's GRT-0229 (an edge usage count gone below zero), and again on the same database at 8 threads; with the grid change alone it stopped on GRT-0228. Both changes are out again (92090cb, 99494f5), so the flow at the head is run 018's (10ee11b) with the swap's corrected checks (1e50818), which run 018's second call carried, and the router's default set by name. Beside run 021, each part of d822fb9 was tried alone on run 018's balanced database (recorded with run 021): the M8 straps across the SRAMs and the removal of grazing stacks each passed the whole repair session, and the M9 straps ending above the keep-out stopped it with overflow (GRT-0116) in the incremental route after the setup repair. A trial with the first two parts and the rows above the keep-out split as far up as the M9 straps end, which a drop probe put at 1.81% on VDD and 1.92% on VSS, placed and timed worse (setup at SS -608.0 ps on the first global routes against -376.0 ps) and stopped with overflow at the same point; none of it is in the flow.

Run 015 (release clone at cac89b1, empty build folder) carried the fixes for run 013's misses (power grid via pitches and M9 width, rows short of the keep-out, port buffers and tie cells, the clock balance at global route) through the clock tree, and its global route stage passed once split in two sessions (0e7f37f). Run 016, in the same clone and build folder at 4ee5de6, added hold repair on the global routes: 1,520 buffers took hold from -57.3 ps (SS) and -69.4 ps (FF) to +1.5 and +0.5 ps, with setup at SS at -50.1 ps. Its detailed route then converged far more slowly than run 013's (4,322 markers after iteration 7, against 102) and was stopped, with 87% of the markers along the keep-out's west edge and above its north-west corner. So no layout of the new grid, rows and ports has been routed, and the layout figures in the table are still those of runs 013 and 014.

Run 017 (release clone at 6ef274b, empty build folder, then 5b963ad in the same build folder) found the cause of run 016's slow route. The repair session of the global route stage took its routes from the guides saved by the first session, and by its end they had lost a fifth of their guide area on M4 to M7 to M2 and M3 (M5 22,085 guides against 33,144, M7 1,150 against 2,568); the detailed route reads those guides. One-cut via stacks in the grid (6ef274b, which also makes the stacks' pads smaller than run 013's) left the first iteration at 93,126 markers, against run 016's 94,489. With the nets routed afresh in the repair session (5b963ad), the first iteration ended at 64,048, against run 013's 59,776. The route then followed run 013's: 18,332, 15,196, 1,723, 469 and 257 markers after iterations 1 to 5 (run 013: 16,531, 14,365, 1,514, 493 and 212; run 016: 34,479, 29,719, 9,048, 6,451 and 5,515). Iteration 6 left 113 (run 013: 114), and the route was in iteration 7 when the session landed, which ends every run, so no routed database is expected from it. The build folder ``/var/cache/mdp/rel7`` holds the global routes of 5b963ad for the next call. The second call's global routes time worse than the first call's: setup at SS -96.9 ps (TNS -32.8 ns), hold -27.9 ps at SS and -43.9 ps at FF, against -41.0, +4.0 and -3.4 ps.

RTL freeze
----------

The RTL is frozen at b20e935, the last commit that changed rtl/, on the gatesim and rtl results of run 011. From here an RTL change needs a reason from a report, a review or a failing test, named in its commit. Run 013's sign-off asked for no RTL change: bench, coverage, mutants, gatesim on the final netlist, equiv, rtl, structure and crossings all passed, and so they did again in run 018's.

Targets at e107999
------------------

The table of targets as it stood in the README at e107999.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Source
   * - Throughput, reads needing no correction
     - at most 2.0 cycles a line
     - 2.0
     - signoff bench, run 013 (fcbd733)
   * - No-error read latency, first DFI beat to first host beat
     - at most 7 cycles
     - 5
     - signoff bench, run 013
   * - Degraded rate with a marked failed device
     - planned 4 cycles a line
     - 7.24 (open)
     - signoff bench, marked run, run 013
   * - Coverage, lines and branches
     - at least 90% each
     - lines 99.67%, branches 98.82%
     - signoff coverage, run 013; the same at a925d46 with the restated bound (function run, this machine)
   * - Mutants caught
     - 26 of 30, and 14 of 20 in control logic
     - 26 of 30 (86.7%), 19 of 20 in control logic
     - signoff mutants, run 013
   * - Bench at gate level
     - every run passes
     - passes on the synthesized and the final netlist
     - signoff gatesim, run 013
   * - Netlist against RTL
     - proved equal
     - passes, 240 of 43,462 compare points on 20,000 random cycles, not proved
     - signoff rtl, run 013 (final netlist)
   * - Netlist against synthesis
     - proved equal
     - passes
     - signoff equiv, run 013 (final netlist)
   * - Setup at SS, func, after placement
     - WNS no worse than -0.047 ns (5% of the period)
     - -0.0283 ns, TNS -0.256 ns
     - run 015 (cac89b1); CI no longer places for timing
   * - Hold after the clock tree (placement parasitics)
     - no negative slack
     - SS +8.3 ps, FF +1.0 ps (1,338 hold buffers)
     - run 012
   * - Clock skew and insertion, mclk, after the tree
     - 
     - skew 68.8 ps at SS (insertion 439.0 to 507.8 ps), 49.1 ps at FF
     - run 012, clock report
   * - Clock skew and insertion, mclk, final
     - 
     - skew 123.3 ps at SS (insertion 457.2 to 580.5 ps), 104.8 ps at FF
     - runs 018 and 021, clock report on the extracted routes
   * - Global-route overflow
     - none
     - 0 (M2 58.99%, M3 58.47%, M7 13.31% used); M4 to M7 hold 37.1% of the guide area after repair
     - runs 018 and 021
   * - Hold at global route, after repair
     - no negative slack
     - SS -13.1 ps, FF -20.1 ps (the repair bounded at 1,000 iterations, RSZ-0064); setup at SS -68.2 ps
     - runs 018 and 021
   * - Detailed-route markers
     - none
     - 25 after iteration 20, all at the keep-out's north-west corner
     - runs 018 and 021, route stage
   * - Setup after routing, func
     - no negative slack
     - SS -0.0634 ns (300 endpoints, TNS -7.11 ns); before the threshold swap -0.143 ns on the ECO stage's extraction
     - signoff slack, runs 018 (10ee11b, ECO stage of 1e50818) and 021 (3aa15ef)
   * - Hold after routing, func and shift
     - no negative slack
     - SS met, FF -0.0119 ns (67 endpoints)
     - signoff slack, runs 018 and 021
   * - Clock port skew, mclk
     - at most 0.04685 ns from the mean
     - 0.0603 ns at SS, 1 of 3,113 registers over
     - signoff clocks, runs 018 and 021
   * - Starting utilization
     - 54%
     - 53.91%
     - run 006
   * - Placed utilization
     - at most 65% final
     - 62.27%
     - floorplan check, runs 018 and 021
   * - Outline
     - 1.3:1, long side south
     - 234.3 x 180.4 um
     - run 006
   * - SLVT share
     - at most 25% of cells
     - 10.9% of the final netlist's 113,589 cells
     - scripts/slvt_share.tcl, runs 018 and 021
   * - Cell count
     - planned 50,000, corrected to about 92,000
     - 96,569 after synthesis
     - signoff size, run 013
   * - Scan
     - 16 chains, no chain mixing clocks
     - 15 mclk chains of 895 or 896 flops and one of 84 on cfg_clk; the shift simulation passes on the final netlist
     - floorplan check and scan-sim, runs 018 and 021
   * - Power at SS on the workload
     - 
     - 77.9 mW, 3 mW for each SRAM included
     - signoff power, runs 018 and 021
   * - Static IR drop
     - at most 3% per rail
     - VDD 13.59% (85.6 mV), VSS 3.51% (22.1 mV); run 013 5.43% and 4.51% before the one-cut stacks
     - signoff ir, runs 018 and 021
   * - DRC
     - none
     - 3 M8.S.5 markers at x 46.30 um; 38,126 in run 014
     - signoff drc, runs 018 and 021
   * - Routing check
     - no marker, no open or short
     - 15 items failed: 25 markers and 5 shorts at the keep-out's north-west corner
     - signoff routing, runs 018 and 021
   * - LVS
     - every pin on its net
     - fails on the 5 shorts at the keep-out
     - signoff lvs, runs 018 and 021
   * - Slew, capacitance, port buffers
     - per Liberty and the SDC
     - 304 pins over the slew limit at SS (worst 0.595 ns), 2 over capacitance; every port buffered
     - signoff electrical, runs 018 and 021

Closed items
------------

Closed so far: the RTL freeze, the specification, interface and register map in doc/, the design review table, the two Murphi ordering models, the reference model, the full RTL at TRACKED_LINES = 32, the testbench with twelve runs, constraints for func and shift, the flow from synthesis to GDS with scan stitching, the clock tree stage, global routing with repair (run 015's two-session stage), detailed routing bounded at 20 iterations, the finish and GDS stages, ``make signoff`` with its first full run, the sign-off configuration's crossings and structure entries, and the project's own checks (floorplan and scan check, SLVT share, four-state reset simulation, scan shift simulation, clock report, GDS via check), the marker map of the detailed router's reports, the clock balance measurement (``flow/clock_balance.tcl``), hold repair at global route, the threshold swap on the routes, a release pass from an empty build folder through the sign-off command and the project's scripts (run 018, in two calls), one call of ``make signoff`` from an empty build folder to the sign-off report (run 021), and CI within its 20-minute aim (placement mode ci).

Open items
----------

These were the open items at e107999, each miss with its figure in
``signoff/pending`` where it is a figure.

- The monitor keep-out is a barrier for wires that the placer and the placement estimate do not see. On run 018's balanced global routes (10ee11b), 426 nets have pins both west and east of the keep-out below its top (1,174 pins), 384 of them driven from the west: 129 port buffers (96 on ``dfi_rddata``, whose input registers were placed on the other side), 163 logic cells, 132 repair buffers and 2 flops. Each must go round the keep-out's north side, at least 35,563 um more than the straight estimate in all, through the corner where the detailed route's markers gather. Setup at SS reads -54.3 ps with placement parasitics and -300.0 ps with the global routes' on the same database; on the worst path a repair buffer east of the keep-out drives sinks on its west side through about 250 um of guides for a half-perimeter of 63.6 um. Holding the 641 DFI registers on their pins' side during global placement made it worse (640 such nets, -643.5 ps on the first session's routes, a probe recorded in run 018). Global placement puts the encoder in the west pocket beside the keep-out and the decoder, with all 320 ``rd_half_data`` registers, in the east one. Two more remedies were probed (recorded with run 020): moving the codec's registers out of the pockets to the north of the keep-out left 357 crossing nets; a buffer above the keep-out's top for each crossing net (a66f7be, out again in d7ab999) left 2, but setup at SS on the first global routes read -578.2 ps against run 019's -412.7 ps, its worst path running through two of the 425 buffers, all placed at the middle of the top edge. Run 016's slow detailed route (guides that lost the upper layers in the repair session) is fixed by 5b963ad; run 018's route closed to 25 markers after 20 iterations.
- Run 018's global repair left setup at SS at -68.2 ps (TNS -14.4 ns) and hold at -13.1 ps (SS) and -20.1 ps (FF) on the global routes, with the hold repair bounded at 1,000 iterations (10ee11b; run 017's unbounded repair ran 4,000 iterations in 45 minutes and left -27.9 and -43.9 ps). Routing the worst 30% of nets first (d00602b) took setup after the setup repair to -56.6 ps in a probe and to -40.9 ps in run 019, but run 019's incremental route after the repair then overflowed, so the flow routes the router's default 10% first again (fa921f1).
- On run 016's global routes the SDC's port budgets counted from ``host_rrsp_data[173]``, picked by ``at_mean_arrival`` before any parasitics were estimated, whose clock arrives 62 ps after the mean there. Read again on those parasitics, setup at SS went from -50.1 to -42.6 ps and hold at FF from +0.5 to -3.2 ps. 6c68d46 reads the SDC again in each stage once its parasitics are in; no run has carried it through a stage yet. The worst setup paths left on those routes are the write buffer's data and metadata inputs, ``host_rrsp_ready`` into the tracker's pending flags, and the decoder's ``scale`` to ``theta`` registers.
- In run 015 the clock tree stage's hold repair stopped after 105 buffers (RSZ-0064) with 480 endpoints still missing hold at FF on placement parasitics (137 SRAM data inputs), where run 012's added 1,338 and met hold; setup after the tree was -52.7 ps at SS against -17.2 ps, and mclk skew 125.1 ps against 68.8 ps. The cause has not been found.
- Clock slew at TT comes from leaf nets whose sinks spread wide: after the tree builder, 165 buffered clock nets on run 015's placement span more than 40 um (half-perimeter), up to 136 um, most of them behind clock gates with a few registers each. ``-sink_clustering_max_diameter 25`` left 164, so a fix needs the leaves split after the tree or the gated registers kept together in placement.
- Timing after routing. Run 018's extracted routes read setup at SS -143.0 ps (TNS -39.9 ns) and hold +9.2 ps at SS and -18.1 ps at FF before any repair, against run 013's -251.7, -58.6 and -93.0 ps: the clock balance and the hold repair on the global routes held. The threshold swap brought setup to -71.8 ps, and sign-off read -63.4 ps with 300 failing endpoints (worst ``sch_cmd_tag[5]`` to ``command_valid``) and hold -11.9 ps at FF on 67. Most of the setup gap between placement and routing comes from the nets that cross the keep-out (first item).
- The ECO round is switched off (fcbd733). Its detailed route, on the routed database with 4,439 nets to route again, held 45.6 GB at 20% of its first iteration at 12 threads and was ended by the kernel for want of memory; at 4 threads it held 21.5 GB before its first 10%. A full detailed route of this block takes 2.5 hours at 12 threads (run 013). The clock roots are now balanced and hold repaired at global route, ahead of the one detailed route (runs 015 and 016). An ECO round on routed data needs the unchanged wiring held fixed. A round that only swaps cells between the LVT and SLVT flavours, which share outline and pins, would leave the wiring as routed; a trial of it on run 013's routed database and extracted parasitics (not committed) swapped 2,361 cells and took setup at SS from -251.7 to -226.8 ps (TNS -60.4 to -11.8 ns), but the resizer's flavour swap also picks function-equal cells of another outline (HB4xp67 LVT to BUFx4 SLVT), and the trial's own outline check stopped it there. The kit's Liberty has no cell_footprint, so ``-match_cell_footprint`` changed nothing. With every cell whose SLVT twin of the same name is barred held by set_dont_touch (26,346 cells), a second trial swapped 2,334 cells and passed the outline check, but its wiring check then found 5,009 fewer routed nets: closing the incremental global route session strips the detailed wires of the nets that the swaps marked. The swap therefore joined the ECO stage as a session of its own (``flow/eco_swap.tcl``, d0ed179) that calls ``replace_cell`` alone, with no resizer and no router: on run 013's routed database and parasitics it swapped 7,541 cells in three passes and took setup at SS from -251.7 to -228.0 ps (TNS -60.44 to -8.94 ns), with hold at FF from -93.0 to -90.5 ps and every wire kept. The worst paths left have no LVT cell whose twin is allowed; the hold misses and the clock skew behind them still need the round that routes again. Run 018 carried it to sign-off: its first pass swapped 7,666 cells (setup at SS -143.0 to -71.8 ps, TNS -39.9 to -9.70 ns), and its second pass, which made setup worse (-81.2 ps), was undone by 1e50818.
- The ECO stage saved the database after extraction, which drops the router's patches, so run 013's routing check found minimum-area markers on M2 to M6 (22,903 on M2) and corner spacing markers, and its DRC deck V1.M2.EN.2, M3.S.6 and 12 missing M2 shapes. 014aee9 copies the routed database unread, and in run 014 all of those were gone. With the round on, the ECO stage would still have to time in a session of its own.
- The power grid: with the one-cut stacks (6ef274b) the DRC deck's grid markers fell from 38,126 (run 014) to 3 M8.S.5 markers at x 46.30 um (run 018), but the static drop on VDD rose to 13.59% (85.6 mV at ``u_capture_log``'s SRAM) against 3% and run 013's 5.43%; VSS reads 3.51%. A drop probe recorded with run 020 found the causes: pdngen cuts every M8 strap at the SRAMs, so the M9 straps over ``u_capture_log``, where no VDD bump lands, were fed only from the macro's south edge, 84 um away; pdngen keeps the M9 straps 1 um clear of the keep-out, so the rails just above it get no stacks; and the three M8.S.5 markers are stacks on an M9 strap that only grazes ``u_region_table``'s west edge. A grid with M8 straps carried across the SRAMs, M9 straps ending 0.2 um above the keep-out and no grazing stacks (d822fb9) read 1.8% on VDD and 1.9% on VSS in that probe, but with it the global repair session stopped on the router's GRT-0229 and GRT-0228 (run 020), so it is out again (99494f5). Its bridge code also stopped on an empty strap list when run on a clock tree database instead of the floorplan. Tried part by part on run 018's balanced database beside run 021, only the M9 straps ending above the keep-out stopped the repair session (overflow); the M8 straps across the SRAMs change nothing that the global router uses, and the removal of grazing stacks passed, with setup at SS after the hold repair at -180.2 ps against -68.2 ps. In the drop probe, run at weights at which it reads run 018's grid at 12.17% on VDD and 2.60% on VSS (sign-off: 13.59% and 3.51%), those two parts read 1.95% on VDD and 2.46% on VSS, the VSS worst in the rows at y 58.86 to 59.40 um above the keep-out, whose rails lie below the M9 straps' ends at 59.59 um and get no stack; with those rows' 203 cells taken out of the power map, 1.81% and 1.92%. The trial that split those rows stopped in the incremental route (item below). Sign-off's own drop at VSS, 3.51%, lies in the first of those rows, at ``clkbuf_leaf_21_mclk`` (123.93, 58.86 um) in run 021.
- Run 018's detailed route left 25 markers and 5 shorts, all at the keep-out's north-west corner (x 87.5 to 88.4 um, y 57.9 to 59.4 um), where the nets that cross the keep-out turn round it; the routing and lvs checks fail on them.
- Clock slew: 98 register clock pins over 60 ps at TT (worst 178.65 ps); signal slew 304 pins over at SS (worst 0.595 ns), 2 pins over capacitance (run 018). Every port now has its buffer. The worst signal slew pins are on nets that cross the keep-out (a buffer at x 158.8 um driving sinks at x 76 um), and the worst capacitance on 60 um nets over the keep-out's top. The clock pins over the limit sit mostly on the tracker entries' gated leaves, up to 100 um wide. Splitting every clock net wider than 25 um into groups of at most 15 um behind buffers of their own (184671e) left no pin over 60 ps at TT on the placement estimate (14 before, worst 32.5 ps), for setup after the tree at -37.5 ps against -24.4 ps and mclk skew 109.3 ps against 103.9 ps; it went out again with the grid change after run 020. On run 018's grid it passed the whole global route stage in a trial (recorded with run 020), with hold at +4.1 ps (SS) and -15.4 ps (FF) against run 018's -13.1 and -20.1 ps, but setup at SS at -99.5 ps against -68.2 ps; no detailed route has carried it.
- Run time: run 021 ran from an empty build folder at 14:52 to the GDS at 18:56 on this machine (synthesis to clock tree 45 minutes, global route 59, detailed route 123, ECO 10, final and GDS 7), and the sign-off command took 46 minutes beside the project's scripts, so a pass fits one session when it starts at the session's start.
- The incremental global route after the setup repair is the global route stage's weak point. Three configurations stopped there with overflow (GRT-0116) while the fresh route at the start of the same session passed: run 019 (30% critical nets), the M9 straps ending above the keep-out on run 018's placement, and the trial of the rows split above the keep-out (all recorded with runs 019 and 021). Run 020 stopped in the same session on usage counts gone below zero (GRT-0229, GRT-0228). Allowing the incremental routes to end with overflow and routing all nets afresh after each repair passed in a trial, but the fresh routes lost most of the setup repair's gain (-90.8 ps on the repair's routes, -435.6 ps afresh).
- Cells flush with the keep-out's west and east edges leave markers that the router cannot clear; the floorplan should end the rows short of the keep-out. Holding back more of M2 to M4 from the global router (0.5 and 0.4 on M2 against 0.25) left overflow after 50 congestion iterations in run 011, so the flow keeps 0.25. Stack pads put on the routing grid (``add_pdn_connect -ongrid``) halved the markers on the via-stack columns in a routing test case (run 012); that is not in the flow yet.
- The rtl check proves all but 240 of its 43,462 compare points on run 013's final netlist (SRAM inputs of the write buffer's metadata macro among them), which rest on 20,000 random cycles.
- The 19 bits of ``u_correct.table_solver`` that are the same for every device have no flop after synthesis and stand under ``[[retimed]]`` in signoff/mdp.toml, so what they feed rests on the rtl check's random runs, not on a proof.
- In a lockstep simulation of the RTL and the synthesized netlist in the testbench (a trace for run 011, not in the repository), no register differed in 11 of the 12 bench runs. In the resets run the register bridge and ``u_regs`` parted from the RTL at 17,489 ns and came back after each episode. A gate in the D cone of ``u_bridge.request`` read a stale value before a cfg_clk edge, which looks like an evaluation-order effect of the gate models in Verilator. That has not been shown, and gatesim could be exposed to the same effect.
- The degraded rate is 7.24 cycles a line (bench, marked run) against the planned 4. D0 cannot start while a read stream holds the read/merge buffer, and the read stop holds new reads while a buffered host read waits. After e107999 the specification's section "Degraded rate" derives the rate from the batches that the read stop makes (about 7 cycles a line), the planned 4 is no longer a target, and its row in ``signoff/pending`` went.
- The cell count is 96,569 after synthesis against the planned 50,000; no TRACKED_LINES setting comes near it, and the specification's sizing section corrects the plan. After e107999 its row in ``signoff/pending`` went, since the locked limits' 100,000 cells hold it.
- Five mutants of run 013's draw survive the bench: 3, 4, 25 and 30 over all modules and 109 in control logic. Each was applied by hand to a copy of the RTL and passed all twelve runs and ten more random seeds. By reasoning on the RTL, not by a proof, none of them changes a result under legal inputs, and they stay listed as survivors.

  - Mutant 3 drops bit 7 of the sixth correction value of codeword 1 where that value falls on a metadata symbol. Only a locator of degree 6 fills the sixth entry, which takes a marked device and two errors at r = 8. At r = 8 the line carries no metadata and the drain masks the corrected word to zero.
  - Mutant 4 lets the drain condition start a flush with no retry pending. Under the read latencies of the interface the read-order FIFO is empty whenever the condition holds, so the flush ends no read. When a late retry starts while the condition already holds, the read stop can end a cycle early and the later read requests move by a cycle. The interface, section "Read retry", sets no cycle for the end of the stop, and every result stays the same.
  - Mutant 25 holds the test pin of the encoder's stage gate high, so the stage register loads in every cycle. Its input is the message register, which loads only at the end of a W2, so the input changes only ahead of a W3, where the gate opens anyway. The register therefore holds the same value as with the gate in every W4 and W5, and the mutant changes only power.
  - Mutant 30 clears the first Forney slot of codeword 1 to 0x40 instead of 0 at each load. A codeword that is neither clean nor rejected has a locator of degree 1 or more, so the slot is written before the result leaves the unit, and the values of a clean or rejected codeword are forced to zero.
  - Mutant 109 grants the E1 line-info read while W1 holds the port. Yosys folds the double negation out of ``info_pending``, which still sees the true W1, so the read asks again in E2 and is granted there, since write commands stand at least two cycles apart. The wrong E1 load stands in ``bypass_id`` and ``bypass_addr`` only during E3, when nothing reads them.

- The buffered-read bound (interface, section "Buffered reads") was restated after two cases of the bench's errors run showed it false on legal inputs. In ``r7_late_transfer`` the scheduler holds ``sch_req_ready`` low in E5 and E6 of a buffered read, so the read offered in E5 transfers in E7 and was left out of E0(last), although its burst (E0+28) still comes ahead. E0(last) now takes every read offered on ``sch_req`` by E5 of the waiting read, whenever it transfers, and the read that the spare register offers right after one of them. In ``r7_result_table`` fourteen host reads that need correction arrive 16 cycles apart while ``host_rrsp_ready`` is low, and up to 13 wait at once. The result table holds four results, so the later reads reach the correction unit only once the port opens, and the bound now adds 16 cycles for each waiting corrected read beyond three. The bench checks the restated bound as written. With the term counted from four, the errors run passed with seeds 1 to 8; counted from three, the bench passed 16 of 16 items and mutants caught the same set as in run 013 (survivors 3, 4, 25, 30 and 109) in a function run at HEAD, and coverage stayed at 99.67% of lines and 98.82% of branches.

  .. list-table::
     :header-rows: 1

     * - Case
       - Before
       - After
     * - ``r7_late_transfer``
       - beat 0 at E0+36 against E0+34
       - against E0+38, margin 2 cycles
     * - ``r7_result_table``
       - last three reads 5, 27 and 33 cycles over
       - least margin 101 cycles (85 to 87 over seeds 1 to 8 with the term counted from four)
     * - ``r7_buffered_wait``
       - passed
       - least margin 2 cycles

  The new term is loose. It charges 16 cycles a read, where a stream of full decodes at r = 8 takes about 9, and it adds the 2 cycles of each read sent ahead although that time overlaps the decode of the next one. It rests on reasoning on the drain and feed RTL, not on a proof. The term counts from three waiting reads, not four, because a read stream can keep D0 from starting while no read waits in D2 and a partial write or merge holds a table place; no bench case aims at that case. The bench estimates c from a queue that serves one line every 16 cycles from E0.

- A burst lost whole on ``dfi_rddata``, with neither half, leaves its read at the head of the read-order FIFO until the next retry drain. From that read on, each read takes the burst of the read after it, with a clean status where that burst decodes clean, and the last one never completes. In a trial with the fourth burst of the DFI run's gap case dropped whole, the bench reported a read answered with another line's data and a host read left open for 30,000 cycles. The interface rules such a burst out. The bench's scheduler model ends reads without data whenever the drain condition holds, with or without a retry, so it agrees with the RTL only under legal inputs.

The flow as described at e107999
--------------------------------

Each flow stage saves its database under ``build/flow`` (``FLOW_BUILD`` selects another folder, ``THREADS`` the thread count) and reruns when the content of its inputs changes, through checksum stamps. The stages are synthesis, floorplan, power grid, placement, clock tree, global route with its repairs, detailed route (bounded at 20 iterations), the ECO stage, finish and GDS. The global route stage runs in two sessions: the first routes and balances the clock roots, the second routes the nets afresh, repairs setup and hold on those routes, and fails if the repair's routes lose more than a tenth of the upper layers' share of the guide area. The ECO stage times the extracted routes; its repair round (clock balance, setup and hold repair, incremental route) is switched off, and a session of its own (``flow/eco_swap.tcl``) then gives each LVT cell on a failing setup path its SLVT twin of the same outline and pins, touching no wire. Detailed routing runs at a fixed 12 threads, with a marker report after each iteration; run 013 peaked at 41.0 GB of this machine's 47, so nothing heavy may run beside it. ``python3 scripts/marker_map.py REPORT --png FILE`` maps a marker report. ``make`` builds the GDS. ``make signoff`` builds the level from a clean checkout to GDS, runs ``signoff run signoff/mdp.toml`` (with ``--record`` when ``RECORD=1``), then the four-state simulation, and on the final database the scan shift simulation, the floorplan and scan check, the SLVT share and the clock report, and ends with a line ``N passed, N failed``. ``make model`` reruns both ordering models and their eight broken variants every time.

CI timings and checks seen to fail
----------------------------------

Before the ci mode, ``make test`` took 2,180 s in the landing of 3e4aa22, nearly all of it the flow group, whose placement stage alone took about 20 minutes. In the ci mode, clean-clone dry runs of ``.ci/run`` with an empty HOME passed 10 of 10 in 1,070 s at 15fb0bf (beside run 016's global repair and detailed route) in 1,084 s at ab9732d (beside a probe at 4 threads), in 1,117 s at 5b963ad (beside run 017's global repair and the start of its detailed route), in 1,560 s at d396e4f (beside run 018's sign-off command and project scripts), in 1,158 s at 184671e (beside run 020's placement), in 887 s at 99494f5 (beside a global route trial), and in 790 s at 95c7151 (with nothing beside it), the flow step at 796, 804, 850, 697, 864, 657 and 593 s. Later commits change only documents.

Each of the project's own checks was seen to fail once on a bad input made by hand and not committed: the flow on a misspelled SDC port, resets without an input delay and an unconnected supply; the floorplan check on a write-buffer macro turned to R0, a cell in the keep-out, a host port on the south edge and a utilization of 60%; its chain checks on two swapped scan outputs, an mclk flop swapped with a cfg_clk flop, a chain ending on a synchronizer's first stage, a flop dropped from a chain and an unstitched database; the scan shift simulation on a dropped flop, a clock-domain swap and a wrong parity in the chain report; the GDS via check on a GDS with the V2 cuts removed; the marker map on a report with an unreadable marker line and on an empty report; the SLVT share on an all-SLVT netlist; the four-state simulation on a forced unknown output; the unit tests on broken copies of the reference model, the codec and the tracker; ``make model`` on its eight broken ordering variants, which it requires to fail. Two checks carry a fault switch of their own instead, since their bad inputs are states of a session: the threshold swap's checks failed on run 013's routed database with ``ECO_SWAP_FAULT`` set to outline, move, wire and hold, and the global repair's guide check failed on run 016's balanced database with ``GLOBAL_REPAIR_FAULT=guides`` (upper layers 38.0% of the guide area before the repair, 30.6% after).
Figures read from run 021's sign-off report
-------------------------------------------

A few figures of the README and the specification come from run 021's
sign-off report (``report.json`` of its sign-off folder) rather than from
its record:

* The size check counted 96,569 cells after synthesis and 89,113 logic
  cells with buffers and ties set aside, against at most 150,000 logic
  cells (1.5 times the 100,000 of the locked limits).
* The die measured 234.144 x 180.36 um.
* Setup in the shift mode was met at every corner, which is why
  ``signoff/pending`` holds a setup row for func only.
* The mean clock arrival at the ``mclk`` port registers was 490.6 ps at
  SS, 387.6 ps at TT and 331.9 ps at FF, and at the ``cfg_clk`` port
  registers 105.6, 77.8 and 62.8 ps.
