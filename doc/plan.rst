Davenport-MDP specification
===========================

Davenport-MDP is the ECC and metadata data path of one DDR5 sub-channel,
placed between the memory controller's scheduler and the DFI PHY of one
40-bit sub-channel. It is built in ASAP7 at ``mclk`` 1.067 GHz (0.937 ns),
as one flat level ``mdp`` of about 50,000 cells and nine SRAM macros. The
chip carries 24 copies, two per channel.

A 64-byte line travels as one BL16 burst of 80 bytes. The 16 redundancy
bytes are shared between Reed-Solomon checks and three metadata fields
(memory tag, encryption key-ID, directory state), as a per-region layout
descriptor decides. Each burst holds two interleaved codewords of 40 8-bit
symbols with 8, 6 or 4 checks. The bit, symbol and byte mapping, the code,
the port behaviour and every timing seen at the ports are stated in
"Davenport-MDP interface". The registers are in "Davenport-MDP register
map". This document gives the structure behind them.

Line, burst and code
--------------------

At the 1:4 DFI ratio one ``mclk`` cycle carries 8 beats of 40 bits, so a
burst takes two cycles and a line arrives at most every two cycles. Ten x4
devices share the burst, devices 0 to 7 for the data and 8 and 9 for the
redundancy. A symbol is one device's nibbles on two neighbouring beats, and
the symbols of a device alternate between the two codewords. Each device
therefore holds exactly 4 symbols of each codeword, and a failed device is
4 erasures in each.

The code is a shortened Reed-Solomon code with generator roots alpha^0 to
alpha^(r-1), so the same syndrome engine serves every r by testing only the
first r syndromes. The checks take the top positions of each codeword,
device 9 first, and the redundancy symbols that are not checks carry the
metadata word: none at r = 8, 32 bits at r = 6 and 64 bits at r = 4. Note
that a codeword with 8 checks also has zero syndromes under r = 6 or 4, so
a line written with more checks and read with fewer is not detected, and
its check symbols are read as fields.
The sweep rules below exist to keep that from happening. The exact mapping
of bits, symbols, bytes and fields is in the interface, section "Lines,
bursts and symbols".

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module
     - Job
   * - codec
     - ``mdp_codec``
     - Syndromes of every read burst (640 bits, 2 x 8 syndromes) and encoding of every write burst, for each r
   * - correction
     - ``mdp_correct``
     - Iterative errors-and-erasures decoder working from the syndromes, with a short erasure-only path. Off the no-error path
   * - field crossbar
     - ``mdp_fields``
     - Extracts and packs the three fields under the eight descriptors
   * - arbiter
     - ``mdp_arbiter``
     - Three client ports, the client queue and the done pulses
   * - sweeper
     - ``mdp_sweeper``
     - Sweep pointer, sweep steps and the region table write at the end
   * - capture
     - ``mdp_capture``
     - Capture log, freeze and read-out
   * - request tracker
     - ``mdp_tracker``
     - Tracked-line table, one-cycle hazard check, slots, links and scheduler requests

Around them sit the host and scheduler interfaces, the read and write
pipelines, the drain (``mdp_drain``), the buffer port control, the
register file and its ``cfg_clk`` bridge, and the wrappers for the SRAMs
(``mdp_sram_*``), clock gates (``mdp_clock_gate``), synchronizers
(``mdp_sync``) and reset synchronizers (``mdp_reset_sync``). Every module is in its own file under
``rtl/`` with the module's name. The top is ``mdp``.

Tracked line i owns slot i of the write buffer and of the read/merge
buffer, and i is the tag that it uses on ``sch_req``. Writes into a buffer
at a fixed time therefore always find their row free.

Read pipeline
-------------

E0 is the cycle in which ``dfi_rddata_valid`` is high with beats 0 to 7.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Cycle
     - Work
   * - E0
     - First half on the pins. The half counter pops the read-order FIFO (slot, kind, descriptor, attempt). First half captured in the DFI input register
   * - E1
     - Partial syndromes and poison symbol compare of the first half. Devices 0 to 8 of the first half copied into the hold register. A host read fetches its ID and address from the write buffer metadata row (in E2 when W1 has the port). Second half captured
   * - E2
     - Partial syndromes of the second half, summed with the first and registered. Both data rows of the read/merge buffer written from the hold register and the input register. Poison compare of the second half, and the first half's differences counted per codeword. Device 8 of the second half kept
   * - E3
     - Zero test of S_0 to S_(r-1) per codeword. Third row of the slot written (descriptor, r code, device 8 as read, syndromes). Field extraction from symbols (8, 0..7). The second half's poison differences counted. A complete host read reads both data rows back
   * - E4
     - Poison verdict from the two counts, status and route. On the bypass the host response register loads both beats from the data rows' read data, and the capture register takes the entry. Otherwise the line passes to the drain, or to the retry when a first attempt is incomplete or matches the poison burst
   * - E5
     - Beat 0 on ``host_rrsp``
   * - E6
     - Beat 1 on ``host_rrsp``

No register holds the whole burst. The first half waits in the hold
register (288 bits) for one cycle, both data rows are written in E2, and a
host read takes its response data from the read-back in E3. Only device 8
is kept past E2, because it carries the metadata word. Device 9 holds
checks only and is not stored.

The no-error latency is 5 cycles against the limit of 7. The two spare
cycles are held for the syndrome trees and the crossbar and are used only
when a timing report shows the need. A line takes the bypass only when it
is a host read, its syndromes are zero, its burst is complete and does not
match the poison burst, and the spare response register is empty. The
line is offered in E5 when the host port is free, and otherwise waits in
the spare. The spare takes the line while the port still offers another, so that the
load decision reads only registers and ``host_rrsp_ready`` steers the
response registers alone. Every other line stays in its slot of the
read/merge buffer and leaves through the drain.

Drain
-----

Host reads leave the buffer in E4 order from a FIFO of slots and go ahead
of every other line. Partial writes, field merges and sweep steps leave
round robin over the slots, from the slot after the one taken last, once
their correction result is in the table or they need none. A ready line
therefore waits for at most TRACKED_LINES - 1 others, and a stream of lines
in low slots cannot hold back a line in a high one.

The tracker also reserves free slots round robin, from the slot after the
one reserved last, and while no line is tracked the drain's round robin
waits at the slot before the next reservation. The lines of a stream
therefore leave about in the order in which they were allocated, even when
a burst of them becomes ready at once. This matters for sweep steps at 64
tracked lines, where P may run only 64 lines ahead of L: a step at L that
the drain left for a whole turn of the slots would stop the sweeper once
every slot had held a step.

