Run 025: data flow fences round the monitor keep-out, judged at placement and global route
==========================================================================================

Run 025 is a set of trials of the placement stage, each from run 021's
synthesis, floorplan and power grid (copied from ``/var/cache/mdp/rel11``)
with ``flow/place.tcl`` and ``flow/dataflow_regions.tcl`` of the commit
named, at four threads, then taken through the clock tree and global route
stages where the placement looked worth it. No detailed route ran. The
trials ran beside the grid, clock tree, ECO and kit update work of runs
022 to 024 and of the kit update, at two to four threads each.

Cause
-----

In runs 018 and 021, 426 nets had pins low on both sides of the keep-out
(``scripts/keepout_crossing.tcl`` on run 021's ``4_place.odb``, clock nets
left out; 62 on its global routes after the repairs had buffered some).
Traced through the netlist to their registers (a probe, not in the flow),
most of them were:

.. list-table::
   :header-rows: 1

   * - Nets
     - From
     - To
   * - 158
     - ``dfi_rddata`` pins
     - ``rd_half_data``, the DFI input register, placed with the decoder in the east pocket
   * - 55
     - ``dfi_wrdata`` registers
     - their pins on the other side
   * - 39, 37, 10
     - the encoder's burst, check and ``held_r`` registers in the west pocket
     - ``dfi_wrdata`` registers of east devices
   * - about 30
     - the encoder's syndrome groups
     - its own check and message registers across the keep-out

Global placement put the encoder beside the write buffer in the west
pocket and the decoder with every input register beside the read/merge
buffer in the east one, since nothing told it where the DFI pins' logic
belongs.

Trials
------

All figures are from the trial's own logs and reports. The crossing count
leaves clock nets out (three at placement, before the tree).

.. list-table::
   :header-rows: 1

   * - Trial
     - What
     - Crossing nets (placement)
     - Setup at SS after placement
     - Wirelength after legalisation
     - Global route
   * - run 021
     - no fences
     - 426
     - -28.25 ps (TNS -0.26 ns)
     - 869,986 um
     - no overflow after 13 extra iterations, 1,395,171 um
   * - t1 (first version, fences ignored)
     - regions without groups: global placement ignored them
     - 426
     - -28.25 ps
     - as run 021
     - not run
   * - t1
     - each side's first cones fenced in its whole pocket, cells that
       both sides reach fenced north of the keep-out, everything else out
       of the pockets
     - 166
     - -23.74 ps (TNS -0.19 ns)
     - 1,152,625 um
     - not run
   * - t2
     - as t1, pocket fences only as tall as their cells need at half
       density
     - not counted
     - -155.76 ps (TNS -43.9 ns)
     - not read
     - not run
   * - t3
     - t1 and a buffer north of the far pocket for each net still low on
       both sides, before the repairs and after them
     - 30
     - -23.74 ps
     - 1,154,075 um
     - stopped at the clock tree
   * - t3b
     - t3 with the net split run again after legalisation
     - 0
     - as t3
     - 1,154,692 um
     - overflow on every layer (see below)
   * - t4
     - t3b with each pocket filled to half its area with the next stage
       of its own side's cones
     - not counted
     - not read
     - 1,342,444 um
     - stopped
   * - t5
     - only the DFI registers fenced, in strips along each pocket's south
       edge, and the cells that both sides reach north of the keep-out
     - 78
     - -53.87 ps (TNS -6.39 ns)
     - 1,024,079 um
     - not run; after the clock tree (of 40fea3c) setup at SS -74.3 ps
       (TNS -3.53 ns), hold +9.7 ps at SS and +1.3 ps at FF

Two tool matters decided the script's form. OpenROAD's global placement
places a region's cells only through a group of the region
(``odb::dbGroup_create``); with the instances added to the region alone it
ignored the fences, and t1's first placement equalled run 021's. Each
fence's own placement also counts every placement blockage of the die
against its area, so the keep-out's blockage gave the fences negative
densities (GPL-0302, then GPL-0307 divergence); the script takes the
blockage away for global placement and puts it back after.

Whole-pocket fences (t3b) brought the crossing count to zero and setup at
placement to -23.74 ps, but the fenced cells filled a fifth and two fifths
of their pockets while every other cell was kept out, which put the rest
of the core at 73% (GPL-0019) against 62% before. Wirelength after
legalisation grew by a third. After the clock tree, setup at SS read
-75.7 ps (TNS -9.66 ns; run 021: -24.4 ps and -0.55 ns) and hold -60.8 ps
at SS, with the worst paths from ``host_rrsp_ready`` to the drain's hold
gate and into ``u_wbuf_meta``. The first global route session was still
in its 25th extra iteration after 65 minutes and was stopped. A global
route of the same database with ``-allow_congestion`` and three extra
iterations (a probe) read:

.. code-block:: text

   M2   674427  506131  75.05%  21 /  2 / 36445
   M3   967046  760007  78.59%   2 / 16 / 48891
   ...
   Total 4642808 3049292 65.68%  56 / 72 / 202163
   [INFO GRT-0018] Total wirelength: 2114127 um

against run 021's 2,052,455 of demand, no overflow and 1,395,171 um.
Filling the pockets with more of their own sides' logic (t4) made the
wirelength worse still, so the fences were cut down to the DFI registers
and the joining cells (t5).

In t5 the strips held 329 and 321 registers (119.8 and 117.0 um2, rows up
to y 5.94 and 5.67 um) and the join fence 5,562 cells (1,016.1 um2, y
58.59 to 93.42 um). The free logic then went where it liked, the net split
buffered 619 load groups before the repairs and 128 after legalisation,
and 78 nets still crossed: the legaliser had moved split buffers from
four rows above the keep-out's top into the pockets' top rows (for
example ``pocket_split_30`` to y 58.45 um), where the rows above were
full. Setup at placement was worse than run 021's, with the worst paths
into ``command_valid`` and the arbiter.

Result
------

No trial met the three aims together: no crossing nets, a global route
without overflow and setup near run 021's. Fencing the logic that serves
each side's pins costs more wirelength than the detour round the
keep-out saved, because the pockets' own logic is small against their
area and everything else was kept out of them. ``flow/dataflow_regions.tcl``
keeps t5's fences and ``scripts/keepout_crossing.tcl`` reports the count
after placement and global route and fails on the final database; the
fences are switched off (``dataflow_fences 0`` in the settings), so the
flow places as in run 021.

Next, from these figures: the split buffers must be held above the
keep-out's top through legalisation, and the joining logic can be made
smaller in the RTL, where each side forms the partial syndromes of its
own five devices beside its pins (the syndromes are linear), so that the
fences hold less and fewer bits go north.

Outline
-------

The outline fixed at RTL freeze is now read from the settings
(``die_outline``) instead of solved from the starting utilization. The
floorplan stage of 739d96d on run 021's netlist, in a build folder of its
own, reported the same die (234.144 x 180.360 um) and starting utilization
(53.86%) as run 021.

Not checked
-----------

- No trial reached the global repair session or a detailed route, so the
  router's markers at the keep-out's corners with the fences are not
  known. t5 stopped after its clock tree, whose clock report missed
  targets and, run outside make, ended the trial's script; its tree was
  run 023's build E, not run 021's, so its figures after the tree do not
  compare with run 021's alone.
- t2 and t4 were stopped at placement; their crossing counts were not
  taken.
- The trials used run 021's power grid, not the grid of run 024.
