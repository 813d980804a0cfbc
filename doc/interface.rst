Davenport-MDP interface
=======================

The block ``mdp`` sits between the memory controller's scheduler and the DFI
PHY of one 40-bit DDR5 sub-channel. It encodes and decodes each 64-byte line
as an 80-byte burst, packs the memory tag, key-ID and directory fields into
the redundancy bytes, merges field updates from three clients, re-encodes
regions whose layout changes and logs every decoded read. The register map
is in "Davenport-MDP register map", and the internal structure and timing
budgets are in "Davenport-MDP specification".

Every port except the register port is on ``mclk``. An input is sampled on
the rising edge of its clock and is registered at the boundary, and every
output comes from a register, so no combinational path runs from an input
to an output. In the tables, cycle numbers count ``mclk`` rising edges.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Name
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``mclk``
     - 1
     - in
     -
     - Data path clock, 0.937 ns (1.067 GHz)
   * - ``mrst_n``
     - 1
     - in
     - async
     - Reset of the ``mclk`` domain, active low
   * - ``cfg_clk``
     - 1
     - in
     -
     - Register port clock, 10 ns, asynchronous to ``mclk``
   * - ``cfg_rst_n``
     - 1
     - in
     - async
     - Reset of the ``cfg_clk`` domain, active low
   * - ``scan_en``
     - 1
     - in
     - any
     - Scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - 1
     - in
     - static
     - High in scan test. Bypasses the reset synchronizers
   * - ``scan_in``
     - 16
     - in
     - see text
     - Scan chain inputs. Chain 15 is on ``cfg_clk``, chains 0 to 14 on ``mclk``
   * - ``scan_out``
     - 16
     - out
     - see text
     - Scan chain outputs

DFI
~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Name
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``dfi_rddata``
     - 320
     - in
     - mclk
     - Read data, beats 0 to 7 of one DFI cycle
   * - ``dfi_rddata_valid``
     - 1
     - in
     - mclk
     - ``dfi_rddata`` holds half a burst
   * - ``dfi_wrdata``
     - 320
     - out
     - mclk
     - Write data, beats 0 to 7 of one DFI cycle. Undefined while ``dfi_wrdata_en`` is low
   * - ``dfi_wrdata_en``
     - 1
     - out
     - mclk
     - ``dfi_wrdata`` holds half a burst

Host write
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Name
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``host_wreq_valid``
     - 1
     - in
     - mclk
     - Write beat offered
   * - ``host_wreq_ready``
     - 1
     - out
     - mclk
     - Write beat can be taken
   * - ``host_wreq_addr``
     - 32
     - in
     - mclk
     - Line address, sampled on beat 0
   * - ``host_wreq_id``
     - 8
     - in
     - mclk
     - Request ID, sampled on beat 0, returned on ``host_wrsp_id``
   * - ``host_wreq_last``
     - 1
     - in
     - mclk
     - Low on beat 0, high on beat 1
   * - ``host_wreq_data``
     - 256
     - in
     - mclk
     - Beat 0 carries line bytes 0 to 31, beat 1 bytes 32 to 63
   * - ``host_wreq_strb``
     - 32
     - in
     - mclk
     - Byte strobes of the beat, bit i for data bits 8i+7..8i
   * - ``host_wreq_tag``
     - 16
     - in
     - mclk
     - Memory tag, sampled on beat 0
   * - ``host_wreq_key``
     - 16
     - in
     - mclk
     - Key-ID, sampled on beat 0
   * - ``host_wreq_dir``
     - 32
     - in
     - mclk
     - Directory state, sampled on beat 0
   * - ``host_wrsp_valid``
     - 1
     - out
     - mclk
     - Write response offered
   * - ``host_wrsp_ready``
     - 1
     - in
     - mclk
     - Write response can be taken
   * - ``host_wrsp_id``
     - 8
     - out
     - mclk
     - ID of the write
   * - ``host_wrsp_err``
     - 1
     - out
     - mclk
     - The partial write was dropped because its DRAM read was uncorrectable

