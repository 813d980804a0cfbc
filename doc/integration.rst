Davenport-MDP integration notes
===============================

``mdp`` is one hard block per DDR5 sub-channel, placed between the
controller's scheduler and the DFI PHY of its 40-bit sub-channel, with the
sub-channel's process and voltage monitor placed in a keep-out on its
south edge. The chip carries 24 copies, two per channel. These notes give what
the chip team needs to place, connect, clock, power and test the block.
The port behaviour is in "Davenport-MDP interface", the registers in
"Davenport-MDP register map", and the structure in "Davenport-MDP
specification".

Layout figures below come from run 021 (3aa15ef), whose final database
is the latest full pass, unless a line names another run. Figures that a
later run can change (insertion delay, drop) name their run.

Outline and pins
----------------

The die is 234.144 x 180.36 um with the long side on the south edge,
which faces the PHY. Signal pins are on M4 and M5 only, every signal wire
inside the block stays within M1 to M7, and M8 and M9 carry the block's
power mesh. Every port has a buffer by its pin and a register behind it.
Placement does not keep every port register by its pin, and in run 018
the input registers of 96 ``dfi_rddata`` bits stood on the far side of the
keep-out.

.. list-table:: Signal pins by edge (run 021, final DEF)
   :header-rows: 1
   :widths: 10 8 8 74

   * - Edge
     - Layer
     - Pins
     - Ports
   * - South
     - M5
     - 644
     - ``dfi_rddata``, ``dfi_rddata_valid``, ``dfi_wrdata`` and ``dfi_wrdata_en`` (642), with devices 0 to 4 west of the keep-out and 5 to 9 east of it, 322 pins on each side, each device's read and write bits side by side. ``mclk`` at x 86.652 um, just west of the keep-out, and ``mrst_n`` at x 147.468 um, just east of it
   * - North
     - M5
     - 982
     - ``host_*`` (813) and ``clt_*`` (169)
   * - West
     - M4
     - 132
     - ``sch_*`` (49), ``reg_*`` (81), ``cfg_clk`` and ``cfg_rst_n``, on the northern half (y 90.5 to 180 um)
   * - East
     - M4
     - 34
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]`` and ``scan_out[15:0]``, on the middle half (y 47.0 to 133.4 um)

The DEF and the LEF give every pin's exact place. Outside the block, each
interface may take this much of the cycle on the way in and on the way out,
with inputs driven by a BUFx4_ASAP7_75t_R and outputs loaded with 10 fF:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Interface
     - Budget outside the block
   * - DFI, scheduler
     - 375 ps
   * - Clients
     - 420 ps
   * - Host and any other ``mclk`` port
     - 470 ps
   * - Register port
     - 5 ns of the ``cfg_clk`` cycle
   * - Every port in shift
     - 3 ns

Monitor keep-out
----------------

The keep-out is the square x 87.804 to 146.340 um, y 0 to 58.590 um,
centered on the south edge. The block has no cell, row, tap or metal there
on any layer, the power mesh included, and its database carries a
placement blockage and an obstruction on each of M1 to M9 over exactly that
square. The top places the monitor in it against the PHY, and the
monitor's supply and signals must reach it from the south, because the
block offers no path through its other three sides.

Nets of the block that join the two sides of the keep-out route round its
north side. The block's router markers and shorts gather at the keep-out's
north-west corner (x 87.5 to 88.4 um, y 57.9 to 59.4 um), and those items
are open.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Port
     - Period
     - Use
   * - ``mclk``
     - 0.937 ns
     - Every port except the register port. DFI ratio 1:4 (DDR5-8533)
   * - ``cfg_clk``
     - 10 ns
     - Register port only, asynchronous to ``mclk``

Both clocks carry 28 ps of setup and 8 ps of hold uncertainty, and shift
runs both at 10 ns. ``mclk`` enters by the west corner of the keep-out and
its tree reaches 13,440 sinks. The insertion delay from the port to the
register clock pins is much longer than the 80 ps planned for the port
registers, so the top must balance its own clock against it:

