Run 020: the new grid and split clock leaves, stopped in the global repair
==========================================================================

Run 020 is a release clone of this repository (``/work/rel10``) at 184671e,
taken by ``make signoff THREADS=12`` through synthesis, floorplan, power
grid, placement, clock tree and global route, to try the changes made after
run 019 before a full pass carries them:

- the router's default of 10% critical nets again (fa921f1);
- M8 straps carried across the SRAMs, M9 straps ending just above the
  keep-out, and no stacks on straps that only graze an SRAM (d822fb9);
- clock nets wider than 25 um split into groups behind buffers of their
  own (184671e).

The build folder had been started at a66f7be, which also buffered the nets
that cross the keep-out, and was taken on at 184671e once that change was
out (see the probes below). Synthesis ran again there on the changed
settings file, so every stage of the run is 184671e's. The global repair
session stopped on a global router error, and 92090cb and 99494f5 took the
grid and clock changes out of the flow again.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (end)
     - Result
   * - Synthesis, floorplan, power grid
     - 10 min (11:14)
     - 493 M8 straps carried across the SRAMs and 1,091 left cut beside
       stack pads; 440 shapes of stacks at SRAM edges removed; both nets
       connected
   * - Placement
     - 24 min (11:38), beside a CI dry run
     - WNS -28.25 ps, TNS -256.31 ps at SS, as runs 018 and 019
   * - Clock tree
     - 17 min (11:55)
     - 170 clock nets split, 539 buffers; setup -37.5 ps at SS (TNS -1.78
       ns), hold +11.9 ps at SS and -32.0 ps at FF, 428 hold buffers; mclk
       skew 109.3 ps at SS (insertion 431.6 to 541.0 ps) and 77.7 ps at FF,
       cfg_clk skew 29.1 ps at SS
   * - Global route, first session
     - 9 min (12:04)
     - no overflow, 1,405,152 um; before the clock balance setup at SS
       -417.9 ps (TNS -146.7 ns), hold -34.0 ps at SS and -48.5 ps at FF
   * - Global route, repair session
     - 40 min (12:44), failed
     - fresh routes with no overflow, setup at SS -398.8 ps (TNS -133.5
       ns); repair_design done; stopped at the start of the setup repair

Global router error
-------------------

.. code-block:: text

   0* | ... | -163.085 | -32439.5 | ... | info_queue\[0\]\[21\]$_DFFE_PP_/D
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (171, 277) usage=65535 limit=3400
   Error: global_repair.tcl, 63 GRT-0229

A usage of 65535 is an unsigned count gone below zero in the router's
incremental update, not a congested edge. The repair session run again on
the same balanced database at 8 threads stopped at the same point with the
same message and the same edge, so it does not depend on the thread count.
A second trial at 03db222 with 184671e taken out, so with the grid change
and without the leaf split, on this run's placement, gave run 018's figures
after the clock tree, passed the first session, and stopped at the end of
the setup repair's incremental route:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (49, 197) usage=65535 limit=3300
   Error: global_repair.tcl, 65 GRT-0228

Its first session also read hold at FF -111.7 ps (TNS -72.7 ns) before the
clock balance, against run 018's -52.8 ps (TNS -3.0 ns), and the balance
found the register root 79.9 ps behind the gate root with two buffers,
against 28.1 ps in run 018; the cause was not found. Runs 017 and 018 passed
the same session on the grid before d822fb9, so the grid change is the
common factor of both errors, though how it leads to them is not known.
A third trial took the leaf split on run 018's grid (the clock tree
database of the clock probe below) through the global route stage at
fa921f1's settings. Its first session read setup at SS -277.1 ps (TNS
-104.8 ns) and hold -30.1 ps at SS and -44.0 ps at FF before the clock
balance, against run 018's -376.0 ps (TNS -121.5 ns), -38.7 and -52.8 ps,
and the balance chose four buffers as in run 018. Its repair session then
passed, in 39 minutes at 8 threads:

.. list-table::
   :header-rows: 1

   * - After the repair session
     - Run 018
     - Leaf split, run 018's grid
   * - Setup at SS after the setup repair
     - -68.2 ps (TNS -6.9 ns)
     - -99.5 ps (TNS -14.1 ns)
   * - Hold at SS and FF before the hold repair
     - -68.0 and -60.4 ps (TNS at FF -19.0 ns)
     - -45.0 and -56.4 ps (TNS at FF -6.4 ns)
   * - After the hold repair: setup at SS, hold at SS and FF
     - -68.2 ps (TNS -14.4 ns), -13.1 ps, -20.1 ps
     - -99.5 ps (TNS -22.7 ns), +4.1 ps, -15.4 ps
   * - M4 to M7 share of the guide area after the repair
     - 37.1%
     - 37.1%

So the leaf split passes the global route stage on run 018's grid, with hold
better and setup about 31 ps worse than run 018 on the global routes. No
detailed route has carried it.

Probes beside the pass
----------------------

Three probes ran beside runs 019 and 020, on run 018's databases, at
three or four threads and with their OOM score raised. None of their
scripts is part of the project.

