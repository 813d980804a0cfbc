Davenport-MDP register map
==========================

Firmware reaches the block through the register port, a four-phase
request and acknowledge handshake on ``cfg_clk`` described in
"Davenport-MDP interface", section "Register port". The registers live in
the ``mclk`` domain. The bridge carries one access at a time into
``mclk``, executes it there once and returns the answer, so accesses take
effect in the order of the port and a read always sees every earlier
write.

Access rules
------------

* Addresses are 12-bit byte addresses of 32-bit registers and must be
  word aligned.
* An access answers with ``reg_err`` = 1 and has no effect when its
  address is unaligned or unmapped, when it writes a read-only register,
  or when a register below refuses it.
* A write answers with ``reg_rdata`` = 0. A read of a write-only register
  returns 0 without error.
* Bits 31:30 of every register are reserved and the port does not carry
  them. Other bits not listed read as 0 and ignore writes.
* Reset values are those after ``mrst_n``. ``cfg_rst_n`` resets only the
  bridge and leaves every register as it is. The sweep record
  (SWEEP_RECORD, SWEEP_LOW and SWEEP_RETIRED_n) is the exception: it keeps
  its value through either reset alone and takes its reset value only
  when both resets are held together for long enough ("Davenport-MDP
  interface", section "Resets").
* An access to REGION_DESC, DESC_COMMIT or SWEEP_CMD waits until the
  region table has been initialized after ``mrst_n`` (STATUS
  ``init_done``). Every other register answers during initialization.

.. list-table:: Access types
   :header-rows: 1
   :widths: 10 90

   * - Type
     - Behaviour
   * - RO
     - Read only. A write is an error
   * - RW
     - Read and write. Reads return the value written
   * - WO
     - Write only, a command. Reads return 0
   * - W1C
     - A 1 written to a bit clears it, a 0 leaves it
   * - WC
     - Any write clears the register, whatever the value

Register summary
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 14 42

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x4D445031
     - Block identifier ("MDP1")
   * - 0x004
     - PARAMS
     - RO
     - 0x00000020
     - TRACKED_LINES of the build (32)
   * - 0x008
     - STATUS
     - RO
     - 0
     - Initialization, sweep and capture state
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - 0
     - Interrupt causes
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - Interrupt enables, same bits as IRQ_STATUS
   * - 0x014
     - MARK
     - RW
     - 0
     - Marked failed device
   * - 0x020
     - DESC_STAGE0
     - RW
     - 0
     - Staged r code and tag field
   * - 0x024
     - DESC_STAGE1
     - RW
     - 0
     - Staged key and directory fields
   * - 0x028
     - DESC_COMMIT
     - WO
     -
     - Writes the staged descriptor
   * - 0x02C
     - DESC_RESULT
     - RO
     - 0
     - Outcome of the last commit
   * - 0x040
     - REGION_SEL
     - RW
     - 0
     - Region for REGION_DESC
   * - 0x044
     - REGION_DESC
     - RO
     - 0
     - Descriptor of the selected region
   * - 0x050
     - SWEEP_REGION
     - RW
     - 0
     - Region of the next sweep
   * - 0x054
     - SWEEP_DESC
     - RW
     - 0
     - New descriptor of the next sweep
   * - 0x058
     - SWEEP_START
     - RW
     - 0
     - Start offset of the next sweep
   * - 0x05C
     - SWEEP_CMD
     - WO
     -
     - Starts a sweep
   * - 0x060
     - SWEEP_STATUS
     - RO
     - 0
     - Sweep state
   * - 0x064
     - SWEEP_POINTER
     - RO
     - 0
     - Sweep pointer P
   * - 0x068
     - SWEEP_RECORD
     - RO
     - 0
     - Region, descriptors and state of the recorded sweep
   * - 0x06C
     - SWEEP_LOW
     - RO
     - 0
     - Offset below which every step of the recorded sweep has been written
   * - 0x070 + 4n
     - SWEEP_RETIRED_n
     - RO
     - 0
     - Written steps from SWEEP_LOW on (n = 0 to 3)
   * - 0x080
     - CAP_CTRL
     - RW
     - 0x3
     - Capture log control
   * - 0x084
     - CAP_CMD
     - WO
     -
     - Freezes or unfreezes the capture log
   * - 0x088
     - CAP_STATUS
     - RO
     - 0
     - Capture log state
   * - 0x08C
     - CAP_INDEX
     - RW
     - 0
     - Entry and word for CAP_DATA
   * - 0x090
     - CAP_DATA
     - RO
     - none
     - Selected word of the selected entry
   * - 0x0A0
     - CNT_CORRECTED
     - WC
     - 0
     - Reads with final status 1 or 2
   * - 0x0A4
     - CNT_UNCORRECTABLE
     - WC
     - 0
     - Reads with final status 3
   * - 0x0A8
     - CNT_FIELD_DROP
     - WC
     - 0
     - Field values dropped for an absent field
   * - 0x0AC
     - CNT_DFI_DROP
     - WC
     - 0
     - Stray DFI halves and incomplete bursts
   * - 0x0B0
     - CNT_MERGE_DROP
     - WC
     - 0
     - Field merges and partial writes dropped
   * - 0x100 + 8n
     - DESC_n_0
     - RO
     - 0
     - Descriptor n (0 to 7) in DESC_STAGE0 format
   * - 0x104 + 8n
     - DESC_n_1
     - RO
     - 0
     - Descriptor n in DESC_STAGE1 format

Every other address up to 0xFFF is unmapped.

Fields
------

.. list-table::
   :header-rows: 1
   :widths: 18 9 18 9 46

   * - Register
     - Bits
     - Field
     - Reset
     - Meaning
   * - PARAMS
     - 31:0
     - tracked_lines
     - 32
     - Tracked lines, and so the number of slots
   * - STATUS
     - 0
     - init_done
     - 0
     - The region table has been initialized after ``mrst_n``
   * -
     - 1
     - sweep_busy
     - 0
     - A sweep runs, as SWEEP_STATUS bit 0
   * -
     - 2
     - capture_frozen
     - 0
     - The capture log is frozen, as CAP_STATUS bit 0
   * - IRQ_STATUS, IRQ_ENABLE
     - 6:0
     - causes
     - 0
     - One bit per cause, see `Interrupts`_
   * - MARK
     - 3:0
     - device
     - 0
     - Marked device, 0 to 9
   * -
     - 4
     - valid
     - 0
     - The device is marked as failed
   * - DESC_STAGE0, DESC_n_0
     - 1:0
     - rcode
     - 0
     - Checks per codeword: 0 r = 8, 1 r = 6, 2 r = 4. 3 is refused by the commit
   * -
     - 13:8
     - tag_offset
     - 0
     - First metadata bit of the tag field
   * -
     - 20:16
     - tag_width
     - 0
     - Tag field width in bits, 0 to 16, 0 for no field
   * - DESC_STAGE1, DESC_n_1
     - 5:0
     - key_offset
     - 0
     - First metadata bit of the key-ID field
   * -
     - 12:8
     - key_width
     - 0
     - Key-ID field width, 0 to 16
   * -
     - 21:16
     - dir_offset
     - 0
     - First metadata bit of the directory field
   * -
     - 29:24
     - dir_width
     - 0
     - Directory field width, 0 to 32
   * - DESC_COMMIT
     - 2:0
     - descriptor
     -
     - Descriptor to write from DESC_STAGE0 and DESC_STAGE1
   * - DESC_RESULT
     - 0
     - overlap
     - 0
     - The last commit was refused for overlapping fields
   * -
     - 1
     - size
     - 0
     - The last commit was refused for a width or r code
   * -
     - 2
     - in_use
     - 0
     - The last commit was refused because the descriptor is in use
   * - REGION_SEL
     - 7:0
     - region
     - 0
     - Region read through REGION_DESC
   * - REGION_DESC
     - 2:0
     - descriptor
     - 0
     - Region table entry of REGION_SEL's region
   * - SWEEP_REGION
     - 7:0
     - region
     - 0
     - Region that SWEEP_CMD sweeps
   * - SWEEP_DESC
     - 2:0
     - descriptor
     - 0
     - Descriptor that the region takes
   * - SWEEP_START
     - 24:0
     - offset
     - 0
     - Line offset of the first step, 0 to 0x1000000
   * - SWEEP_CMD
     - 0
     - start
     -
     - 1 starts a sweep. 0 does nothing
   * -
     - 1
     - resume
     -
     - 1 resumes the interrupted sweep of SWEEP_RECORD. Wins over bit 0
   * - SWEEP_STATUS
     - 0
     - busy
     - 0
     - From the start until done is set
   * -
     - 1
     - done
     - 0
     - The last sweep has ended: its window has closed and every step has been written
   * -
     - 2
     - poisoned
     - 0
     - A step of the last sweep wrote the poison burst
   * - SWEEP_POINTER
     - 24:0
     - pointer
     - 0
     - Offset of the next step. Keeps its value after a sweep
   * - SWEEP_RECORD
     - 7:0
     - region
     - 0
     - Region of the recorded sweep
   * -
     - 10:8
     - old_desc
     - 0
     - Descriptor that the region held when the recorded sweep opened
   * -
     - 14:12
     - new_desc
     - 0
     - New descriptor of the recorded sweep
   * -
     - 16
     - interrupted
     - 0
     - The recorded sweep was cut off by ``mrst_n`` and has not been resumed to its end
   * -
     - 17
     - poisoned
     - 0
     - A step of the recorded sweep wrote the poison burst
   * - SWEEP_LOW
     - 24:0
     - low
     - 0
     - L. Every step of the recorded sweep below L has been written, and SWEEP_RETIRED_n flag the written steps from L on. 0x1000000 once every step has been written
   * - SWEEP_RETIRED_n
     - 15:0
     - retired
     - 0
     - Bit b is set when the step for the offset x from L to L + 63 with x mod 64 = 16n + b has been written
   * - CAP_CTRL
     - 0
     - enable
     - 1
     - Final read results are logged
   * -
     - 1
     - freeze_on_error
     - 1
     - A result with status 3 freezes the log after its own entry
   * - CAP_CMD
     - 0
     - freeze
     -
     - 1 freezes the log
   * -
     - 1
     - unfreeze
     -
     - 1 unfreezes the log and restarts it at entry 0. Wins over bit 0
   * - CAP_STATUS
     - 0
     - frozen
     - 0
     - The log is frozen
   * -
     - 15:8
     - next
     - 0
     - Entry that the next result will take
   * -
     - 16
     - wrapped
     - 0
     - The log has written entry 255 since it was last started
   * - CAP_INDEX
     - 7:0
     - entry
     - 0
     - Entry read through CAP_DATA
   * -
     - 9:8
     - word
     - 0
     - Word of the entry, 0 for entry bits 31:0
   * - CNT_*
     - 15:0
     - count
     - 0
     - Events counted, saturating at 0xFFFF

Side effects
------------

MARK
~~~~

Setting bit 4 marks device [3:0] as failed, so that its four symbols in
each codeword are decoded as erasures and every read whose syndromes are
not zero needs the correction unit. A write with bit 4 set and a device
above 9 is refused and changes nothing. A write with bit 4 clear removes
the mark, and the device field keeps whatever was written. Reads in flight
while MARK changes are decoded with either the old or the new mark, and
their capture entries show the mark as it stood when the entry was made.

Descriptors
~~~~~~~~~~~

A descriptor is written in two steps. Firmware stages the fields in
DESC_STAGE0 and DESC_STAGE1, then writes the descriptor number to
DESC_COMMIT. The commit checks the staged values and writes them only when
every check passes. A refused commit answers with ``reg_err``, changes no
descriptor and sets IRQ bit ``desc_refused``. Every commit, accepted or
not, writes its outcome to DESC_RESULT (0 when accepted), and more than one
bit can be set. The staged values stay as written, so a later commit to
another descriptor can reuse them.

.. list-table:: Commit checks
   :header-rows: 1
   :widths: 10 14 76

   * - Bit
     - Name
     - Refused when
   * - 0
     - overlap
     - Two fields of nonzero width share a metadata bit
   * - 1
     - size
     - The r code is 3, a width is over its maximum (tag 16, key 16, dir 32), or a field of nonzero width ends above the metadata bits of its r (offset + width over 64 at r = 4, over 32 at r = 6, any field at r = 8)
   * - 2
     - in_use
     - A region, a running sweep (as its old or new descriptor) or a tracked line refers to the descriptor

Offsets of fields with width 0 are not checked. Every descriptor resets to
r = 8 with all widths 0. After ``mrst_n`` every region refers to
descriptor 0, which is therefore in use until every region has been
switched to another descriptor. DESC_n_0 and DESC_n_1 read back the stored
descriptor.

Regions
~~~~~~~

REGION_DESC returns the region table entry of REGION_SEL's region. Only a
sweep changes a region's descriptor. During a sweep the swept region reads
its old descriptor until the table write at the end of the sweep.

Sweep
~~~~~

SWEEP_CMD bit 0 starts a sweep of SWEEP_REGION to SWEEP_DESC from
SWEEP_START. The sweeper copies the three registers at the start, so they
can be written for the next sweep while one runs. The command is refused
while a sweep runs, when SWEEP_START is above 0x1000000, or when an
interrupted sweep waits and SWEEP_START is below 0x1000000 (see `Sweep
record`_). A start offset of 0x1000000 switches the region at once without
re-encoding a line. A sweep whose new descriptor equals the region's
current one re-encodes the region under its own layout, which rewrites
every line corrected.

The start clears SWEEP_STATUS bits 1 and 2 and sets bit 0. The sweep ends
when its window has closed and the write burst of every step has been sent
in full. Bit 0 then falls and bit 1 rises at the same edge, and IRQ bit
``sweep_done`` is set, so a read between the start and the end shows
exactly one of the two. Bit 2 is set when a step wrote the poison burst
because its line was uncorrectable, and it is final when bit 1 is read as
set. The next sweep can start only after the end, so no step of one sweep
reaches the status of the next. SWEEP_POINTER shows P and keeps its last
value after the sweep (0x1000000 after a complete sweep).

Sweep record
~~~~~~~~~~~~

The sweep record lets a sweep cut off by ``mrst_n`` be finished
afterwards. It is loaded when a sweep's window opens and holds the region,
the old and new descriptor, the watermark L in SWEEP_LOW and the written
steps from L on in SWEEP_RETIRED_n. A step counts as written once its burst
has been sent in full on the DFI. Because the scheduler may write steps in
any order, single lines above L can be written before L. P runs at most 64
lines ahead of L, so the step for line L + 64 waits until the step for L
has been written. Slots are taken and drained in the same rotating order, so
that wait costs sweep rate only when the scheduler holds one step much
longer than the steps allocated after it.

When ``mrst_n`` falls in mid-sweep, SWEEP_RECORD bit ``interrupted`` is set
after the reset. Every line below L and every line flagged in
SWEEP_RETIRED_n then holds the new layout, and every other line of the
region from L up holds the old one. A line whose write was cut off by the
reset either still holds the old layout or is undefined
("Davenport-MDP interface", section "Resets"). SWEEP_CMD bit 1 resumes
such a sweep from L under the recorded region and new descriptor and skips
the lines flagged as written. The region's table entry must then be the
old descriptor, because the resumed steps read under the table's
descriptor. A resume is refused unless bit ``interrupted`` is set and no
sweep runs. While bit ``interrupted`` is set, a new sweep is accepted only
with SWEEP_START = 0x1000000, and such a switch at once leaves the record
as it is. A resumed sweep sets SWEEP_STATUS bit 2 when a step of the
recorded sweep, before or after the reset, wrote the poison burst.

Capture log
~~~~~~~~~~~

The log is a circular memory of 256 entries, written in the order in which
read results become final. CAP_STATUS[15:8] is the entry that the next
result will take, and bit 16 is set once entry 255 has been written. A
freeze stops the log from taking new results, and the result it already
holds is still written. CAP_CMD bit 0 freezes the log and sets IRQ bit
``capture_frozen``, and has no effect when the log is already frozen. Bit
1 unfreezes the log, or restarts a running one, and clears the next entry
and the wrapped bit. A write with both bits set unfreezes. Neither an
unfreeze nor ``mrst_n`` clears the memory.

CAP_DATA returns word CAP_INDEX[9:8] of entry CAP_INDEX[7:0]. It answers
with ``reg_err`` unless the log is frozen.

.. list-table:: Capture entry
   :header-rows: 1
   :widths: 16 84

   * - Entry bits
     - Contents
   * - [31:0]
     - Line address
   * - [39:32]
     - Host ID of a host read or a partial write, 0 for a field merge or a sweep step
   * - [41:40]
     - Status, as in "Davenport-MDP interface", section "Status codes"
   * - [43:42]
     - Source: 0 host read, 1 partial write, 2 field merge, 3 sweep step
   * - [46:44]
     - Descriptor used for the read
   * - [47]
     - A device was marked
   * - [51:48]
     - MARK bits 3:0 as they stood, also while bit 47 is clear
   * - [57:52]
     - Slot
   * - [63:58]
     - 0
   * - [95:64]
     - S_0 to S_3 of codeword 0, S_0 in bits 71:64. Zero on the bypass
   * - [127:96]
     - S_0 to S_3 of codeword 1, S_0 in bits 103:96. Zero on the bypass

Counters
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Counter
     - Counts
   * - CNT_CORRECTED
     - Final results with status 1 or 2, of every request kind
   * - CNT_UNCORRECTABLE
     - Final results with status 3, of every request kind
   * - CNT_FIELD_DROP
     - Client updates to a field that their line's descriptor lacks, and full or partial host writes that carry a nonzero value for such a field. Each update or host write counts once, however many of its fields are dropped, and up to three count in a cycle
   * - CNT_DFI_DROP
     - DFI halves that found no outstanding read, and incomplete bursts
   * - CNT_MERGE_DROP
     - Field merges and partial writes dropped after an uncorrectable read

A first attempt that is retried reaches CNT_CORRECTED and
CNT_UNCORRECTABLE only through its final result.

Interrupts
----------

An event sets its IRQ_STATUS bit, whatever IRQ_ENABLE holds. ``reg_irq`` is
high while any bit is set in both IRQ_STATUS and IRQ_ENABLE. It is
registered in ``mclk`` and synchronized into ``cfg_clk``, so it follows a
change one ``mclk`` cycle and two ``cfg_clk`` edges later.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Bit
     - Name
     - Set when
   * - 0
     - uncorrectable
     - A read of any kind has final status 3
   * - 1
     - capture_frozen
     - The capture log freezes, on an uncorrectable read or by command
   * - 2
     - sweep_done
     - A sweep ends and SWEEP_STATUS bit 1 is set
   * - 3
     - field_drop
     - A client update or a nonzero host field value meets an absent field
   * - 4
     - dfi_drop
     - A DFI half is dropped or a burst is incomplete
   * - 5
     - merge_drop
     - A field merge or a partial write is dropped
   * - 6
     - desc_refused
     - A DESC_COMMIT is refused

Where accesses and events meet
------------------------------

Each of these rules holds within one ``mclk`` cycle:

* An event and a write that clears its IRQ_STATUS bit: the event wins and
  the bit stays set.
* An event and a write that clears its counter: the write wins and the
  event is lost.
* A CAP_CMD unfreeze and a freeze on an uncorrectable result: the unfreeze
  wins and the log runs on.
* A write to IRQ_STATUS or IRQ_ENABLE that leaves no enabled bit set:
  ``reg_irq`` has fallen by the ``cfg_clk`` edge at which ``reg_ack``
  rises for that write, so firmware can return from its handler once the
  write has been acknowledged.
* A DESC_COMMIT is checked against the regions, the sweep and the tracked
  lines as they stand in the cycle in which it executes.
* A sweep start and a lookup for the same region: requests allocated before
  the step for line P keep the old layout, and later ones use the new
  layout below P ("Davenport-MDP interface", section "Sweeps").

Programming sequences
---------------------

Mark a failed device
~~~~~~~~~~~~~~~~~~~~

#. Write MARK = 0x10 | d, preferably with little traffic, because reads in
   flight may use either mark.
#. Expect status 2 on every r = 4 read while the mark is set. Every read
   whose syndromes are not zero then needs the correction unit. While the
   device returns wrong data, that is every read, and a stream of reads runs
   at about one line every 7 cycles (7.24 in the bench's marked run).
#. Write MARK = 0 to remove the mark after the device has been replaced.

Program a descriptor
~~~~~~~~~~~~~~~~~~~~

#. Choose a descriptor n that no region uses (REGION_DESC over all regions,
   or the firmware's own record).
#. Write DESC_STAGE0 and DESC_STAGE1.
#. Write DESC_COMMIT = n. On ``reg_err``, read DESC_RESULT for the reason.
#. Check DESC_n_0 and DESC_n_1 if wanted.

Sweep a region to a new layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Program the new descriptor N as above.
#. Write SWEEP_REGION = R, SWEEP_DESC = N and SWEEP_START = 0 (or
   0x1000000 for a region holding no data, to switch at once).
#. Write SWEEP_CMD = 1. A ``reg_err`` means that a sweep is still running
   or that an interrupted sweep waits to be resumed.
#. Wait for IRQ bit ``sweep_done`` or poll SWEEP_STATUS until bit 1 is set.
#. Read SWEEP_STATUS bit 2. When set, some lines were uncorrectable and now
   hold the poison burst. The capture log has their addresses while it has
   not wrapped.
#. Clear IRQ bit ``sweep_done``.

Traffic to the region may continue during the sweep.

Restore the layouts after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Poll STATUS until ``init_done`` is set.
#. Read SWEEP_RECORD. When bit ``interrupted`` is set, region R =
   [7:0] was being swept from descriptor O = [10:8] to N = [14:12]. Keep
   host and client traffic to R stopped until the last step below.
#. Program descriptors 1 to 7 as before the reset. O and N must have their
   old contents.
#. For every region not on descriptor 0, run a sweep with SWEEP_START =
   0x1000000 to its descriptor. Switch R in the same way to O, not to N.
#. Write SWEEP_CMD = 2 to resume the sweep of R. Wait until SWEEP_STATUS
   bit 1 is set, then read bit 2 as after any sweep. Traffic to R may
   start again.

When bit ``interrupted`` is clear after ``mrst_n`` alone, a sweep that had not reported done
before the reset either ended, and SWEEP_RECORD then names its region and
new descriptor, or its window had not opened, and it changed no line.

Freeze and read the capture log
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Write CAP_CMD = 1, or wait for IRQ bit ``capture_frozen`` after an
   uncorrectable read when CAP_CTRL bit 1 is set.
#. Read CAP_STATUS. With bit 16 clear, entries 0 to [15:8]-1 are valid.
   With bit 16 set, all 256 are valid and the oldest is at index [15:8].
#. For each entry e and word w, write CAP_INDEX = (w << 8) | e and read
   CAP_DATA.
#. Write CAP_CMD = 2 to resume logging, then clear IRQ bit
   ``capture_frozen``.
