Run 011: netlist pairing with the RTL, and a routing capacity trial
===================================================================

Run 011 is a set of development runs on the clock-tree database of run 010
and on two new syntheses, made at 8 threads in build folders of their own.
It answers run 010's two open logic failures and tries one change to the
global router's capacities before any further detailed route.

gatesim
-------

The testbench's DRAM model fix (9a52a1e) was checked at gate level. On the
floorplan netlist of 922c1c1's synthesis, ``signoff run --only
rtl,gatesim,equiv`` passed gatesim with 24 of 24 items (every bench run on
the synthesized and the floorplan netlist, from three random starts and
from all ones), and equiv with 6 of 6.

rtl
---

Two synthesis changes were needed before the netlist could be paired with
the RTL register by register:

* Arrays (2b78d3a). Synthesis merged the two constant-index write ports of
  arrays such as ``u_read_path.first_count`` into one wide word, so the flop
  for ``first_count[1][1]`` was named ``first_count[0][3]``. The arrays are
  now mapped to flops before ``synth``.
* State machines (922c1c1). Yosys recoded ``u_drain.stage`` from two-bit
  binary to three-bit one-hot (``00 -> --1``, ``10 -> -1-``, ``01 -> 1--``
  in the synthesis log), and ``rename -wire`` gave two of the new flops the
  RTL's bit names with other meanings. Every register that reads the stage
  within a cycle (``count_merge_drop``, ``host_head``, ``issue_onehot``) then
  failed, and the difference spread through the drain, the tracker and the
  write buffer's SRAM inputs. Synthesis now runs with ``-nofsm``.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Registers differing
     - Macro inputs differing
     - RTL registers unpaired
     - Cells (SLVT share script)
   * - run 010 (6345695), clock-tree netlist
     - 5,028 of 13,504
     - 732 of 1,846
     - 129
     - 96,894
   * - arrays mapped first (2b78d3a), floorplan netlist
     - 4,817 of 13,537
     - 724 of 1,846
     - 97
     - 96,660
   * - no recoding (922c1c1), floorplan netlist
     - 64 of 13,724, every one fed by the unpaired registers
     - none, 12 undecided
     - 19 (``u_correct.table_solver``)
     - 96,569
   * - the same, with the 19 under ``[[retimed]]``
     - none, the check passes
     - none
     - 19, listed
     - 96,569

The 19 RTL registers left unpaired at 922c1c1 are bits of the erasure
table's solver row that are the same for all ten devices (the row was
printed for each device from the RTL in Verilator), so synthesis keeps no
flop for them. They stand under ``[[retimed]]`` in signoff/mdp.toml. The rtl
check then passed 7 of 7 items, with 252 of 43,462 compare points resting
on 20,000 random cycles rather than a proof.

The cause of the recoding failure was found with two traces that are not part of the repository.
A lockstep simulation bound the synthesized netlist beside the RTL in the
testbench and compared every flop (as the complement of its QN) with its
RTL register at each falling mclk edge. In 11 of the 12 bench runs no
register ever differed, with or without recoding. In the resets run, the
register bridge and ``u_regs`` parted from the RTL at 17,489 ns and came
back after each episode. An OAI21 in the D cone of ``u_bridge.request``
read 0 before the cfg_clk edge although its inputs gave 1, so this looks
like an evaluation-order effect of the gate models in Verilator. It has not
been shown, and the project's own gatesim could be exposed to the same
effect. A Yosys equivalence run on ``mdp_drain`` alone left 76 points
unproved with recoding and 4 without (combinational reads of ``pending``
at an out-of-range slot, which the RTL leaves unknown).

Global-route capacity trial
---------------------------

Run 010's first detailed-route iteration met 62,210 violations: 32,473 on
M2, 14,632 on M3, 6,871 on M4 and 4,655 on M6, with M2 and M3 at 59% use
and M7 at 20% in the global route. We gave the global router less of the
lower layers, starting from run 010's clock-tree database:

.. list-table::
   :header-rows: 1

   * - Adjustment M2, M3, M4, M5, M6, M7
     - M2 capacity after derating
     - Result
   * - 0.25 on every layer (run 010)
     - 675,258
     - no overflow after 15 congestion iterations, 14.7 minutes
   * - 0.5, 0.4, 0.3, 0.25, 0.3, 0.25
     - 448,142
     - overflow left after all 50 congestion iterations (2 hours 30 minutes);
       the router then took the non-default rule off a clock net and began
       again, and the run was stopped
   * - 0.4, 0.3, 0.3, 0.25, 0.3, 0.25
     - not recorded
     - still in its congestion iterations after 29 of 50 (65 minutes); stopped
       to free memory for the detailed-route run below

Neither setting routes globally in a usable time, so the flow keeps 0.25.
This suggests that the lower layers' violations come from pin access in
the dense cell rows more than from wire demand that the upper layers could
take, but the violations have not been mapped to show it.

First detailed-route iteration at 8 threads
-------------------------------------------

Run 010's global routes were routed again at 8 threads with a marker report
asked for after the first iteration. The first iteration gave exactly run
010's 62,210 violations, with the same table by layer, in 78.9 minutes (49.6
at 14 threads) and at a peak of 36.7 GB. With ``-droute_end_iter 1`` the
router also starts iteration 1, and the kernel killed it for memory there (38.1 GB, with the rtl probe and a CI run starting beside it),
so no marker report was written and the violations have not been mapped.

What was not run
----------------

No routed database, ECO round, GDS or full sign-off run came out of run 011.
The new synthesis has been placed only by CI, and has no clock tree or routing yet.

CI
--

The clean-clone CI run at 922c1c1 passed 10 of 10 steps in 3,097 seconds.
Its placement, the first of the new synthesis, ended at WNS -25.4 ps and TNS
-0.26 ns at SS (run 010: -35.7 ps and -1.57 ns), and its scan shift
simulation passed through chains of 895 or 896 flops and one of 84.