D0 never starts while E2 or E3 uses the read/merge buffer or while W1 or a
host read's line info read holds the write buffer. It goes ahead of the
line info write, the host beats and D3. It normally starts at most every
other cycle. A partial write may also start in the cycle after another
partial write, when D2 and the write registers are empty. The line in D1
then passes D2 in one cycle into the write registers, so the follower's D1
finds the hold registers free. In a partial write stream this lets D0 take
the cycles that E2 and E3 leave free, and the beats and D3 fill the E2 and
E3 cycles. Merges and sweep steps keep the gap, because their line info
writes need the cycle between starts.
A line other than a host read waits only while its own line info is still
queued, and a host read waits until the info queue is empty, because a host
read ahead of the info writes holds back allocation of the read stream.
A line may start while the line before it is still in
D2 or D3. The hold registers take a line at the end of D1, and a line in
D2 other than a host read hands them on to a second set, the write
registers, when these are empty. D0 of a line other than a host read
therefore starts only when the hold registers are empty or their line
leaves in this cycle, so its D1 never waits. D3 waits in the write
registers until the write buffer is free. The write registers hold the
line (512 bits), the metadata word as read (64), the new field values (64),
the line info (48), the failed bit and the slot, 695 flops behind one clock
gate.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Cycle
     - Work
   * - D0
     - Read/merge buffer read of the slot (three macros) and write buffer metadata row read. A line other than a host read also reads the write buffer data rows
   * - D1
     - Correction from the result table applied and the result entry freed. Status, capture entry and counter events. An uncorrectable first attempt goes to the retry instead. A partial write takes the host bytes under its stored mask
   * - D2
     - Fields extracted under the read descriptor. A host read waits here for the port and loads its response register. A partial write takes the host fields, a field merge its new values, and a sweep step keeps the old values, and the line moves to the write registers once they are empty. A failed partial write or merge is dropped
   * - D3
     - Host read: beat 0 on ``host_rrsp``, beat 1 in D4. Otherwise the fields are packed (under the new descriptor for a sweep step), the line is written to the write buffer slot (three macros) and the slot becomes ready for its DRAM write. The line waits here for a write buffer cycle in the order that section "Memories and port schedules" gives

The bypass has priority on the host port, so a host read held in D2 stays
there while a bypass line loads. A second host read may start D0 while the
first waits in D2. If the first is still waiting when the second reaches
D1, the second is dropped there and starts again later. While a buffered
host read waits, the tracker holds back every new read request, so the
issued reads run out and leave a gap. The bound that follows is stated in
the interface, section "Buffered reads".

Correction feed and result table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drain sends a line to the correction unit by reading the slot's third
row and presenting its syndromes and r code in the next cycle. A row that
the unit does not take is read again. The rules are:

* At most RESULT_ENTRIES (4) lines are in the unit or hold a result, so
  every result finds a free table entry and the unit never waits.
* Host reads that need correction are fed in E4 order from a FIFO. A host
  read that finds that FIFO empty is fed in its own E4 cycle. No E3 write
  can fall there, because the next read's E3 is in this one's E5.
* Other lines are fed round robin over the slots, picked a cycle ahead,
  and only while no host read waits for the feed. At most one of them is in the
  unit or the table at a time, because their results wait at D0 behind
  every ready host read.
* The feed takes the third row only in cycles without an E3 write or a D0
  start. A read stream leaves it free in every E2 cycle.

Results can come back out of order and wait in the table, tagged by slot,
until the line's D1. A host read can enter D0 in the cycle its result
enters the table. The other lines are picked for D0 a cycle ahead from
results already in the table, leaving out the line in D1 and the line that
starts in this cycle.

Degraded rate
~~~~~~~~~~~~~

With a marked failed device every read needs the correction unit, and the
block reaches about 7 cycles a line. The 4 cycles a line first planned
came from the rate of the erasure-only path alone and is not a
requirement. The unit is not the limit. The reads come in batches, and
within a batch the DFI stream and the drain cannot overlap:

* The first buffered host read of a batch raises the read stop at its E5,
  so a batch holds the reads requested in the R + 5 cycles before, where R
  is the time from a request's transfer to its E0. Reads of allocated
  entries leave one a cycle, so a batch holds about R + 5 reads.
* The batch arrives at one line per two cycles. Its E2 and E3 use the
  read/merge buffer in every cycle, so D0 cannot start until the stream
  has passed. The unit meanwhile corrects as many lines as the result table
  holds (4) and then waits.
* Once the stream has passed, the four results in the table leave at one
  line per two cycles and the rest at the pace of the erasure-only path.
  A line is fed to the unit only when a host read frees its table entry,
  so the pace is about 4.3 cycles a line rather than the unit's 4.00.
* The read stop falls when the last read of the batch loads its
  response. The next batch's requests leave two cycles later, and its
  data arrives a round trip after that.

A line therefore costs its 2 cycles on DFI, about 4.3 cycles in the drain
and a share of the round trip, which is about one cycle because the batch
is as long as the round trip in requests. For a batch of B lines the
period is about R + 2B + 13 + 4.3(B - 4) cycles, which gives 7.0 cycles a
line at the bench's R of 22 and tends to 7.3 as R grows.

The bench's marked run measures 7.24 cycles a line at r = 8, 6 and 4
(bench, marked run, run 021). Traced with the bench's ``+trace`` option at
seed 1 on run 021's bench build, each stream of 80 reads ran in batches of 14, 27, 27 and 12 reads, and the
two full batches took 187 and 190 cycles from first request to first
request (6.93 and 7.04 cycles a line), the same at every r. The first
batch is short because its reads are allocated as the host offers them,
one every other cycle. The bench's figure leaves out the first and last
tenth of the responses and still spans part of the short first and last
batches.

Write pipeline
--------------

W0 is the cycle in which ``sch_cmd_valid`` is high for a write.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Cycle
     - Work
   * - W0
     - Command registered when its tag has a write request awaiting a command
   * - W1
     - Descriptor and kind looked up by slot. Write buffer read of the slot: two data rows and the metadata row
   * - W2
     - Field pack of a full host write under the entry's descriptor, byte to symbol reordering, check symbols zero. Message registered. The entry retires, and a host write's response is registered
   * - W3
     - ``host_wrsp`` offered for a host write. Encoder message syndromes, registered
   * - W4
     - Check symbols from the r x r map of the message syndromes, burst assembled, first half registered
   * - W5
     - ``dfi_wrdata_en`` high with beats 0 to 7. Second half registered
   * - W6
     - ``dfi_wrdata_en`` high with beats 8 to 15

