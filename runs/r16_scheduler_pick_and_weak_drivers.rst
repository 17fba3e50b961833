===================================================
r16 Scheduler pick timing and single-strength gates
===================================================

Classes on T31
==============

S17 left T31 open on gen2 setup at slow only, 32 endpoints, -0.366 ns
(TNS -2.833). Sign-off's own listing (``timing/gen2/slow_1p08V_125C``) puts
them in four classes:

==============================================  ===============================  ================
Endpoint                                        Start                            Slack (ns)
==============================================  ===============================  ================
``u_sched.cfg_vc[0..3]`` (D)                    ``u_sched.up_q[3]``              -0.366 to -0.269
``_33927_/GATE``, gate of ``busy_q[3:0]``       ``source_lines_onehot_q[64]``    -0.344
``_33926_/GATE``, gate of ``hold_q[3:0]``       ``source_lines_onehot_q[64]``    -0.174
``u_sched.source_class_select_q[6,12,14]``      ``u_port3/head_vc``              -0.105 to -0.049
``u_sched.take_*_q`` (22 flops)                 the pick                         -0.067 to -0.004
==============================================  ===============================  ================

All are the scheduler's pick, ending either at a flop whose enable comes
from the end of the pick (``cfg_vc``) or at a clock gate. The gate's clock
reaches ``_33927_/CLK`` at 3.09 ns, 0.77 ns ahead of the flops under it,
so its enable had that much less time than a flop's D input. Yosys'
``clockgate`` (four or more flops on one enable) made the gate because the
four busy flops shared one enable from the pick.

Every one of the worst arcs on these paths was a gate that the library has
in one drive strength, driving a long spine wire to a repair buffer that
placement had put far away:

===================  =================  ==========  ==================
Driver               Cell               Load (fF)   Arc (ns)
===================  =================  ==========  ==================
``_30914_``          nand3_1            91          1.027 (to cfg_vc)
``_19056_``          nand3_1            101         1.287 (to the gate)
``_33365_``          nand3_1            --          1.878 (class select)
``_33307_``          nand3_1            --          1.576
===================  =================  ==========  ==================

``_30914_`` sits at (4204.8, 1103.8) um and its load ``place16500`` at
(3978.2, 1077.3) um. Sizing cannot help these cells, and the top's sizing
rounds (record r15) never touched them.

RTL changes
===========

Both are in ``top_sched`` and keep every register.

- ``cfg_vc`` is loaded a cycle after the CFG grant from the grant registers
  (``head_granted``, ``grant_kind``, ``grant_queue``), as ``line_vc`` is from
  the take registers. ``top_cfg`` reads it in cycle 5 and the source's next
  CFG grant reloads it at t + 9 at the earliest (``doc/spec.rst``, sections
  5.2 and 9). Commit 42c0a3b.
- ``busy_q`` and ``hold_q`` are written in every slot of their source, so
  each flop's enable is its slot select and no clock gate forms. At 42c0a3b
  the busy bits' next state went through ``picked_kind`` and
  ``picked_lines`` after the pick, and T32a placed at -0.899 ns on
  ``busy_q`` (7.61 ns of logic); the pick's busy flag is now built per
  candidate beside the other candidate flags (d4b49a8).

Unplaced slack of the synthesized netlists (slow, ideal clocks, no wires;
a scratch sta session):

===================  ===========  ==========  ==========
Endpoints            T31 RTL      42c0a3b     d4b49a8
===================  ===========  ==========  ==========
``busy_q`` (D)       gated        1.968       2.376
``cfg_vc`` (D)       2.119        4.081       4.100
``take_hit_q`` (D)   1.858        2.020       2.138
Scheduler gates      1.573        --          --
===================  ===========  ==========  ==========

Checks of the change (the scripts were scratch work and are not in the
repository):

- Busy and hold at 42c0a3b against the previous RTL, with the old ``cfg_vc``
  timing kept: yosys ``equiv_make``, ``equiv_simple``, ``equiv_induct``
  proved all 3,523 pairs; a planted hold fault left 4 unproven. At d4b49a8
  ``equiv_induct`` leaves the 4 ``busy_q`` pairs unproven, since the per-
  candidate flag equals the old one only while the pick is at most
  one-hot. An sby k-induction (yices) of a miter over all 60 registers and
  8 outputs, with the one-hot pointer, the pointer order and the at most
  one-hot pick asserted as invariants on both copies, passed (91
  assertions, base case to depth 8); a copy without the configuration term
  in the flag failed at step 4 from reset.
