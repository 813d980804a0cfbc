# Davenport-MDP

Davenport-MDP is the ECC and metadata data path of one DDR5 sub-channel, placed between the memory controller's scheduler and the DFI PHY. Each 64-byte line travels as an 80-byte burst whose 16 redundancy bytes hold Reed-Solomon check symbols (8, 6 or 4 per codeword) and, under a per-region layout, the memory tag, key-ID and directory state. The block is one flat level, `mdp`, in SystemVerilog on ASAP7 at mclk 1.067 GHz, with nine SRAM macros. Since there is one flat level, no flat-timing script across a hierarchy is needed.

![Globally routed database, run 010](runs/global_route_010.png)

The picture is the globally routed database of run 010 (wires hidden), drawn by `scripts/layout_image.tcl` and reduced to 640 pixels by ImageMagick. The SRAMs stand along the west and east edges and at the north, and the monitor keep-out is the dark square on the south edge.

## Status

The design is not signed off, and milestone 2 is open. The release pass of run 012 (a clean clone of 0d27dbb whose detailed route ran with the route stage of 4e07d60, same stage inputs otherwise) has placed, built the clock tree and routed globally with no overflow. Its detailed route on this machine at 12 threads fell from 59,776 markers after the first iteration to 12 after the 43rd, every one of them at the keep-out: nine between its obstruction and the pin wires of cells standing flush with its west edge, which the router cannot clear, and three at its north-west corner. The router was still in its 44th iteration when the session ended, so no routed database was saved, and there is no GDS and no full sign-off run yet. The ECO stage now moves the cells at the keep-out's edges (779877c, not yet run on routed data). Run 011 cleared the two logic failures that run 010 found early. gatesim passes with the testbench's DRAM model mended, and synthesis now keeps array words and state encodings under the RTL's names, so that signoff rtl can pair the netlist with the RTL (it passes, with 252 of 43,462 compare points resting on its random cycles). The function figures come from the clean-clone CI run at 922c1c1, and the flow figures from the runs named in each row. Commits after 0d27dbb change only the route stage (4e07d60), the ECO stage (9ee6053, 779877c), two new scripts (`scripts/marker_map.py`, `scripts/route_test_case.tcl`) and documents, so run 012's databases up to the global route stand for HEAD.

The RTL is frozen at b20e935, the last commit that changed rtl/, on the gatesim and rtl results of run 011. From here an RTL change needs a reason from a report, a review or a failing test, named in its commit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, reads needing no correction | at most 2.0 cycles a line | 2.0 | bench, workload run, CI at 922c1c1 |
| No-error read latency, first DFI beat to first host beat | at most 7 cycles | 5 | bench, every run that prints it, CI at 922c1c1 |
| Degraded rate with a marked failed device | planned 4 cycles a line | 7.24 (open) | bench, marked run, CI at 922c1c1 |
| Coverage, lines and branches | at least 90% each | lines 99.67%, branches 98.82% | signoff coverage, CI at 922c1c1 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 26 of 30, 19 of 20 | signoff mutants, CI at 922c1c1 |
| Bench at gate level | every run passes | 24 of 24 on the synthesized and the floorplan netlist | signoff gatesim, run 011 (922c1c1) |
| Netlist against RTL | proved equal | passes, 252 of 43,462 compare points on 20,000 random cycles, not proved | signoff rtl, run 011 (922c1c1, floorplan netlist) |
| Netlist against synthesis | proved equal | every output, register and macro input equal | signoff equiv, run 011 (922c1c1, floorplan netlist) |
| Setup at SS, func, after placement | WNS no worse than -0.047 ns (5% of the period) | -0.0254 ns, TNS -0.26 ns | CI at 922c1c1 and run 012 (0d27dbb), equal |
| Setup at SS after the clock tree (placement parasitics) | | -0.0172 ns (TNS -0.095 ns) | run 012 |
| Hold after the clock tree (placement parasitics) | no negative slack | SS +8.3 ps, FF +1.0 ps (1,338 hold buffers) | run 012 |
| Clock skew and insertion, mclk | | skew 68.8 ps at SS (insertion 439.0 to 507.8 ps), 49.1 ps at FF | run 012, clock report |
| Global-route overflow | none | 0 (M2 58.7%, M3 58.4%, M7 14.2% used) | run 012 |
| Setup at SS on the global routes, after repair | | -0.181 ns (TNS -37.7 ns) | run 012 |
| Hold on the global routes (left to the ECO stage) | | SS -112.4 ps, FF -102.3 ps (TNS -162.0 ns) | run 012 |
| Detailed-route markers | none | 12 after iteration 43, all at the keep-out's west edge and north-west corner; router not finished, no routed database | run 012 |
| Setup and hold at SS, TT and FF after routing, both modes | no negative slack | not reached (open) | |
| Starting utilization | 54% | 53.91% | run 006 |
| Placed utilization | at most 65% final | 54.91% | run 006 |
| Outline | 1.3:1, long side south | 234.3 x 180.4 um | run 006 |
| SLVT share | at most 25% of cells | 9.4% after synthesis (run 011, 922c1c1); 3.8% after the clock tree (run 010) | runs 010 and 011 |
| Cell count | planned 50,000, corrected to about 92,000 | 96,569 after synthesis | run 011 (922c1c1) |
| Scan | 16 chains, no chain mixing clocks | 15 mclk chains of 895 or 896 flops and one of 84 on cfg_clk; the shift simulation passes | CI at 922c1c1 |
| Static IR drop | at most 3% per rail | not signed off; the flow's own vectorless estimate at the 40 um bump array was 2.5% VDD and 1.6% VSS on an earlier placed netlist | the specification, section "Bumps for the drop analysis" |
| DRC, LVS, antennas, electrical | per the limits | not run (open) | |

