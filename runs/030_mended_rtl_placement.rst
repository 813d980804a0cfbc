Run 030: the mended RTL, synthesis timing and placement
=======================================================

The RTL changed after run 027 for the faults of the design review's
section "Changes after layout" (L1 to L6): beat pairing in the host write
port, the register bridge after ``cfg_rst_n``, round-robin drain picks, a
new drain and write buffer schedule, and the sweep record with its resume
and the sweep's end. Run 030 judges what these changes cost before a full
pass: the synthesized netlist timed with no wires after each merge, and a
placement of 0d3de59 from an empty build folder in
``/var/cache/mdp/s16/place`` at six threads, then its clock tree stage.

Synthesis
---------

The probe times the synthesized netlist at SS with the func constraints
and no parasitics, so only gate delays count. The RTL before the session
(8b4dcc7) read +15.4 ps worst.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - RTL
     - Cells
     - Worst
     - Worst path, and what changed it
   * - 8b4dcc7 (run 027's RTL)
     - 96,569
     - +15.4 ps
     - ``read_awaited``; 885 endpoints within 150 ps of a miss
   * - 82db903: beat pairing, bridge, first drain schedule
     - 99,303
     - -30.7 ps
     - ``u_drain.unfed_slot``: the round-robin pick scanned the slots through a chain of 32 AO21 cells
   * - 82db903 with the picks over a tree of 16086a5
     - 99,463
     - +14.2 ps
     - the correction unit, as before
   * - 0ee8c0e: sweep record and second drain schedule merged
     - 101,386
     - -44.6 ps
     - ``info_head`` to ``u_wbuf_half0`` wd_in: the queued line info mask, decoded from the queue, lay on the drain's start
   * - line info mask in flops (0d3de59)
     - 101,910
     - +18.7 ps
     - ``u_drain.host_slot`` to ``u_wbuf_half0`` addr_in and wd_in; 1,040 endpoints within 150 ps

Placement
---------

The placement of 0d3de59 reads -122.8 ps (TNS -52.70 ns) against -28.25 ps
(TNS -0.26 ns) for run 029's placement of the old RTL. Of its 658 failing
endpoints, 579 are data pins of the write buffer macros:

::

   failing endpoints 658
   256 u_wbuf_half0.u_macro/wd_in[*]
   256 u_wbuf_half1.u_macro/wd_in[*]
   67 u_wbuf_meta.u_macro/wd_in[*]
   9 read_awaited[*]$_SDFF_PN0_
   6 u_wbuf_half0.u_macro/addr_in[*]

The select of each 256-bit data mux comes from the write buffer's grants
(the drain's D0 start, its D3 write, the beat writes and the line info
write), which the new schedule computes from the host read slot, the
drain's picks and the queue states in the same cycle. On the netlist the
select reaches the mux at about 650 ps and then fans out to 256 bits at
the macro's pins, so the wires of placement add about 140 ps. The picture
below, drawn from ``4_place.odb`` by ``scripts/layout_image.tcl`` with
``UNITS=1`` and reduced as the README's, colours the cells by unit. It shows the three write
buffer macros on the west edge, with the drain's registers (red) spread
from the centre to the north-east, so the select and much of the data
cross half the block.

.. image:: units_030_place.png

The floorplan's utilization rose from 53.86% to 56.78% and the placer's from
61.81% to 65.25%, and 444 nets cross the keep-out against 426.

The same build folder was taken on through the clock tree stage at eight
threads, and the first session of the global route read -678.8 ps (TNS
-408.65 ns, no overflow) against -256.1 ps (TNS -113.80 ns) for run 029's
old RTL; its repair session was still running at the landing and is not
reported. The tree stage's repairs brought setup to -58.4 ps (TNS -14.53
ns) against -37.4 ps (TNS -2.34 ns) for run 029's old RTL, and its hold
repair stopped on RSZ-0064 with 4,983 endpoints found and 280 buffers,
leaving -14.7 ps at SS and -21.2 ps at FF (run 029: met, with 4,080
endpoints and 308 buffers).

The project's floorplan check failed on this RTL in a clean-clone CI run
at 7df2e2f (``FAIL start_utilization: 56.78% at the floorplan, target
54%``), since the outline stays as fixed at RTL freeze. The miss is listed
in ``signoff/pending`` as ``floorplan:start_utilization``, which the check
now prints as OPEN (fe0cecb). The chains of the CI placement hold 969 or
970 flops, against 895 or 896 before, and pass the scan checks.

Next
----

The write buffer's data must be selected from registered state, with only
the write enables taking the late grants. Choosing the data as if neither
W1 nor D0 took the port was worked through and does not hold: a fold's
value write may share a cycle with a host read's D0, which reads only the
metadata row, while the beats and D3 are held off, so a select that
ignores D0 would take the beat or D3 data. The grant of each writer can
instead be decided a cycle ahead and registered. This is the first step of
the next session, judged at placement, before the full pass.

Mutants and coverage
--------------------

The bench run ``rmw,drain_rate`` fails on the partial write rate, and the
sign-off command runs coverage and mutants only when every run passes.
A probe in a clone at 771fb61 with that one run left out of ``design.json``
(not committed) passed both: 99.69% of lines and 98.88% of branches, 26 of
30 mutants over all modules and 18 of 20 in control logic. The survivors
were 3 (``u_drain.unit_value[95]`` stuck at 0 in the metadata fix), 4
(``u_read_path.retry_hold`` stuck at 1 in ``flushing``), 25 (the encoder's
clock gate held open by ``test_enable``), 30 (a constant bit of
``g_chien[1].slot_value``'s memory write), and 93 and 107 in control logic
(``hold_blocked`` with the stage term stuck, and ``retry_hold``'s reset
value inverted). Mutant 2 of the same draw (``margin[4]`` of the first
Berlekamp-Massey unit stuck at 1) survived until the errors run read 36
lines with two to four symbol errors per codeword (771fb61).

The case ``retry_stop`` (4a352c1, in the errors run) checks the read
retry's stop: no read request is offered from E5 of a failed first attempt
until 64 cycles have passed without a read command, and the line is read
again only after that. It catches 107, whose inverted next value toggles
the stop, so the line was read again at E0+58 against E0+88 without the
mutant. A second probe at 4a352c1, again without the failing run, caught
26 of 30 and 19 of 20. The verdicts on the rest, reasoned on the RTL and
not proved:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Mutant
     - Verdict
   * - 93
     - Caught by the partial write rate check (5.638 cycles a line with the mutant against 4.244), which counts only once that run passes
   * - 3
     - Reaches metadata byte 7 only through codeword 1's sixth corrected position, which needs r = 8 with a marked device, where that symbol is a check symbol and the metadata word is masked to 0
   * - 4
     - Starts the flush after 64 quiet cycles without a retry, when the read order FIFO is already empty, because read data returns within 56 cycles of its command by the scheduler contract
   * - 25
     - The encoder's stage registers load every cycle instead of only on a new message, and hold the same values, so only power changes
   * - 30
     - Slot 0 of codeword 1's search starts at 0x40 instead of 0, and the first root always overwrites slot 0 before it is used
