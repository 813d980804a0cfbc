Run 002: first placement
========================

The netlist of run 001 was placed by ``make flow-ci`` at commit 7974ac0:
floorplan from 54% starting utilization, power grid, scan flop swap, timing
driven global placement, repair_design and detailed placement. No timing
repair was run. The floorplan and scan check passed every item.

.. code-block:: text

   PASS outline: die 233.766 x 179.820 um, aspect 1.300, long side south
   PASS start_utilization: 53.98% at the floorplan, target 54%
   PASS placed_utilization: 55.50% after placement, at most 65%
   PASS macro_pin_faces: pins face the core with 12.0 um clear, 0 faults
   worst slack max -377.19
   tns max -1140690.25

Floorplan, grid and placement took 18 s, 62 s and 21 minutes. The early
sign-off run on the placed database passed its lock, sdc, constrained,
exceptions and tap items.

The worst paths start at the host_rrsp_ready input. Its 470 ps budget leaves
about 410 ps, and the ready feeds the load enable of the whole response
register, 600 flops behind a five-level buffer tree. A path read from a
placement of the same netlist:

.. code-block:: text

   470.0  470.0 ^ input external delay
    23.6  493.6 ^ host_rrsp_ready (in)
   143.8  877.6 ^ place12692/Y (BUFx5_ASAP7_75t_L)     fanout 40
   115.5  993.1 ^ place12689/Y (BUFx5_ASAP7_75t_L)     fanout 46
  1226.6         data arrival time
  -349.8         slack (VIOLATED)

The fix is in the RTL: the ready must only load a small register, and the
response register's enable must come from registered state, as a proper skid
register does. The same check is due on every valid/ready input. Timing
repair in the flow is not a fix for a path that starts this late.

Not run: clock tree, routing, hold, parasitic extraction.
