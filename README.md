# Davenport-MDP

Davenport-MDP is the ECC and metadata data path of one DDR5 sub-channel, placed between the memory controller's scheduler and the DFI PHY. Each 64-byte line travels as an 80-byte burst whose 16 redundancy bytes hold Reed-Solomon check symbols (8, 6 or 4 per codeword) and, under a per-region layout, the memory tag, key-ID and directory state. The block is one flat level, `mdp`, written in SystemVerilog for ASAP7 at mclk 1.067 GHz (0.937 ns), with nine SRAM macros and about 113,600 cells after layout. The chip carries 24 copies. The specification, interface, register map and integration notes are in `doc/`.

![Final database of run 021, cells coloured by unit](runs/units_021.png)

The final database of run 021 (3aa15ef), drawn by `QT_QPA_PLATFORM=offscreen DB=6_final.odb IMG=units.png UNITS=1 openroad -gui -no_init scripts/layout_image.tcl` and reduced by `convert -resize 640x -colors 64`. The black columns are the SRAMs, named in yellow, and the monitor keep-out is the empty square on the south edge. A register is coloured by its instance name, and every unnamed cell takes the colour of the first named register that it feeds.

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

The block is not signed off. The latest full pass is run 021, a release clone at 3aa15ef built by one call of `RECORD=1 make signoff THREADS=8` from an empty build folder. It ended with SIGNOFF OPEN: 21 checks passed, and routing, ir, drc, lvs, slack, clocks and electrical are open, every miss under a row of `signoff/pending`. Run 018 at 10ee11b gave the same figures, and `runs/signoff.csv` holds them. The table's figures come from run 021 at 3aa15ef where its Run column says 021, and from the record of the run named otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Read throughput, no correction | at most 2.0 cycles a line | 2.0 | 021, bench |
| No-error read latency | at most 7 cycles | 5 | 021, bench |
| Degraded rate, marked failed device | none (the planned 4 is withdrawn) | 7.24 cycles a line, about 7 by the specification's section "Degraded rate" | 021, bench |
| Clocks | mclk 0.937 ns in func, cfg_clk 10 ns, every clock 10 ns in shift, uncertainty 28 ps setup and 8 ps hold | as constrained, and the sdc check passes | 021 |
| Setup | no negative slack | func at SS -63.4 ps on 300 endpoints (TNS -7.11 ns), worst `sch_cmd_tag[5]` to `command_valid`, shift met | 021, open |
| Hold | no negative slack | -11.9 ps at FF on 67 endpoints in func and shift, SS met | 021, open |
| Port budgets | DFI and scheduler 375 ps, clients 420 ps, host and others 470 ps, register port 5 ns, every port 3 ns in shift, with BUFx4 drivers and 10 fF loads | output setup and hold met, every port buffered | 018 |
| Cell count | 184,000 in the locked limits, twice the corrected estimate of about 92,000 (the requirements say about 50,000) | 96,569 after synthesis, 113,589 final; run 021's size check read 89,113 logic cells against 150,000 under the earlier limit of 100,000 | 021 |
| Static IR drop | at most 3% per rail at SS, 3 mW for each SRAM | VDD 13.59% (85.6 mV at `u_capture_log`), VSS 3.51% | 021, open |
| Power | none, measured at SS on the workload | 77.9 mW | 021 |
| Routing layers | signals up to M7, supply up to M9 | signal wires within M1 to M7 (floorplan check) | 018 |
| Coverage | at least 90% of lines and branches | 99.67% and 98.82% | 013, passed again in 018 and 021 |
| Mutants caught | at least 85%, and 70% in control logic | 26 of 30, 19 of 20 | 013, passed again in 018 and 021 |
| Bench at gate level | every run passes | passes on the synthesized and the final netlist | 013, 018, 021 |
| Netlist against synthesis and RTL | proved equal | equiv proved, rtl passes with 240 of 43,462 compare points resting on 20,000 random cycles | 013, passed again in 018 and 021 |
| Utilization | 54% at the start, at most 65% placed | 53.85% and 62.27% | 018 |
| Outline | 1.3:1, long side south | passes the floorplan check, die 42,230.2 um2 | 018, 021 |
| Outline area | at most 42,300 um2, the outline at RTL freeze | 42,230.2 um2 (234.144 x 180.36 um), now fixed in the settings | 021 |
| SLVT share | at most 25% of cells | 10.9% (12,389 of 113,589) | 018 |
| Scan | 16 chains, no chain mixing clocks | 15 mclk chains of 895 or 896 flops and one of 84 on cfg_clk, shift simulation passes | 018 |
| Clock port skew, mclk | at most 46.85 ps from the mean | 60.3 ps at SS, 1 of 3,113 registers over | 021, open |
| Clock slew | at most 60 ps at TT | 178.65 ps, 98 pins over | 021, open |
| Signal slew and capacitance | per Liberty | 304 pins over slew at SS (worst 0.595 ns), 2 over capacitance | 021, open |
| Routing, LVS | no marker, open or short | 25 router markers and 5 shorts at the keep-out's north-west corner | 021, open |
| DRC | no marker | 3 M8.S.5 markers at x 46.30 um | 021, open |
| Clock tree, mclk, final | none | skew 123.3 ps at SS (insertion 457.2 to 580.5 ps), 104.8 ps at FF | 018 |

