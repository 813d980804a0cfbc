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

The block is not signed off. The latest full pass is run 027, a release clone at edf118e whose build folder was taken from run 026 (same flow up to the clock tree, from an empty folder) through the global route with two added setup rounds, the detailed route, GDS and sign-off by `RECORD=1 make signoff`. The sign-off command ended with SIGNOFF FAIL only because five rows of `signoff/pending` no longer had a miss under them (shorts in routing and lvs, drc, ir and clock slew); those rows are removed at the commit that records the run, and the misses left are all pending: routing (6 router markers), slack, clocks (port skew) and electrical. `runs/signoff.csv` holds run 027's figures. The table's figures come from run 027 at edf118e unless the Run column names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Read throughput, no correction | at most 2.0 cycles a line | 2.0 | 027, bench |
| No-error read latency | at most 7 cycles | 5 | 027, bench |
| Degraded rate, marked failed device | none (the planned 4 is withdrawn) | 7.24 cycles a line, about 7 by the specification's section "Degraded rate" | 027, bench |
| Clocks | mclk 0.937 ns in func, cfg_clk 10 ns, every clock 10 ns in shift, uncertainty 28 ps setup and 8 ps hold | as constrained, and the sdc check passes | 027 |
| Setup | no negative slack | func at SS -52.6 ps on 48 endpoints (TNS -0.52 ns), worst `host_rrsp_ready` to `u_drain.host_count[6]`, shift met | 027, open |
| Hold | no negative slack | -22.2 ps at FF on 123 endpoints, -14.9 ps at SS and -17.9 ps at TT on one, func and shift | 027, open |
| Port budgets | DFI and scheduler 375 ps, clients 420 ps, host and others 470 ps, register port 5 ns, every port 3 ns in shift, with BUFx4 drivers and 10 fF loads | output setup and hold met, every port buffered | 018 |
| Cell count | 184,000 in the locked limits, twice the corrected estimate of about 92,000 (the requirements say about 50,000) | 96,569 after synthesis, 112,787 final; the size check read 89,113 logic cells | 027 |
| Static IR drop | at most 3% per rail at SS, 3 mW for each SRAM | VDD 1.85%, VSS 2.03% | 027 |
| Power | none, measured at SS on the workload | 78.0 mW | 027 |
| Routing layers | signals up to M7, supply up to M9 | signal wires within M1 to M7 (floorplan check) | 018 |
| Coverage | at least 90% of lines and branches | 99.67% and 98.82% | 013, passed again in 018, 021 and 027 |
| Mutants caught | at least 85%, and 70% in control logic | 26 of 30, 19 of 20 | 013, passed again in 018, 021 and 027 |
| Bench at gate level | every run passes | passes on the synthesized and the final netlist | 027 |
| Netlist against synthesis and RTL | proved equal | equiv proved, rtl passes with 236 of 43,462 compare points resting on 20,000 random cycles | 027 |
| Utilization | 54% at the start, at most 65% placed | 53.85% and 62.16% after layout | 027 |
| Outline | 1.3:1, long side south | passes the floorplan check | 027 |
| Outline area | at most 42,300 um2, the outline at RTL freeze | 42,230.2 um2 (234.144 x 180.36 um), fixed in the settings | 027 |
| SLVT share | at most 25% of cells | 7.6% (8,603 of 112,787) | 027 |
| Scan | 16 chains, no chain mixing clocks | 15 mclk chains of 895 or 896 flops and one of 84 on cfg_clk, shift simulation passes | 027 |
| Clock port skew, mclk | at most 46.85 ps from the mean | 83.4 ps at SS, 15 of 3,113 registers over | 027, open |
| Clock slew | at most 60 ps at TT | 40.46 ps | 027 |
| Signal slew and capacitance | per Liberty | 390 pins over slew at SS (worst `rd_half_data[13]` D 0.702 ns), 4 over capacitance | 027, open |
| Routing | no marker, open or short | 6 router markers on the keep-out's west edge against its obstruction, no short | 027, open |
| LVS, DRC | no marker | pass | 027 |
| Clock tree, mclk, final | none | skew 141.0 ps at SS (insertion 503.1 to 644.1 ps), 99.5 ps at FF | 027 |

Changes since run 027, each judged in its record:

