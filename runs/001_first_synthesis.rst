Run 001: first synthesis of the full design
===========================================

The whole RTL at commit 7974ac0 was synthesized by ``make synth`` (Yosys with
read_slang, LVT and SLVT at SS, flops mapped to DFFHQNx1 so that each has a
scan twin) with TRACKED_LINES at its planned 48. The run took 401 s.

.. code-block:: text

   95668 2.44E+04 cells
   13813 4.03E+03   DFFHQNx1_ASAP7_75t_L
     117   32.411   ICGx2_ASAP7_75t_L
   PASS slvt_share: 10225 of 95659 cells SLVT, 10.7%, at most 25%

Cells per unit come from the same script's hierarchical count, which maps
each module alone and so counts 110,493 cells in all, about 15% more than
the flat netlist.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - codec (mdp_codec)
     - 26,401
     - 836
   * - correction (mdp_correct)
     - 19,851
     - 1,528
   * - drain path (mdp_drain)
     - 19,146
     - 1,734
   * - tracker (mdp_tracker)
     - 11,262
     - 3,285
   * - read pipeline
     - 8,447
     - 1,313
   * - write pipeline
     - 6,243
     - 948
   * - top glue
     - 6,059
     - 601
   * - host write
     - 4,450
     - 1,432
   * - registers
     - 3,535
     - 642
   * - arbiter
     - 2,022
     - 452
   * - host read
     - 1,879
     - 703
   * - bridge, sweeper, capture, reset synchronizers
     - 1,198
     - 339

The count is nearly twice the planned 50,000. The codec alone, synthesized
flat, is 15,744 cells, so the hierarchical figure above overstates it. The
correction unit is 17,500 to 19,900 cells against a plan that had it inside
the "rest about 8,000", and applying six corrections per codeword in one
drain stage costs about 7,700 gates. A tracked line costs about 231 cells,
not 150: the tracker is 8,334, 11,914 and 15,712 cells at 32, 48 and 64
lines, so 32 lines comes nearest the planned size.

TRACKED_LINES was left at 48 in this run. Setting it to 32 was tried in a
copy: the testbench checks PARAMS against the specification's 48, so the
specification, the testbench and the RTL change together in the next step.
The planned size in the specification must then be corrected, since no
value of TRACKED_LINES reaches 50,000.