The flow at the head of `main` differs from run 021's and has not yet been through a full pass. Its grid (run 024) and clock tree (run 023, build E) are new and were judged on run 021's databases up to the global repair. Each trial's figures are in its record:

| Change since run 021 | Trial figures | Run |
|---|---|---|
| Grid: M8 straps across the SRAMs, no stacks on straps that graze an SRAM, feed straps down to the rows above the keep-out | sign-off's ir check with the grid rebuilt on run 021's final database read VDD 1.85% and VSS 2.02% (13.59% and 3.51% before); no M8.S.5 marker in the drawn windows; the global repair passed with no overflow | 024 |
| Clock tree: wide leaves split, clock gates balanced, port registers moved to nearer leaves | clock-pin slew at TT on the global routes 48.5 ps (186.3 ps before), hold +10.4 ps at SS and -1.0 ps at FF, setup -63.0 ps at SS; skew, latest register and port skew still over | 023 |
| ECO round on the routed database, scripted (`ECO_ROUND=1`), switched off | repair on the routes took setup at SS to -45.0 ps and hold at FF to +10.0 ps on the resizer's estimate, but the round's route left 4,502 markers after its first pass, and each further pass takes over an hour | 022 |
| Data flow fences round the keep-out, scripted (`dataflow_fences`), switched off | nets across the keep-out from 426 to 0 at placement, but wirelength up by a third and the global route overflowed | 025 |
| Nets across the keep-out measured by `scripts/keepout_crossing.tcl` | 426 at run 021's placement; a sign-off step fails above zero | 025 |
| All of the above together, from an empty build folder to the global route | no overflow; hold after the repair +24.7 ps at SS and -11.3 ps at FF (run 021: -13.1 and -20.1 ps); setup at SS -130.6 ps (run 021: -68.2 ps), cause not yet traced | 026 |
| Outline fixed at RTL freeze in the settings | the floorplan stage on run 021's netlist gave the same die, 234.144 x 180.36 um at 53.86% | 025 |

The kit update of the last milestone is scripted but has not run end to end. Its ban list (256 cells, drive below x1 and four-input AOI and OAI gates in every Vt) finds 11,630 banned instances of 7 masters in run 021's final netlist, 10,517 of them HB4xp67 delay cells from the hold repair (`doc/kit_update.rst`). `signoff/mdp_eco.toml` holds the ECO level's configuration, `make eco-checks` its own checks, and `make handoff` the hand-off views, which built from run 021's final database in 11 minutes.

Closed:

- RTL frozen at b20e935, with bench, coverage, mutants, gatesim, equiv, rtl, structure and crossings passing (runs 013, 018 and 021).
- Throughput and latency goals met in the bench (run 021).
- One call of `make signoff` from an empty build folder to the sign-off report, in 4 h 53 min (run 021).
- Placement, macros, grid, power, corners, parasitics, sdc, constrained and exceptions checks pass (run 021).
- The cell count and the degraded rate are settled in the specification, and their pending rows are gone.
- CI passes 10 of 10 steps in 979 s on a clean clone at 241b9de, with an empty HOME (flow step 725 s); later commits change only documents and run records.

