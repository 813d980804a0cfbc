# Davenport-MDP

Davenport-MDP is the ECC and metadata data path of one DDR5 sub-channel, placed between the memory controller's scheduler and the DFI PHY. Each 64-byte line travels as an 80-byte burst whose 16 redundancy bytes hold Reed-Solomon check symbols (8, 6 or 4 per codeword) and, under a per-region layout, the memory tag, key-ID and directory state. The block is one flat level, `mdp`, in SystemVerilog on ASAP7 at mclk 1.067 GHz, with nine SRAM macros.

![Placed layout, run 002](runs/place.png)

The picture is the placed database of run 002, drawn by `scripts/layout_image.tcl` and reduced to 640 pixels by ImageMagick.

## Status

The design is not signed off. The placed trial netlist of the full design is not yet closed: the RTL, testbench, ordering models, constraints and flow through placement are in, but placed timing, the cell count and five bench runs miss. Scan stitching, the clock tree, routing, sign-off and the RTL freeze have not started. The figures below come from runs 001 and 002 at commit 7974ac0, run 003 at commit 06c408a, and the bench at commit e16ea35.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, reads needing no correction | at most 2.0 cycles a line | 2.0 | bench, workload run, e16ea35 |
| No-error read latency, first DFI beat to first host beat | at most 7 cycles | 5 | bench, every run that prints it, e16ea35 |
| Degraded rate with a marked failed device | planned 4 cycles a line | 7.52 (open) | bench, marked run, e16ea35 |
| Setup at SS, func, after placement | WNS no worse than -0.047 ns (5% of the period) | -0.418 ns (open) | run 003 |
| Starting utilization | 54% | 53.98% | run 002 |
| Placed utilization | at most 65% final | 55.5% | run 002 |
| Outline | 1.3:1, long side south | 233.8 x 179.8 um | run 002 |
| SLVT share | at most 25% of cells | 10.7% after synthesis, 4.1% placed | runs 001, 002 |
| Cell count | planned 50,000 | 95,668 (open) | run 001 |
| Hold at FF, IR drop, DRC, LVS, scan chains | per the limits | not run | |

Closed so far: the specification and register map in doc/, the design review table, the two Murphi ordering models with their broken variants, the reference model, the full RTL, the testbench with eleven runs, constraints for func and shift that pass signoff's early run, and the floorplan and scan check.

Open, each with its figure in `signoff/pending`:

- Five bench runs (marked, errors, registers, random with seeds 1 and 2) find buffered host reads later than the specification's bound. The bound assumes 16 cycles a line in the correction unit, whose full decode takes about 21.
- Placed setup slack is -0.418 ns (run 003). The worst paths start at host_rrsp_ready and fan out to the whole response register (run 002 gives the cause).
- The synthesized design is 95,668 cells. TRACKED_LINES is still 48; 32 comes nearest the plan, and the specification's planned size must be corrected.
- The degraded rate is 7.52 cycles a line against the planned 4.
- Mutants are not yet in CI, because they start with the first landing whose bench passes. Coverage starts at RTL freeze.
- `make model` and the flow's make rules rebuild by file dates, not by content.
- The specification's internal structure lags the RTL in four places that no port shows: the read pipeline writes both data rows of the read/merge buffer in E2 and reads them back in E3 instead of holding a 640-bit burst register, correction results wait in one spare entry instead of a four-entry table, the capture queue is one register, and host write responses are first offered in W3.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file; wrappers for SRAMs, clock gates and synchronizers |
| models/ | models of the two fakeram macros that the kit ships without one |
| tb/ | the top-level testbench and the reference model package |
| model/ | Murphi models of the request ordering (`make model`, outside CI) |
| constraints/ | SDC for the func and shift modes |
| flow/ | the Tcl flow on Yosys and OpenROAD, driven by make |
| scripts/ | the project's own checks and the CI runner |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| doc/ | specification, interface, register map, design review, ordering models, integration notes |
| runs/ | the run table and a record of each run that decided something |
| tests/ | unit tests, the four-state reset simulation, test inputs in tests/cases/ |

## Tools

The project needs the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD with OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, Python 3, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` also needs Debian's rumur.

## Test command

`make test` runs every CI step and ends with a line `N passed, N failed`. CI calls it through `.ci/run`. The steps are:

1. `signoff lock` and `signoff run signoff/mdp.toml --only lock,design,bench,goals`.
2. The unit tests: `make ref-unit`, `make codec-unit`, `make tracker-unit`.
3. `make xprop`, a four-state Icarus simulation in which no control output may be unknown after reset.
4. `make flow-ci`: synthesis, floorplan, power grid and placement, failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply, followed by the floorplan and scan check.
5. `signoff run signoff/mdp.toml --early build/flow/4_place.odb`.

The whole of `make test` takes about 40 minutes, most of it placement.

Each of the project's own checks was seen to fail once on a bad input made by hand and not committed: the flow on a misspelled SDC port, resets without an input delay and an unconnected supply; the floorplan check on a write-buffer macro turned to R0, a cell in the keep-out, a host port on the south edge and a utilization of 60%; the SLVT share on an all-SLVT netlist; the four-state simulation on a forced unknown output; the unit tests on broken copies of the reference model, the codec and the tracker; `make model` on its eight broken ordering variants, which it requires to fail.