Host read
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Name
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``host_rreq_valid``
     - 1
     - in
     - mclk
     - Read request offered
   * - ``host_rreq_ready``
     - 1
     - out
     - mclk
     - Read request can be taken
   * - ``host_rreq_addr``
     - 32
     - in
     - mclk
     - Line address
   * - ``host_rreq_id``
     - 8
     - in
     - mclk
     - Request ID
   * - ``host_rrsp_valid``
     - 1
     - out
     - mclk
     - Response beat offered
   * - ``host_rrsp_ready``
     - 1
     - in
     - mclk
     - Response beat can be taken
   * - ``host_rrsp_id``
     - 8
     - out
     - mclk
     - ID of the read, the same on both beats
   * - ``host_rrsp_addr``
     - 32
     - out
     - mclk
     - Line address of the read, the same on both beats
   * - ``host_rrsp_last``
     - 1
     - out
     - mclk
     - Low on beat 0, high on beat 1
   * - ``host_rrsp_data``
     - 256
     - out
     - mclk
     - Beat 0 carries line bytes 0 to 31, beat 1 bytes 32 to 63
   * - ``host_rrsp_tag``
     - 16
     - out
     - mclk
     - Tag field, zero-extended, 0 when absent
   * - ``host_rrsp_key``
     - 16
     - out
     - mclk
     - Key-ID field, zero-extended, 0 when absent
   * - ``host_rrsp_dir``
     - 32
     - out
     - mclk
     - Directory field, zero-extended, 0 when absent
   * - ``host_rrsp_status``
     - 2
     - out
     - mclk
     - Read status (see `Status codes`_), the same on both beats

Clients
~~~~~~~

The three client ports have the same form. ``<c>`` stands for ``tag``,
``key`` or ``dir``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Name
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``clt_<c>_valid``
     - 1
     - in
     - mclk
     - Field update offered
   * - ``clt_<c>_ready``
     - 1
     - out
     - mclk
     - Field update can be taken
   * - ``clt_<c>_addr``
     - 32
     - in
     - mclk
     - Line address
   * - ``clt_<c>_value``
     - 16, 16, 32
     - in
     - mclk
     - New field value (tag 16, key 16, dir 32 bits)
   * - ``clt_<c>_done``
     - 1
     - out
     - mclk
     - One-cycle pulse per accepted update when its place in the order is fixed

Scheduler
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Name
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``sch_req_valid``
     - 1
     - out
     - mclk
     - DRAM request offered
   * - ``sch_req_ready``
     - 1
     - in
     - mclk
     - The scheduler takes the request
   * - ``sch_req_write``
     - 1
     - out
     - mclk
     - 1 for a DRAM write, 0 for a DRAM read
   * - ``sch_req_addr``
     - 32
     - out
     - mclk
     - Line address
   * - ``sch_req_tag``
     - 6
     - out
     - mclk
     - Slot of the tracked line
   * - ``sch_cmd_valid``
     - 1
     - in
     - mclk
     - The scheduler issues an accepted request to DRAM in this cycle
   * - ``sch_cmd_write``
     - 1
     - in
     - mclk
     - The issued command is a write
   * - ``sch_cmd_tag``
     - 6
     - in
     - mclk
     - Tag of the issued request

Register port
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Name
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``reg_req``
     - 1
     - in
     - cfg_clk
     - Four-phase request
   * - ``reg_write``
     - 1
     - in
     - cfg_clk
     - 1 for a write
   * - ``reg_addr``
     - 12
     - in
     - cfg_clk
     - Byte address, word aligned
   * - ``reg_wdata``
     - 32
     - in
     - cfg_clk
     - Write data
   * - ``reg_ack``
     - 1
     - out
     - cfg_clk
     - Four-phase acknowledge
   * - ``reg_rdata``
     - 32
     - out
     - cfg_clk
     - Read data, valid while ``reg_ack`` is high
   * - ``reg_err``
     - 1
     - out
     - cfg_clk
     - Error of the transfer, valid while ``reg_ack`` is high
   * - ``reg_irq``
     - 1
     - out
     - cfg_clk
     - OR of the enabled interrupt status bits

Handshakes
----------

Valid and ready
~~~~~~~~~~~~~~~