Open, each with its row in `signoff/pending`:

- Setup at SS, caused mostly by the nets that cross the monitor keep-out (`mdp:slack:setup/func/*`, runs 021 and 025).
- Hold at FF after the bounded hold repair, with the ECO round switched off (`mdp:slack:hold/*`, runs 021 and 022). Of run 021's 10,559 hold cells, 4,889 sit on scan shift paths stitched across clock leaves (run 022).
- Clock port skew and clock slew on wide leaf nets (`mdp:clocks:*`, runs 021 and 023).
- Signal slew and capacitance on the nets round the keep-out (`mdp:electrical:*`, run 021).
- Router markers and shorts at the keep-out's north-west corner (`mdp:routing:*`, `mdp:lvs:shorts`, runs 021 and 025).
- M8.S.5 markers at the region table's edge (`mdp:drc:rule/*`, runs 021 and 024).
- VDD and VSS drop at the SRAMs and above the keep-out (`mdp:ir:drop/*`, runs 021 and 024).
- The ECO round's detailed route on the routed database (run 022), and the kit update's ECO, which has not run past its repair (`doc/kit_update.rst`).

The history of each item, the probes tried and the survivors of the mutant run are in "Davenport-MDP run history" under `runs/`, and each run has its record there, listed in "Davenport-MDP runs".

## Tools

The project needs the `signoff` command, which is the project's sign-off (only SIGNOFF PASS is signed off), OpenROAD with OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python module, Python 3, ImageMagick for the picture, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` also needs Debian's rumur.

## Build

`make` builds the GDS. Each stage saves its database under `build/flow` (`FLOW_BUILD` selects another folder, `THREADS` the thread count) and runs again only when the content of its inputs changes. The stages are synthesis, floorplan, power grid, placement, clock tree, global route with its repairs, detailed route (at most 20 iterations), ECO, final and GDS. Detailed routing runs at 12 threads and peaked at 42.1 GB in run 018, so nothing heavy may run beside it on a 47 GB machine. A pass from empty takes about 4 hours (run 021).

The ECO round on the routed database runs with `ECO_ROUND=1` and is off by default (run 022). The kit update and its ECO are separate targets that start from a frozen final database without changing it: `make kit-update` writes the scaled extraction rules and checks the ban list, `make eco-kit` replaces the banned cells and repairs, `make eco-kit-route` routes the changes, `make eco-checks` runs the ECO level's own checks, and `make handoff` writes the hand-off views of a build folder (GDS, LEF abstract, netlist, SPEF per corner, SDC of each mode, Liberty models at SS, TT and FF). None of their outputs is committed.

## Test

```
make test
```

CI calls it through `.ci/run`, which installs what the steps use. It runs ten steps in two groups side by side and ends with a line `N passed, N failed`, failing unless all ten pass:

- function group: `signoff lock`, `signoff run signoff/mdp.toml --only lock,design,bench,coverage,mutants` (the goals check stays out, because the outline's goal is measured only on a layout; the whole sign-off run judges every goal), `make ref-unit`, `make codec-unit`, `make tracker-unit` and `make xprop`;
- flow group: `make flow-ci THREADS=8 FLOW_BUILD=build/ci/flow PLACE_MODE=ci` (placement without timing, in its own build folder), `signoff run signoff/mdp.toml --early build/ci/flow/4_place.odb`, `make check-floorplan` and `make scan-sim`.

## Sign-off

```
RECORD=1 make signoff THREADS=8
```

This builds the block from a clean checkout to GDS, runs `signoff run signoff/mdp.toml` (with `--record` when `RECORD=1`, which writes `runs/signoff.csv`), and runs the project's own scripts on the final database: the four-state reset simulation, the scan shift simulation, the floorplan and scan check, the SLVT share and the clock report. It ends with a line `N passed, N failed`. The verdict is the last line of the sign-off command's report, and only SIGNOFF PASS is signed off. Single checks can be run while working with `signoff run signoff/mdp.toml --only CHECKS --out FOLDER`. The locked limits in `signoff/mdp.limits.toml` are never edited.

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
