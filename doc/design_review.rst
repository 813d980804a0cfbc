Davenport-MDP design review
===========================

The plan was reviewed before design work by readers who had no part in it
and worked concrete cases through it. Each row gives the failing case, its
severity, the fix made to the plan (or why there is none) and the bench
case or run that covers it. The bench prints each case by name with its verdict.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 29 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The hazard check compared against a table one allocation old. A read of L right after a write to L missed the write and read stale data, two entries could hold the tail bit, and a request to line P in the step's cycle kept the old layout without being ordered behind the step
     - serious
     - Entry, link, tail move and pointer advance are written in the compare cycle. A request that is not allocated is compared again
     - tracker model, ``r1_same_line``
   * - R2
     - A read retiring while a write linked to its slot let a later request reuse the slot, and the write and the later request waited for each other
     - serious
     - Retiring entries drop out of the hit vector. A waiting entry is released by a bit that its predecessor sets on retiring, never by looking at the slot
     - tracker model, ``r2_retire_link``
   * - R3
     - Folding an update into any open merge let it overtake a younger host write (tag ended 2 instead of 3) or a sweep step
     - serious
     - Fold only into the line's tail entry, and only while it is a merge that has not taken its read data
     - message model, ``r3_fold_order``
   * - R4
     - A 24-bit sweep pointer wrapped to 0 after the last line, so a write in that window was encoded with r = 8 and later read back check symbols as fields without error
     - serious
     - 25-bit pointer, a start offset register, and the window closes only after the table write is visible to lookups
     - ``r4_sweep_wrap``
   * - R5
     - The in-use check looked only at the region table, so firmware could rewrite a sweep's other descriptor mid-sweep
     - serious
     - A descriptor is in use while a region, a running sweep or a tracked line refers to it, and a commit to it is refused
     - ``r5_desc_in_use``
   * - R6
     - With a marked device and r = 4, an extra error was absorbed and reported as corrected. With a failed device every read needs the slow decoder, at a sixth of full rate
     - serious
     - Status "corrected without check", an erasure-only path planned at one line per 4 cycles, and a stated degraded rate
     - ``r6_marked_device``
   * - R7
     - Under a full-rate read stream a buffered host read never found a free host cycle and every later request to its line stalled. Later ``r7_late_transfer`` and ``r7_result_table`` showed the first statement of the wait bound false. A read offered on ``sch_req`` in E5 and taken in E7 still returned ahead of the buffered read, and reads held out of a full result table behind a blocked port were corrected only after it opened
     - serious
     - While a buffered host read waits, no new read is requested, so a gap appears. The wait bound is stated, and was restated to count every read offered by E5 of the waiting read, with the one behind it in the spare register, and to add 16 cycles for each waiting corrected read beyond three
     - ``r7_buffered_wait``, ``r7_late_transfer``, ``r7_result_table``
   * - R8
     - The partial-write merge put host bytes into raw data, so the later correction corrupted a host byte and the encoder made it valid
     - serious
     - The corrected line leaves on the drain path, takes the host bytes and fields there, and goes to the write buffer
     - ``r8_partial_merge``
   * - R9
     - A missing second DFI half left a tracked line without a response, and a late half shifted every later pairing
     - serious
     - Halves are paired by a counter, stray halves are dropped and counted, and an incomplete read is retried (see S4, S5)
     - ``r9_dfi_gap``
   * - R10
     - The unit estimates came to about 57,500 cells before sharing, beyond what TRACKED_LINES (about 2,500 either way) can correct
     - serious
     - A per-unit estimate, XOR sharing in synthesis, and a corrected planned size if needed. No padding or cutting
     - first synthesis record
   * - R11
     - The capture log beside a buffer column covered 84 um of its pin face and left only M6 for its nets
     - serious
     - Capture log north-east beside the client queue. Column pin faces kept clear of macros
     - floorplan run, floorplan check
   * - R12
     - The read/merge buffer's third row needed 320 bits for raw redundancy, syndromes and fields
     - minor
     - The row holds raw redundancy and syndromes only. Fields are extracted again on the drain and correction results stay in the correction unit
     - ``r8_partial_merge``
   * - R13
     - Repeated reads of a few lines wait a round trip each
     - minor
     - None. Strict per-line order keeps the tracker simple, and the rate applies to distinct lines, as the interface states
     - sustained workload run
   * - R14
     - The locked cell ceiling is twice the estimate
     - minor
     - None. It is a ceiling, and the project's records hold the count against 50,000
     - first synthesis record
   * - R15
     - The limits list no crossings for the resets
     - minor
     - None. The project's sign-off configuration names each asynchronous input
     - crossing check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 29 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With r = 4 and a marked device, four syndromes always solve four erasures, so a poisoned line read back as corrected data
     - serious
     - Every read compares its raw burst with the poison burst on the unmarked devices. At most 2 differing symbols per codeword means uncorrectable
     - ``c1_poison_marked``
   * - S2
     - Host requests overtook client updates waiting in the client queue, and no client could wait for its update
     - serious
     - Order is tracker allocation order, and each client port pulses a done output in queue order when its update is allocated or folded
     - ``c2_client_order``
   * - S3
     - After a reset of ``mclk`` alone, an old scheduler command for tag 5 wrote a new entry's line to the old address
     - serious
     - The scheduler discards the block's requests while ``mrst_n`` is asserted, and ``mrst_n`` is held until issued reads have returned
     - ``c3_sched_reset``, with a scheduler model that has its own reset
   * - S4
     - A missing DFI half discarded a field update although the line in memory was good
     - serious
     - Every request kind retries an incomplete or uncorrectable read once
     - ``c4_half_merge``
   * - S5
     - One lost first half shifted the pairing of later bursts, and the sweeper poisoned good lines
     - serious
     - Before finalizing such a read the block stops issuing reads, drains, clears the half counter and reissues the read once
     - ``c5_lost_first_half``