Host, client and scheduler request ports use valid and ready. A transfer
takes place on a rising edge at which both are high. The sender holds valid
and the payload steady until the transfer and never withdraws an offer.
Ready may rise before valid and may fall without a transfer.

Each input port of the block has a skid register, so its ready is a
register output and one more transfer can land in the cycle after ready
falls. Each output port of the block drives valid and payload from
registers, and valid never depends on ready in the same cycle. The block
never withdraws an offer either. A payload output is undefined while its
valid is low.

Register port
~~~~~~~~~~~~~

The register port is a four-phase handshake on ``cfg_clk``:

#. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` steady.
#. The block raises ``reg_ack``. ``reg_rdata`` (0 for a write) and
   ``reg_err`` are valid while ``reg_ack`` is high.
#. The master lowers ``reg_req`` and may then change the other inputs.
#. The block lowers ``reg_ack``. The master raises ``reg_req`` again only
   after it has seen ``reg_ack`` low.

The access is carried into ``mclk`` by a two-flop synchronizer each way and
executed there. Outside reset and initialization, ``reg_ack`` rises no later
than 6 ``cfg_clk`` cycles after ``reg_req`` and falls no later than 4
``cfg_clk`` cycles after ``reg_req`` falls. Register accesses are executed
one at a time, in the order of the port.

Lines, bursts and symbols
-------------------------

A line address is 32 bits and names one 64-byte line. Bits 31..24 are its
region and bits 23..0 its offset within the region. The region's layout
descriptor sets the number of check symbols r (8, 6 or 4) and where the
three fields lie in the 64-bit metadata word.

A burst is 16 beats of 40 bits, 640 bits in all, sent in two DFI cycles.
Bit ``40*j + k`` of a DFI data word is beat j (0 to 7) of that cycle on DQ
k. In the whole burst, beat b (0 to 15) on DQ k is bit ``40*b + k``, and
the second DFI cycle carries beats 8 to 15.

Device d (0 to 9) drives DQ ``4d+3`` to ``4d``. Symbol (d, p), p = 0 to 7,
is 8 bits: bit i (0 to 3) is burst bit ``40*(2p) + 4d + i`` and bit 4+i is
burst bit ``40*(2p+1) + 4d + i``. The first DFI cycle therefore carries
p = 0 to 3 and the second p = 4 to 7.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Place
   * - Line byte B (0 to 63)
     - Symbol (B/8, B mod 8), so devices 0 to 7 hold data
   * - Host data bits ``8B+7..8B`` of beat 0
     - Line byte B, B = 0 to 31
   * - Host data bits ``8B+7..8B`` of beat 1
     - Line byte 32+B
   * - Metadata byte m (0 to 7), word bits ``8m+7..8m``
     - Symbol (8, m)
   * - Codeword of symbol (d, p)
     - Codeword p mod 2, position ``4d + p/2`` (integer division)

The code is Reed-Solomon over GF(2^8) with the primitive polynomial
x^8+x^4+x^3+x^2+1 (0x11D) and alpha = 0x02. Syndrome S_j of a codeword c is
the sum over positions i = 0 to 39 of ``c_i * alpha^(j*i)``. A codeword
with r checks has S_0 to S_(r-1) equal to zero, and the checks fill its top
r positions (40-r to 39), found by systematic encoding.

.. list-table::
   :header-rows: 1
   :widths: 12 12 22 54

   * - r code
     - r
     - Metadata bits
     - Symbols used for checks in each codeword
   * - 0
     - 8
     - none
     - positions 32 to 39, devices 8 and 9
   * - 1
     - 6
     - word bits 31..0 (bytes 0 to 3)
     - positions 34 to 39, symbols (8, 4..7) and device 9
   * - 2
     - 4
     - word bits 63..0 (bytes 0 to 7)
     - positions 36 to 39, device 9
   * - 3
     - invalid
     -
     -

A field with offset o and width w occupies metadata word bits o+w-1 to o.
A field of width 0 is absent. A stored value is the low w bits of the value
written, and a read returns the field zero-extended. Metadata bits that
belong to no field are written as 0 by a full write and a sweep step, and
are kept as read by a partial write and a field merge.

Normal operation
----------------

Host read
~~~~~~~~~

