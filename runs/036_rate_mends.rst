Run 036: the read-modify-write rate mends, laid out from an empty build folder
==============================================================================

The RTL of a5fd201 mends the last misses of the read-modify-write rate
(design review L9 and L10), and the flow of 8848144 keeps clock cells out
of the threshold swap. Run 036 builds that RTL from an empty build folder
with ``make`` at ``THREADS=8``, at 4e0556e. The run stopped in the global route
stage's repair session, so this record covers the stages that finished.

Rate
----

At 32 tracked lines partial writes ran at 4.03 cycles a line in drain_rate
(4.031 in the workload's stream). While lines drained, D3 passed the beat
pairs as soon as the next D0 waited, so the drain wrote lines faster than
new ones came in. Each write took a DRAM command slot and a W1 cycle, the
tracker fell from 31 lines to 19, and the command stream left 4 slots
unused in the measured window. A pair of beats now goes ahead of a blocked
D3 until the next D0 has waited two cycles for it (L9).

At 64 tracked lines sweep steps ran at 4.26 (4.409 in the workload's
stream). The tracker reserved the lowest free slot and the drain went round
robin from the slot taken last. In the workload's stream the first 63 steps
became ready together, the drain began at slot 7, and the step at L in slot
42 was written after 35 others. Every slot then held a step, P stood 64
lines ahead of L, and the sweeper placed nothing for about 100 cycles. The
tracker now reserves slots round robin from the slot after the one reserved
last, and while no line is tracked the drain waits at the slot before the
next reservation (L10).

.. list-table::
   :header-rows: 1

   * - Stream, cycles a line
     - 32, before
     - 32, after
     - 64, before
     - 64, after
   * - Partial writes, drain_rate (workload)
     - 4.03 (4.031)
     - 3.97 (3.953)
     - 3.86 (3.780)
     - 3.77 (3.701)
   * - Field merges
     - 3.99 (3.984)
     - 3.99 (3.984)
     - 3.79 (3.732)
     - 3.79 (3.732)
   * - Sweep steps
     - 3.99 (3.984)
     - 3.99 (3.984)
     - 4.26 (4.409)
     - 3.86 (3.772)

The sign-off bench at 32 passes all 12 runs, and with them coverage (99.70%
of lines, 98.95% of branches) and mutants (26 of 30, 19 of 20 in control
logic) run and meet their limits in CI at a5fd201. The bench's
``sweep_reset`` case had relied on the random resets of the ``resets`` case
to clear the record that ``reset_values`` leaves interrupted. It now holds
both resets together first when the record still reads interrupted
(d9ec1e1).

Threshold swap
--------------

A clean build of 7fc897c stopped in the ECO stage with "eco swap: endpoints
failing hold at fast went from 9 to 15". The swap had given clock tree
buffers such as ``clkbuf_3_0_0_mclk_regs`` their SLVT twins, which moved the
clock of the registers and port budgets behind them, while its hold guard
looked only at each cell's own outputs. ``flow/eco_swap_pick.tcl`` now
leaves out every cell whose output carries a clock, and each pass is undone
when it makes or deepens a hold miss. CI's ``swap_test`` shows the old
picks choosing the clock buffer of a small path that fails setup by
14.6 ps, and the new ones leaving it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 716 s
     - 106,338 cells (efd10db: 105,913)
   * - Placement
     - 1,943 s, beside CI
     - 445 signal nets bridged, setup -12.6 ps (TNS -0.18 ns) on the
       estimate; 148 nets with pins low on both sides of the keep-out
   * - Clock tree
     - 1,904 s
     - setup at SS -6.5 ps, hold at FF +5.9 ps, 2,246 hold buffers
   * - Global route
     - 853 s (routing 11 min)
     - no overflow; on the fresh routes setup at SS -194.6 ps (TNS
       -69.1 ns), hold at SS -75.0 ps and at FF -46.3 ps, before the
       stage's repair session
   * - Global repair
     - about 42 min, failed
     - the first setup round read -87.9 ps at SS (TNS -26.7 ns) and hold
       at FF -105.4 ps; the incremental route of the second round stopped
       with "[ERROR GRT-0228] Horizontal edge usage exceeds the maximum
       allowed. (289, 196) usage=65534 limit=3300", and make ended there

The database of the clock tree stage, drawn like the README's picture:

.. image:: units_036_cts.png

Not run
-------

The stopped repair session has not been traced. GRT-0228 with a usage of
65534 was met before in the incremental routes of runs 029 and 033. The
hold repair, the detailed route, the ECO stage with the mended swap, the
final stage and the GDS were not reached, so no sign-off check has judged a layout of
a5fd201, and the swap's mend has run only on CI's small case. The gate-level
bench, the kit ECO and the project's layout scripts were not run. ``make
model`` was not run, because rumur is not installed here. Placement took
twice run 035's time because CI ran beside it.

Probes at 64 tracked lines with every bench run (``make rate-64`` with
RATE_TESTS set to each run) pass 10 of 12. ``test=random +seed=2`` offers
one corrected host read 53 cycles after E0 against the bench's bound of 50,
which the RTL of d9ec1e1 meets at that seed, and ``reset_values`` expects
PARAMS to read 32. Neither has been traced. A first build of the 64-line
bench used the kit's 256x32 and 256x128 models, which OR each write into
the stored word, and failed sweeps and switches there for that reason alone.