| Change | Trial figures | Run |
|---|---|---|
| Scan chains stitched again by clock leaf after the tree (`flow/scan_reorder.tcl`), in the flow | the tree stage's hold repair met its margin (+10.0 ps) with 4,080 endpoints against 7,118; hold cells on shift paths 757 against 3,970; SI wire +2.5%; with the setup rounds, setup on the global routes -56.5 ps (run 027: -34.9 ps), hold +12.3 ps at SS and -18.5 ps at FF | 027 |
| Kit update's ECO: extraction of the frozen routes, hold cells to BUFx4 in place with BUFx2 where needed, repair that keeps unchanged nets' wires, guides at a 0.10 adjustment | on run 021's final database: 11,630 banned instances replaced, 3.74% changed beyond them, setup -48.1 ps and hold -3.9 ps at FF on the repair's estimate, equiv and frozen pass; detailed route not finished | 028 |
| ECO round on the routed database, scripted (`ECO_ROUND=1`), switched off | its route left 4,502 markers after its first pass, each further pass over an hour | 022 |
| Data flow fences round the keep-out, scripted (`dataflow_fences`), switched off | nets across the keep-out from 426 to 0 at placement, but wirelength up by a third and the global route overflowed | 025 |

Closed:

- RTL frozen at b20e935, with bench, coverage, mutants, gatesim, equiv, rtl, structure and crossings passing (runs 013, 018, 021 and 027).
- Throughput and latency goals met in the bench (run 027).
- Static drop, drc, lvs and clock-pin slew pass at sign-off with the grid of run 024 and the clock tree of run 023 (run 027).
- Placement, macros, grid, power, corners, parasitics, sdc, constrained and exceptions checks pass (run 027).
- The cell count and the degraded rate are settled in the specification.
- CI passes 10 of 10 steps on a clean clone at 06f62aa, with an empty HOME (function step 431 s, flow step 780 s); later commits change only documents and run records.

Open, each with its row in `signoff/pending`:

- Setup at SS on an input port's path into the drain's response count (`mdp:slack:setup/func/*`, run 027).
- Hold at FF and SS after the bounded hold repair, with the ECO round switched off (`mdp:slack:hold/*`, run 027). The chains stitched by clock leaf (after run 027) take most hold cells off the shift paths.
- Clock port skew, and skew and insertion over the clock report's targets (`mdp:clocks:port_skew/*`, run 027).
- Signal slew and capacitance (`mdp:electrical:*`, run 027), worst at the DFI input registers.
- Six router markers on the keep-out's west edge (`mdp:routing:rules/*`, run 027).
- The project's keep-out crossing count: 52 nets on the final database against 0 (run 027).
- The ECO round's detailed route on the routed database (run 022), and the kit update's ECO route, final timing and ECO sign-off (run 028).

The history of each item, the probes tried and the survivors of the mutant run are in "Davenport-MDP run history" under `runs/`, and each run has its record there, listed in "Davenport-MDP runs".

## Tools

The project needs the `signoff` command, which is the project's sign-off (only SIGNOFF PASS is signed off), OpenROAD with OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python module, Python 3, ImageMagick for the picture, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` also needs Debian's rumur.

## Build

`make` builds the GDS. Each stage saves its database under `build/flow` (`FLOW_BUILD` selects another folder, `THREADS` the thread count) and runs again only when the content of its inputs changes. The stages are synthesis, floorplan, power grid, placement, clock tree, global route with its repairs, detailed route (at most 20 iterations), ECO, final and GDS. Detailed routing runs at 12 threads and peaked at 41.3 GB in run 027, so nothing heavy may run beside it on a 47 GB machine. A pass from empty takes about 4 hours (run 021).

The ECO round on the routed database runs with `ECO_ROUND=1` and is off by default (run 022). The kit update and its ECO are separate targets that start from a frozen final database without changing it: `make kit-update` writes the scaled extraction rules and checks the ban list, `make eco-kit` runs the whole ECO (extraction of the frozen routes with the kit's rules, replacements and repair in `eco-kit-repair`, guides and the incremental detailed route in `eco-kit-route`, fill and final timing in `eco-kit-final`), `make eco-checks` runs the ECO level's own checks, and `make handoff` writes the hand-off views of a build folder (GDS, LEF abstract, netlist, SPEF per corner, SDC of each mode, Liberty models at SS, TT and FF, each corner in a session of its own). None of their outputs is committed.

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