WRITE_LEAD is 5. A sweep step that writes poison skips the encoder, and
the constant poison burst of the new r is selected at W4. The host write
response has two registers. When both are full in W2, the slot stays
allocated, its ID is read back from the metadata row once they have
drained, and it retires then.

Request tracking and ordering
-----------------------------

Allocation
~~~~~~~~~~

Every line request takes an entry: host reads, host writes, field merges
and sweep steps. Allocation has two stages.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - T0
     - Round robin between the four sources (host read, host write beat 0, client queue head, sweeper). The region table is read for the winner's region. The request is registered
   * - T1
     - The registered request is compared with every tracked line and with the sweep window. The descriptor is chosen: the new descriptor when the region is being swept and the offset is below P, else the table's. The new entry, its link, the tail-bit move, a fold, and the pointer advance for a sweep step are all written in this cycle

Because T1 writes everything that it decides, the request registered in
the next cycle compares against the updated table. A request that cannot
be allocated in T1 stays in the T1 register and is compared again in the
next cycle against the new state. It waits for a free slot, for room in
the line info queue and for a fold in progress to finish. A request
held across the close of a sweep window looks up its descriptor again, and
nothing is placed in the cycle in which a window opens.
The registered address is copied four times, each copy driving a quarter
of the entries, to cut the fanout of the compare.

Each entry holds its address, kind, descriptor, phase, attempt bit, host
ID, a tail bit, a link to its successor and a waiting bit. An entry that
retires in the compare cycle is left out of the hit vector. A new request
that hits links behind the single hit entry with its tail bit set, takes
the tail bit over and starts waiting. An entry that retires with a
successor stays out of the free list until a release pick takes it, one
such entry per cycle. The pick reads its link, and the successor is
released in the next cycle. An entry asks the scheduler only when it has
been released or it had no predecessor. It never reads the predecessor's
slot, which may already hold a new entry.

An entry retires when nothing of it remains in the buffers:

* host read: its response register has loaded (E4 on the bypass, D2
  otherwise);
* host write, full or partial: its line has been read for the DRAM write
  and its response registered (W2), or its ID has been read back when
  both response registers were full. A partial write dropped after an
  uncorrectable read retires when its error response is registered;
* field merge and sweep step: W2 of its write, or D2 for a merge dropped
  after an uncorrectable read;
* an update dropped for an absent field takes no entry.

Folding
~~~~~~~

A client update to line L is folded into L's tail entry when that entry is
a merge whose drain has not started. The update's value is then
written into half 0 of the merge's slot and the later value of one field
replaces the earlier one. In every other case the update takes a new entry
behind the tail. Folding into any other entry would let it overtake a
younger host write or a sweep step.

A new merge's first value travels with its line info and is written into
half 0 in the same cycle as the metadata row, so it needs no cycle of its
own and holds back no allocation. A fold reads and writes the row only
once the line info queue is empty, so that it finds the merge's first value
there. Allocation waits while a fold is in progress, and so does the drain
of every line other than a host read.

Sweep pointer and window
~~~~~~~~~~~~~~~~~~~~~~~~

The sweep pointer P has 25 bits, so that 0x1000000 means the whole region
is done and P never wraps. It starts at the start offset from SWEEP_START.
P advances in the T1 cycle that allocates the sweep step for line P, so
every request allocated before it is ordered ahead of the step and keeps
the old layout, and every later one sees the new layout and links behind
the step. When P reaches 0x1000000 the sweeper writes the new descriptor
into the region table. The window stays open for the two cycles after
that write, because the tracker compares a cycle after its lookup, and a
request held longer looks up its descriptor again. The old and new
descriptors stay in use until the last step retires.

The sweep ends, and SWEEP_STATUS shows done, once the window has closed
and the retired watermark L has reached 0x1000000. Every step below L has
had its burst sent in full. The sweeper keeps the
offset modulo 64 of each slot that holds a step, carries it from W2 with
the write to W6, and sets that line's flag in a 64-bit mask there. L moves
up one line a cycle over set flags and clears them. P stalls while it is
64 lines ahead of L. The region, the old and new descriptor, L, the mask
and the poison flag form the sweep record. It is cleared once the
synchronized ``mrst_n`` and ``cfg_rst_n`` (the latter synchronized into
``mclk`` by ``u_record_reset``) have both been low at 45 edges in a row,
which an overlap of the raw resets of 46 cycles or more, as at power-up,
always gives and one shorter than 43 never does. A resume starts P at L and
moves P past flagged lines without a step.

A descriptor is in use while a region table entry, a running sweep or a
tracked line refers to it. A count of regions per descriptor is kept beside
the table for this check.

Scheduler requests
~~~~~~~~~~~~~~~~~~

An entry that may ask the scheduler sets its read or write pending bit.
The candidates are registered a cycle ahead of the pick, all pending writes
when there is one, else the pending reads, and a round-robin tree picks one
slot into the issue register. Reads are held back while a buffered host
read waits or a retry drain runs, and a read already in the issue register
steps aside meanwhile so that writes go on. The request leaves through the
``sch_req`` register, beside a spare register that catches it in the cycle
``sch_req_ready`` falls.

The top keeps one bit per slot and direction (``read_awaited`` and
``write_awaited`` in ``mdp``), set when a request is transferred and
cleared by its command. A ``sch_cmd`` whose bit is clear is ignored, so
that a stray command cannot start a DFI transfer or retire a slot. Read
commands push their slot into the read-order FIFO (32 entries), which the
half counter pops at E0.

Read retry
~~~~~~~~~~

A first attempt that ends incomplete or uncorrectable sets its slot's
retry bit instead of finishing. The tracker then holds back read requests
and waits for the drain condition stated in the interface, section "Read
retry". It then clears the half counter, marks every read-order FIFO entry
still without data as incomplete, empties the FIFO, and queues every slot
with its retry bit set for a second read. The attempt bit makes the second
result final for every request kind.

Ordering models
~~~~~~~~~~~~~~~

