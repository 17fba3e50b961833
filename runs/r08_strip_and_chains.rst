========================================================================
r08 Partition ECO round three, top port strip and chains (P07, T09, T10)
========================================================================

Run T09 took the placement of T08 (commit 348dcc7) through the clock tree
and into global routing, and was stopped there. Its findings changed the
top's floorplan and scan chains and, together with sign-off run S03, the
partition's ECO stage (run P07).

Hold cells with no row
======================

The transaction-layer inputs go from the die's south edge straight to the
partition pins 11 um above, over no row. The partition's timing view asks
for 0.27 ns of hold at ``tx_ready`` after ``pclk`` at the fast corner, since
its port budgets count from the tree's mean arrival, while the top's PCLK
reaches the partition pin after 0.09 ns. Hold repair after the tree found
547 endpoints, the worst at a partition input, and added 666 buffers::

  0 |       0 |       0 |            0 |    +0.0% |  -0.653 | -43.549 | u_port0/tx_ready
  final |   0 |     666 |            0 |    +0.1% |   0.060 |   0.000 | u_sched.pointer_q[2]_reg/SCD

Legalization then moved the delay cells of those nets into the channels
(``max displacement 967.4 u``), and setup fell from -0.398 ns at the end of
repair to -0.711 ns::

  3.200    3.200 ^ input external delay
  0.259    3.459 ^ p3_tx_ready (in)
  0.750    4.268 ^ hold5440/X (sg13g2_dlygate4sd3_1)
  1.348    5.616 ^ hold4838/X (sg13g2_dlygate4sd3_1)
  0.192    5.808 ^ u_port3/tx_ready (psw_port)
                                    -0.714   slack (VIOLATED)

Global routing after the tree read 3,364 edges of overflow, 2,533 of them in
gcells below the spine, all on transaction-layer nets dragged through the
partitions to their displaced cells.

Fixing this hold inside the partition was tried in a scratch copy of the
ECO stage, with the stream inputs held 0.1 ns before the edge at the pin.
Six hold buffers cleared it there, but the partition's own setup budget, which
also counts from the mean arrival, then read -1.02 ns at ``tx_ready``. The
hold belongs to the top, where the real arrival is known. The floorplan now
sets the partitions 18.90 um above the core's south edge, so three rows
under them, past a 5 um halo, take the port buffers, the boundary diodes and
the delay cells of these nets (commit 3042d28). Every port has its buffer
again. The TopMetal1 straps reach the new rows and the grid stays in one
piece.

Scan chains and equivalence
===========================

A trial of ``crossings``, ``structure`` and ``equiv`` on T09's clock-tree
database failed equivalence on the eight partition ``scan_in`` pins, which
the chains had rewired after synthesis::

  fail macros: 8 of 1000 macro inputs differ from the synthesised netlist: u_port3/scan_in[1], ...

The top's flops now follow the partition in each even chain, behind a
lockup latch at the partition's ``scan_out[0]``, and each odd chain is the
partition's PCLK segment alone, as the RTL wires it (commit 853f652). An
even chain holds 855 top flops after the partition's 3,742 core flops, and an
odd chain the 2,158 PCLK flops. The same trial also listed the port resets,
the constant ``head_np`` bits and ``reg_addr[1:0]``; with entries for them
both ``crossings`` and ``structure`` passed on that database (commit
b607b5f).

Partition ECO, round three
==========================

Sign-off run S03 read the partition's two setup misses on a weak driver of
about 0.2 pF of wire: ``_42766_`` (``sg13g2_a21oi_2``, 207 fF, 1.08 ns) ahead of
``u_read.release_push_reg`` and the flop ``u_buffer.read_data[106]_reg``
(210 fF, 1.23 ns) ahead of its output buffer. The flow's extraction put
these paths at +0.15 and +0.13 ns. The ECO stage now puts a ``sg13g2_buf_8``
at the driver of each net on a path under 0.3 ns whose farthest load is over
300 um away, holds capacitance 10% under the limits and sizes overloaded
buffers up to ``sg13g2_buf_16`` (commit 44768cc). With a 150 um threshold a
scratch run passed ``electrical`` and left one setup miss, a buffer on a
155 um scheduler input (``grant_idle``, -0.033 ns in ``gen1``), so the
threshold is 300 um. Run P07 applied the stage to P06's routed database: 15
nets buffered or sized for slew and capacitance, 27 long wires and 102 SRAM
outputs buffered, 830 nets routed again with no violation left and no
antenna.

