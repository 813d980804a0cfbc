Run 028: the kit update's ECO on run 021's final database (trial)
=================================================================

Run 028 is a trial of the kit update's ECO sessions (``eco/kit_*.tcl``,
7b480a0 to 57792fe) on a copy of run 021's final database in
``/var/cache/mdp/h15kit/flow``, at four threads beside run 027. The copy's
checksum was the same before and after every session.

Cause
-----

The first version of the ECO (session 14) never reached a detailed route.
Its repair session destroyed every signal wire (91,886 nets), because the
global router leaves nets that have detailed wires without parasitics,
and its closing incremental route sat in extra iterations. The router
counts every kept detailed wire as a blockage of its tracks, so the
changed nets had too little room.

Fix
---

- ``eco/kit_extract.tcl`` extracts the frozen routes with the kit's scaled
  rules, and the repair times unchanged nets on that SPEF and changed nets
  on the placement estimate.
- A net loses its wires only when its pins changed, a cell on it moved, or
  a cell swapped in place no longer covers the old wire's access point.
  Legalization locks every cell that stayed in place and did not grow.
  14,260 nets lost their wires and 98,853 kept them.
- The guides come from a route of all nets on a copy without wires, at a
  layer adjustment of 0.10 (``eco/kit_guides.tcl``): no overflow in 1 min
  16 s, 1,444,804 um. At the flow's 0.25 it was still in extra iteration
  16 of 50 after 8 minutes.
- The hold cells. HB4xp67 has no allowed twin, so each becomes the allowed
  buffer of the same Liberty area and footprint (BUFx4) in place. Each
  chain of hold cells is then timed at its output, by the worse of SS and
  FF with a 5 ps margin. Where the chain has slack to spare, buffers are
  removed from its head, and where it misses, a BUFx2 goes behind as many
  buffers as the miss needs (``doc/kit_update.rst``, "Hold cells").

Figures
-------

.. list-table::
   :header-rows: 1

   * - State
     - Setup at SS (TNS)
     - Hold at SS
     - Hold at FF (TNS)
     - Slew, capacitance misses
   * - Run 021 final, platform rules
     - -61.4 ps (-6.53 ns)
     - +7.2 ps
     - -11.9 ps (-0.20 ns)
     - not counted
   * - Run 021 final, kit rules
     - -93.6 ps (-11.63 ns)
     - +5.3 ps
     - -15.0 ps (-0.38 ns)
     - 593, 9
   * - After the replacements
     - -89.5 ps (-4.38 ns)
     - -7.8 ps
     - -40.4 ps (-17.48 ns)
     - not counted
   * - After the repair (its own estimate)
     - -48.1 ps (-0.78 ns)
     - +5.0 ps
     - -3.9 ps (-0.008 ns)
     - 223, 4

The 10,517 HB4xp67 cells in 9,018 chains became 1,796 removed, 2,585
BUFx4 alone and 6,136 BUFx4 with a BUFx2 behind. The repair added 61
buffers for slew and load, 82 buffers and 134 resized cells for setup,
and 4,181 hold cells. On the repair database ``eco_checks.py`` read 4,420
instances changed beyond the replacements, 3.74% of 118,106 against 5%,
no barred master (11,630 in the frozen netlist), and macros, supply
shapes, pins, die and core unchanged. ``signoff run signoff/mdp_eco.toml
--only equiv`` passed 6 of 6 items and ``--only frozen`` 9 of 9, with the
repair database standing in for the routed one (SIGNOFF PARTIAL).

Not done
--------

- The detailed route (8 threads) reached 20% of its first pass at 18.0
  GB and was ended by the OOM killer 23 minutes in, while run 027's
  sign-off and a CI run held the rest of the memory.
- A second start (first pass only, 8 threads) ran beside run 027's
  sign-off and reached 40% of its first pass with 18,395 markers after 46
  minutes at 20.8 GB, had not reached 50% after an hour, and was
  stopped unfinished.
- No timing on extracted ECO routes, no fill, GDS or via check, no
  ``make eco-checks`` on a routed database and no whole ECO sign-off run.
- The ECO was not run on run 027's final database.
- The 7,249 link nets of the repair database were renamed by a one-off
  session after equiv had failed on a cell and a net of one name; the
  corrected repair script names them so directly but has not run end to
  end since.
- The guides session's check was not seen to fail on a bad input.
- The new ECO steps of ``make signoff`` ran only with stubbed tools.
- Hold after the repair has no margin (-3.9 ps at FF on the estimate), and
  its 4,181 hold cells are 3.5% of the cells.