A host read is one transfer on ``host_rreq``. The response is two beats on
``host_rrsp``: beat 0 with line bytes 0 to 31 and ``host_rrsp_last`` low,
then beat 1 with bytes 32 to 63 and ``host_rrsp_last`` high. ID, address,
fields and status are the same on both beats. Beat 1 follows beat 0 in the
next cycle when ``host_rrsp_ready`` is high.

Let E0 be the cycle in which ``dfi_rddata_valid`` is high with the first
half of the line's burst (beats 0 to 7), and E1 the cycle with the second
half. When the syndromes are zero, the spare is empty and the host port
is free, beat 0 is offered in E5 and beat 1 in E6. The port is free when
no response is offered in E4, or when beat 1 of the response offered
transfers in E4. Behind the response on the port the block holds one spare
response. A line whose port is not free, while the spare is empty, is
loaded into the spare in E4 and offered in the cycle after the other
response's beat 1 transfers. The spare also takes a buffered line while
the port is busy. The no-error latency of 5 cycles is planned, against a limit of 7. A read
that needs correction, a retry, or a host port blocked by
``host_rrsp_ready`` takes longer (see `Buffered reads`_).

Responses to different lines can leave in any order, and the host matches
them by ID and address. Responses to one line leave in request order.

Host write
~~~~~~~~~~

A host write is two transfers on ``host_wreq``: beat 0 with bytes 0 to 31
and ``host_wreq_last`` low, then beat 1 with bytes 32 to 63 and
``host_wreq_last`` high. The block counts the beats itself. Another use of
``host_wreq_last`` is a protocol error with an undefined result. Address,
ID, tag, key-ID and directory are sampled on beat 0 only. Beat 1 may follow
in any later cycle, and beats of different writes never interleave.

When all 64 strobes of the two beats are set the write is full. The line is
encoded with the host's fields and written. Otherwise it is partial. The
block reads the line, corrects it, takes the host bytes under the strobes
and the host's fields, and writes the result. A write with no strobe set
updates only the fields.

The three field values of a host write are always written. A field that the
line's layout does not hold is dropped. When such a value is nonzero, the
write is counted once in CNT_FIELD_DROP and sets IRQ bit ``field_drop``.

The response (``host_wrsp_id``, ``host_wrsp_err`` = 0) is offered in W1 at
the earliest, where W0 is the cycle of the line's ``sch_cmd`` write. When a
partial write is dropped because its read is uncorrectable (after the
retry), nothing is written to DRAM, the response is offered with
``host_wrsp_err`` = 1, CNT_MERGE_DROP counts it and IRQ bit ``merge_drop``
is set. A read of one line always returns the data of the last write to it
that was ordered ahead of the read. Data is never forwarded from a pending
write, so such a read waits until the write has been sent to DRAM.

Client updates
~~~~~~~~~~~~~~

A client update replaces one field of one line. The three ports share one
client queue of 128 entries and enter it in acceptance order. A port's
ready is low while the queue is full. Each port holds one accepted update
until it enters the queue, and its ready is low meanwhile, so a port takes
at most one update every 2 cycles. The queue takes one update a cycle,
oldest first, and none in a cycle in which an update is read from it. Each
update is read back from the queue and becomes a field
merge: a DRAM read, correction, the new field value and a DRAM write. A
later update to a line whose tail entry is a merge whose drain has not
started is folded into that merge instead. A later value of one field
replaces an earlier one.

``clt_<c>_done`` pulses for one cycle per update accepted on that port, in
acceptance order, in the cycle after the update is allocated in the request
tracker or folded. From then on its place in the order of the line is
fixed (see `Ordering`_). An update to a field that the line's layout does
not hold is dropped when it reaches the tracker, makes no DRAM access, is
counted in CNT_FIELD_DROP, sets IRQ bit ``field_drop`` and still gives its
done pulse. An update whose read is uncorrectable after the retry is
dropped, nothing is written, and CNT_MERGE_DROP counts the merge once.

Scheduler
~~~~~~~~~

The block asks the scheduler for DRAM reads and writes on ``sch_req``. The
tag is the slot of the tracked line, 0 to TRACKED_LINES-1. The scheduler
must:

* issue every accepted request exactly once on ``sch_cmd`` with its tag and
  direction, and never a command that it did not accept;
* issue write commands at least 2 cycles apart;
* have the PHY return the read data of its read commands on
  ``dfi_rddata`` in command order, with the two halves of a burst in
  consecutive cycles, starting no earlier than 2 and no later than 56
  cycles after the command (a half in the cycle right after its command
  finds no outstanding read and is dropped);
* discard every request of this block while ``mrst_n`` is asserted, and
  hold ``mrst_n`` asserted until the data of every read already issued
  has returned, so that no old command or old data reaches a new entry.

The scheduler may reorder requests freely, because the block never has two
requests for one line at the scheduler at once. It may hold ``sch_req_ready``
low for any time. A slot's tag is requested again for its write after its
read has completed, and again for a read after a retry.

Write timing and WRITE_LEAD
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let W0 be the cycle in which ``sch_cmd_valid`` is high with
``sch_cmd_write`` = 1. WRITE_LEAD, the distance from the write command to
the first cycle of write data, is 5 cycles. ``dfi_wrdata_en`` is high in W5
with beats 0 to 7 and in W6 with beats 8 to 15. The block requests a write
only when its slot holds the final line, so the data is always ready.

Status codes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Code
     - Name
     - Meaning
   * - 0
     - clean
     - Syndromes zero, data as read, also with a device marked except at r = 4
   * - 1
     - corrected
     - Errors or erasures were corrected within 2e + f <= r in each codeword
   * - 2
     - corrected without check
     - A device is marked and r = 4. The four syndromes solve the four erasures and leave nothing to detect a further error. Every such read has this code unless it is uncorrectable
   * - 3
     - uncorrectable
     - The decoder failed, an error position fell outside 0 to 39, the burst matched the poison burst or the burst was incomplete, each after the retry. Data and fields are returned as read, without correction. For an incomplete burst, the bytes and field bits of the missing half are undefined

A marked device gives 4 erasures in each codeword. CNT_CORRECTED counts
final results with code 1 or 2 and CNT_UNCORRECTABLE those with code 3, for
every request kind. A final code 3 sets IRQ bit ``uncorrectable``.