The partition's whole sign-off run S06 on P07's layout ended SIGNOFF OPEN.
Setup and hold passed in every mode and corner, DRC took 4,372 s and found
nothing, and one pin stays over its limit::

  fail capacitance/gen2/slow_1p08V_125C: 1 pins over; worst fanout6314/X 302.2 fF (at most 300)

The flow extracts 270 to 272 fF on that ``sg13g2_buf_1``, at the ECO stage's
270 fF margin, so the buffer was not sized up. A fix in the partition would
change its views and restart the top, and was left for the next round.

Top, run T10
============

Run T10 took commit bac5782 from the floorplan. The transaction-layer port
buffers and the delay cells of their nets were placed in the new rows (the
largest move at the tree's legalization was 67 um, against 967 um in T09).

===================  ==========  ==========  ==========  ==========  ==========
Stage                WNS (ns)    TNS (ns)    Hold slow   Hold fast   Overflow
===================  ==========  ==========  ==========  ==========  ==========
Placement            -0.091      -0.697      +0.228      -0.378      --
Clock tree           -0.400      -7.750      +0.056      +0.045      --
Global route         -1.69       --          -0.18       --          673
===================  ==========  ==========  ==========  ==========  ==========

Placement first read -1.62 ns at ``u_port0/scan_in[1]``: with the partitions
first in the chains, an odd chain's ``scan_in`` reaches the lockup latch
that opens the PCLK segment in half a cycle. That path gets a second cycle
in ``gen2`` and ``gen1`` (commit bac5782, ``doc/spec.rst`` section 13.7).
After the tree the worst paths are the scheduler's clock-gate enables (the
gate's clock arrives 1.2 ns before the launching flop's) and high-fanout
nets of the scheduler driven through chains of ``sg13g2_buf_1``. The global
route figure is estimated from global routes, which read about 0.6 ns worse
than extracted wires at the partition.

Global routing left 673 edges of overflow, 659 of them in the spine's
horizontal layers (Metal3 226, Metal5 446) around x = 2,500 to 3,000 um and
4,500 to 5,000 um, and 14 below it. The repair on global routes ran on one
thread for over 30 minutes without reaching its end, and the incremental
route after the first round of antenna diodes (152 violations, then 59) did
not end within 20 minutes, in the maze router around the overflow. Both are
now left out at the top (commits 7b0fcaf, 9424691): the top is repaired
after the tree and by the ECO stage, which also takes the antennas, keeps
the top's layer capacities and allows congestion in its incremental route.

Detailed routing of T10 started from those global routes. Its passes ended
as below. After the first pass, 13,900 of the 26,872 violations were shorts,
most on Metal2, Metal3 and Metal5, and 3,300 were spacing::

  [INFO DRT-0199]   Number of violations = 26872.
  [INFO DRT-0199]   Number of violations = 8469.
  [INFO DRT-0199]   Number of violations = 7297.
  [INFO DRT-0199]   Number of violations = 196.
  [INFO DRT-0199]   Number of violations = 8.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 04:14:59, elapsed time = 00:37:49, memory = 2318.54 (MB), peak = 2891.70 (MB)

The top is routed with no violation after seven passes, in 38 minutes on 8
threads, with 6.05 m of wire. It left 139 nets over the antenna rule, since
the top's antenna repair moved to the ECO stage. The extracted top then read
-1.872 ns (TNS -526 ns, 1,790 endpoints) at the start of the ECO stage,
against -0.400 ns after the tree.

