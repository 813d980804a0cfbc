# Davenport-MDP

Davenport-MDP is the ECC and metadata data path of one DDR5 sub-channel, placed between the memory controller's scheduler and the DFI PHY. Each 64-byte line travels as an 80-byte burst whose 16 redundancy bytes hold Reed-Solomon check symbols (8, 6 or 4 per codeword) and, under a per-region layout, the memory tag, key-ID and directory state. The block is one flat level, `mdp`, written in SystemVerilog for ASAP7 at mclk 1.067 GHz (0.937 ns), with nine SRAM macros and about 119,300 cells after layout (run 034). The chip carries 24 copies. The specification, interface, register map and integration notes are in `doc/`.

![Final database of run 035, cells coloured by unit](runs/units_035.png)

The final database of run 035 (efd10db, flow of 9e4dbe1), drawn by `QT_QPA_PLATFORM=offscreen DB=6_final.odb IMG=units.png UNITS=1 openroad -gui -no_init scripts/layout_image.tcl` and reduced by `convert -resize 640x -colors 64`. The black columns are the SRAMs, named in yellow, and the monitor keep-out is the empty square on the south edge. A register is coloured by its instance name, and every unnamed cell takes the colour of the first named register that it feeds.

| Colour | Cells |
|---|---|
| green | `u_codec` (encoder and read syndromes) |
| yellow | `u_correct` |
| cyan | `u_tracker` |
| magenta | `u_host_write` |
| red | `u_drain` and the drain's beat registers |
| dark green | `u_read_path` |
| purple | `u_host_read` and the host response registers |
| blue | DFI registers (`rd_half_*`, `dfi_wrdata`) |
| grey | arbiter, register file, sweeper, capture, bridge and the clock tree |

## Status

The block is not signed off. After run 027 the RTL was mended for the faults in the design review's section "Changes after layout" (L1 to L8): full writes at one line every 2 cycles, the register bridge after a `cfg_rst_n`, round-robin drain picks, a drain and write buffer schedule for read-modify-write streams, a sweep record that survives `mrst_n` with a resume command, the sweep's end, a spare response register that keeps `host_rrsp_ready` off the drain, and a sweep record that is cleared only once both resets have been held together for 45 cycles. Run 031 also changed it for timing with the behaviour kept cycle for cycle. The current RTL (efd10db) was first laid out to GDS in run 034 (flow of c46cf03, with the ECO round off), and the sign-off command judged it:

```
SIGNOFF FAIL mdp (not signed off): 19 passed; failed: gatesim, routing, lvs;
open: bench, coverage, mutants, slack, clocks, electrical
```

