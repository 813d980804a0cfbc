Davenport-MDP register map
==========================

Firmware reaches the block through the register port, a four-phase
request and acknowledge handshake on ``cfg_clk`` described in
"Davenport-MDP interface", section "Register port". The registers
themselves live in the ``mclk`` domain.

Addresses are byte addresses of 32-bit registers and must be word aligned.
An access to an unmapped or unaligned address, or a write to a read-only
register, acknowledges with ``reg_err`` = 1 and has no effect. A read of a
write-only register returns 0 without error. Bits not listed read as 0 and
ignore writes. Every value below is a reset value of ``mrst_n``.

Access types: RO read only, RW read and write, WO write only, W1C write 1
to clear, WC any write clears.

Register summary
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x4D445031
     - Block identifier
   * - 0x004
     - PARAMS
     - RO
     - TRACKED_LINES
     - [7:0] TRACKED_LINES
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] init_done, [1] sweep_busy, [2] capture_frozen
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - 0
     - Interrupt causes (table below)
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - Same bits as IRQ_STATUS
   * - 0x014
     - MARK
     - RW
     - 0
     - [4] valid, [3:0] marked device 0 to 9
   * - 0x020
     - DESC_STAGE0
     - RW
     - 0
     - [1:0] r code, [13:8] tag offset, [20:16] tag width
   * - 0x024
     - DESC_STAGE1
     - RW
     - 0
     - [5:0] key offset, [12:8] key width, [21:16] dir offset, [29:24] dir width
   * - 0x028
     - DESC_COMMIT
     - WO
     -
     - [2:0] descriptor to write from the staged values
   * - 0x02C
     - DESC_RESULT
     - RO
     - 0
     - [0] overlap, [1] size, [2] in use, of the last commit
   * - 0x040
     - REGION_SEL
     - RW
     - 0
     - [7:0] region
   * - 0x044
     - REGION_DESC
     - RO
     - 0
     - [2:0] descriptor of the selected region
   * - 0x050
     - SWEEP_REGION
     - RW
     - 0
     - [7:0] region to sweep
   * - 0x054
     - SWEEP_DESC
     - RW
     - 0
     - [2:0] new descriptor
   * - 0x058
     - SWEEP_START
     - RW
     - 0
     - [24:0] start offset
   * - 0x05C
     - SWEEP_CMD
     - WO
     -
     - [0] start
   * - 0x060
     - SWEEP_STATUS
     - RO
     - 0
     - [0] busy, [1] done, [2] a line was poisoned
   * - 0x064
     - SWEEP_POINTER
     - RO
     - 0
     - [24:0] P
   * - 0x080
     - CAP_CTRL
     - RW
     - 0x3
     - [0] logging enable, [1] freeze on uncorrectable
   * - 0x084
     - CAP_CMD
     - WO
     -
     - [0] freeze now, [1] unfreeze
   * - 0x088
     - CAP_STATUS
     - RO
     - 0
     - [0] frozen, [15:8] next write index, [16] wrapped
   * - 0x08C
     - CAP_INDEX
     - RW
     - 0
     - [7:0] entry, [9:8] word
   * - 0x090
     - CAP_DATA
     - RO
     -
     - Selected word of the selected entry
   * - 0x0A0
     - CNT_CORRECTED
     - WC
     - 0
     - [15:0] reads with final status 1 or 2
   * - 0x0A4
     - CNT_UNCORRECTABLE
     - WC
     - 0
     - [15:0] reads with final status 3
   * - 0x0A8
     - CNT_FIELD_DROP
     - WC
     - 0
     - [15:0] field values dropped for an absent field
   * - 0x0AC
     - CNT_DFI_DROP
     - WC
     - 0
     - [15:0] stray DFI halves and incomplete bursts
   * - 0x0B0
     - CNT_MERGE_DROP
     - WC
     - 0
     - [15:0] merges and partial writes dropped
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

Interrupts
----------

An event sets its IRQ_STATUS bit, and writing 1 to the bit clears it.
``reg_irq`` is the OR of IRQ_STATUS and IRQ_ENABLE, synchronized into
``cfg_clk``, so it follows a change after two ``cfg_clk`` edges. When an
event and a clearing write meet in one ``mclk`` cycle, the event wins.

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
     - A sweep window closes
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

Counters saturate at 0xFFFF. A write of any value clears a counter. An
event in the cycle of the clearing write is lost.

Register details
----------------

MARK
~~~~

Setting bit 4 marks device [3:0] as failed, so that its four symbols in each
codeword are decoded as erasures. A write with bit 4 set and a device above
9 is refused with ``reg_err`` and changes nothing. A write with bit 4 clear
removes the mark. Reads in flight while MARK changes are decoded with either
the old or the new mark.

Descriptors
~~~~~~~~~~~