The congestion is still a weakness of the floorplan. The spine's cells sit in its middle 3 mm, between x = 2,500 and 5,500 um,
at 40 to 58% of the spine's area, while the 1,000 um at each end hold almost
nothing. The overflow lies at the two ends of that cluster, where the slot
bus and scheduler wires from the partitions turn into it along Metal3 and
Metal5. A vertical cut through the 300 um spine offers about 700 tracks on
each horizontal layer before the global router's adjustments, and the
cluster's ends are where the most wires cross such a cut. Spreading the
cells with a lower placement density may not be enough on its own. The next
floorplan should try a taller spine together with that lower density, and
judge it at global routing, where it should also recover the timing that
detours cost. Neither was run here.

The routed top is pictured in ``runs/t10_psw_top_route.png`` (written by
``flow/image.tcl`` from the routed database). A partial ``signoff`` run (S07)
on that database, before the ECO stage, passed routing, grid, placement,
macros, structure, crossings and equivalence, and read these misses::

  fail setup/gen2/slow_1p08V_125C: -3.1512 ns (at least 0), u_route.slot_q[0]_reg/Q to u_route.lookup_type_q[2]_reg/D; 1953 of 7899 endpoints miss
  fail setup/gen1/slow_1p08V_125C: -0.50518 ns (at least 0), u_route.slot_q[0]_reg/Q to u_route.lookup_type_q[2]_reg/D; 4 of 7899 endpoints miss
  fail hold/gen1/slow_1p08V_125C: -3.9509 ns (at least 0), u_clock_root.u_sync_ref.stage2_q_reg/Q to u_cfg.u_sync_ref_active.stage1_q_reg/D
  fail nets: 139 nets break an antenna rule
  fail slew/gen2/typ_1p20V_25C: 291.16 ps (at most 150), u_cfg.inband_vc_q_reg/CLK; 14 of 3436 pins over

The same run put the mean clock arrival at the top's registers at 4.52 ns
at the slow corner, and the port registers within 0.10 ns of it.

The worst ``gen2`` path runs through an ``sg13g2_buf_1`` driving 336 fF
(1.32 ns), an ``sg13g2_o21ai_1`` driving 214 fF (2.49 ns) and three
``sg13g2_buf_8`` repeaters on one long wire, with the capture clock 0.48 ns
ahead of the launch. The ECO stage's slew and capacitance pass sized up or
buffered 1,555 such nets. The ``gen1`` hold miss is the REFCLK side's enable
synchroniser feeding ``u_cfg``'s copy of ``clk_ref_active``: in ``gen1`` the
core tree also runs on REFCLK, so the two are timed as one clock with the
tree's 4 ns between them. It needs the crossing treated in that mode's
constraints.

The top's ECO stage was started twice. The first attempt stopped at
``check_placement`` (DPL-0033): 2,747 of the resized cells could not keep
their padding beside locked neighbours. The top now checks legality without
the padding (commit b65565f). In the second attempt the slew and capacitance
pass sized up or buffered 1,555 nets, and sizing moved the flow's extracted
``gen2`` figure from -1.872 ns (TNS -526 ns) to -0.615 ns, with 19 hold
buffers::

  eco: 1555 buffers added or sized up on nets over their slew or capacitance limit
      final |       0 |    1078 |        0 |      0 |   334 |    +0.1% |   -0.615 |      -60.0 |      -27.6 |    152 | u_sched.take_header_hit_q\[10\]_reg/D
  eco: 2466 new or resized cells, 4824 nets to route again

The incremental global route of those 4,824 nets then ran in the same maze
router around the spine's overflow for about 10 minutes, and the run was
stopped there, since the detailed route, fill and GDS behind it could not
finish within the session. Relieving the spine's congestion comes before
any further top ECO.

Not run on T10: the end of the ECO stage, fill, GDS, the top's whole ``signoff`` run,
``make flat-timing``, ``make clock-tree-check``, ``make ir-sum`` and the
hand-off views. The scan flush (eight chains), the four-state reset (88
control outputs) and the switch-over test ran on T10's placed netlist with
P07's final partition netlist. The planted cut in chain 2 was caught.
