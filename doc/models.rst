Davenport-MDP ordering models
=============================

The request tracker orders every line request of the block: host reads,
full and partial host writes, client field merges and sweep steps. Its
rules are stated in "Davenport-MDP specification", section "Allocation" and
the sections after it. Because these rules are the block's main hazard, we
model-checked them in Murphi before writing the tracker RTL. There are two
models, both in ``model/``:

* ``mdp_messages.m`` follows the requests as messages between the tracker,
  the scheduler, DRAM and the sweeper, and checks the data that each read
  returns.
* ``mdp_tracker.m`` follows the tracker pipeline cycle by cycle (T0 and T1,
  the entry table, release bits, the sweep pointer and window) and checks
  ownership, order, layout and progress.

Both run with ``make model`` under Rumur (Debian package ``rumur``,
v2025.02.02). The run is outside CI.

Message model
-------------

The message model holds three tracked slots and two lines, both in the
region that is swept. It contains:

* a request register fed by host reads, full host writes, partial host
  writes and client tag updates, which reads the region table when it is
  loaded;
* allocation from that register, one request at a time, linking behind the
  line's tail entry, or folding a client update into the tail entry while
  it is a merge whose read data has not merged;
* the sweeper, with P abstracted to the values 0, 1 and 2 (2 stands for
  0x1000000), a step for line P that reads under the old descriptor and
  writes under the new one, the region table write, and the closing of the
  window;
* a scheduler that issues accepted commands in any order, a read-order
  FIFO that returns read data in issue order, and DRAM holding the data
  version of each half line, the tag version and the layout that the line
  was written with.

Every message is handled by the state that receives it, and a message
that the state does not expect is an error: a command for an entry that did
not request it, read data for an entry with no read in flight, or a release
for an entry that is not waiting.

Each update writes the next version of what it changes (the half lines it
writes and the tag), counted modulo 3 and kept relative to the version in
DRAM. A ghost copy of each line, updated in allocation order, gives the
value that every read must return. The model checks that:

* a line has at most one tail entry, and exactly one while it is tracked;
* a waiting entry is linked behind an older entry of its line, and a slot
  is allocated only when it has no entry, command or read data left;
* every read (host read, partial write, merge, sweep step) returns the
  versions of the last writes allocated before it;
* a line with no tracked entry holds the last update in allocation order,
  so fields hold the value of the update that was allocated or folded last;
* read data is decoded under the layout that the line was written with,
  and a line with no tracked entry is under the layout that a new lookup
  would give it;
* an entry retires only after every older entry of its line;
* from every reachable state the tracker can drain to empty (Rumur
  ``liveness``), and no state is a deadlock (``--deadlock-detection
  stuttering``).

Tracker pipeline model
----------------------