Changes after layout
--------------------

These faults were found in simulation after the block had been laid out,
and L7 in the timing of the mended RTL's placement. The fixes of L1, L3,
L4, L9 and L10 change the drain and write buffer schedule of the plan, L5 adds
state that survives ``mrst_n``, L7 adds a response register, and L8
changes when the state of L5 is cleared. Each fix has its bench case.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 29 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Full writes of distinct lines ran at 2.25 cycles a line. Beat 0 of a line was written only at the head of the beat FIFO, so the next line's beat 0 could not share a cycle with beat 1 of the line before, and ``host_wreq_ready`` fell one cycle in nine
     - serious
     - Beat 1 of one line and beat 0 of the next are written in the same cycle, to the two data macros. Beat 0 still never goes ahead of the previous line's beat 1
     - ``full_write_rate``
   * - L2
     - After a ``cfg_rst_n`` that abandoned an access still running in ``mclk``, the next transfer took the abandoned one's acknowledge and result and was never executed, and its payload was loaded while the old access ran
     - serious
     - The ``mclk`` half holds its acknowledge until an abandoned access ends, and the acknowledge synchronizer is left out of ``cfg_rst_n``, so the next transfer starts only once the ``mclk`` half is idle
     - ``bridge_abandon``
   * - L3
     - The drain picked partial writes, merges and sweep steps lowest slot first, in D0 and in the correction feed. During a sweep of 6,000 lines a step in slot 31 waited 36,876 cycles from its read request to its write, and a host read behind it 34,485 cycles
     - serious
     - Both picks go round robin over the slots. The worst step took 211 cycles and the worst host read 111 cycles at 32 tracked lines (315 and 173 at 64)
     - ``drain_fairness``
   * - L4
     - A line other than a host read ran D0 to D3 alone, its D0 was refused in most cycles of a read-modify-write stream, and each new merge stopped allocation until its value was written. Partial writes, merges and sweep steps ran at 4.42, 6.04 and 6.07 cycles a line against the stated 4
     - serious
     - Write registers for D3, so that a line starts while the one before it is in D2 or D3. A new merge's value is written with its line info. D0 goes ahead of the line info write and waits only for its own slot's entry. D3 goes ahead of the info write and of single beats while a line behind it needs the write registers, and ahead of a pair of beats once the next D0 waits for it. A beat 0 whose beat 1 has not arrived waits for D3. A partial write may start D0 while the partial write ahead of it is in D1, when D2 and the write registers are empty. Merges and sweep steps now run at 3.99 cycles a line at 32 tracked lines. At 64, merges run at 3.79 and sweep steps at 4.21 (4.41 in the workload's stream). Partial writes run at 4.03 cycles a line at 32 and 3.86 at 64 (4.031 and 3.780 in the workload's stream), so at 32 they still miss the stated 4
     - ``drain_rate``
   * - L5
     - An ``mrst_n`` in mid-sweep cleared the sweep registers and ended the steps in flight, which are written out of pointer order, so nothing told which lines of the region had been rewritten, and the register map's restore left 47 to 54 of 240 lines poisoned or in the old layout
     - serious
     - The sweeper keeps a record through ``mrst_n`` (an offset L below which every step has been written, a mask of written steps in the 64 lines from L, region, both descriptors), cleared only by both resets held together for 46 cycles or more. SWEEP_CMD bit 1 resumes from the record and skips written lines. The pointer waits when it is 64 lines ahead of L
     - ``sweep_reset``
   * - L6
     - SWEEP_STATUS showed done once the last step was allocated, before any step was written, so bit 2 could still change after done, and busy and done both read 0 for one cycle at the close
     - minor
     - A sweep ends when its window has closed and every step's burst has been sent. busy falls and done rises at the same edge
     - ``sweep_done_retired``, ``sweep_status_close``
   * - L7
     - At placement, 397 of 603 failing setup paths started at ``host_rrsp_ready``, which decided in its own cycle the bypass load, the drain's E4 push and host read take, and through them the pending vectors, the FIFO counts and the hold registers' clock gate (-114.6 ps). The input arrives 470 ps after the clock by its budget
     - serious
     - A spare response register behind the port's registers takes a line while the port still offers another, so the port's free signal comes from a flop and ``host_rrsp_ready`` steers only the response registers. The no-error latency stays 5 cycles
     - every bench run, and an assertion that no line loads into a full spare
   * - L8
     - The sweep record was cleared in any cycle in which both synchronized resets were low. A ``cfg_rst_n`` of its minimum length 10 cycles into an ``mrst_n`` in mid-sweep cleared it, and the restore then took re-encoded lines for untouched ones: in the bench's case 96 of 240 lines were lost
     - serious
     - The record is cleared once both synchronized resets, compared in one register, have been low at 45 edges in a row. An overlap shorter than 43 cycles keeps it, and one of 46 cycles or more, as at power-up, clears it
     - ``sweep_reset``
   * - L9
     - Partial writes still ran at 4.03 cycles a line at 32 tracked lines (4.031 in the workload's stream). After the first 31 lines, D3 passed the beat pairs whenever the next D0 waited, so the drain wrote lines faster than new ones came in. Each write took a DRAM command slot and a W1 cycle, fewer reads were requested, and the tracker fell from 31 lines to 19 and rose again. In drain_rate's window the command stream left 4 slots unused and the write buffer was idle in 6 cycles
     - serious
     - A pair of beats goes ahead of a blocked D3 until the next D0 has waited two cycles for it. The tracker stays at 29 to 30 lines and the command stream has no gap until the reads end. Partial writes run at 3.97 cycles a line at 32 (3.953 in the workload's stream) and 3.77 at 64 (3.701)
     - ``drain_rate``
   * - L10
     - Sweep steps ran at 4.26 cycles a line at 64 tracked lines in drain_rate (4.409 in the workload's stream). The tracker reserved the lowest free slot and the drain went round robin from the slot taken last, so a step could wait a whole turn of the slots behind later steps. In the workload's stream the first 63 steps became ready together, the drain began at slot 7 and the step at L in slot 42 was written after 35 others. With 64 tracked lines every slot then held a step, P stood 64 lines ahead of L, and the sweeper allocated nothing for about 100 cycles
     - serious
     - The tracker reserves free slots round robin from the slot after the one reserved last, and while no line is tracked the drain's round robin waits at the slot before the next reservation. At 64 sweep steps run at 3.86 cycles a line (3.772 in the workload's stream), and at 32 at 3.99 (3.984)
     - ``drain_rate`` and the workload's ``rmw`` streams at 64 tracked lines (``make rate-64``)
