Davenport-MDP integration notes
===============================

``mdp`` is one hard block per DDR5 sub-channel, placed between the
controller's scheduler and the DFI PHY of its 40-bit sub-channel. The chip
carries 24 copies, two per channel. These notes give the chip team what it
needs to place, connect, power and test the block. The port behaviour is in
"Davenport-MDP interface" and the registers in "Davenport-MDP register
map". Figures marked planned come from "Davenport-MDP specification" and
are replaced by the hand-off's measured values.

Outline and pins
----------------

The block is about 208.5 x 160.4 um (planned), long side south, facing the
PHY. Pins use M4 and M5 only, and every signal stays on M1 to M7.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Ports
     - Neighbour
   * - South
     - ``dfi_*``, devices 0 to 4 west of the keep-out and 5 to 9 east of it, each device's read and write bits side by side. ``mclk`` at the keep-out's west corner, ``mrst_n`` at its east corner
     - DFI PHY of the sub-channel
   * - North
     - ``host_*`` and ``clt_*``
     - Host fabric, tag, encryption and directory clients
   * - West
     - ``sch_*``, ``reg_*``, ``cfg_clk``, ``cfg_rst_n``
     - Scheduler, configuration bus
   * - East
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - Test access

The LEF gives the exact pin positions. Each port is registered next to its
pin. Outside the block, each interface may take this much of the cycle on
the way in and on the way out:

* DFI and scheduler, 375 ps;
* host, 470 ps;
* clients, 420 ps;
* register port, 5 ns of the ``cfg_clk`` cycle.

Inputs are taken as driven by a BUFx4_ASAP7_75t_R and outputs as loaded
with 10 fF.

Monitor keep-out
----------------

A square a quarter of the south edge wide and as deep (about 52 x 52 um,
planned) is centered on the south edge and holds the sub-channel's process
and voltage monitor, which the top places against the PHY. The block has no
cell and no metal there on any layer, the power mesh included, and reports
it in the LEF as an obstruction on every layer. The monitor's own supply
and signals must reach it from the south.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Port
     - Clock
     - Requirement
   * - ``mclk``
     - 0.937 ns
     - The DFI ratio is 1:4, DDR5-8533. Every port except the register port is on ``mclk``
   * - ``cfg_clk``
     - 10 ns
     - Asynchronous to ``mclk``, only for the register port
   * - ``mrst_n``
     - async, low
     - At least 48 ``mclk`` cycles. Held asserted until the reads that the scheduler issued for this block have returned
   * - ``cfg_rst_n``
     - async, low
     - At least 4 ``cfg_clk`` cycles

Each reset is synchronized inside the block, so the top may drive it from
any domain. Either may be asserted alone, and a reset of ``mclk`` alone
clears the layouts, so firmware must program them again afterwards. The
block's internal clock latency at its port registers is kept short
(planned at most 80 ps). The Liberty model gives the measured figure.

Scheduler and PHY contract
--------------------------

The scheduler must:

* issue every request it accepts on ``sch_req`` exactly once on
  ``sch_cmd``, with its tag, and never issue one it did not accept;
* keep write commands at least 2 cycles apart;
* discard every request of this block while ``mrst_n`` is asserted, and keep
  ``mrst_n`` asserted until the data of every read it has issued has
  returned.

The PHY must return read data in command order, the two halves of a burst
in consecutive cycles, starting no later than 56 ``mclk`` cycles after the
read command. Write data appears on ``dfi_wrdata`` with ``dfi_wrdata_en``
5 and 6 cycles after the write command (WRITE_LEAD 5). The scheduler may
reorder requests freely, because the block never has two requests for one
line at the scheduler.

Power
-----

The block has one supply pair, VDD and VSS, at 0.63 V at SS. It carries its
own mesh on M8 (horizontal) and M9 (vertical), 1.6 um straps at a 10.8 um
pitch per net (planned), and expects the top to feed it at bump points on
M9 with a 50 um pitch per net. The static drop inside the block is held to
3% per rail with 3 mW for each SRAM. The chip's own drop above M9 must be
budgeted at the top, since the two add. Planned power is about 42 mW.

Test
----

The block is full scan with 16 chains. Chains 0 to 14 are on ``mclk`` and
chain 15 on ``cfg_clk``, so no chain mixes clocks. Shift runs at 100 MHz on
both clock ports with ``test_mode`` high, which also bypasses the reset
synchronizers, and with ``scan_en`` high. Every port has a 3 ns budget in
shift. The SRAMs are not scanned. Chain lengths are in the hand-off's scan
report (planned about 690 flops on ``mclk`` chains and 120 on chain 15).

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

The register map, "Davenport-MDP register map", goes with them for
firmware. Every view is built by ``make`` from the repository. None is
built yet. Timing figures rest on a typical-only SRAM model, so the
figures that involve the macros are estimates.