The ordering rules above are model-checked in Murphi before the tracker
RTL is written (``make model``, outside CI): one model of the messages and
one of the tracker pipeline, cycle by cycle, at the smallest size at which
requests collide. "Davenport-MDP ordering models" describes them, what each
leaves out and what their writer had to decide. Each model also builds in
broken variants, one per fault found in the plan, and each must be caught.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Variant
     - Model
     - Fault put back
   * - ``r1_same_line``
     - tracker
     - Entry written a cycle after its compare
   * - ``r1_sweep_line``
     - tracker
     - The same, with a request to the sweep line in the step's cycle
   * - ``r2_slot_read``
     - tracker
     - Release by reading the predecessor's slot
   * - ``r2_retire_link``
     - tracker
     - Retiring entry kept in the hit vector
   * - ``r3_fold_order``
     - messages
     - Fold into any open merge
   * - ``r3_fold_merge``
     - tracker
     - Fold in the cycle the merge takes its read data
   * - ``r4_sweep_wrap``
     - messages
     - Pointer that wraps at the end of the region
   * - ``r4_window_close``
     - messages
     - Window closed at the table write

Every counterexample becomes a bench case of the same name on the RTL. The
findings of the model runs are added to this section when they have run.

Correction unit
---------------

``mdp_correct`` takes a line's slot, syndromes and r code from the drain's
feed, with the mark, and decodes both codewords in parallel in three
stages.

* Stage A is the erasure-only short path of a marked line. It forms the
  Forney syndromes T_4 to T_(r-1) and then the four erasure values, two
  lanes a cycle over four cycles, from constants of the marked device. The
  constants are loaded into a register by the first short-path line after
  the mark names a new device, which costs that line one cycle. A line
  that waits for stage B also waits here.
* Stage B is Berlekamp-Massey with one iteration a cycle, r in all. The
  first four iterations of a marked line are forced with the erasure
  locations. A line that may need the full decode starts here straight
  from the request when stage B is free. A marked line at r = 8 or 6 runs
  stage B beside the short path, and the decode is cancelled when the
  short path leaves all remaining Forney syndromes zero.
* Stage C is a Chien search of ten positions a cycle, with Forney values.
  Group g holds positions g, g+4 up to g+36, so the four positions of a
  device fall into four groups. Group 0 is searched in the cycle the line
  leaves stage B. The two Forney stages take one root a cycle, so a group
  with several roots holds the search one cycle for each extra root.

With a mark and r = 4 only the short path runs, and a solved line has
status 2. A codeword is uncorrectable when twice its locator degree
exceeds r plus the erasures, or when the search does not find as many
roots as that degree. The search covers positions 0 to 39 only, so a
root at 40 to 254 is never found. The r code 3 is uncorrectable.

For a line that needs the full decode, the result follows the request by
r + 4 + g + x cycles, where g is the last group holding a root (0 to 3)
and x the number of roots beyond the first in each group up to g, taking
the worse codeword. The worst case is four errors of one codeword in
group 3 at r = 8. The codec unit testbench (``make codec-unit``, seed 1)
checks the rule on every full decode that it times, and gives the
longest latencies seen.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Decode
     - One root a group
     - Worst case by the rule
     - Longest seen
   * - Full, r = 8
     - 15 cycles
     - 18 cycles
     - 17 cycles
   * - Full, r = 6
     - 13 cycles
     - 15 cycles
     - 15 cycles
   * - Full, r = 4
     - 11 cycles
     - 12 cycles
     - 12 cycles
   * - Erasure only
     - 5 cycles
     - 6 cycles
     - 6 cycles

The erasure-only line takes 6 cycles when it reloads the device
constants.

In a stream the full decode takes 8.99 cycles a line (errors only at r =
8, 8.97 with a mark and two errors) and the erasure-only path 4.00, both
within the planned 12 and 4.

Capture
-------

``mdp_capture`` receives one 128-bit entry per final read result, at E4
for a bypass line and at D1 for every buffered line. The entry is held in
a single capture register and written to the log macro in the next cycle.
Only one result can become final in a cycle, so no stage of the data path
waits for the log. A freeze stops the register from taking new entries,
and the entry already held is still written. When the held entry has
status 3 and CAP_CTRL bit 1 is set, no later entry is taken and the log
freezes as that entry is written, so it is the last one. While frozen the
macro is read by the register file. The scheme is that of "Fast
Monitoring of FPGA algorithms using SpyBuffers" (FPGA Developers' Forum
2024), sections "SpyBuffer: in detail" and "SpyBuffer: Memory I/O & Freeze
mode", without its playback mode.

Memories and port schedules
---------------------------

Every macro is single-port. Read data is valid in the cycle after the
access and holds until the next access. A line's two data macros are read
or written in the same cycle, so a line costs one cycle of each port.

