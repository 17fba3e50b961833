=======================================
r17 Last ECO on the top and its sign-off
=======================================

What was left on T35
====================

S22 (``signoff run signoff/psw_top.toml -j 10 --record`` on T35 with P13,
alone on the machine's sign-off folders) ended SIGNOFF OPEN psw_top, 28
passed, open ``slack`` and ``electrical``, the rows of ``signoff/pending``
then: gen2 setup -0.027 ns at slow on 2 of 7,961 endpoints, and 2 pins over
the slew limit. ``levels`` passed, as S20 had refreshed the partition's
report. S22's figures equal S19's, so ``runs/signoff.csv`` did not change.

A scratch session read T35's own extraction (``6_final.spef``) with the
top's ``gen2`` constraints:

=============================  ==========  ===========  ==============  =============
Register                       D setup     its paths    D hold (fast)   SCD hold
=============================  ==========  ===========  ==============  =============
``u_sched.busy_q[0]``          -0.027      +0.178       +0.369          +0.239
``u_sched.busy_q[2]``          -0.017      +0.150       +0.413          +0.126
=============================  ==========  ===========  ==============  =============

Both busy registers start paths to ``u_sched.take_hit_q[16]`` and its
neighbours with over 0.15 ns to spare, and have hold room at every input, so
a later clock at the two of them alone closes setup on both sides. Their
clock arrives at 4.06 to 4.08 ns, inside the window of the top's sinks
(latest 4.414 ns), so insertion and skew do not grow.

The slew pins are one net, ``_11909_``: the o21ai_1 ``_32365_`` at (4618,
1021) um drives 372 um of wire to the buffer ``place18354`` at (4247, 994)
um, with 0.18 pF and 2.61 ns of slew. The o21ai_1 has no stronger drive, so
sizing cannot help it, and the sizing rounds read slew on their global-route
estimates, where this pin passed.

The stage
=========

``flow/psw_top/eco_fix.tcl`` (a9db571) is the last stage before the final
one (``5_3_sized4`` to ``5_3_eco``, label ``fix5``). It decides everything on
the extraction of its input, before its incremental global route starts:

- A top register whose D input misses setup gets one buf_2 before its clock
  pin if, with 0.12 ns added at slow and 0.07 ns at fast, its input and the
  paths it starts keep 0.02 ns of setup, its D, SCD and SCE inputs keep
  0.03 ns of hold at fast, and its clock stays no later than the latest top
  sink.
- A driver of a pin over the slew or capacitance limit is sized up where its
  cell has a stronger drive; otherwise a buf_4 beside it drives the net.
- The new cells and the unchanged cells within 12 um along the row and one
  row up or down may move in legalization (clock drivers stay); all others
  are locked. The nets of new and moved cells are routed incrementally.

Three tries of the stage were made on T35's fourth round:

======  =======================================  ==============================================
Try     Change                                   Result
======  =======================================  ==============================================
1       buf_4, every other cell locked           busy_q[2] left by its SCD hold (0.126 - 0.10
                                                 ns estimated); buf_4 landed 43 um from
                                                 busy_q[0] and the slew buffer 34 um from
                                                 ``_32365_``; busy_q[0]'s clock came 0.17 ns
                                                 later, its paths to take_hit_q[16] +0.01 ns;
                                                 slew met; WNS -0.016 ns at busy_q[2]
2       buf_2, 0.07 ns at fast, neighbours free  both registers buffered; the buffers moved 3.8
        (a9db571, T36)                           and 8.1 um, the slew buffer 0 um, 6 of 80 free
                                                 neighbours moved, at most 6.2 um; 20 nets
                                                 routed again; WNS +0.006 ns, no slew miss
======  =======================================  ==============================================

(The first try crashed twice before it ran: the failing path ends were read
after a later ``find_timing_paths`` had freed them, and ``insert_buffer``
appends a number to the name it is given, so the new buffer is now found as
the driver of its load.)

In a scratch session on T35, a buf_2 or buf_1 before ``busy_q[2]``'s clock
pin with no wire moved its capture 0.09 ns; S22's placement-stage skew
buffer (buf_4, one clock pin) took 0.135 ns at slow and 0.057 ns at fast.
Those set the stage's estimates.

T36 and S23
===========

T36 is T35 with the stage (a9db571): the flow's own extraction reads +0.006
ns at slow (TNS 0), hold +0.032 ns at fast, and no pin over the slew,
capacitance or fanout limit (scratch session on ``6_final.spef``).

S23 (``signoff run signoff/psw_top.toml -j 10 --record`` on T36 with P13 and
S20's partition report): **SIGNOFF PASS psw_top, 30 passed**, with the rows
for ``slack`` and ``electrical`` taken out of ``signoff/pending`` before it
ran.

==============================  ============================================================
Item                            S23
==============================  ============================================================
gen2 setup, slow                +0.006 ns, ``u_sched.busy_q[2]`` to ``take_hit_q[16]``
gen2 output setup, slow         +0.006 ns, ``u_port3/scan_out[1]`` to ``scan_out[7]``
gen1 setup, slow                +2.266 ns
shift setup, slow               +0.510 ns
hold, fast (every mode)         +0.032 ns, ``u_cfg.inband_wdata_q[2]`` to
                                ``u_sched.return_data_q[2]/SCD``
recovery, gen2 slow             +2.591 ns
electrical                      28 of 28
IR drop                         VDD 0.190%, VSS 0.164% (at most 1%)
power                           350.8 mW
port skew, CORE_PLL gen2 slow   0.055 ns
mutants                         93.3% all, 70% control (at least 70)
DRC                             0, 590 rules, 738 s
==============================  ============================================================

The margin at gen2 setup is 6 ps, on the path that the later clock of
``busy_q[2]`` moved onto: the stage predicted +0.030 ns there (0.150 - 0.12),
and the routed buffer and its wire took about 0.144 ns.

The project's checks on T36
===========================

Run on T36 and P13 with S20's partition parasitics and S23's top parasitics
(``STA_DIR=build/sta/s23``), then ``make gate-checks grant-latency ir-sum
check-outline check-floorplan``. Every one passed:

=============================  ===============================================================
Check                          Result
=============================  ===============================================================
``make flat-timing``           gen2 slow +0.006 ns, gen2 fast +2.667 ns, gen1 +0.863 / +2.712
                               ns, shift +0.249 / +1.636 ns; hold +0.182 ns (slow) and +0.032
                               ns (fast); credit gating +0.186 ns at ``u_sched.grant_dest[3]``
``make clock-tree-check``      core insertion 4.414 ns (gen2) and 4.324 ns (gen1), skew 0.497
                               ns in both over 18,575 sinks; PCLK 1.598 ns, skew 0.207 ns
``make gate-checks``           scan flush of 2 partition and 8 top chains, four-state reset (19
                               and 88 outputs known), switch-over (shortest phase 3.636 ns)
``make grant-latency``         7 core cycles on each of 14,137 lines in 12 bench runs
``make ir-sum``                0.29% (partition 0.10%, top 0.19%) against 3%
``make check-outline``         channels 39.84 um, partition utilization 55.8%
``make check-floorplan``       9 passed (P13's placement)
=============================  ===============================================================

The clock figures equal T35's, since the two later clocks sit inside the
window. ``make handoff`` and ``make handoff-sdc-check`` were not run on T36.
The flat-timing row of ``signoff/pending`` was removed with these results,
which leaves the file empty.

Clean rebuild
=============

A clean clone beside the project (build folder empty) ran ``make
signoff-psw_port THREADS=6`` at 7c36396. It rebuilt the partition as P15
(same synthesis as P13, placement differs: hold +0.036 ns against +0.038 ns,
cell area 735,950 against 736,035 um2) and its sign-off run S24 ended
SIGNOFF PASS psw_port, 29 passed. The clone then took each later commit and
ran ``make signoff``, which keeps P15, since the partition's inputs did not
change.

The top followed the earlier clean run on P14 exactly up to the reroute
(placement -0.089 ns, tree -0.251 ns, global route -0.149 ns with TNS
-0.873 ns, the ECO's first route -0.555 ns and sized -0.021 ns). Its
antenna stage then stopped twice:

.. code-block:: text

   [INFO GRT-0015] Inserted 224 diodes.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

T35's antenna stage had placed 196 diodes and routed them. The diodes'
incremental global route checks overflow on its own, and setting the global
router's flag (``grt::set_allow_congestion``, d966b17) did not reach it.
``repair_antennas -allow_congestion`` (751814e) leaves the overflow to the
detailed router, as the first route, the reroute and the sizing rounds do.
With it the stage routed on. The run was restarted with 13 threads from the
antenna stage on, once the machine was free (``make signoff THREADS=13``);
every stage before it ran with 6.

The clean rebuild's top T37 and its sign-off
============================================

With the antenna fix, the clone's ``make signoff THREADS=13`` at 751814e ran
the sizing rounds, the last ECO, the hand-off views and both sign-off runs:

======  =======================================================================
Stage   T37
======  =======================================================================
size1   routed -0.267 ns, sized +0.008 ns (12 cells)
size2   routed -0.127 ns, sized +0.006 ns (5 cells)
weak 3  routed -0.040 ns, no change
weak 4  routed -0.047 ns, no change
fix5    routed -0.082 ns; a buf_2 before the clocks of ``hold_q[1]``, ``hold_q[3]``,
        ``take_header_hit_q[2]``, ``busy_q[2]`` and ``busy_q[3]``; ``busy_q[0]``
        (-0.033 ns, its paths +0.134 ns) and ``busy_q[1]`` (-0.019 ns, +0.073 ns)
        left, as 0.12 ns would leave them under 0.02 ns
======  =======================================================================

S25 (partition, P15) ended SIGNOFF PASS psw_port, 29 passed. S26 (top, T37)
ended SIGNOFF FAIL psw_top, 29 passed, failed ``slack``: gen2 setup -0.028 ns
at slow from ``u_sched.room_at_least_q[4]`` to ``u_sched.busy_q[0]``, 2 of
7,961 endpoints, 0.041 ns in all; hold +0.061 ns, power 350.0 mW, DRC 0 and
LVS pass. ``make signoff`` stopped there, so the project's own checks did not
run on T37 and the views it wrote are not signed off.

So the committed flow closes the top on the main build (T36, S23) but not
from a clean checkout: the clean top lands on the same class of paths, with
less room on the paths that the busy registers start. The miss is listed in
``signoff/pending``. A smaller later clock (one buf_1, or a buffer chosen by
the window of each register) was not tried.
