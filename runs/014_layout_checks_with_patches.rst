Run 014: layout checks with the router's patches kept
=====================================================

Run 014 is a second clone (``/work/rel5``) at 7bb13bb, whose build folder
took run 013's databases up to the detailed route (hard links, content
stamps unchanged) and left out the ECO, final and GDS results. ``make gds
THREADS=8`` then rebuilt the ECO stage (204 s: it now copies the routed
database unread, 014aee9), the final stage (270 s) and the GDS (stream 15
s, via check 20 s: every cut layer of the DEF in the GDS). ``signoff run
signoff/mdp.toml --only routing,drc,lvs --out`` (signoff 1.6d) judged the
result in its own folder; it took 16 minutes. The other checks were not
run on this database; its netlist and placement are run 013's.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 013
     - Run 014
   * - routing
     - minimum area on M2 to M6 (22,903 on M2), corner spacing on M2 to M7
       (12,677 on M3), end-of-line markers, 9 M2 spacing markers at the
       keep-out, 1 short; "no wire has a patch"
     - 9 M2 spacing markers at x 87.797 um (the keep-out's west edge), 1 M4
       and 1 M5 spacing marker at its north-west corner, 1 M2 short there
       (_049019_ to net23871); 944 s
   * - drc
     - 71,037 markers in 92 of 456 windows, 12 M2 shapes missing from the
       GDS
     - V8.S.1-2 21,637, M8.S.1 10,948 and V6.S.1-2-3 5,541, all in the power
       grid's via arrays; no shape missing from the GDS; 422 s
   * - lvs
     - the 12 missing shapes and the short
     - the short only; 173 s

Keeping the router's patches removed every marker of the DRC deck and of
the routing check that did not come from the power grid or the keep-out's
edge. What remains is the power grid's via spacing (a power grid stage
change) and the 12 markers and one short at the keep-out that the router
left after its 20 iterations. The layout picture of run 013 stands for this
database too: only the patches differ.