The tracker model holds three slots and two lines, with the same sweeper
abstraction. One Murphi rule is one ``mclk`` cycle. Its inputs are chosen
freely in each cycle: the request offered to T0 (none, a host read, host
write or tag update of either line, or the sweeper's next step), the
released entry that ``sch_req`` takes (or none, for ``sch_req_ready`` low),
the entry whose drain starts or which retires, and a sweeper event (start,
region table write, window close).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Modelled behaviour
   * - T0 register
     - Kind, line, region table lookup, and a bit that is set when the lookup was made before the table write (in the write's cycle too)
   * - T1 compare
     - Against every entry's valid, line and tail bit, leaving out an entry that retires in the same cycle, and against the sweep window (line below P)
   * - T1 write
     - New entry in the lowest free slot, successor link and tail-bit move in the predecessor, P advance for a sweep step, all written at the end of T1
   * - Entry
     - Valid, line, kind, tail bit, successor link, release bit, descriptor, phase (queued, sent, drain started)
   * - Release
     - A retire sets the release bit of the entry that its successor link names. Only an entry with its release bit set (or with no predecessor) is offered to ``sch_req``
   * - Fold
     - Into the tail entry when it is a merge whose drain has not started. A drain that would start in the fold's T1 cycle waits
   * - Stalls
     - A request that finds no free slot stays in T1 and is compared again. ``sch_req`` may take no entry in any cycle
   * - Sweeper
     - Offers one step at a time. Writes the table after the last step is allocated. Closes the window only when T1 holds no lookup from before the write

A slot freed by a retire in cycle t can be allocated from cycle t+1, since
the plan states no bypass. Two ghost tables record the allocation order of
each line and whether the step for a line has been allocated. The model
checks that:

* a request never hits two tail entries, a line has at most one tail
  entry, and exactly one while it is tracked;
* a slot is never written while it holds an entry;
* an entry that is not released is linked behind an older entry of its
  line;
* an entry reaches ``sch_req``, and retires, only after every older entry
  of its line has retired;
* a request takes the new layout exactly when it is allocated after the
  sweep step for its line;
* the tracker can always drain to empty, and no state is a deadlock, as in
  the message model.

Runs
----

``make model`` builds each model with ``rumur --deadlock-detection
stuttering``, compiles the C with ``cc -std=c11 -O2 -mcx16`` and runs it
under ``timeout 300`` in ``build/model/``. The target fails if a design
model finds an error or reaches the time limit. The design models use 4
threads. The broken variants below use one thread, so that the
breadth-first trace is a shortest one, and the target fails unless each of
them stops with its expected error. The figures come from one run of
``make model`` on the shared 15-core machine (111 s in all).

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 10 22

   * - Model
     - State bits
     - States
     - Rules fired
     - Time (s)
     - Result
   * - ``mdp_messages``
     - 187
     - 310,508
     - 936,367
     - 9
     - no error
   * - ``mdp_tracker``
     - 124
     - 224,480
     - 7,001,869
     - 68
     - no error

The tracker model spends about 13 s on the search and the rest proving the
liveness property. Before we kept versions relative to DRAM and removed the
free choice of written values, the message model ran past 300 s with more
than 38 million states and was cut down to the form above.

Broken variants and bench cases
-------------------------------

Each model has a constant ``BROKEN`` that puts back one fault, and the
tracker model has ``SWEEPER`` to leave the sweeper idle. Every variant
below fails, and each counterexample becomes a bench case under the run
name given. Cycles are counted from the first model cycle, and a request
"enters" in its T0 cycle.

.. list-table::
   :header-rows: 1
   :widths: 15 17 22 46

   * - Run
     - Variant
     - Error reported
     - Counterexample and bench case
   * - ``r1_same_line``
     - tracker, ``BROKEN`` 1, ``SWEEPER`` false. The entry is written one cycle after its compare
     - at most one tail per line
     - Read A of line L enters in cycle 1, read B of L in cycle 2. B is compared in cycle 3 against a table without A and becomes a head. In cycle 4 both hold the tail bit and A is sent. Bench case: a host write then a host read of L in consecutive cycles, and three requests to L in a row. The read must return the written data and the requests must reach ``sch_req`` in order
   * - ``r1_sweep_line``
     - tracker, ``BROKEN`` 1
     - request takes a layout other than its order against the sweep step
     - The sweep starts in cycle 1, the step for line P enters in cycle 2, a read of line P enters in cycle 3. In cycle 4 the read is compared with the old P, takes the old layout and is not linked behind the step. Bench case: a read and a write of line P entering in the cycle after the step for P. Both must use the new layout and wait for the step
   * - ``r2_slot_read``
     - tracker, ``BROKEN`` 2. A waiting entry is released when its predecessor's slot is empty
     - deadlock
     - Reads A, B, C, D of line L enter in cycles 1 to 4 and take slots 0, 1, 2. A is sent in cycle 3 and retires in cycle 4. In cycle 5 ``sch_req`` does not take B, and D takes slot 0 behind C. B now sees slot 0 full and waits for D, which waits for C and B. Bench case: a full tracker with a chain of requests to one line, a retire, ``sch_req_ready`` low in the next cycle and a new request to that line taking the freed slot
   * - ``r2_retire_link``
     - tracker, ``BROKEN`` 6. An entry that retires in the compare cycle stays in the hit vector
     - waiting entry is linked to an older entry of its line
     - Read A of L enters in cycle 1 and is sent in cycle 3. Read B of L enters in cycle 3. In cycle 4 A retires while B is compared, B links behind A, and A's retire finds no successor, so B is never released. Bench case: a request to L compared in the cycle in which L's only entry retires (host read beat 1 taken), once with the tracker full and once with it nearly empty
   * - ``r3_fold_order``
     - messages, ``BROKEN`` 3. A client update folds into any open merge of the line
     - settled line holds the last update
     - Tag update U1 of L takes merge entry M. Full host write W of L links behind M. Tag update U2 of L folds into M. M merges and writes, then W writes, so L ends with W's tag although U2 is last. Bench case: U1 (tag 1), W (tag 2), U2 (tag 3) to one line, then a read that must return tag 3, and the same with a sweep step in place of W
   * - ``r3_fold_merge``
     - tracker, ``BROKEN`` 7. A drain starts in the cycle in which a fold into its slot is written
     - drain started in the cycle a fold into its slot was written
     - Tag update U1 of L enters in cycle 1 and takes merge M in cycle 2. M is sent in cycle 3 and U2 of L enters. In cycle 4 M's drain starts while U2 folds into M, so U2's value misses the merge. Bench case: a second tag update of L arriving so that its T1 cycle is the merge's D0 cycle. Both ``clt_tag_done`` pulses must come and the line must end with the second value
   * - ``r4_sweep_wrap``
     - messages, ``BROKEN`` 4. P wraps to 0 after the last step
     - settled line is under the layout a lookup gives
     - The sweep starts at 0. The step for line 0 reads, writes and retires. The step for the last line is allocated and P wraps to 0, so line 0, now in the new layout, is looked up under the old one while the window is open. Bench case: a sweep from SWEEP_START near the region's end, with reads and writes at offset 0x10 and at the last offset between the last step and the window closing, then reads of both
   * - ``r4_window_close``
     - messages, ``BROKEN`` 5. The window closes at the table write
     - settled line is under the layout a lookup gives
     - A host write to line 0 looks up the table before the sweep and waits in the register. Both steps run, the table is written and the window closes. The write is then allocated with its old lookup and writes line 0 under the old layout. Bench case: a host write to the swept region held in T1 (tracker full) across the table write, then a read of its line

The checks were also tried once by hand against a model whose scheduler
issues a command twice. It stopped with "read command for an entry that
did not request one".

Findings
--------

Neither model found an error in the rules as the specification states
them. Writing the tracker model cycle by cycle brought out two points that
the rules had to settle:

* A fold decided on the registered phase alone loses its value when the
  merge's drain starts in the same cycle (``r3_fold_merge``). The rule
  that a drain waits while a fold into its slot is being written covers
  this, provided that the drain sees the T1 fold decision of its own cycle.
* The slot-reading release of ``r2_slot_read`` deadlocks only when
  ``sch_req`` leaves the released entry waiting for a cycle, so that its
  predecessor's slot is reused first. A bench case without
  ``sch_req_ready`` drops will not show it.

Decisions
---------

These choices were made while writing the models and belong in the
specification:

* The successor link and the tail-bit move are written into the
  predecessor's entry in T1, and a retire sets the release bit of the entry
  that its successor link names in the same cycle.
* A released entry can be offered to ``sch_req`` in the cycle after its
  predecessor retires, and a head entry in the cycle after its T1.
* Allocation takes the lowest free slot, and a slot freed in cycle t is
  free for allocation from cycle t+1.
* At most one entry retires and at most one drain starts in a cycle in the
  model. If the RTL retires two entries in one cycle, each must set its own
  successor's release bit.
* A drain that would start in the T1 cycle of a fold into its slot waits
  for one cycle.
* The sweeper offers its next step only when no step of its own is in T0
  or T1, and a sweep step reads under the old descriptor whatever the
  P compare gives.
* A lookup made in the cycle of the region table write counts as made
  before it, and the window stays open while T1 holds such a request,
  including one that is waiting for a free slot.
* The descriptor fixed at allocation is used for the read and the write of
  a partial write, merge or host write, even when the window closes between
  them.
* Firmware starts a sweep above offset 0 only when the lines below the
  start already hold the new layout or no data. The tracker cannot check
  this.

What the models leave out
-------------------------

* Uncorrectable reads, the drop of a partial write or merge, poison bursts,
  read retry and the pairing of DFI halves (finding R9), and the marked
  device.
* Descriptor commits and the in-use check (finding R5), a second region
  and a second sweep. Every run sweeps once, from start offset 0.
* The two ``sch_req`` FIFOs with writes first, and the hold on read
  requests while a buffered host read waits. Any choice of released entry
  is allowed instead, which covers every such order for safety but not the
  wait bound of finding R7.
* Host response and ``host_wrsp`` backpressure, the write buffer port (a
  fold that finds the port busy), and the W1 buffer read that follows a
  write command. The message model writes DRAM and retires a write at its
  ``sch_cmd``, which is earlier than the RTL's retire.
* Key-ID and directory fields, which behave as the tag does, and the field
  widths. Versions are counted modulo 3, so a fault that shows only after
  three folds into one merge is not seen.
* Sizes above three slots and two lines, and the reset sequence.
* Liveness is the property that the tracker can always drain, without
  fairness, so it does not prove that a given arbitration drains it. The
  deadlock in ``r2_slot_read`` is found by the deadlock check. With that
  check off, the liveness property finds it as well, but only after 531 s
  and 1,366,622 states on 4 threads, past the time limit, so ``make model``
  relies on the deadlock check for that variant.