Throughput
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Traffic
     - Sustained rate
   * - Reads of distinct lines that need no correction
     - one line every 2 cycles
   * - Full writes of distinct lines
     - one line every 2 cycles
   * - Partial writes, field merges, sweep steps (a read and a write each)
     - one line every 4 cycles
   * - Reads with a marked device whose data is wrong on every read, erasures only
     - about one line every 7.0 cycles at a round trip of 22 cycles, nearer 7.3 with a longer one (7.24 in the bench's marked run)
   * - Reads with an error beyond the erasures
     - about one line every 11.4 cycles at a round trip of 22 cycles

Requests to one line are served one at a time, each after the previous one
has retired. Repeated reads of a few lines therefore run at the DRAM round
trip per line, and the rates above apply to streams of distinct lines.

Ordering
--------

Every request for a line takes an entry in the request tracker: host
reads, host writes, field merges and sweep steps. Requests to one line are
served in tracker allocation order, reads behind reads too, and each sees
the effect of every request allocated before it. The tracker allocates one
request per cycle and chooses between waiting sources round robin.

The allocation order of two requests to one line from different sources
is visible as follows. A request accepted on its port after the earlier
request's mark below is allocated after it. Otherwise the order between
them is free, and the result must match one of the two orders.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Earlier request
     - Mark
   * - Host read
     - Beat 0 of its response
   * - Host write
     - Its ``host_wrsp`` transfer
   * - Client update
     - Its ``clt_<c>_done`` pulse
   * - Sweep step of offset x
     - SWEEP_POINTER read above x

Requests on one port are allocated in acceptance order. The following
table gives the outcome where two requests meet.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Host read and host write to one line
     - The read returns the line as left by every write allocated ahead of it, never a newer one
   * - Two host writes to one line
     - Applied in allocation order, so the later one's bytes and fields win
   * - Host write and client update to one line
     - Applied in allocation order. A host write after the update overwrites the field with its own value
   * - Two updates of one field (one client port)
     - The later value wins, folded or not
   * - Updates of different fields of one line
     - Independent, the order is free
   * - Request and sweep step to one line
     - A request allocated before the step uses the old layout and is re-encoded by the step. One allocated after uses the new layout
   * - Request in the cycle the sweep step for its line is allocated
     - One of the two is allocated first and the row above applies
   * - Descriptor commit while the descriptor is in use
     - Refused with ``reg_err``, nothing changes
   * - Freeze of the capture log and a result being logged
     - An entry that becomes final while a freeze command executes may or may not be written. CAP_STATUS counts exactly the entries written
   * - MARK written with reads in flight
     - Each read is decoded with either the old or the new mark
   * - Register access during a reset
     - See `Resets`_
   * - Updates offered on two or three client ports in one cycle
     - All can be accepted. They enter the queue in the order tag, key, dir
   * - Line on the bypass and buffered line, both ready for the host port
     - The bypass line goes first
   * - Host write beat and the buffer read of a DRAM write (W1)
     - The W1 read goes first. The beat waits in a queue of three beats, and ``host_wreq_ready`` is low only while that queue is full
   * - ``sch_cmd`` with a tag that has no accepted request of that direction
     - Ignored
   * - DFI half with no issued read outstanding
     - Dropped and counted in CNT_DFI_DROP

A sweep step reads the line under the old descriptor and writes it under
the new one. The data bytes are kept. Each field keeps its value, truncated
to its new width, or becomes 0 when the old layout did not hold it. A field
that the new layout does not hold is lost without a count.

Sweeps
------

A sweep re-encodes one region R from a start offset S (0 to 0x1000000) to
the new descriptor N. The sweep pointer P has 25 bits and starts at S. A
request into region R whose offset is below P uses N, every other one the
region's old descriptor. The sweeper allocates a sweep step for offset P
and advances P by one in that same cycle, up to 0x1000000. It then writes N
into the region table and closes the window once no lookup made before that
write is still in flight. The sweep ends when the window has closed and the
write burst of every step has been sent in full. SWEEP_STATUS then shows
done and IRQ bit ``sweep_done`` is set. The old and the new descriptor
count as in use until the end. With S = 0x1000000 the region switches to N
at once and no line is re-encoded. Lines below S are taken to be already in
the new layout.

Steps are written in the order in which the scheduler commands them, not
in pointer order. The sweeper therefore keeps an offset L below which
every step has been written, and flags the written steps of the 64 lines
from L on. P runs at most 64 lines ahead of L. This sweep record is kept
through ``mrst_n``, so that a sweep cut off by the reset can be resumed
(see `Resets`_ and "Davenport-MDP register map", section "Sweep record").

A sweep step that reads an uncorrectable line (after the retry) writes the
poison burst of N's r and sets SWEEP_STATUS bit 2. The sweep goes on.

Error handling
--------------

Read retry
~~~~~~~~~~

DFI halves are paired by a half counter. A half that arrives while the
counter is 0 pops the oldest issued read and is its first half, and the
half in the next cycle is its second half. When ``dfi_rddata_valid`` is low
in that next cycle the burst is incomplete. A half that arrives while the
counter is 0 and no read is outstanding is dropped, and the counter stays
at 0. CNT_DFI_DROP counts every dropped half and every incomplete
burst, and each sets IRQ bit ``dfi_drop``.

A read whose burst is incomplete, or that decodes as uncorrectable, is not
finalized at once when it is the read's first attempt. This holds for
every request kind. The block then:

#. stops sending read requests on ``sch_req`` (writes go on);
#. waits until every read it has requested has been commanded, no read
   command has arrived for 64 cycles and ``dfi_rddata_valid`` has been low
   for 2 cycles, decoding any complete burst that arrives meanwhile;
#. clears the half counter and ends every issued read still without data
   as incomplete;
#. requests every read that ended uncorrectable or incomplete on its first
   attempt once more, in any order with the normal requests, which resume.

Only the second result stands. An incomplete or uncorrectable second
result is final with status 3.

Poison
~~~~~~

The poison burst of each r is a fixed 640-bit pattern. In each codeword,
position i holds ``alpha^(40c+i)`` for codeword c, except the top r-1
positions, which are chosen so that S_0 to S_(r-2) are zero and S_(r-1) is
not. It decodes as uncorrectable at r = 8, 6 and 4. Every read compares its
raw burst with the poison burst of its r, leaving out the marked device if
there is one. When each codeword differs in at most 2 of the compared
symbols, the read is uncorrectable, whatever the decoder found. The
reference model package holds the three patterns as ``REF_POISON_R8``,
``REF_POISON_R6`` and ``REF_POISON_R4``.

Buffered reads
~~~~~~~~~~~~~~

A host read that needs correction, or whose line finds the spare response
taken, is held in its slot of the read/merge buffer and sent later,
corrected.
Buffered host reads are sent in E0 order and ahead of field merges and
partial writes. A line that arrives on the bypass path while a buffered one
is waiting still leaves first when the port is free. To bound the wait, the
tracker sends no new read request while a buffered host read waits, so the
issued reads run out and leave a gap on the host port.

With ``host_rrsp_ready`` high, beat 0 of a buffered host read X is offered
no later than the later of

* ``E0(X) + 11 + 16*(c+1)``, where c is the number of lines ahead of X in
  the correction unit, and
* ``E0(last) + 10``, where ``E0(last)`` is the latest E0 of the reads
  offered on ``sch_req`` no later than E5(X), whenever they transfer, and
  of a read offered in the cycle after the transfer of one of them,

plus 2 cycles for each buffered host read sent ahead of X, 1 cycle for
each cycle in which ``host_rrsp_ready`` is low while X waits, and 16
cycles for each read beyond three in n. Here n is the number of host reads
that need correction (nonzero syndromes, or any read while a device is
marked), reach E0 before X, and whose beat 0 has not been offered before
E0(X).

The first term follows from the drain and the correction unit. The
syndrome row reaches the unit 6 cycles after E0. The unit returns a line
within 15 cycles at r = 8 when each search group of ten holds at most one
error position of a codeword, and within 18 when all four fall in one
group. Each line ahead of X holds the unit for at most 16 cycles. The
result reaches the port 3 cycles later. The second term covers the reads
still in flight when the read stop takes effect. The stop holds read
requests from E5(X), so the last read issued stands on ``sch_req`` by
E5(X), or in the spare register behind a request that the scheduler has
not taken, and is offered in the cycle after that request transfers. An
offer is never withdrawn, so these reads transfer whenever the scheduler
takes them, and it may return them in any order. The last burst holds the
read/merge buffer in E2 and E3 and, on the bypass, the port until E6, so X
is offered by ``E0(last) + 8``, and the two cycles more cover a W1 on the
write buffer and a D0 that starts at most every other cycle. The last term
covers reads held out of the unit by a full result table. A host read
leaves the table in D1, which waits while the read ahead of it holds D2
for the port. While the port is blocked, at least three of the n reads
stand in the table or in D2, since a partial write, field merge or sweep
step can hold at most one of the table's four places. The others are fed
only as the port moves the reads ahead on, and each then needs up to 16
cycles of the unit that the ready term does not count.

Capture log
~~~~~~~~~~~

The capture log records the final result of every read, whatever its
source, in a circular memory of 256 entries of 128 bits, without adding
latency. A first attempt that is retried makes no entry. An incomplete
final burst logs zero syndromes. Entries are written in the order results
become final, so the entry of a corrected line can follow entries of lines
read after it. Logging runs while CAP_CTRL bit 0 is set and the log is not
frozen. A freeze stops logging. With CAP_CTRL bit 1 set, a final status 3
freezes the log after its own entry has been written. The log is read out
through CAP_INDEX and CAP_DATA while frozen, and the data path does not
stop meanwhile. The entry format is in "Davenport-MDP register map".

The scheme follows "Fast Monitoring of FPGA algorithms using SpyBuffers"
(FPGA Developers' Forum 2024), sections "SpyBuffer: in detail" and
"SpyBuffer: Memory I/O & Freeze mode".

Resets
------

``mrst_n`` and ``cfg_rst_n`` are asynchronous and active low. Each is
synchronized into its own domain and used synchronously. With
``test_mode`` high the synchronizers are bypassed.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Reset
     - Minimum
     - Effect
   * - ``mrst_n``
     - 48 ``mclk`` cycles
     - Every ``mclk`` control register: tracker, queues, pipeline valid bits, descriptors, mark, sweep, capture state, counters, registers and the ``mclk`` half of the register bridge. Data registers behind a cleared valid bit and memory contents are not cleared. The sweep record is kept. After release a sequencer writes descriptor 0 into all 256 region table entries
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - Only the ``cfg_clk`` half of the register bridge and the ``reg_irq`` synchronizer

The internal ``mclk`` reset takes hold no later than the 4th ``mclk``
rising edge after ``mrst_n`` falls. From then until initialization ends,
every ready and valid output on ``mclk`` is low, ``dfi_wrdata_en`` is low,
and ``dfi_rddata_valid`` and ``sch_cmd_valid`` are ignored. STATUS bit
``init_done`` and the first ready rise no later than 272 ``mclk`` cycles
after ``mrst_n`` rises. While ``cfg_rst_n`` holds the ``cfg_clk`` domain in
reset, ``reg_ack``, ``reg_err``, ``reg_rdata`` and ``reg_irq`` are low and
``reg_req`` is ignored. A ``reg_req`` still high when the reset ends starts
a new transfer. No port accepts a transfer while the logic behind it is in
reset.

An ``mclk`` reset in mid-traffic ends every request in flight without a
response or done pulse. Writes whose command came within 7 cycles before
the internal reset may not be sent in full, so such lines are undefined in
DRAM afterwards. The descriptors and region table return to their reset
state, so firmware must program the layouts again before traffic resumes.

The sweep record (SWEEP_RECORD, SWEEP_LOW and SWEEP_RETIRED_n) keeps its
value through either reset alone and through an overlap of the two shorter
than 43 ``mclk`` cycles. Both resets held together for 46 ``mclk`` cycles
or more with ``mclk`` running clear it, as at power-up, where they must be
held together for at least 48. A sweep cut off by a reset that clears the
record cannot be resumed, and its region then holds lines of both layouts.
A sweep step counts as written in the record at
the edge at which the second half of its burst has been on the DFI, so a
step cut off by the reset is not flagged. Its line then holds the old
layout, or is undefined when the reset cut its burst. The resumed sweep
re-encodes such a line from the old layout. An undefined line usually
reads as uncorrectable and then takes the poison burst, which SWEEP_STATUS
bit 2 reports. Every line flagged as written holds the new layout.

The minimum length of ``mrst_n`` covers the synchronizer, the reset
distribution and the clock gates (7 cycles), and also the register bridge.
A bridge acknowledge sent just before the reset takes up to 3 ``cfg_clk``
cycles (about 30 ns) to be seen and answered by the fall of the request.
Holding ``mrst_n`` for 48 cycles (45 ns) makes sure that by the end of the
reset the acknowledge has either been answered or was never seen, so a
transfer is never completed twice. ``cfg_rst_n`` needs its synchronizer
and two more cycles, in which the ``mclk`` half sees the request fall and,
when it is still running the abandoned access, raises its acknowledge to
hold off the next transfer.

A register transfer in flight recovers as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Event
     - Outcome
   * - ``mrst_n`` while ``reg_ack`` has not yet risen
     - The transfer is either executed before the internal reset takes hold, or it waits. In the first case it is acknowledged, possibly while ``mrst_n`` is still asserted, and the reset clears its effect like that of any earlier write. In the second it is executed after the reset on the reset state and then acknowledged. REGION_DESC, DESC_COMMIT and SWEEP_CMD also wait for initialization. The transfer is never executed twice
   * - ``mrst_n`` after ``reg_ack`` has risen
     - The transfer has completed before the reset and is not executed again
   * - ``cfg_rst_n`` during a transfer
     - The transfer is abandoned with no acknowledge. It may or may not have been executed in ``mclk``. The ``mclk`` half keeps its acknowledge high until an access that it is still running has ended, and the next transfer starts only after the ``mclk`` half has dropped its acknowledge
   * - Both resets together
     - Both halves start idle and nothing is executed