- ``cfg_vc``: a reader given only the specification and the change found
  no fault. A Verilator co-simulation of the old and new module on random
  heads, credits and port status (2,000,000 cycles, 179,905 CFG grants,
  89,679 on VC1) saw every output equal and the new ``cfg_vc`` equal to the
  old one delayed by a cycle; a planted ``grant_queue >= 4`` failed at cycle
  59. The pipeline model now covers configuration requests and the
  ``cfg_vc`` load (414442a, ``doc/spec.rst`` section 15.1).
- Bench on d4b49a8 (``signoff run --only lock,design,bench``): 21 of 21
  passed, sustained 499.3 MB/s.

Flow change
===========

``flow/psw_top/weak_drivers.tcl`` (a8f9724): in the top's ECO on the first
route's extraction, each single-strength gate (nand3, nand3b, nand4, a22oi,
a221oi, o21ai, mux4, xor2, xnor2) on a path below 0.1 ns whose arc takes
over 0.45 ns gets a buf_4 beside it before sizing. The whole top is routed
again after the ECO, so the buffers get ordinary routes. On T31's first
route (scratch) it buffered 5 gates, and the ECO read -0.289 ns placed
against T29's -0.456 ns.

Two other tries were not adopted:

- Rebuffering in the sizing rounds (``repair_timing -sequence
  sizeup,swap,buffer``) stopped with RSZ-0074 (no global route tree for a
  net that the incremental session did not hold).
- The same buffers inserted in a sizing round on T31's final routes read
  -0.073 ns sized, but the round's incremental route gave an unrelated,
  moved gate (``_30399_``, a22oi_1, moved 1.9 um by legalization) 477 fF of
  wire and the routed result -4.427 ns; holding every cell further than
  20 um from a changed cell did not change it. Buffering therefore stays in
  the ECO before the whole reroute.
- A limit on the pins' capacitance (``set_max_capacitance`` on the gates'
  output pins) is not read by the checks or by repair, which use only the
  library's limits.

T32
===

T32 is ``make`` at d4b49a8 to global route (6 threads) and at a8f9724 on
from there (13 threads), on P13's views.

=============  =====================  =========================
Stage          slow WNS / TNS (ns)    hold slow / fast (ns)
=============  =====================  =========================
Placement      -0.133 / -2.373        (before the tree)
Tree           -0.466 / -4.147        +0.195 / +0.052
Global route   -0.139 / -0.323        +0.224 / +0.050
=============  =====================  =========================

Global route ended with no overflow (GRT-0096: 0 / 0 / 0). T29, the same
scripts on the previous RTL, read -0.272, -1.235 and -0.355 ns at the same
stages.

Route and sizing rounds (13 threads from global route on):

=================================  =====================  =========================
Stage                              slow WNS / TNS (ns)    hold slow / fast (ns)
=================================  =====================  =========================
First detailed route (15 iter.)    -0.287 / -2.291        +0.218 / +0.050
ECO sized (estimate)               +0.114 / 0             +0.218 / +0.050
ECO placed (estimate)              -0.530                 --
Reroute and antennas               -0.553 / -1.929        +0.183 / +0.032
Sizing round 1                     -0.128 / -0.660        +0.183 / +0.032
Sizing round 2 (89cab5e)           -0.097 / -0.369        +0.185 / +0.033
=================================  =====================  =========================