A descriptor is written in two steps. Firmware stages the fields in
DESC_STAGE0 and DESC_STAGE1, then writes the descriptor number to
DESC_COMMIT. The commit checks the staged values and writes them only when
all checks pass. Otherwise it answers with ``reg_err``, changes nothing and
sets IRQ bit ``desc_refused``. DESC_RESULT holds the outcome of every commit
(0 when accepted). More than one bit can be set.

.. list-table::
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
     - The r code is 3, a width is over its maximum (tag 16, key 16, dir 32), or a field of nonzero width ends above the metadata bits of its r (offset + width over 64 for r = 4, 32 for r = 6, 0 for r = 8)
   * - 2
     - in use
     - A region, a running sweep (as old or new descriptor) or a tracked line refers to the descriptor

Offsets of fields with width 0 are not checked. Every descriptor resets to
r = 8 with all widths 0. After ``mrst_n`` every region refers to descriptor
0, which is therefore in use until every region has been switched to
another descriptor. DESC_n_0 and DESC_n_1 read back the stored descriptor.

Regions
~~~~~~~

REGION_DESC returns the region table entry selected by REGION_SEL. Only a
sweep changes a region's descriptor. During a sweep the swept region reads
its old descriptor until the table write at the end of the sweep.

Sweep
~~~~~

SWEEP_CMD bit 0 starts a sweep of SWEEP_REGION to SWEEP_DESC from
SWEEP_START. The command is refused with ``reg_err`` while a sweep runs or
when SWEEP_START is above 0x1000000. A start offset of 0x1000000 switches
the region at once without re-encoding a line. A sweep whose new descriptor
equals the region's current one re-encodes the region under its own layout,
which rewrites every line corrected.

SWEEP_STATUS bit 0 is high from the start until the window closes. Bit 1 is
set when the window closes and stays set until the next start. Bit 2 is set
when a step wrote the poison burst and is cleared by the next start.
SWEEP_POINTER shows P, the offset of the next step, and keeps its last
value after the sweep (0x1000000 after a complete sweep).

REGION_DESC, DESC_COMMIT and SWEEP_CMD wait for the region table
initialization after ``mrst_n``. Other registers are served during it.

Capture log
~~~~~~~~~~~

The log is a circular memory of 256 entries. CAP_STATUS[15:8] is the index
that the next entry will take, and bit 16 is set once the index has
wrapped. CAP_CMD bit 0 freezes the log and sets IRQ bit ``capture_frozen``
(no effect when already frozen). Bit 1 unfreezes it and clears the index
and the wrapped bit. A write with both bits set unfreezes. The memory
contents are not cleared by unfreeze or by ``mrst_n``.

CAP_DATA returns word CAP_INDEX[9:8] (word 0 is entry bits 31:0) of entry
CAP_INDEX[7:0]. It answers with ``reg_err`` unless the log is frozen.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Entry bits
     - Contents
   * - [31:0]
     - Line address
   * - [39:32]
     - Host ID (0 for a read the block made for itself)
   * - [41:40]
     - Status, as in "Davenport-MDP interface", section "Status codes"
   * - [43:42]
     - Source: 0 host read, 1 partial write, 2 field merge, 3 sweep step
   * - [46:44]
     - Descriptor used for the read
   * - [47]
     - A device was marked
   * - [51:48]
     - Marked device
   * - [57:52]
     - Slot
   * - [63:58]
     - 0
   * - [95:64]
     - S_0 to S_3 of codeword 0, S_0 in bits 71:64
   * - [127:96]
     - S_0 to S_3 of codeword 1, S_0 in bits 103:96

Programming sequences
---------------------

Mark a failed device
~~~~~~~~~~~~~~~~~~~~

#. Write MARK = 0x10 | d, preferably with little traffic, because reads in
   flight may use either mark.
#. Expect status 2 on every r = 4 read while the mark is set, and a read
   rate of one line per 4 cycles while the device stays bad.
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
#. Write SWEEP_CMD = 1. A ``reg_err`` means a sweep is still running.
#. Wait for IRQ bit ``sweep_done`` or poll SWEEP_STATUS until bit 1 is set.
#. Read SWEEP_STATUS bit 2. When set, some lines were uncorrectable and now
   hold the poison burst. The capture log has their addresses while it has
   not wrapped.
#. Clear IRQ bit ``sweep_done``.

Traffic to the region may continue during the sweep.

Restore the layouts after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Poll STATUS until ``init_done`` is set.
#. Program descriptors 1 to 7 as before the reset.
#. For every region not on descriptor 0, run a sweep with SWEEP_START =
   0x1000000 to its descriptor.
#. For a region whose sweep was interrupted at pointer P0, first switch it
   at once to its old descriptor, then sweep it to the new one from
   SWEEP_START = P0.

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
