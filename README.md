# Davenport-MDP

Davenport-MDP is the ECC and metadata data path of one DDR5 sub-channel, placed between the memory controller's scheduler and the DFI PHY. Each 64-byte line travels as an 80-byte burst whose 16 redundancy bytes hold Reed-Solomon check symbols (8, 6 or 4 per codeword) and, under a per-region layout, the memory tag, key-ID and directory state. The block is one flat level, `mdp`, written in SystemVerilog for ASAP7 at mclk 1.067 GHz (0.937 ns), with nine SRAM macros and about 113,600 cells after layout. The chip carries 24 copies. The specification, interface, register map and integration notes are in `doc/`.

![Final database of run 027, cells coloured by unit](runs/units_027.png)

The final database of run 027 (edf118e), drawn by `QT_QPA_PLATFORM=offscreen DB=6_final.odb IMG=units.png UNITS=1 openroad -gui -no_init scripts/layout_image.tcl` and reduced by `convert -resize 640x -colors 64`. The black columns are the SRAMs, named in yellow, and the monitor keep-out is the empty square on the south edge. A register is coloured by its instance name, and every unnamed cell takes the colour of the first named register that it feeds.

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

The block is not signed off, and the RTL has changed since its last layout. After run 027 the RTL was mended for the faults in the design review's section "Changes after layout" (L1 to L6): full writes at one line every 2 cycles, the register bridge after a `cfg_rst_n`, round-robin drain picks, a drain and write buffer schedule for read-modify-write streams, a sweep record that survives `mrst_n` with a resume command, and the sweep's end. Run 031 then changed it for timing with the behaviour kept cycle for cycle (the write buffer's data selected ahead of the drain's D0 start, drain start terms from registers, FIFO fill levels), added a spare response register so that `host_rrsp_ready` no longer reaches the drain (L7), and merged a third attempt at the partial write rate (4.031 cycles a line against 4). The sweep record is now cleared only once both resets have been held together for 45 cycles, so that a `cfg_rst_n` during an `mrst_n` keeps it (L8; 9c6a542, with the compare registered in efd10db). No layout of the current RTL has been routed: run 032 took fb930e4 through the global route stage and its repairs, and efd10db from an empty build folder through the clock tree stage. Run 033 found why efd10db's global routes read -591.5 ps against -25.7 ps after the tree, mended the tree and placement stages for it (delay buffers on their loads, bridges round the keep-out, a two-way clock balance, no non-default rules on clock nets; de71d1e and 2d15e6f), and took efd10db from its power grid through the global route stage again: -301.8 ps on fresh routes (-284.1 ps with the tree builder's non-default rules, whose repair sessions stopped on a router fault), -64.9 ps after the repairs' two setup rounds (TNS -2.96 ns), and -92.4 ps (TNS -6.52 ns) with hold at SS +23.8 ps and at FF -1.8 ps (TNS -3.5 ps) at the stage's end, after 1,626 hold buffers (`build/flow_g`, 2d15e6f). No detailed route has been run on it. Every layout figure in the table below comes from run 027 at edf118e, on the RTL before these changes, unless its Run column names run 031, 032 or 033. The bench figures come from the bench at efd10db.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Reads of distinct lines, no correction | at most 2.0 cycles a line | 2.000 (`bench_cycles_per_line` is the worse of reads and full writes) | bench at efd10db |
| Full writes of distinct lines | at most 2.0 cycles a line | 2.000, `host_wreq_ready` never low in steady state | bench at efd10db |
| Partial writes of distinct lines | one line every 4 cycles | 4.031 in the workload's stream, 4.03 in the drain_rate case, at 32 tracked lines (3.780 and 3.86 at 64, probe at 51a8455) | bench at efd10db, open |
| Field merges, sweep steps | one line every 4 cycles | 3.984 and 3.984 (3.99 and 3.99 in the drain_rate case) at 32 tracked lines; at 64, sweep steps read 4.409 and 4.21 (probe at 51a8455), which the bench does not run | bench at efd10db |
| No-error read latency | at most 7 cycles | 5 | bench at efd10db |
| Degraded rate, marked failed device | none (the planned 4 is withdrawn) | 7.24 cycles a line, about 7 by the specification's section "Degraded rate" | bench at efd10db |
| A sweep step and the host read behind it | one turn of the slots, not the sweep's length (the bench's bounds at 32 tracked lines: 300 and 338 cycles) | worst step 207 cycles from read request to write command, worst host read 87 cycles to beat 0 | bench at efd10db |
| Coverage | at least 90% of lines and branches | blocked by the failing partial write run; with that run left out, 99.69% and 98.88% | probe at 771fb61, open |
| Mutants caught | at least 85%, and 70% in control logic | blocked by the failing partial write run; with that run left out, 26 of 30 and 19 of 20 | probe at 4a352c1, open |
| Cell count | 184,000 in the locked limits, twice the corrected estimate of about 92,000 (the requirements say about 50,000) | 105,913 after synthesis of the current RTL (efd10db; 106,278 at fb930e4, 96,569 before the mends); 112,787 final in run 027 | 032 and 027 |
| Clocks | mclk 0.937 ns in func, cfg_clk 10 ns, every clock 10 ns in shift, uncertainty 28 ps setup and 8 ps hold | as constrained, and the sdc check passes | 027 |
| Setup | no negative slack | func at SS -52.6 ps on 48 endpoints (TNS -0.52 ns), worst `host_rrsp_ready` to `u_drain.host_count[6]`, shift met; the current RTL (efd10db) reads -10.3 ps at placement (TNS -0.47 ns) and -25.7 ps after the clock tree stage (TNS -0.08 ns); the RTL of fb930e4 read -11.3 ps at placement, -24.7 ps after the tree, -54.2 ps on the global routes after both setup rounds (TNS -10.9 ns), and -244.3 ps (TNS -133.7 ns) after the hold repair there, in the flow's view with the test controls free. With run 033's mends efd10db reads -0.1 ps after the tree, -301.8 ps on fresh global routes (TNS -93.0 ns, against -591.5 ps and -98.9 ns in run 032) -64.9 ps after the two setup rounds (TNS -2.96 ns, against run 032's -54.2 ps and -10.9 ns on fb930e4), and -92.4 ps (TNS -6.52 ns) after the hold repair, against run 032's -244.3 ps (TNS -133.7 ns) | 027, 032 and 033, open |
| Hold | no negative slack | -22.2 ps at FF on 123 endpoints, -14.9 ps at SS and -17.9 ps at TT on one, func and shift; the current RTL met hold after the tree (SS +19.4 ps, FF +7.2 ps, 2,739 buffers); the RTL of fb930e4 read -80.4 ps (SS) and -88.1 ps (FF) on the global routes before the hold repair and +1.6 ps and -16.8 ps after it (855 buffers). With run 033's mends the tree stage's hold repair stops on RSZ-0064 at -16.6 ps (FF) after 138 buffers, and fresh global routes read -61.7 ps (SS) and -80.5 ps (FF) (-19.8 and -34.9 ps with the tree builder's non-default rules), against -40.3 and -63.1 ps in run 032; after the setup rounds -66.1 and -87.3 ps on 1,290 endpoints, and after the hold repair (1,626 buffers, 75 minutes for the whole repair session) +23.8 ps at SS and -1.8 ps at FF (TNS -3.5 ps) | 027, 032 and 033, open |
| Port budgets | DFI and scheduler 375 ps, clients 420 ps, host and others 470 ps, register port 5 ns, every port 3 ns in shift, with BUFx4 drivers and 10 fF loads | output setup and hold met, every port buffered | 018 |
| Static IR drop | at most 3% per rail at SS, 3 mW for each SRAM | VDD 1.85%, VSS 2.03% | 027 |
| Power | none, measured at SS on the workload | 78.0 mW (on the old workload's traffic) | 027 |
| Routing layers | signals up to M7, supply up to M9 | signal wires within M1 to M7 (floorplan check) | 018 |
| Bench at gate level | every run passes | passed on the synthesized and the final netlist of the old RTL; blocked for the mended RTL by the failing partial write run | 027, open |
| Netlist against synthesis and RTL | proved equal | equiv proved, rtl passes with 236 of 43,462 compare points resting on 20,000 random cycles (old RTL) | 027 |
| Utilization | 54% at the start, at most 65% placed | 53.85% and 62.16% after layout (old RTL); the current RTL (efd10db) starts at 58.89% in the same outline, and reads 60.00% placed in the floorplan check | 027 and 032, open |
| Outline | 1.3:1, long side south | passes the floorplan check | 027 |
| Outline area | at most 42,300 um2, the outline at RTL freeze | 42,230.2 um2 (234.144 x 180.36 um), fixed in the settings | 027 |
| SLVT share | at most 25% of cells | 7.6% (8,603 of 112,787) | 027 |
| Scan | 16 chains, no chain mixing clocks | 15 mclk chains of 895 or 896 flops and one of 84 on cfg_clk, shift simulation passes; the placement of efd10db has 14 chains of 1,020 flops, one of 1,021 and one of 84, and passes the floorplan check's chain items | 027 and 032 |
| Clock port skew, mclk | at most 46.85 ps from the mean | 83.4 ps at SS, 15 of 3,113 registers over | 027, open |
| Clock slew | at most 60 ps at TT | 40.46 ps | 027 |
| Signal slew and capacitance | per Liberty | 390 pins over slew at SS (worst `rd_half_data[13]` D 0.702 ns), 4 over capacitance | 027, open |
| Routing | no marker, open or short | 6 router markers on the keep-out's west edge against its obstruction, no short | 027, open |
| LVS, DRC | no marker | pass | 027 |
| Clock tree, mclk, final | none | skew 141.0 ps at SS (insertion 503.1 to 644.1 ps), 99.5 ps at FF | 027 |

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
| ECO guards compared in picoseconds (swap hold guard 10 ps, ECO round setup guard 60 ps, hold report 10 ps), in the flow | not yet run on a routed database | none |
| Routing halo round the keep-out, withdrawn | setup on the repair session's routes -455.5 ps against -75.9 ps without it, and the incremental route stopped on GRT-0228 | 029 |
| Kit update's ECO: extraction of the frozen routes, hold cells to BUFx4 in place with BUFx2 where needed, repair that keeps unchanged nets' wires, guides at a 0.10 adjustment | on run 021's final database: 11,630 banned instances replaced, 3.74% changed beyond them, setup -48.1 ps and hold -3.9 ps at FF on the repair's estimate, equiv and frozen pass; detailed route not finished | 028 |
| ECO round on the routed database, scripted (`ECO_ROUND=1`), switched off | its route left 4,502 markers after its first pass, each further pass over an hour | 022 |
| Data flow fences round the keep-out, scripted (`dataflow_fences`), switched off | nets across the keep-out from 426 to 0 at placement, but wirelength up by a third and the global route overflowed | 025 |

Closed:

- Reads and full writes of distinct lines at 2.0 cycles a line and read latency 5, each stream measured alone, so `bench_cycles_per_line`, the worse of the two, reads 2.0 (bench at efd10db). The read-modify-write streams are not all met (below).
- A sweep step and the host read behind it retire in a few hundred cycles during a sweep (design review L3).
- The register bridge executes the transfer after a `cfg_rst_n` that abandoned an access (L2).
- A sweep cut off by `mrst_n` is restored without a lost line by the register map's sequence (L5), and SWEEP_STATUS shows done only once every step of the sweep is written (L6).
- The ECO stage's guards compare slack in one unit.
- The sweep record survives an overlap of the two resets shorter than 43 cycles and is cleared by one of 46 cycles or more. The bench's sweep_reset case drops `cfg_rst_n` 10 cycles into an `mrst_n` and with it, each for 4 `cfg_clk` cycles, and restores every line; both resets held together for 48 cycles clear SWEEP_RECORD, SWEEP_LOW and SWEEP_RETIRED_n (bench at efd10db). The case fails on the RTL before 9c6a542.
- The interface, register map and specification describe the spare response in the bypass rule, one update every 2 cycles at each client port, SWEEP_LOW as an offset below which every step has been written, and what each reset does to the sweep record.
- Static drop, drc, lvs and clock-pin slew pass at sign-off with the grid of run 024 and the clock tree of run 023 (run 027, old RTL).
- Placement, macros, grid, power, corners, parasitics, sdc, constrained and exceptions checks pass (run 027, old RTL).
- The cell count and the degraded rate are settled in the specification.
- CI passes 10 of 10 steps on a clean clone at de71d1e, with an empty HOME (function step 262 s, flow step 848 s, about 20 minutes in all); the floorplan step reads OPEN on its pending row. Later commits change the clock tree stage, which CI does not run, documents and run records.

Open, each with its row in `signoff/pending`:

- Partial writes of distinct lines at 4.031 cycles a line against 4 (`mdp:bench:run/test=rmw,drain_rate`, design review L4), after three attempts at the schedule (runs 030 and 031). At 4 cycles a line the write buffer is busy in every cycle, and the cycles still lost lie at the ends of the measured window, where every slot is held by a line waiting for D0. At 64 tracked lines partial writes pass (3.780) and sweep steps miss (4.409), which the bench does not run.
- Coverage and the mutant check cannot run while that bench run fails (`mdp:coverage:run`, `mdp:mutants:run`); gate-level simulation is blocked in the same way at sign-off. Probes with the run left out pass both.
- The current RTL starts at 58.89% utilization in the outline fixed at RTL freeze, against 54% (`floorplan:start_utilization`, read by the project's floorplan check, which prints it as OPEN).
- A layout of the current RTL: run 032 took fb930e4 through the global route stage, and efd10db from an empty build folder through the clock tree stage. Run 033 found the cause of the gap between the tree stage's estimate and the global routes (a loop of the register root's delay buffers to the mclk pin and back, and nets across the keep-out that the estimate took straight through it), mended both stages, and took efd10db through the whole global route stage again: setup -92.4 ps (TNS -6.52 ns), hold -1.8 ps at FF (TNS -3.5 ps), against run 032's -244.3 ps and -16.8 ps. Setup on fresh routes is still far from met (-301.8 ps): the worst paths run from the encoder to `dfi_wrdata` on long wires that the router detours round congestion above and beside the keep-out, and the global route stage's repairs have yet to run to the end on the mended layout. Nothing of the current RTL has been routed in detail or judged by the sign-off command, so the equivalence, gate-level and every layout check stand on the old RTL.
  Two faults of the flow stand in that pass's way. The global router's incremental routes stopped on GRT-0228 (an edge's usage read as 65535) in both repair sessions of run 033 that ran with the tree builder's non-default rules, as in run 029; the tree is now built without them, and the session without them passed its setup rounds, though hold on fresh routes is 45.6 ps worse at FF without them, which has not been traced. The tree stage's hold repair stops on RSZ-0064 after 138 buffers with -16.6 ps left at FF on the write buffer's inputs; the global route stage's hold repair takes it up, and left -1.8 ps at FF.
- Setup at SS on an input port's path into the drain's response count (`mdp:slack:setup/func/*`, run 027). The spare response register of run 031 takes `host_rrsp_ready` off those paths; it is judged on the global routes of fb930e4 only (run 032).
- Hold at FF and SS (`mdp:slack:hold/*`, run 027).
- Clock port skew, and skew and insertion over the clock report's targets (`mdp:clocks:port_skew/*`, run 027).
- Signal slew and capacitance (`mdp:electrical:*`, run 027), worst at the DFI input registers.
- Six router markers on the keep-out's west edge (`mdp:routing:rules/*`, run 027).
- The project's keep-out crossing count: 52 nets on the final database against 0 (run 027).
- The ECO round's detailed route on the routed database (run 022), and the kit update's ECO route, final timing and ECO sign-off (run 028).

The history of each item, the probes tried and the survivors of the mutant runs are in "Davenport-MDP run history" under `runs/`, and each run has its record there, listed in "Davenport-MDP runs".

## Tools

The project needs the `signoff` command, which is the project's sign-off (only SIGNOFF PASS is signed off), OpenROAD with OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python module, Python 3, ImageMagick for the picture, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` also needs Debian's rumur.

## Build

`make` builds the GDS. Each stage saves its database under `build/flow` (`FLOW_BUILD` selects another folder, `THREADS` the thread count) and runs again only when the content of its inputs changes. The stages are synthesis, floorplan, power grid, placement, clock tree, global route with its repairs, detailed route (at most 20 iterations), ECO, final and GDS. Detailed routing runs at 12 threads and peaked at 41.3 GB in run 027, so nothing heavy may run beside it on a 47 GB machine. A pass from empty takes about 4 hours (run 021), and the global route stage's hold repair, now unbounded, took 79 minutes with its setup repairs at six threads (run 029). In run 032 the same session took 170 minutes: 52 for its first repair, 34 for the two setup rounds and 73 for the hold repair, which cost 190 ps of setup.

The ECO round on the routed database runs with `ECO_ROUND=1` and is off by default (run 022). The kit update and its ECO are separate targets that start from a frozen final database without changing it: `make kit-update` writes the scaled extraction rules and checks the ban list, `make eco-kit` runs the whole ECO (extraction of the frozen routes with the kit's rules, replacements and repair in `eco-kit-repair`, guides and the incremental detailed route in `eco-kit-route`, fill and final timing in `eco-kit-final`), `make eco-checks` runs the ECO level's own checks, and `make handoff` writes the hand-off views of a build folder (GDS, LEF abstract, netlist, SPEF per corner, SDC of each mode, Liberty models at SS, TT and FF, each corner in a session of its own). None of their outputs is committed.

## Test

```
make test
```

CI calls it through `.ci/run`, which installs what the steps use. It runs ten steps in two groups side by side and ends with a line `N passed, N failed`, failing unless all ten pass:

- function group: `signoff lock`, `signoff run signoff/mdp.toml --only lock,design,bench,coverage,mutants` (the goals check stays out, because the outline's goal is measured only on a layout; the whole sign-off run judges every goal), `make ref-unit`, `make codec-unit`, `make tracker-unit` and `make xprop`. While the partial write run fails, the bench, coverage and mutant checks read OPEN on their pending rows and the step passes;
- flow group: `make flow-ci THREADS=8 FLOW_BUILD=build/ci/flow PLACE_MODE=ci` (placement without timing, in its own build folder), `signoff run signoff/mdp.toml --early build/ci/flow/4_place.odb`, `make check-floorplan` and `make scan-sim`.

## Sign-off

```
RECORD=1 make signoff THREADS=8
```

This builds the block from a clean checkout to GDS, runs `signoff run signoff/mdp.toml` (with `--record` when `RECORD=1`, which writes `runs/signoff.csv`), and runs the project's own scripts on the final database: the four-state reset simulation, the scan shift simulation, the floorplan and scan check, the keep-out crossing count, the SLVT share and the clock report. It then builds the kit update's ECO from that final database (`make eco-kit`), runs `make eco-checks` and `signoff run signoff/mdp_eco.toml` on it, and prints the verdict line of each level. It ends with a line `N passed, N failed`. Only SIGNOFF PASS is signed off. The ECO level's steps have run only with the tools stubbed (run 028). Single checks can be run while working with `signoff run signoff/mdp.toml --only CHECKS --out FOLDER`. The locked limits in `signoff/mdp.limits.toml` are never edited.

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