The first detailed route kept 4 violations after its 15 iterations (it only
feeds the ECO's extraction); the reroute after the ECO reached 0 in 13.
The ECO buffered 6 single-strength gates. The worst endpoint after the
reroute was ``u_route.lookup_addr_q[30]``.

In T32's first pass (a8f9724) the second sizing round read -3.972 ns
at the end: its incremental global route gave ``_08823_`` (o21ai_1, pins
85.3 um apart) guides 993.6 um across and 1,932.7 um of wire, and the
o21ai_1 took 4.68 ns. The round now routes any net that it routed again
with guides over 200 um and three times its pins' span plus 100 um once
more, by the detailed router alone inside one guide over its pins (15 um
margin, Metal1 to Metal5); on a copy of that round's database the net
routed with no violation in 4 iterations and no other net of the top was
found so. With it (89cab5e) the round gave -0.097 ns (TNS -0.369) on 6
endpoints, the worst ``u_sched.owned_mask_q[4]`` to ``u_sched.busy_q[2]``
behind a nand3_1 (``_16431_``) of 0.858 ns.

Third and fourth sizing rounds (T33, T34)
=========================================

The two rounds of 89cab5e left T32 at -0.097 ns, so a third round that
first buffers the single-strength gates on paths below 0.05 ns (arc over
0.45 ns) was added (d0ccea4), then a fourth (59c760e). Rounds 1 and 2 were
run again by make for the new stamps and gave the same figures as before.
For the fourth round, round 3's database was renamed to its new stage name
(``5_3_sized3``) rather than built again.

======================  ==========================  ===================  =============================================
Round                   routed before (ns)          sized (estimate)     changes
======================  ==========================  ===================  =============================================
3 (T33, d0ccea4)        -0.097 / TNS -0.369         -0.066               2 gates buffered, 13 resized, 14 pin swaps;
                                                                         92 nets routed again, no detour
4 (T34, 59c760e)        -0.040 / TNS -0.078         +0.006               2 pin swaps, no resized or added cell
======================  ==========================  ===================  =============================================

T34's final extraction reads -0.027 ns (TNS -0.044) at slow, hold +0.182 ns
(slow) and +0.032 ns (fast), on two endpoints, ``u_sched.busy_q[0]`` and
``busy_q[2]``, from ``u_sched.room_at_least_q[0]`` through the pick. Its
slowest arcs are a nand2_2 of 0.476 ns (already the strongest nand2) and a
nand3_1 of 0.427 ns, below the 0.45 ns buffering limit. The fourth round's
own timer read +0.006 ns after its pin swaps and found nothing more to
size, because the rounds time their changes on global-route estimates
while their starting figure comes from the extraction; the two differed by
0.033 ns here. Sizing has reached its end on these paths.

Netlist names (T35)
===================

T34's netlist could not be read: the third round named its buffers and
nets after the round's label (``5_3_size3_weak_net_1``), which is no Verilog
identifier, and Verilator stopped on it in ``make gate-checks``. The two
weak-gate rounds are now labelled ``weak_size3`` and ``weak_size4``
(09816e1), and make ran both again on round 2's database. T35 gave the same
figures as T34: -0.027 ns (TNS -0.044) at slow, hold +0.182 ns (slow) and
+0.032 ns (fast).

Sign-off and checks on T35
==========================

S19 (``signoff run signoff/psw_top.toml -j 10 --record``) ended SIGNOFF FAIL,
27 passed, with ``slack`` open and two failures:

- ``electrical``: ``place18354/A`` 2.608 ns and ``_32365_/Y`` 2.606 ns of
  slew against 2.507 ns at slow, in every mode. ``_32365_`` is an o21ai_1
  driving a long wire to the buffer ``place18354``. The sizing rounds read
  slew misses on their global-route estimates and answer them by sizing
  alone, and neither sees this one. It is listed in ``signoff/pending``.
- ``levels``: the partition's report (S15) was older than the change to
  ``rtl/top/top_sched.sv``. S20 ran the partition's sign-off again on P13.

The project's checks on T35, with S15's partition parasitics and S19's top
parasitics:

=============================  ===============================================================
Check                          Result
=============================  ===============================================================
``make flat-timing``           gen2 slow -0.027 ns (fails), gen2 fast +2.667 ns, gen1 slow
                               +0.863 ns, gen1 fast +2.712 ns, shift +0.249 / +1.636 ns; hold
                               +0.182 ns (slow) and +0.032 ns (fast); credit gating +0.185 ns
                               at ``u_sched.grant_dest[3]``
``make clock-tree-check``      core insertion 4.414 ns (gen2) and 4.324 ns (gen1), skew 0.497
                               ns in both, 18,575 sinks; PCLK insertion 1.598 ns, skew 0.207 ns
``make gate-checks``           scan flush of 2 partition and 8 top chains, four-state reset (19
                               and 88 outputs known), switch-over (shortest phase 3.636 ns) pass
``make check-outline``         passes (channels 39.84 um, utilization 55.8%)
``make handoff``               views written from T35 and P13
=============================  ===============================================================

The core clock skew read 0.562 ns on T31 with the same check; the cause of
the difference was not looked into.

S20 ran the partition's sign-off again on P13 with the current RTL: SIGNOFF
PASS, 29 passed. S21 repeated the top's run with the pending rows for slack
and electrical, but it was started while S20 was still checking DRC, so it
read the partition's report folder while S20 rewrote it. Its ``lvs`` (no
clean view of ``psw_port``), ``levels`` and power figure (64.8 mW) are not
valid, and it is not counted; its record in ``runs/signoff.csv`` was
reverted to S19's and S20's. ``make ir-sum`` and ``make handoff-sdc-check``
were not run on T35.