The failures are 40 router markers at the keep-out's north-west corner, 10 of them shorts, which LVS reads as 7 shorts, and a gate-level failure of the bench's `test_mode_reset` case. That failure came from the simulator, not the netlist, and the bench now passes it on both netlists (4e9292b and f47f7e4). The ECO round on the routed database now routes the whole block again from its guides (36b7a79). Its trial on run 034's routes cleared the corner's markers (5 left, on the keep-out's west edge) but took setup at SS to -745.4 ps, so the round stays off by default (b8ad902). Figures in the table come from run 034 unless the Run column names another; the bench figures come from the bench at efd10db.

Run 035 rebuilt efd10db from an empty build folder at 9e4dbe1, with no cell within 2 um of the keep-out's north corners (`flow/corner_clearance.tcl`), after the GDS of 19c3e98 was found to break M1.S.1 and M3.S.1 at the north-west corner while the sign-off command's DRC passed it. The command's deck judges M1.S.1 to M3.S.1 only where neither edge of a gap is 36 nm or shorter, and it reads a fifth of the die's 10 um windows. The own deck `signoff/decks/short_edges.drc` measures every gap on M1 to M3, M8 and M9 at any edge length. It runs inside the command's drc check and, through `make short-edges`, on the whole final GDS, where it finds no marker. Run 035 left 12 router markers against 40, and 3 of them are M2 shorts at the same corner, which LVS reads as 1 short. Only the layout checks of the command (placement, routing, lvs, drc, and drc again with `--seed 2`) have judged run 035.

The RTL was then mended again (a5fd201, design review L9 and L10), so that partial writes, field merges and sweep steps run at one line every 4 cycles at 32 and at 64 tracked lines. A pair of host beats now goes ahead of a blocked D3 until the next D0 has waited two cycles for it, and the tracker reserves slots in the same rotating order in which the drain takes them. The threshold swap of the ECO stage no longer picks clock cells, whose faster twins had made hold misses at FF in a clean build of 7fc897c, and it undoes a pass that costs hold. Run 036 laid out a5fd201 from an empty build folder and stopped in the global route stage's repair session: its first setup round read -87.9 ps at SS, and the incremental route of its second round stopped on GRT-0228 (a usage of 65534 on one edge). The detailed route, the ECO stage with the mended swap and the GDS of a5fd201 have not run, so the layout rows describe runs 034 and 035 of efd10db, which `make` no longer builds.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Reads of distinct lines, no correction | at most 2.0 cycles a line | 2.000 (`bench_cycles_per_line` is the worse of reads and full writes) | bench at a5fd201 |
| Full writes of distinct lines | at most 2.0 cycles a line | 2.000, `host_wreq_ready` never low in steady state | bench at a5fd201 |
| Partial writes of distinct lines | one line every 4 cycles | 3.953 in the workload's stream and 3.97 in the drain_rate case at 32 tracked lines; 3.701 and 3.77 at 64 (`make rate-64`) | bench at a5fd201 |
| Field merges, sweep steps | one line every 4 cycles | merges 3.984 and 3.99, sweep steps 3.984 and 3.99 at 32 (workload's stream, drain_rate); at 64 merges 3.732 and 3.79, sweep steps 3.772 and 3.86 | bench at a5fd201 |
| No-error read latency | at most 7 cycles | 5 | bench at a5fd201 |
| Degraded rate, marked failed device | none (the planned 4 is withdrawn) | 7.24 cycles a line, about 7 by the specification's section "Degraded rate" | bench at a5fd201 |
| A sweep step and the host read behind it | one turn of the slots, not the sweep's length (the bench's bounds at 32 tracked lines: 300 and 338 cycles) | worst step 153 cycles from read request to write command, worst host read 85 cycles to beat 0 (283 and 149 at 64, bounds 556 and 594) | bench at a5fd201 |
| Coverage | at least 90% of lines and branches | 99.70% of lines, 98.95% of branches | CI at a5fd201 |
| Mutants caught | at least 85%, and 70% in control logic | 86.7% (26 of 30) and 95.0% (19 of 20) in control logic; survivors 3, 4, 25, 30 and 90 | CI at a5fd201 |
| Cell count | 184,000 in the locked limits, twice the corrected estimate of about 92,000 (the requirements say about 50,000) | 106,338 after synthesis of the current RTL (a5fd201, run 036), 119,308 final in run 034 | 036 and 034 |
| Clocks | mclk 0.937 ns in func, cfg_clk 10 ns, every clock 10 ns in shift, uncertainty 28 ps setup and 8 ps hold | as constrained, and the sdc check passes | 034 |
| Setup | no negative slack | func at SS -95.3 ps on 195 of 32,531 endpoints (TNS -3.54 ns), worst `host_wreq_data[243]` to `u_host_write.beats[563]` through a hold cell between the port and its port buffer that drives 25.7 fF; -3.3 ps at TT on one scan input path. The extracted routes read -133.6 ps before the threshold swap, against -92.4 ps at the end of the global route stage (run 033). The ECO round's repair reached -50.1 ps on its own estimate, and -745.4 ps once the block was routed again (trial) | 034, open |
| Hold | no negative slack | -5.5 ps at FF on one scan path (`u_tracker.address_column[510]` QN to `[124]` SI), func and shift; met at SS and TT | 034, open |
| Port budgets | DFI and scheduler 375 ps, clients 420 ps, host and others 470 ps, register port 5 ns, every port 3 ns in shift, with BUFx4 drivers and 10 fF loads | output setup and hold met, every port buffered | 018 |
| Static IR drop | at most 3% per rail at SS, 3 mW for each SRAM | VDD 2.19%, VSS 2.02% | 034 |
| Power | none, measured at SS on the workload | 78.5 mW, 54.8 mW of it in the SRAMs | 034 |
| Routing layers | signals up to M7, supply up to M9 | signal wires within M1 to M7 (floorplan check) | 034 |
| Bench at gate level | every run passes | not run on a5fd201's netlists; on run 034's netlists 22 of 24 runs passed, and `test=rmw,drain_rate` failed on the partial write rate, as at RTL then | 034, open |
| Netlist against synthesis and RTL | proved equal | equiv proved, rtl passes with 213 of 49,070 compare points resting on 20,000 random cycles; both compare with `scan_en` and `test_mode` at 0 | 034 |
| Utilization | 54% at the start, at most 65% placed | 58.89% at the floorplan in the outline fixed at RTL freeze, 65.82% on the final database (the floorplan check fails on it) | 034, open |
| Outline | 1.3:1, long side south | passes the floorplan check | 034 |
| Outline area | at most 42,300 um2, the outline at RTL freeze | 42,230.2 um2 (234.144 x 180.36 um), fixed in the settings | 034 |
| SLVT share | at most 25% of cells | 10.0% (11,906 of 119,308) | 034 |
| Scan | 16 chains, no chain mixing clocks | 14 mclk chains of 1,020 flops, one of 1,021 and one of 84 on `cfg_clk` at placement (run 032); the shift simulation passes on the final database | 032 and 034 |
| Clock port skew, mclk | at most 46.85 ps from the mean | 159.4 ps at SS, 68 of 2,643 registers over (66 at TT and FF) | 034, open |
| Clock slew | at most 60 ps at TT | 35.1 ps | 034 |
| Signal slew and capacitance | per Liberty | 1,050 pins over slew at SS (worst `keepout_bridge_303/A` 874.5 ps), 2 over capacitance (hold cells at input ports, 25.7 fF against 23.0) | 034, open |
| Routing | no marker, open or short | 12 router markers: 3 M2 shorts at the keep-out's north-west corner, 7 M2 spacing markers against the keep-out's obstruction on its west edge and 2 M6 spacing markers to the supply (run 034: 40, 10 of them shorts, at the corner) | 035, open |
| LVS | no marker | 1 short, the router's at the corner (run 034: 7) | 035, open |
| DRC | no marker | passes with the default windows and with `--seed 2`, 92 of the die's 456 windows each, the short-edge deck included (its own run covers the whole GDS) | 035 |
| Short-edge spacing, whole GDS | no gap under 18 nm on M1 to M3 or under 40 nm on M8 and M9 | no marker (`make short-edges`) | 035 |
| Setup and hold, final stage of run 035 | no negative slack | setup at SS -46.4 ps (TNS -0.74 ns), hold at FF -8.5 ps, from the flow's own timing of the final database; the sign-off command's timing checks have not run on it | 035, open |
| Clock tree, mclk, final | insertion at most 580 ps and skew at most 93.7 ps (the clock report's targets) | insertion 472.9 to 688.9 ps and skew 215.9 ps at SS, 180.0 ps at FF | 034, open |

Changes to the flow since run 027, each judged in its record:

| Change | Trial figures | Run |
|---|---|---|
| Delay buffers with one load set on that load after the tree (`flow/cts.tcl`), in the flow | register clock pins later on the global routes than on the estimate by 91.8 ps (median at SS) before, 19.3 ps after (probe on run 032's tree) | 033 |
| Bridges round the keep-out for signal nets at placement and clock nets after the tree (`flow/keepout_bridges.tcl`), in the flow | 451 signal and 2 clock nets bridged; setup on fresh global routes -284.1 ps against -525.8 ps with the tree mend alone (both with the tree builder's rules) | 033 |
| Cell density held at 45% in a band above the keep-out during global placement, withdrawn | worst setup on fresh routes -255.1 ps but TNS -155.1 ns and hold -177.3 ps at SS (six threads) | 033 |
| Clock balance on the global routes in both directions (`flow/clock_balance.tcl`), in the flow | register root 33.4 ps ahead at SS before, 1.7 ps behind after two buffers | 033 |
| Clock tree without non-default rules (`-apply_ndr none`), in the flow | both repair sessions with the builder's default rules stopped on GRT-0228 in their incremental routes; without them the session passed both setup rounds (-64.9 ps), but fresh routes read -301.8 ps against -284.1 ps and hold at FF -80.5 ps against -34.9 ps | 033 |
| Legalisation after placement with a reach of 60 um (`flow/place.tcl`), in the flow | the CI placement of 51a8455 stopped on DPL-0036 with one flop left near the keep-out's centre; with the reach it passed, and the release placement read -18.1 ps | 031 |
| Scan chains stitched again by clock leaf after the tree (`flow/scan_reorder.tcl`), in the flow | after the tree, hold met at +14.2 ps (SS) and +5.9 ps (FF) with 308 hold buffers; on the global routes, setup -56.1 ps after the two setup rounds (run 027: -34.7 ps) | 029 |
| Hold repair on the global routes without its bound of 1,000 iterations, in the flow | with the chains stitched by clock leaf, the repair met its margin with 2,067 buffers; on the global routes hold +12.3 ps (SS) and +2.7 ps (FF), setup -56.5 ps; the session took 79 minutes at six threads | 029 |
| ECO guards compared in picoseconds (swap hold guard 10 ps, ECO round setup guard 60 ps, hold report 10 ps), in the flow | the swap on run 034's routes (round off) gave 4,696 cells their SLVT twins, setup -133.6 to -99.7 ps | 034 |
| Routing halo round the keep-out, withdrawn | setup on the repair session's routes -455.5 ps against -75.9 ps without it, and the incremental route stopped on GRT-0228 | 029 |
| Kit update's ECO: extraction of the frozen routes, hold cells to BUFx4 in place with BUFx2 where needed, repair that keeps unchanged nets' wires, guides at a 0.10 adjustment | on run 021's final database: 11,630 banned instances replaced, 3.74% changed beyond them, setup -48.1 ps and hold -3.9 ps at FF on the repair's estimate, equiv and frozen pass; detailed route not finished | 028 |
| ECO round on the routed database, switched off (`ECO_ROUND=1`): repair on the extracted routes with a 20 ps setup margin, then the whole block routed again from its guides (`flow/eco.tcl`, `flow/eco_route.tcl`; 36b7a79, off again in b8ad902) | on run 034's routes the repair took setup at SS from -133.6 ps to -50.1 ps on its own estimate, with 1,146 cells new, resized or moved; the route took 64 minutes and left 5 markers against 40, but the extracted routes read -745.4 ps at SS (TNS -84.84 ns) and -431.6 ps at FF. The route of the changed nets alone had left 4,502 markers after its first pass in run 022 | 022 and 034 |
| Data flow fences round the keep-out, scripted (`dataflow_fences`), switched off | nets across the keep-out from 426 to 0 at placement, but wirelength up by a third and the global route overflowed | 025 |

Closed:

- Reads and full writes of distinct lines at 2.0 cycles a line and read latency 5, each stream measured alone, so `bench_cycles_per_line`, the worse of the two, reads 2.0 (bench at a5fd201).
- Partial writes, field merges and sweep steps at one line every 4 cycles or faster at 32 and at 64 tracked lines, in the drain_rate case and in the workload's streams (L9, L10). The sign-off bench runs the default of 32 and passes all 12 runs. `make rate-64` runs the workload's streams and drain_rate against a copy of the top built with 64, and fails on the RTL of 4cf95a0 (sweep steps 4.26 cycles a line).
- Coverage and the mutant check run again, now that every bench run passes, and meet their limits (CI at a5fd201).
- The threshold swap leaves out every cell whose output carries a clock, and a pass that makes or deepens a hold miss is undone. CI's `swap_test` step shows the picks of 7fc897c choosing the clock buffer of a small failing path, and the current picks leaving it.
- A sweep step and the host read behind it retire in a few hundred cycles during a sweep (design review L3).
- The register bridge executes the transfer after a `cfg_rst_n` that abandoned an access (L2).
- A sweep cut off by `mrst_n` is restored without a lost line by the register map's sequence (L5), and SWEEP_STATUS shows done only once every step of the sweep is written (L6).
- The sweep record survives an overlap of the two resets shorter than 43 cycles and is cleared by one of 46 cycles or more. The bench's sweep_reset case drops `cfg_rst_n` 10 cycles into an `mrst_n` and with it, each for 4 `cfg_clk` cycles, and restores every line; both resets held together for 48 cycles clear SWEEP_RECORD, SWEEP_LOW and SWEEP_RETIRED_n (bench at efd10db). The case fails on the RTL before 9c6a542. It passes at gate level on run 034's netlists with the bench of f47f7e4.
- The interface, register map and specification describe the spare response in the bypass rule, one update every 2 cycles at each client port, SWEEP_LOW as an offset below which every step has been written, and what each reset does to the sweep record.
- The current RTL's layout passes the sign-off command's lock, size, structure, placement, design, grid, equiv, crossings, macros, drc, power, parasitics, corners, ir, rtl, exceptions, constrained, sdc and goals checks (run 034).
- The cell count and the degraded rate are settled in the specification.
- The kit update's ECO no longer reads the flow's round switch as its repair hook (c69f5ed).
- The M1.S.1 and M3.S.1 faults at the keep-out's north-west corner in the GDS of 19c3e98 are gone: the short-edge deck finds no gap under 18 nm on M1 to M3, nor under 40 nm on M8 and M9, anywhere in run 035's GDS. CI's `short_edges_test` step shows the deck failing on a generated layout with gaps of 15 nm, 14.1 nm and 30 nm and passing on one drawn at 18 nm, 18.4 nm and 40 nm.
- The bench's `test_mode_reset` case passes at gate level. It had failed on both netlists because the class tasks that drive `mrst_n`, `cfg_rst_n` and `test_mode` did not make Verilator evaluate the gates fed by those pins alone, so the bypass of the `cfg_rst_n` synchronizer kept its time-zero value. The bench now copies the three pins through event controls (4e9292b, f47f7e4). The equivalence and rtl checks hold `test_mode` at 0, so the test-mode bypass is covered by this case alone.
- CI passes 13 of 13 steps on a clean clone at 4e0556e, with an empty HOME, in about 26 minutes beside run 036's placement; the function step took 625 s, now that coverage and mutants run in it. The floorplan step reads OPEN on its pending row.

Open, each with its row in `signoff/pending` unless named otherwise:

- The layout of a5fd201 (run 036): placement, clock tree and the fresh global routes only (no overflow, setup at SS -194.6 ps before repair). The global repair stopped on GRT-0228 in its second setup round, untraced, so `make` does not build a GDS of the current RTL. Its detailed route, ECO stage, GDS, a sign-off of its layout and a README true of that layout are still owed to the issue on the rate (`runs/036_rate_mends.rst`).
- Mutant 90 (`u_drain.host_fill[31]` stuck at 0 in the host read FIFO's write enable) survives in control logic. A probe found that no bench run holds more than 20 host reads in that FIFO, so its full state is never reached, and a case that fills it is still owed. Mutants 3, 4, 25 and 30 survive as in run 030, whose record gives the verdict on each.
- Probes at 64 tracked lines, which the sign-off bench does not run, with every bench run built by `make rate-64`: 10 of 12 runs pass. `test=random +seed=2` offers one corrected host read 53 cycles after E0 against the bench's bound of 50 (the RTL of d9ec1e1 passes that seed, and seeds 1 and 3 to 12 pass on both), and `reset_values` expects PARAMS to read 32. Neither has been traced to its cause.
- The drain fairness case bounds the wait of sweep steps and host reads only, so nothing measures how long a merge or partial write waits behind a sweep.
- Setup at SS, -95.3 ps on 195 endpoints (`mdp:slack:setup/func/*`, run 034). The routes read 41 ps worse when extracted than at the end of the global route stage (72 ps in run 027), and the worst paths are input ports whose hold cell drives the wire to the port buffer. The ECO round's trial repaired on the extracted routes and routed the block again, and read -745.4 ps: nets that its repair changed round the keep-out, timed on the placement estimate, carried up to 541 ps of wire delay on their new routes.
- Hold, -5.5 ps at FF on one scan path (`mdp:slack:hold/*`, run 034).
- Clock port skew, 68 mclk port registers over (`mdp:clocks:port_skew/*`), and the clock report's targets, 6 of 11 missed: insertion 688.9 ps at SS against 580 and skew 215.9 ps at SS against 93.7 (run 034; the clock report has no pending row).
- Signal slew, 1,050 pins over at SS, worst at the keep-out bridges' inputs, and capacitance, 2 hold cells at input ports (`mdp:electrical:*`, run 034).
- 12 router markers (`mdp:routing:rules/*`, `mdp:routing:shorts`, `mdp:lvs:shorts`, run 035). 3 are M2 shorts at the keep-out's north-west corner, on the first track above the rail, with no cell within 2 um of the corner, and LVS reads them as 1 short. 7 are M2 spacing markers against the keep-out's obstruction on its west edge and 2 are M6 spacing markers to the supply. A second detailed route on the routed database read 12 markers after its first iteration and was stopped.
- The sign-off command's DRC reads a fifth of the die's windows, and its deck leaves out gaps at short edges (`mdp:drc:windows`, `mdp:drc:short_edges`, both 'tool:' rows). The own short-edge deck stands in for the short edges on the whole layout. The flow's deck itself has no whole-layout run here.
- The sign-off command's timing, power and IR checks, its gate-level bench and the project's other scripts have not run on run 035's or run 036's layout.
- Placed utilization 65.82% on the final database against at most 65%, which fails the project's floorplan check, and 58.89% at the floorplan against 54% (`floorplan:start_utilization`).
- The project's keep-out crossing count: 120 nets on the final database against 0, clock nets included (run 034).
- The kit update's ECO on the current RTL's layout: its repair session stopped on the hook fault now mended, and its route, final timing and ECO sign-off have not run (runs 028 and 034).

The history of each item, the probes tried and the survivors of the mutant runs are in "Davenport-MDP run history" under `runs/`, and each run has its record there, listed in "Davenport-MDP runs".

## Tools

The project needs the `signoff` command, which is the project's sign-off (only SIGNOFF PASS is signed off), OpenROAD with OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python module, Python 3, ImageMagick for the picture, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` also needs Debian's rumur.

## Build

`make` builds the GDS. Each stage saves its database under `build/flow` (`FLOW_BUILD` selects another folder, `THREADS` the thread count) and runs again only when the content of its inputs changes. The stages are synthesis, floorplan, power grid, placement, clock tree, global route with its repairs, detailed route (at most 20 iterations), ECO, final and GDS. Detailed routing runs at 12 threads. It took 50 minutes and peaked at 20.3 GB in run 035, and must not share the machine with a sign-off run, whose tools together held over 25 GB at times in that run. The global route stage's repair session took 36 minutes (run 035). The placement, clock tree, global repair and ECO round stages keep cells 2 um clear of the keep-out's north corners while they place or legalise (`flow/corner_clearance.tcl`).

The ECO stage extracts the routed database and gives LVT cells on failing paths their SLVT twins without touching a wire (the threshold swap). The swap leaves out clock cells and cells with less than 10 ps of hold slack at an output (`flow/eco_swap_pick.tcl`), and undoes a pass that costs setup or hold. With `ECO_ROUND=1` it first repairs the routed database on the extracted parasitics and routes the whole block again from its guides (64 minutes at 12 threads in run 034's trial). The round is off by default, since that trial ended at -745.4 ps of setup. The kit update and its ECO are separate targets that start from a frozen final database without changing it: `make kit-update` writes the scaled extraction rules and checks the ban list, `make eco-kit` runs the whole ECO (extraction of the frozen routes with the kit's rules, replacements and repair in `eco-kit-repair`, guides and the incremental detailed route in `eco-kit-route`, fill and final timing in `eco-kit-final`), `make eco-checks` runs the ECO level's own checks, and `make handoff` writes the hand-off views of a build folder (GDS, LEF abstract, netlist, SPEF per corner, SDC of each mode, Liberty models at SS, TT and FF, each corner in a session of its own). None of their outputs is committed.

## Test

```
make test
```

CI calls it through `.ci/run`, which installs what the steps use. It runs thirteen steps in two groups side by side and ends with a line `N passed, N failed`, failing unless all thirteen pass:

- function group: `signoff lock`, `signoff run signoff/mdp.toml --only lock,design,bench,coverage,mutants` (the goals check stays out, because the outline's goal is measured only on a layout; the whole sign-off run judges every goal), `make ref-unit`, `make codec-unit`, `make tracker-unit`, `make xprop`, `make short-edges-test` (the short-edge deck on two generated layouts, one that must fail on each rule and one that must pass), `make rate-64` (the bench's read-modify-write streams against a copy of the top built with 64 tracked lines) and `make swap-test` (the threshold swap's picks on a small path through a clock buffer);
- flow group: `make flow-ci THREADS=8 FLOW_BUILD=build/ci/flow PLACE_MODE=ci` (placement without timing, in its own build folder), `signoff run signoff/mdp.toml --early build/ci/flow/4_place.odb`, `make check-floorplan` and `make scan-sim`.

## Sign-off

```
RECORD=1 make signoff THREADS=8
```

This builds the block from a clean checkout to GDS, runs `signoff run signoff/mdp.toml` (with `--record` when `RECORD=1`, which writes `runs/signoff.csv`), and runs the project's own scripts on the final database: the four-state reset simulation, the scan shift simulation, the floorplan and scan check, the keep-out crossing count, the SLVT share, the clock report and the short-edge deck on the whole GDS (`make short-edges`). It then builds the kit update's ECO from that final database (`make eco-kit`), runs `make eco-checks` and `signoff run signoff/mdp_eco.toml` on it, and prints the verdict line of each level. It ends with a line `N passed, N failed`. Only SIGNOFF PASS is signed off. The ECO level's steps have run only with the tools stubbed (run 028); in run 034 its repair session stopped on the hook fault mended in c69f5ed. The sign-off command took 86 minutes on run 034's layout. Single checks can be run while working with `signoff run signoff/mdp.toml --only CHECKS --out FOLDER`. The locked limits in `signoff/mdp.limits.toml` are never edited.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file; wrappers for SRAMs, clock gates and synchronizers |
| models/ | models of the two fakeram macros that the kit ships without one |
| tb/ | the top-level testbench and the reference model package |
| model/ | Murphi models of the request ordering (`make model`, outside CI) |
| constraints/ | SDC for the func and shift modes |
| flow/ | the Tcl flow on Yosys and OpenROAD, driven by make, from synthesis to GDS |
| scripts/ | the project's own checks, the CI runner, the sign-off runner and the layout picture |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| doc/ | specification, interface, register map, design review, ordering models, integration notes |
| runs/ | the run table, the run history and a record of each run that decided something |
| tests/ | unit tests, the four-state reset simulation, the scan shift simulation, test inputs in tests/cases/ |