Drop on the grid. A drop analysis of our own in OpenROAD, on run 018's
placed database with its grid rebuilt, with the supplies fed at the bump
points of ``signoff/mdp.toml`` and a power map taken from run 018's
sign-off currents, matched the sign-off's pattern and its worst SRAM
figures within about 10%. It found the cause of each hot spot:

- pdngen cut every M8 strap at the SRAMs, so the M9 straps over an SRAM met
  the mesh only at their ends. Over ``u_capture_log`` no VDD bump lands,
  and its current ran 84 um along three straps from the macro's south edge
  (76.7 mV in the probe, 85.6 mV at sign-off).
- pdngen held the 1.6 um M9 straps 1 um clear of the keep-out's M9
  obstruction, so the three rails just above the keep-out got no stacks
  between x 87.8 and 146.3 um and were fed along 58 um of rail.
- The three M8.S.5 markers at x 46.30 um came from stacks on an M9 strap
  that overlaps ``u_region_table``'s west edge by 0.1 um; their M8 pads
  stood 19 nm from the cut end of a mesh strap.

.. list-table::
   :header-rows: 1

   * - Worst drop in the probe
     - Grid of run 018
     - Grid of d822fb9
   * - VDD, ``u_capture_log``
     - 76.7 mV
     - 5.0 mV
   * - VDD, ``u_region_table``
     - 55.5 mV
     - 9.1 mV
   * - VDD, rows above the keep-out
     - 12.3 mV
     - 1.1 mV
   * - VSS, ``u_clientq``
     - 16.4 mV
     - 12.1 mV
   * - Worst, share of 0.63 V
     - VDD 12.17%, VSS 2.60%
     - VDD 1.81%, VSS 1.92%

The kit's KLayout deck, run on the grid alone in windows round
``u_region_table``, ``u_capture_log``, the keep-out's top and
``u_wbuf_half0``, lost its M8.S.5 and M8.S.3 markers there (13 and 26 to
0) and found no new rule, but more M8.S.6 and M8.S.8 markers (for example
949 to 1,183 and 324 to 572 round ``u_capture_log``). The deck gives those
two rules for the unchanged mesh as well, and run 018's sign-off reported
neither. A whole-die deck run, the sign-off and the router on the new
grid's stacks near the keep-out's north-west corner were not part of the
probe.

Clock leaves. On run 018's placed database, the clock tree stage with the
leaf split (184671e) against the stage unchanged, on placement parasitics:

.. list-table::
   :header-rows: 1

   * - Estimate after the tree
     - Unchanged
     - Leaves split
   * - Register and SRAM clock pins over 60 ps at TT
     - 14 (worst 63.31 ps)
     - 0 (worst 32.49 ps)
   * - Register clock pins over 60 ps at SS
     - 24 (worst 67.76 ps)
     - 0 (worst 37.84 ps)
   * - mclk skew at SS and FF
     - 103.9 and 74.8 ps
     - 109.3 and 77.7 ps
   * - Setup at SS
     - -24.4 ps (TNS -0.55 ns)
     - -37.5 ps (TNS -1.78 ns)
   * - Hold at FF
     - -32.0 ps
     - -32.0 ps

The estimate read only 42.5 ps at TT on run 018's worst routed pin (178.65
ps at sign-off), which is why the nets are found by their spread and not
by the estimated slew. The 1,810 registers behind a split are clocked 24.8
ps later on average at SS. A 30 um span split 132 nets and gave setup
-40.2 ps, so it did not win back the loss.

Keep-out crossings. Two remedies for the nets that cross the keep-out
(see run 018) were tried from run 018's synthesis at 84cd0c3:

- With the codec's registers that global placement put beside the
  keep-out moved north of it and the DFI registers held on their pins'
  side, then placed again, 357 nets still crossed (424 before) and
  placement read -30.02 ps. The encoder's logic for the east devices'
  write data stayed in the west pocket.
- A buffer above the keep-out's top for each such net (a66f7be) left 2
  crossing nets after legalization, but on the first global routes setup
  at SS read -578.2 ps (run 019: -412.7 ps) and hold at FF -107.0 ps
  (-61.7 ps). The worst path, ``u_write_path.w4_poison`` to
  ``dfi_wrdata[79]``, ran through two of the 425 buffers, all of which
  stood at the middle of the keep-out's top edge, and its launch clock
  arrived 154 ps after its capture clock. Only 52 of the 2,372 worst
  endpoints passed one of the buffers. d7ab999 took the change out again.

Not checked
-----------

- No detailed route, ECO, GDS or sign-off ran on the grid change or the
  leaf split, so their effect on the router's markers, the routed clock
  slew and the sign-off drop is not known.
- What in the grid change leads the router to its edge usage errors was
  not found. A trial that rebuilt the changed grid, less the keep-out edge
  part, on run 018's clock tree database stopped in the grid script itself:
  the code that carries M8 across an SRAM found a strap with no M9 strap of
  its net inside and no cut strap beyond, and read an empty position.
- The cause of the first session's hold at FF (-111.7 ps) in the trial
  without the leaf split was not found.