Closed so far: the RTL freeze, the specification, interface and register map in doc/, the design review table, the two Murphi ordering models, the reference model, the full RTL at TRACKED_LINES = 32, the testbench with twelve runs, constraints for func and shift, the flow from synthesis through placement with scan stitching, the clock tree stage, global routing with repair, the scripted ECO stage, the finish and GDS scripts, `make signoff`, the sign-off configuration's crossings and structure entries, and the project's own checks (floorplan and scan check, SLVT share, four-state reset simulation, scan shift simulation, clock report, GDS via check), and the marker map of the detailed router's reports.

Open, each miss with its figure in `signoff/pending` where it is a figure:

- The detailed route converges (run 012, 12 threads, alone on this machine): 59,776 markers after iteration 0 (29.6 minutes, 37.3 GB), 16,531 after 1 (38.5 minutes, peak 41.8 GB), 14,365 after 2, 1,514 after 3, 78 after 8, 12 from iteration 16 on, iterations 16 to 42 taking 15 seconds to 5 minutes each. Iteration 43 took 26.1 minutes, and iteration 44 ran on one thread (one worker's maze route) until the session ended, before the router finished. Synthesis to global route took 78 minutes and the detailed route's first 43 iterations 3.3 hours, so synthesis to sign-off still does not fit in one working session; the pass is carried across sessions by the content stamps of the build folder under `/var/cache`, which this session found empty, so run 012 started again from synthesis.
- Where the markers lie (`scripts/marker_map.py`, run 012 after iteration 1): 28.5% on the via-stack columns under the M9 straps, against the stacks' off-grid M3 and M6 landing pads, and 43% north of the keep-out where the DFI buses meet the codec. In a routing test case cut from the placed database (`scripts/route_test_case.tcl`), stack pads put on the routing grid (`add_pdn_connect -ongrid`) halved the markers on the columns after iteration 1; that change is not in the flow, since it would restart the pass from the power grid.
- Cells flush with the keep-out's west and east edges leave markers that the router cannot clear. The ECO stage now moves them out of a four-site strip (779877c; 192 cells on run 012's global-route database); the floorplan should end the rows short of the keep-out in a later pass.
- Holding back more of M2 to M4 from the global router (0.5 and 0.4 on M2 against 0.25) left overflow after 50 congestion iterations in run 011, so the flow keeps 0.25.
- The ECO stage (setup and hold repair on the extracted detailed routes, the keep-out strip, then an incremental route) has not run yet. It must repair hold of about -100 ps at SS and FF over many endpoints (TNS -162.0 ns at FF on the global routes of run 012), so its run time is unknown. Its detailed route now retries after DRT-1231, removing the wires of the named cell's nets; that path has not been exercised.
- The rtl check proves all but 252 of its 43,462 compare points (SRAM inputs of the write buffer's metadata macro among them), which rest on 20,000 random cycles.
- The 19 bits of `u_correct.table_solver` that are the same for every device have no flop after synthesis and stand under `[[retimed]]` in signoff/mdp.toml, so what they feed rests on the rtl check's random runs, not on a proof.
- In a lockstep simulation of the RTL and the synthesized netlist in the testbench (a trace for run 011, not in the repository), no register differed in 11 of the 12 bench runs. In the resets run the register bridge and `u_regs` parted from the RTL at 17,489 ns and came back after each episode. A gate in the D cone of `u_bridge.request` read a stale value before a cfg_clk edge, which looks like an evaluation-order effect of the gate models in Verilator. That has not been shown, and gatesim could be exposed to the same effect.
- No full `signoff run signoff/mdp.toml` has been made, so runs/signoff.csv is not recorded.
- The degraded rate is 7.24 cycles a line against the planned 4. D0 cannot start while a read stream holds the read/merge buffer, and the read stop holds new reads while a buffered host read waits.
- The cell count is 96,569 after synthesis at 922c1c1 (run 011) against the planned 50,000; no TRACKED_LINES setting comes near it, and the specification's sizing section corrects the plan.
- Mutant 109 (the W1 read's priority over the line-info read) survives the bench, `+test=commands,collisions` included. By reasoning on the RTL, not by a proof, it cannot be seen under legal inputs: the read path asks again in E2 through `info_pending` and is always granted there, since write commands stand at least two cycles apart, and a wrong E1 load is overwritten before E4 reads it. It stays listed as a survivor.
- Weaknesses found by reasoning and not yet covered by a bench case: the buffered-read bound counts reads transferred on `sch_req` before E6 of the waiting read, but a read offered earlier can transfer later while the scheduler holds ready low; and with a result table of four entries a long stream of buffered host reads at least 16 cycles apart can exceed the bound once more than about 9 wait, a case that no bench run contains.
- Moving the tree's leaf buffers among their registers made timing on the global routes worse (run 010), so clock leaves routed round SRAMs on M2 and M3 remain.
- CI took 2,981 s (50 minutes) in the landing of 0d27dbb and 52 minutes in the clean-clone run at 922c1c1 (66 at e706cef, about 34 at d6e507d on a faster machine), against the 20-minute aim, most of it synthesis (15 minutes) and placement (28) in the run at 922c1c1.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file; wrappers for SRAMs, clock gates and synchronizers |
| models/ | models of the two fakeram macros that the kit ships without one |
| tb/ | the top-level testbench and the reference model package |
| model/ | Murphi models of the request ordering (`make model`, outside CI) |
| constraints/ | SDC for the func and shift modes |
| flow/ | the Tcl flow on Yosys and OpenROAD, driven by make, from synthesis to GDS |
| scripts/ | the project's own checks, the CI runner and the sign-off runner |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| doc/ | specification, interface, register map, design review, ordering models, integration notes |
| runs/ | the run table and a record of each run that decided something |
| tests/ | unit tests, the four-state reset simulation, the scan shift simulation, test inputs in tests/cases/ |

## Tools

The project needs the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD with OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python module, Python 3, ImageMagick for the picture, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` also needs Debian's rumur.

## Building

Each flow stage saves its database under `build/flow` (`FLOW_BUILD` selects another folder, `THREADS` the thread count) and reruns when the content of its inputs changes, through checksum stamps. The stages are synthesis, floorplan, power grid, placement, clock tree, global route with its repairs, detailed route, the ECO round on the extracted routes, finish and GDS. Detailed routing, in the route and ECO stages, runs at a fixed 12 threads, with a marker report after each iteration; run 012 peaked at 41.8 GB of this machine's 47, so nothing heavy may run beside it. `python3 scripts/marker_map.py REPORT --png FILE` maps a marker report. `make` builds the GDS. `make signoff` builds the level from a clean checkout to GDS, runs `signoff run signoff/mdp.toml` (with `--record` when `RECORD=1`), then the four-state simulation, and on the final database the scan shift simulation, the floorplan and scan check, the SLVT share and the clock report, and ends with a line `N passed, N failed`. `make model` reruns both ordering models and their eight broken variants every time.

## Test command

`make test` runs every CI step and ends with a line `N passed, N failed`; it fails unless all ten steps report a pass. CI calls it through `.ci/run`, which installs what the steps use. The steps run in two groups side by side, since they share no file: each sign-off run writes to a folder of its own (`build/signoff/function`, `build/signoff/early`).

Function group, in order:

1. `signoff lock`.
2. `signoff run signoff/mdp.toml --only lock,design,bench,goals,coverage,mutants`.
3. The unit tests: `make ref-unit`, `make codec-unit`, `make tracker-unit`, each a step.
4. `make xprop`, a four-state Icarus simulation in which no control output may be unknown after reset.

Flow group, in order:

1. `make flow-ci THREADS=8`: synthesis, floorplan, power grid and placement with the scan chains stitched after global placement, failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply.
2. `signoff run signoff/mdp.toml --early build/flow/4_place.odb`.
3. `make check-floorplan`, the floorplan and scan check on the placed database.
4. `make scan-sim`, the scan shift simulation of the placed netlist through all sixteen chains.

The whole of `make test` took 52 minutes at 8 threads in the clean-clone CI run at 922c1c1, nearly all of it the flow group (synthesis 15 minutes, placement 28), against the 20-minute aim. The same run at d6e507d took about 34 minutes on a machine with faster cores.

Each of the project's own checks was seen to fail once on a bad input made by hand and not committed: the flow on a misspelled SDC port, resets without an input delay and an unconnected supply; the floorplan check on a write-buffer macro turned to R0, a cell in the keep-out, a host port on the south edge and a utilization of 60%; its chain checks on two swapped scan outputs, an mclk flop swapped with a cfg_clk flop, a chain ending on a synchronizer's first stage, a flop dropped from a chain and an unstitched database; the scan shift simulation on a dropped flop, a clock-domain swap and a wrong parity in the chain report; the GDS via check on a GDS with the V2 cuts removed; the marker map on a report with an unreadable marker line and on an empty report; the SLVT share on an all-SLVT netlist; the four-state simulation on a forced unknown output; the unit tests on broken copies of the reference model, the codec and the tracker; `make model` on its eight broken ordering variants, which it requires to fail.
