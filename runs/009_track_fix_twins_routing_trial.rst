Run 009: SRAM pins on tracks, clock gate twins and a routing trial
==================================================================

A development pass in the working tree, from synthesis to the hold repair on
the global routes, at 8 threads, with the flow of commits c2107e6 (SRAMs on
M4 tracks), 6d61589 (clock gate twins) and the func SDC before 403b28b. The
machine that held it was restarted while the hold repair ran, and its
database and logs were lost; the figures below were read from its logs
while it ran. No detailed route was reached.

Floorplan
---------

Four buffer macros stood 12 or 24 nm off the M4 track grid in y, and the
DRT-0255 failures of earlier trials lay exactly at the west pin faces of two
of them (rmbuf_half0 and rmbuf_half1). Every SRAM now stands on a position
whose pin centres fall on M4 tracks (y a multiple of 48 nm), and the
floorplan check's ``macro_pins_on_tracks`` fails on run 007's floorplan with
2,080 of 3,597 pins off track.

Placement and clock tree
------------------------

.. code-block:: text

   placed        WNS -35.77 ps  TNS -29.2 ns   (scan_en paths timed)
   after tree    SS setup -21.5 ps, SS hold -29.9 ps, FF hold -38.6 ps
   hold cells    +3.3% of cell area; two SI endpoints left (RSZ-0064)
   mclk SS       insertion 457 / 519 / 558 ps (min / mean / max), skew 101 ps
   mclk FF       skew 66 ps
   SRAM clocks   17 to 30 ps after the mclk mean at SS

The clock gates whose registers stand low on both sides of the keep-out got
twins (u_codec.u_encoder.u_stage_gate's twin takes 608 registers,
u_write_path.u_output_gate's 221); one clock net is left across it
(clknet_leaf_21_mclk, a small detour).

Global route
------------

Global routing took 8.5 minutes with no overflow (M2 59.6%, M3 61%).

With scan_en timed as an ordinary input, the global routes read -773 ps
setup at SS and -530 ps at FF, all of it scan_en to SE pins; commits 403b28b
and 6345695 give scan_en and test_mode two periods of extra setup in the
flow, since sign-off holds both constant in every mode. With those paths out
of the way:

.. code-block:: text

   on the global routes    SS setup -477 ps, SS hold -165 ps, FF hold -189 ps (TNS -62 ns)
   after repair_design     1,238 buffers on 626 nets, SS setup -240 ps
   after setup repair      SS setup -136 ps (2,611 endpoints)
   hold repair             2,784 endpoints, worst -188.6 ps (bypass_addr[21] SI);
                           no progress line after 12 minutes

One cause of the hold misses was read off the routes: the leaf
clknet_2_1__leaf_u_tracker.g_entry[8].entry_clk, driven from (58, 160) um
east of the region table macro (x 46.3 to 54.7 um) with its 16 registers at
x 33 to 43 um, was routed about 230 um round the macro on M2 and M3: 42.7 fF
of wire and 172 ps of wire delay at a 518 ps slew. The router keeps only
non-leaf clock nets on the clock layers M4 to M7. How many of the 2,784
endpoints sit behind such leaves was not counted before the run was lost.

Decisions
---------

* Hold repair leaves the global routes for a scripted ECO stage on the
  extracted detailed routes (commit cc61a77).
* Leaf drivers that stand across a macro from their registers are to be
  moved among them at the clock tree stage; the effect is measured on the
  global routes before it enters the flow.