.. list-table:: Insertion delay (runs 018 and 021)
   :header-rows: 1
   :widths: 30 14 56

   * - Clock
     - Corner
     - From the port to the register clock pins
   * - ``mclk``, every register
     - SS
     - 457.2 to 580.5 ps, mean 524.7 ps
   * - ``mclk``, every register
     - FF
     - 302.5 to 407.3 ps, mean 354.1 ps
   * - ``mclk``, port registers
     - SS, TT, FF
     - mean 490.6, 387.6 and 331.9 ps (run 021's sign-off report)
   * - ``cfg_clk``
     - SS
     - 110.7 to 116.4 ps
   * - ``cfg_clk``
     - FF
     - 65.2 to 69.6 ps

One mclk port register (``host_rrsp_key[15]``) arrives 60.3 ps from the
mean of the port registers at SS (run 021), above the 46.85 ps that
sign-off allows, and that item is open.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 12 22 50

   * - Port
     - Active
     - Minimum length
     - Note
   * - ``mrst_n``
     - low, async
     - 48 ``mclk`` cycles
     - Held asserted until the data of every read that the scheduler issued for this block has returned
   * - ``cfg_rst_n``
     - low, async
     - 4 ``cfg_clk`` cycles
     - Resets only the ``cfg_clk`` half of the register bridge and the ``reg_irq`` synchronizer

Each reset is synchronized inside the block, so the top may drive it from
any domain, and either may be asserted alone. The internal ``mclk`` reset
takes hold by the 4th ``mclk`` edge after ``mrst_n`` falls. After
``mrst_n`` rises, the block writes descriptor 0 into its 256 region table
entries and then raises its first ready and STATUS ``init_done``, within
272 ``mclk`` cycles. A reset of ``mclk`` clears the layouts, so firmware
must program them again before traffic resumes. With ``test_mode`` high
the synchronizers are bypassed.

At power-up both resets must be held together for at least 48 ``mclk``
cycles with ``mclk`` running, which clears the sweep record. Only an
overlap of 46 cycles or more clears it, and one shorter than 43 keeps it,
so that firmware can finish a sweep cut off by ``mrst_n`` even when
``cfg_rst_n`` falls during it.

The 48 cycles cover the synchronizer, the reset distribution and the
clock gates (7 cycles) and let a register bridge acknowledge sent just
before the reset settle on the ``cfg_clk`` side, which takes up to 3
``cfg_clk`` cycles.

Scheduler and PHY contract
--------------------------

The scheduler must:

* issue every request it accepts on ``sch_req`` exactly once on
  ``sch_cmd``, with its tag and direction, and never one it did not
  accept;
* keep write commands at least 2 cycles apart;
* have the PHY return read data in command order, the two halves of a
  burst in consecutive cycles, no earlier than 2 and no later than 56
  ``mclk`` cycles after the read command;
* discard every request of this block while ``mrst_n`` is asserted.

The block drives ``dfi_wrdata_en`` high 5 and 6 cycles after a write
command (WRITE_LEAD 5). The scheduler may reorder requests freely and hold
``sch_req_ready`` low for any time, because the block never has two
requests for one line at the scheduler. A command whose tag has no
accepted request of that direction is ignored.

Timing views
------------

The block is timed in two modes, ``func`` and ``shift``, at three corners
of the kit. The flow repairs at SS and FF, and sign-off reads all three.

.. list-table::
   :header-rows: 1
   :widths: 12 28 22 38

   * - Corner
     - Cells
     - Extraction
     - Checked for
   * - SS
     - 0.63 V, 100 C
     - maximum RC
     - setup, hold, slew, power and drop
   * - TT
     - 0.70 V, 25 C
     - nominal RC
     - setup, hold, slew and clock slew
   * - FF
     - 0.77 V, 0 C
     - minimum RC
     - setup, hold and slew

The kit's SRAM models have a typical view only (0.7 V, 25 C). The same
view stands at every corner, and sign-off derates it by 10%. Every figure on a path that starts or ends at an
SRAM is therefore an estimate. That includes the worst hold miss, -11.9 ps
at FF into the write buffer's metadata macro (run 021), the clock-to-output
of 218 ps behind the macro paths, and the hold buffers on the SRAM inputs.
The SRAMs' power is not modeled either. Power and drop take 3 mW for each
SRAM at SS, so those figures are estimates as well.

Power
-----

The block has one supply pair, VDD and VSS. Each is a pin of 43 M9
straps, 1.6 um wide and 5.4 um apart for each net, running the height of
the die except over the keep-out. The grid below them uses M8 straps and
one-cut via stacks to the M1 and M2 rails and to the SRAMs' M4 pins. Power
at SS on the workload is 77.9 mW, with 3 mW for each SRAM (run 021).

The block's drop is judged with modeled bumps on M9, 16 um pads on an
array of about 40 um for each net, VSS half a pitch from VDD in both
directions, each pad fed wherever the M9 straps of its net cross it. Pads
that would overlap the keep-out are left out, which gives 23 VDD and 22
VSS bumps. The block's figures hold only for bumps at least as dense as
these, and the top's own drop above M9 adds to them.

.. list-table:: Static drop at SS, 77.9 mW (run 021)
   :header-rows: 1
   :widths: 12 20 68

   * - Net
     - Drop
     - Worst place
   * - VDD
     - 13.59% (85.6 mV)
     - ``u_capture_log``'s SRAM, where no VDD bump lands
   * - VSS
     - 3.51% (22.1 mV)
     - ``clkbuf_leaf_21_mclk`` (123.93, 58.86 um), in the first row above the keep-out

Both are over the block's limit of 3% per rail and the item is open. The
specification's power grid section gives the causes and the grid change
that a probe measured at 1.8% and 1.9%.

Test
----

The block is full scan with 16 chains. Chains 0 to 14 are on ``mclk``,
with 895 or 896 flops each, and chain 15 holds the 84 ``cfg_clk`` flops
(run 018). Shift runs at 100 MHz on both clock ports with ``test_mode``
and ``scan_en`` high. The SRAMs are not scanned.

The chains are stitched by place after global placement and stitched
again after the clock tree, so that the flops of one clock leaf follow
one another. The second stitching deals the ``mclk`` flops to chains 0 to
14 leaf by leaf, so a flop can change chains, but every chain keeps its
ports and its length. The order and the inversion at each flop are
written to ``reports/scan_chains.txt`` in the build folder.

Hand-off
--------

The hand-off holds two designs: the frozen design, and the ECO design taken
from it after the kit update (no cell below x1, no four-input AOI or OAI,
12% more wire capacitance on M1 to M7). Both have the same outline, pins,
macros and grid. Each design comes with:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - Layout of the block with the macros' abstracts referenced
   * - LEF
     - Abstract: outline, pins, keep-out and routing obstructions
   * - Liberty
     - Timing model of the block at SS, TT and FF
   * - Netlist
     - Verilog of the routed design
   * - SPEF
     - Parasitics of the routed design
   * - SDC
     - Constraints for ``func`` and ``shift``
   * - Sign-off results
     - The sign-off summary of the design

The register map goes with them for firmware. ``make`` builds the GDS, the
DEF and the routed netlist, and run 021 holds the latest. The LEF
abstract, the Liberty model and the ECO design are not built yet, and the
design is not signed off.