.. list-table::
   :header-rows: 1
   :widths: 22 8 30 40

   * - Macro
     - Count
     - Contents
     - Users in priority order
   * - fakeram7_64x256 (write buffer)
     - 3
     - Bytes 0 to 31 (a merge's field values and valid bits until its drain), bytes 32 to 63, metadata row (line info, byte mask, field values or final metadata word, flags)
     - W1 read, line info read (E1 or E2), drain read (D0), then line info write (with a new merge's first value in half 0), host beat writes and drain write (D3) in the order given below, then folds and the response ID read
   * - fakeram7_64x256 (read/merge buffer)
     - 3
     - Bytes 0 to 31, bytes 32 to 63, third row (descriptor, r code, device 8 as read, 128 syndrome bits)
     - E2 write of the data rows, E3 read of the data rows (complete host reads) and write of the third row, drain read (D0), correction feed (third row only)
   * - fakeram7_256x32
     - 1
     - Region table, descriptor per region
     - Initialization sequencer, sweeper write, register access, T0 lookup
   * - fakeram7_128x64
     - 1
     - Client queue payloads (line address, value)
     - Head prefetch read, intake write
   * - fakeram_256x128
     - 1
     - Capture log
     - Entry write while logging, register read while frozen

On the write buffer the W1 read has fixed priority because ``sch_cmd`` has
no ready. W1 reads are at least two cycles apart, so a line info read that
loses in E1 is granted in E2. Line info of a new allocation waits in a
queue of two entries until the port is free, and a line info read finds
its entry there when it has not yet been written. Host beats wait in a
FIFO of three beats. Two beats of different macros can be written in one
cycle, either both beats of one line or beat 1 of one line with beat 0 of
the next, so the port keeps up with a beat per cycle while W1 takes every
other cycle. Beat 0 is never written ahead of beat 1 of the line before it,
because one set of registers holds the line whose beat 1 is due.

D0 waits only for W1 and a line info read. The line info write, the host
beats and D3 share the cycles that are left, in an order set by what waits
behind them:

* Normally the info write goes first, then the beats, then D3. D3 gives way
  to the beats because a partial write whose beats wait holds back its
  allocation and its read request, and a stream of partial writes then
  falls into batches of reads and of writes on the DRAM commands.
* While a line in D1 or D2 needs the write registers, D3 goes ahead of the
  info write and of a single beat, so that the hold registers are free for
  the next D0. A full info queue still goes first, since it stops
  allocation.
* Once the line in D2 has held back the next D0 for two cycles, D3 also
  passes a pair of beats. Until then the pair goes first, so that the drain
  cannot write lines faster than a stream of partial writes brings them in.
  The two cycles bound the drain's wait behind a stream of full writes.
* A beat 0 whose beat 1 is not yet in the FIFO waits while D3 holds a line.
  Written alone it would cost the port a second cycle for beat 1.

A line info write of a line other than a merge uses only the metadata
macro and can share its cycle with a beat 0.

A partial write, field merge or sweep step costs the write buffer four
cycles: W1, its line info or host beats (both beats in one cycle when the
FIFO holds them), D0 and D3. At the interface's rate of one such line
every 4 cycles the port is therefore busy in every cycle, and D0 must also
miss the E2 and E3 cycles of the read/merge buffer, so every idle cycle of
the port is lost rate. The bench's scheduler model issues one command every
2 cycles, so the line's read and write also fill every command slot.

Neither the port nor the command stream has a spare cycle, so the stream
keeps its rate only while lines enter as fast as the drain writes them.
A pair of beats is the only port cycle that brings a new line in, and
every line that the drain writes takes a command slot and a W1 cycle. If
D3 passed the pairs as soon as the next D0 waited, the drain would write
lines faster than they came in, the tracker would run low, and the command
stream would be left without a request. With the pairs ahead, the number
of tracked lines stays at the slot limit and the command stream is full
until the last reads have been sent.

The bench's drain_rate case measures 3.97, 3.99 and 3.99 cycles a line for
partial writes, merges and sweep steps at 32 tracked lines, and the
workload's streams 3.953, 3.984 and 3.984. At 64 partial writes and merges
run at 3.77 and 3.79 (3.701 and 3.732 in the workload's streams), and
sweep steps at 3.86 (3.772).

On the read/merge buffer the E2 and E3 accesses have fixed priority
because DFI data cannot be stopped. A read stream at full rate therefore
leaves only the third row free, in E2 cycles, and only the correction feed
can use it. A fold is a read and a write of the merge's row, since the
wrapper has no bit mask. In the client queue, bit 16 of the row tells a
key value from a tag value, and a directory value, which fills all 32
bits, is marked by one flop per row beside the macro.

Resets
------

``mrst_n`` passes through ``mdp_reset_sync`` and then one distribution
register, so the internal reset takes hold at the 4th edge. Every control
flop (valid bits, states, counters, pointers, registers, descriptors) has
a synchronous reset. Data registers that are
qualified by a valid bit (DFI and host payloads, syndromes, the hold,
message and response registers) have none, because their contents are
never used while the valid bit is low, and an AND gate on each of their
flops would cost about 4,000 cells. The bridge's held request payload and
result are also left without reset, so that a transfer crossing at the
moment of a reset never sees a changed payload. Only data registers sit
behind clock gates, so no gate has to open during reset. After release the
sequencer writes descriptor 0 into the 256 region table entries and sets
``init_done``. ``cfg_rst_n`` passes through its own ``mdp_reset_sync`` and
resets the ``cfg_clk`` half of the bridge and the ``reg_irq`` synchronizer.
The two flops of the acknowledge synchronizer have no reset. They keep
sampling through ``cfg_rst_n``, so the ``cfg_clk`` half sees the state of
the ``mclk`` half in the first cycle after it.

The minimum lengths, 48 ``mclk`` cycles for ``mrst_n`` and 4 ``cfg_clk``
cycles for ``cfg_rst_n``, and the reason for the first are given in the
interface, section "Resets". In short, 7 cycles clear the ``mclk``
pipeline, and the rest lets a bridge acknowledge that crossed just before
the reset settle on the ``cfg_clk`` side.

Clocks and the register bridge
------------------------------

``mclk`` clocks everything except the ``cfg_clk`` half of the register
bridge. The register file, descriptors, mark and capture read-out live in
``mclk``.

The bridge carries a four-phase handshake of its own:

* The ``cfg_clk`` half starts a transfer when ``reg_req`` is high, it is
  idle and the synchronized acknowledge is low. It raises an internal
  request and captures the payload, which stays steady while the request
  is high.
* The ``mclk`` half synchronizes the request with ``mdp_sync``. On a high
  request with its acknowledge low it executes the access once, holds the
  result steady and raises its acknowledge. It lowers the acknowledge when
  the request is low and no access is running. A request that falls while
  an access runs has been abandoned by ``cfg_rst_n``, and the acknowledge
  is then held high until the access ends.
* The ``cfg_clk`` half synchronizes the acknowledge, then latches the
  result into ``reg_rdata`` and ``reg_err`` and raises ``reg_ack``. It
  lowers the internal request in the same edge. When ``reg_req`` falls it
  lowers ``reg_ack``, and the next transfer waits until the synchronized
  acknowledge is low.

After ``cfg_rst_n`` the ``cfg_clk`` half is idle and sees the acknowledge
of an abandoned access, so the next transfer and its payload wait until
that access has ended. The request falls at the first edge of the
internal reset, and the ``mclk`` half raises its acknowledge about
4 ``mclk`` cycles later. That is well inside the 2 ``cfg_clk`` cycles that
the 4-cycle minimum of ``cfg_rst_n`` leaves before the synchronizer must
show it.

The internal request falls with the rise of ``reg_ack`` and not when the
master lowers ``reg_req``. An acknowledge caught just before an ``mclk``
reset is therefore withdrawn within 3 ``cfg_clk`` cycles, however long the
master holds ``reg_req``, and the ``mclk`` half never executes the access a
second time after the reset.

``reg_irq`` is the OR of the enabled IRQ bits, registered in ``mclk`` and
synchronized into ``cfg_clk``. Clock-domain crossings are exactly these: the request, the acknowledge,
``reg_irq`` (each through ``mdp_sync``), the held payload and result (data
qualified by the request and the acknowledge), and the two resets.

Test
----

Full scan with 16 chains. Chains 0 to 14 hold the ``mclk`` flops (13,431
in run 026, 895 or 896 per chain) and chain 15 holds the 84 ``cfg_clk``
flops, so no chain mixes clocks. The chains are stitched by location after
global placement and stitched again by clock leaf once the tree is built,
so that most shift paths stay within one leaf and need no hold cells. Shift runs at 100 MHz on both clock
ports with ``test_mode`` high, which bypasses both reset synchronizers.
Every clock gate is an ICG behind ``mdp_clock_gate`` with ``scan_en`` on its
test enable, so all flops shift. Gates sit on the DFI input registers, the
syndrome and encoder stages, the host output registers, the tracked-line
entries and the capture registers. Timing has two modes, ``func`` and
``shift``, and every port has a 3 ns budget in ``shift``.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Interface
     - In and out
     - Note
   * - DFI
     - 375 ps
     - Input and output registers placed by the south pins on each side of the keep-out
   * - host
     - 470 ps
     - Registers by the north pins
   * - clients
     - 420 ps
     - Registers by the north pins
   * - scheduler
     - 375 ps
     - Registers by the west pins
   * - register port
     - 5 ns
     - ``cfg_clk``
   * - others, functional mode
     - 470 ps
     -
   * - every port, shift
     - 3 ns
     - 100 MHz

Inputs are driven by BUFx4_ASAP7_75t_R and outputs load 10 fF. Setup
uncertainty is 28 ps and hold uncertainty 8 ps, with 5% OCV, setup at SS
0.63 V 100 C and hold at SS and FF. A cycle holds 12 to 14 levels of
2-input logic after the SRAM clock-to-output of 218 ps where a macro
starts the path. Port delays count from the mean clock arrival at the port
registers, so with 0 ps minimum input delay an input register needs hold
delay of about its own lateness against that mean plus the hold
uncertainty. The port registers are therefore held within 46.85 ps (5% of
the period) of the mean, and the clock tree's own targets are derived
under "Clock structure". SLVT cells are held to at most 25% of cells.

Floorplan
---------

Outline
~~~~~~~

The outline is 1.3:1 with the long side on the south (PHY) edge. Its size
follows from 54% utilization, counted as standard-cell area over the core
area less the macros and less the keep-out. The keep-out grows with the
width, so the width is solved rather than read off.

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Quantity
     - Planned value
   * - Standard-cell area A (50,000 cells, 10,500 scan flops, hold buffers)
     - 10,000 um^2
   * - Macros: 6 x 33.25 x 46.8, 8.36 x 42.0, 16.72 x 21.6, 16.72 x 84.0 um
     - M = 11,453 um^2
   * - Core inset from the die edge
     - m = 1.08 um (4 rows)
   * - Keep-out inside the core
     - W/4 x (W/4 - m)
   * - Equation: A / ((W - 2m)(W/1.3 - 2m) - M - W/4 (W/4 - m)) = 0.54
     - W = 208.4 um
   * - Die, core snapped to the site width and to row pairs
     - 208.49 x 160.38 um (1.30:1)
   * - Keep-out, centered on the south edge
     - x 78.14 to 130.36, y 0 to 52.38 um
   * - Area left for cells, and utilization
     - 18,514 um^2, 54.0%

The standard-cell area rests on the cell estimate below (x1 XOR2 0.175
um^2, SDFHx1 0.365 um^2, other cells about 0.1 um^2). Up to RTL freeze the
floorplan script solved the same equation with the synthesized area, which
gave 234.144 x 180.36 um (42,230 um^2) at 53.86%. That outline is now fixed
in the settings, and a later change must fit inside it with the starting
utilization within the floorplan check's tolerance of 54%.

Macros
~~~~~~

Each buffer column is three 33.25 x 46.8 um macros stacked from the core's
south edge, each starting on the next row, 140.8 um in all against 158.2 um
of core height, which leaves 17.5 um above them. All signal pins of a macro lie
on M4 along its west side, which must face the core, so the west column is
mirrored (MY) and the east column is not (R0). The macros block M1 to M4
over their area. A strip of 12 um in front of each column's pin face is
kept free of other macros. It holds the hold buffers of the column's
inputs (about 800 inputs, 2,100 buffers, 150 um^2) and the registers that
feed the macros (about 770 flops, 280 um^2), 430 um^2 in 1,700 um^2 of
strip, with the rest left for the fanout of about 1,560 nets.

.. list-table::
   :header-rows: 1
   :widths: 24 12 30 34

   * - Macro
     - Orientation
     - Place
     - Reason
   * - Write buffer, 3 macros
     - MY
     - West core edge, from the south
     - Beside the W1 read and the encoder
   * - Read/merge buffer, 3 macros
     - R0
     - East core edge, from the south
     - Beside the read pipeline's E2 and E3 accesses
   * - Region table
     - MY
     - North edge, west, just past the west strip
     - Beside the tracker's T0 lookup
   * - Capture log
     - R0
     - North edge, east, just past the east strip
     - Clear of the read/merge buffer's pin face
   * - Client queue
     - R0
     - North edge, 12 um west of the capture log
     - Under the client pins, beside the arbiter

With the planned area the region table's lower left corner is at (46.3,
117.3) um, the client queue's at (116.7, 137.7) and the capture log's at
(145.4, 75.3). The codec sits in the center just north of the keep-out,
where the two halves of the DFI buses meet, with the DFI input and output
registers by their pins. The tracker, the host interfaces and the register
file are north-center, the arbiter north-east beside the queue. The
placement script finds each macro by its master and by its wrapper's
instance name. If the measured area leaves the core lower than the columns,
the macro arrangement changes, not the utilization.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 50 12 24

   * - Edge
     - Ports
     - Count
     - Layer
   * - South
     - DFI, devices 0 to 4 west of the keep-out and 5 to 9 east of it, each device's read and write bits side by side. ``mclk`` by the west corner of the keep-out, ``mrst_n`` by the east corner
     - 644
     - M5
   * - North
     - Host read and write, clients
     - 982
     - M5
   * - West
     - Scheduler, register port, ``cfg_clk``, ``cfg_rst_n``, on the northern half
     - 132
     - M4
   * - East
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, on the middle half
     - 34
     - M4

Each device owns 64 DFI pins (32 read, 32 write), so each side of the
keep-out holds 322 pins in 77 um, one every 0.24 um, every fifth M5 track.
The north edge holds one pin every 0.21 um. The west and east pins stand
beside the macro columns, so their nets leave M4 for M5 and M6 within the
1.08 um core inset.

Power grid
~~~~~~~~~~

Standard cells get their power from M1 and M2 rails, and M8 and M9 carry
the mesh. Via stacks join the mesh to the rails and to the macros' M4
power pins. M3 to M7 carry no straps unless a drop analysis shows a need,
and then only short connections. The keep-out holds no metal on any layer,
the grid included.

The drop is judged at SS with 3 mW for each SRAM, fed at modeled bumps on
M9 (see `Bumps for the drop analysis`_). The budget is 3% of 0.63 V, 18.9
mV per rail. The table gives the estimate made before the layout, at the
50 um pitch first planned.

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Quantity
     - Planned value
   * - Power: 9 SRAMs x 3 mW, logic about 15 mW
     - 42 mW, 67 mA per net
   * - VDD bump points (x = 25, 75, 125, 175; y = 25, 75, 125 um), less the one in the keep-out
     - 11
   * - VSS bump points (x = 50, 100, 150, 200; same y), less the one in the keep-out
     - 11
   * - Current per bump point
     - about 6 mA
   * - M8 (horizontal) and M9 (vertical) straps, as first planned
     - 1.6 um wide, 10.8 um pitch, VDD and VSS offset by half a pitch
   * - Effective mesh sheet resistance (0.4 ohm/sq assumed, as M7)
     - 2.7 ohm/sq
   * - Mesh drop around one bump, R I / 2 pi x ln(25 um / 1.6 um)
     - 7.2 mV
   * - Rail drop between M9 straps, M1 and M2 rails in parallel (28 ohm/um), load 0.7 uA/um
     - 0.3 mV
   * - Left for via stacks, macro pins and uneven load
     - 11.4 mV

The kit gives no resistance for M8 and M9, so the mesh figure assumes the
M7 sheet resistance. The flow's drop analysis replaces these figures. The
grid as built has M8 straps of 0.08 um, one between each pair of rails,
and M9 straps of 1.6 um every 5.4 um for each net, which keeps the via
stacks to the rails short. Each stack has one cut on every via layer, so
that its pads stay small for the router.

The M9 straps over an SRAM meet the mesh only where M8 joins them, and the
power grid generator cuts every M8 strap at the SRAM's edges. Over
``u_capture_log``'s SRAM no VDD bump lands, so in runs 018 and 021 its
current ran 84 um along three straps from the macro's south edge, and
sign-off read 85.6 mV there (13.59%). The generator also holds the 1.6 um
M9 straps 1 um clear of the keep-out, so the rails just above it got no
stacks and were fed along 58 um of rail. The grid as built has three
changes against those runs:

- M8 straps are carried across each SRAM wherever they clear the stack
  pads by 75 nm (493 carried across, 1,091 left cut).
- An M9 strap that overlaps an SRAM by less than 0.2 um gets no stacks.
  Such a stack's M8 pad, stretched to the minimum area, stood 19 nm from
  the cut mesh strap at ``u_region_table``'s west edge, which gave the 3
  M8.S.5 markers of runs 018 and 021.
- A few M9 feed straps end 0.2 um above the keep-out, so that no rail in
  the rows just above it runs more than 22 um between stacks (three VDD
  and two VSS straps, seven stacks). The keep-out's own M9 obstruction is
  replaced by a notched one while the grid is built and put back after.
  Letting every strap down over the keep-out (34 stacks) overflowed the
  global repair's incremental route in run 021's trial.

With this grid rebuilt on run 021's final database, sign-off's ir check
read 1.85% on VDD and 2.02% on VSS (run 024). That database's routes were
made before the new stacks, so the figure waits for a full pass.


Bumps for the drop analysis
'''''''''''''''''''''''''''

The drop is judged with modeled bumps on a 40 um array for each net. VDD
bumps are centred on the die and VSS bumps sit half a pitch away in both
directions, so the two nets alternate every 28 um along the diagonal. A
bump is a 16 um pad, fed wherever the M9 straps of its net cross it (three
straps, three points along each). Pads that would overlap the monitor
keep-out are left out, which gives 23 VDD and 22 VSS bumps on the 234 x
180 um die.

We chose 40 um because the SRAMs dominate the drop. Each
draws 3 mW through the few M4 stripes of its own grid, and a narrow macro
far from the nearest bump of a net sees most of the drop of that net, so
the drop does not fall steadily with the pitch. With
the placed layout and the vectorless power of about 50 mW, the flow's own
analysis gave these worst drops at SS:

.. list-table::
   :header-rows: 1

   * - Pitch
     - VDD
     - VSS
   * - 50 um
     - 2.8%
     - 10.8% (at the SRAMs of the south corners)
   * - 40 um
     - 2.5%
     - 1.6%
   * - 30 um
     - 1.3%
     - 3.9% (at the region table)

The budget is 3% of 0.63 V. Because the margin at 40 um is small, the
sign-off figure at the workload's power decides, and the SRAM supply
connection should be widened before the pitch is tightened further. The
sources are generated from the database by scripts/bump_sources.tcl.

Clock structure
~~~~~~~~~~~~~~~

``mclk`` enters on the south edge by the west corner of the keep-out. A
trunk of SLVT BUFx12f buffers, one every 25 um, runs north along the keep-out's
west side to the center of the core, where the register tree and the clock
gate tree hang. The tree builder makes both as H-trees of BUFx12f and
BUFx16f buffers with BUFx8 leaves, and chooses its own leaf clusters. Held
to 20 sinks and 20 um, the clusters gave a wider skew and no narrower
leaves (run 023, trial A).
Clock gates stand by the register groups they gate, and a gate whose
registers lie low on both sides of the keep-out gets a twin for the far
side. The SRAM clock pins hang on the register tree, each behind a buffer
of its own beside the macro, not on a separate macro tree. The port
registers hang on the same trees as the rest and are held to the mean
arrival (see the targets below) rather than on short branches.
``cfg_clk`` enters on the west edge and drives a small tree for the
``cfg_clk`` half of the bridge, placed by the register pins.

Three steps follow the tree builder:

* A leaf net that still spans more than 25 um (half-perimeter, driver
  included) has its registers split into groups of at most 15 um, each
  behind a BUFx8 of its own.
* A clock gate whose registers arrive early against the ungated registers
  at SS gets one BUFx12f ahead of its clock pin for each 18 ps of the gap,
  at most four.
* A port register more than 20 ps early at SS moves behind a BUFx4f on
  its own leaf net, and one more than 20 ps late moves to the leaf of its
  own gate (or of the ungated tree) within 30 um that arrives nearest the
  mean, where that leaf stays within 25 um.

Two buffers stand ahead of the clock gate tree's root. On the global routes
the clock balance lengthens that chain until the registers of both roots
arrive within 5 ps of each other at SS and FF. Every clock buffer is held
from the repairs of the clock tree and global route stages (dont touch),
because the setup repair's threshold swaps on the gate tree's root and on
balance buffers undo the balance. The clock gates stay free, since the
repair must be able to buffer their enables.

The clock report (``make clock-report CLOCK_STAGE=...``) measures every
figure below on the stage's parasitics and fails when one is missed. On
routes, extracted or global, it holds the tree to the limits; on the
placement estimate it holds the tree to the limits less the change that
routing brought in run 021 (between its clock tree database and its
global routes and final database).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Figure (mclk unless named)
     - Placement estimate
     - Routes
     - Source
   * - Clock-pin slew at TT, every register and SRAM
     - 40 ps
     - 60 ps
     - sign-off limit for ASAP7
   * - Leaf net span, half-perimeter
     - 25 um
     - not held
     - run 021's routed leaves
   * - Port register from the mean arrival, SS, TT and FF
     - 22 ps
     - 46.85 ps
     - sign-off: 5% of the period, at least 30 ps
   * - Skew at SS
     - 74 ps
     - 93.7 ps
     - twice the port limit
   * - Skew at FF
     - 64 ps
     - 93.7 ps
     - twice the port limit
   * - Insertion of the latest register at SS
     - 530 ps
     - 580 ps
     - OCV charge within 5% of the period

The targets are derived as follows.

* Slew. Sign-off allows 60 ps at TT on every clock pin. In run 021 the
  placement estimate read at most 63 ps where the routes gave 178.65 ps,
  and all 98 pins over the limit sat on leaf nets wider than 30 um. Routed
  leaves under 25 um reached at most 43 ps. The estimate alone cannot show
  a bad leaf, so the span is held as well.
* Port registers. Sign-off takes each port register's arrival as the middle
  of its early and late arrival and holds it within 46.85 ps of the mean
  arrival that the port budgets count from. Between run 021's tree and its
  routes the port registers moved by -23 to +46 ps against the mean, with
  a standard deviation of 12.7 ps. Two deviations (25 ps) are kept back on
  the estimate.
* Skew. A register tree whose spread is within twice the port limit, 93.7
  ps, holds every register, ports included, within the limit of the mean
  when the mean lies near the middle of the spread. Routing widened run 021's skew by 19.4 ps at SS (103.9 to 123.3 ps)
  and by 30.0 ps at FF (74.8 to 104.8 ps), which sets the estimate's
  targets.
* Insertion. The derates of 5% early and late charge 10% of the insertion
  that a launch and a capture register do not share, on setup at SS and on
  hold at FF. Registers across the die share only the trunk, which takes
  about 115 ps at SS on the routes. We allow that charge 5% of the period
  (46.85 ps), so the latest register may sit 468 ps below the trunk, and
  580 ps in all. Routing added 50 ps to run 021's latest register.
* Uncertainty. The limits' clock uncertainty (setup 28 ps, hold 8 ps) is in
  the constraints and is not part of the tree's budget. Note that each hold
  check between registers on separate branches at FF pays the 8 ps and the
  OCV charge on top of the skew, which the hold repair then has to meet.

Sizing and cell estimate
------------------------

TRACKED_LINES was planned at 48 and is allowed from 32 to 64. It is set
after the first synthesis to bring the cell count nearest 50,000. At one
line per two cycles, 32 entries give each line a lifetime of 64 cycles
from allocation to retirement. That covers the scheduler queue, the
read latency of the bench's scheduler model, the decode and the response,
and the bench's workload run holds the full rate of 2.0 cycles a line at 32
for reads and for full writes. A partial write, field merge or sweep step
holds its slot through its read and its write, so at one line every 4
cycles it has 128 cycles. Partial writes, merges and sweep steps reach 3.95 to
3.98 cycles a line at 32 in the bench's workload run, and 3.70 to 3.77 at 64.

The table gives the estimate made before the RTL. One tracked line was
estimated at about 150 cells, so the range moves the count by about 2,500
either way.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part
     - Before sharing
     - Planned
   * - Read syndromes
     - 17,600
     - 12,500
   * - Encoder message syndromes
     - 14,900
     - 10,500
   * - Check maps for three r
     - 7,300
     - 5,000
   * - Flops, all units
     - 10,500
     - 10,500
   * - Tracker logic (48 lines)
     - 5,000
     - 5,000
   * - Correction, fields, arbiter, sweeper, capture, registers, control
     - 6,500
     - 6,500
   * - Total
     - 61,800
     - 50,000

Synthesis must share XOR sub-terms between syndromes to come near 50,000.
Hold buffers on the SRAM inputs (about 5,000 cells for the kit's 50 ps
hold) are counted apart.

The first synthesis (run 001, TRACKED_LINES = 48) gave 95,668 cells, of
which 13,813 are flops. A synthesis that keeps the hierarchy gives the
codec 26,400 cells, the correction unit 19,900, the drain 19,100 (7,700 of
them apply corrections to the 640-bit line), the tracker 11,300, the read
path 8,400, the write path 6,200 and the host write port 4,500, and leaves
the smaller units near their estimates. One tracked line costs about 230 cells
(8,334, 11,914 and 15,712 tracker cells at 32, 48 and 64 lines), so no
setting comes near 50,000 and TRACKED_LINES is set to 32, the nearest.
The planned size is corrected to about 92,000 cells. The codec and the
correction unit are larger than estimated, because the check maps for
three r and the two decoders are not shared, and the design is neither
padded nor cut to meet the estimate.

Sign-off counts 96,569 cells after synthesis at 32 lines (runs 018 and
021, where the flow's own report reads 96,578), 5% above the corrected
estimate, and 89,113 of them with buffers and ties set aside. The locked limits hold a
ceiling of 184,000 cells, twice the corrected estimate. Placement
and the repairs bring the final netlist to 113,589 cells (runs 018 and
021).
