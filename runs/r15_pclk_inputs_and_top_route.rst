===================================================
r15 PCLK input budget, and the top through its ECO
===================================================

Flat checks on T28
==================

``make clock-tree-check`` and ``make flat-timing`` stopped at loading on
T28 (record r14) because read_spef warned on the partitions' ``bus_out_vc``
output, which the top leaves open. A scratch sta session on T28's netlist
showed that exactly the four ``u_portN/bus_out_vc`` pins have no net at the
top (``[$pin net]`` is NULL), so the port node of the partition's SPEF has
no top net to join. ``scripts/sta/load.tcl`` now lists the partition pins
that the top leaves open before it reads any SPEF and accepts warning 1655
on exactly those pins, with a ``note:`` line naming them; any other warning
still stops the session.

Both checks then ran on T28 (scratch; T28's netlist and scaled flow
extraction, the partition's sign-off extraction of S14, 3 threads each):

- Clock tree, slow: core clock insertion 4.606 ns (gen2) and 4.592 ns (gen1),
  within 5.1 ns; skew 0.661 ns in both against 0.6 (latest
  ``u_sched.lines_q[4]``, earliest ``u_sched.source_lines_onehot_q[10]``),
  so the check failed; PCLK0 to PCLK3 insertion 1.576 ns, skew 0.229 ns.
- Flat timing: gen2 slow -1.062 ns (TNS -275.6), gen1 +0.882 ns, shift
  +0.404 ns; hold +0.198 ns (slow) and +0.051 ns (fast). The credit-gating
  path read -0.147 ns at ``u_sched.grant_dest[0]``.

The 20 worst of the 49 failing gen2 paths listed run from ``pN_tx_ready``
to ``u_portN/u_egress.tx_data[*]`` (-0.85 to -1.06 ns), then the scheduler's
``cfg_vc`` class (-0.29 to -0.41 ns) and one route lookup (-0.21 ns). The
worst path::

   3.20    4.70 ^ input external delay
   0.00    4.70 ^ p0_tx_ready (in)
   0.60    5.30 ^ hold30558/X (sg13g2_dlygate4sd3_1)
   0.15    5.45 ^ input109/X (sg13g2_buf_4)
   0.74    6.19 ^ hold30559/X (sg13g2_dlygate4sd3_1)
   ...
   1.75    9.32 ^ u_port0/_35554_/Y (sg13g2_a21oi_1)
   0.50    9.83 ^ u_port0/_35555_/X (sg13g2_a21o_1)
          -1.06   slack (VIOLATED)

Cause
-----

Port budgets count from the mean clock arrival at the registers. In the
flat session the PCLK registers are the partition's, about 1.5 ns after
``p0_pclk`` at slow, and the input's 3.2 ns counts from there. The top's
flow and its sign-off read each partition by its timing view, in which no
partition register is a sink of the top's tree, so there the PCLK budgets
count from the clock at the port and an input may change at the edge
itself, 1.5 ns before the partition's registers clock. The top's hold
repair therefore put two delay cells (1.34 ns) on every transaction-layer
input net, and in the flat session those cells sit on the longest input
path as well.

Fix
---

The partition's constraints (``constraints/psw_port.gen2.sdc`` and
``gen1``) now let a transaction-layer input change as early as the PCLK edge
at the partition's pin: its ``-min`` input delay is minus the partition's
PCLK insertion, measured by the sign-off constraints' own arrival procedure.
The hold margin is then made inside the partition, on the short paths that
need it, and the partition's view asks no hold delay of the top.

- P12 (707ea1f) took the latest corner's insertion (1.10 ns at slow), which
  asks 0.62 ns more of the fast corner than the edge does. Hold repair
  could not fix ``u_egress.tx_data[*]`` without breaking setup, and the
  ECO's delay cells left setup at -0.608 ns (TNS -1.9) and hold at -0.493
  ns (fast). Rejected.
- P13 (69c773b, then 81fe076) takes the least insertion of the corners
  loaded, the fast corner's (0.48 ns), where hold binds; sign-off loads one
  corner at a time and takes its own. The first P13 build stopped at global
  route: the incremental route after the repair reported congestion
  (GRT-0116), which the flow had tolerated only at the top; the partition
  now also routes again from scratch in that case (81fe076, 9 seconds).
  P13: global route -0.452 ns (hold +0.048 ns fast), final slack met at both
  corners, hold +0.158 / +0.041 ns, router 0 violations.
- S15 (``signoff run signoff/psw_port.toml -j 4 --record`` on P13): SIGNOFF
  PASS psw_port, 29 passed; hold +0.038 ns (fast), shift setup +2.255 ns,
  IR 0.102% (1.22 mV), power 71.5 mW, clock skew 0.446 ns, port skew 0.231
  ns, DRC and LVS clean; about 26 minutes. ``runs/signoff.csv`` took its 18
  figures (cell area 736,035 um2, hold 0.0379 ns).

Top placement density (T29x)
============================

T25's congestion picture shows the spine's cells filling the bottom half of
its middle and the top half nearly empty. T29x (a branch of 81fe076 with
the top's placement density 0.40 in place of 0.50, 5 threads, beside T29)
placed at -2.020 ns (TNS -156.7) against T29's -0.272 ns (TNS -1.4):
spreading the scheduler's and route lookup's cells lengthens the paths that
timing-driven placement had pulled together. Stopped at the tree, not
adopted.

T29
===

T29 is ``make`` at 81fe076 on P13's views (5 threads to global route, 13
from detailed route on):

=============  =====================  =========================
Stage          slow WNS / TNS (ns)    hold slow / fast (ns)
=============  =====================  =========================
Placement      -0.272 / -1.361        -- / -0.439 (before repair)
Tree           -1.235 / -30.849       +0.177 / +0.057
Global route   -0.355 / -2.310        +0.186 / +0.052
=============  =====================  =========================

The tree's worst path is the enable of the scheduler's clock gate
``_33927_`` (from ``u_sched.up_q[0]``, a ``nor2_2`` of 1.06 ns on a long
wire). At global route the same gate's enable is still the worst endpoint
(-0.36 ns, from ``u_sched.source_lines_onehot_q[19]``), then
``u_sched.cfg_vc[0..3]`` (-0.25 to -0.32 ns, from ``u_sched.up_q[2]``).
T29's first global route
ended without overflow (Metal2 20.9%, Metal3 33.5%, Metal4 12.8%, Metal5
27.5%); the repair's incremental route left 24 entries in
``5_1_congestion.rpt`` (T25: 68). Global route is 0.18 ns better than T25's,
and its TNS 0.55 ns smaller, with the PCLK inputs no longer carrying the top's
hold cells.

T29 detailed route, ECO and reroute (``make gds-psw_top THREADS=13``,
22:12 to 23:23, 71 minutes):

================  ======  ======  ======  =====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ====  ====  ====
Iteration         0       1       2       3      4    5    6    7    8    9    10   11   12   13    14    15
================  ======  ======  ======  =====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ====  ====  ====
First route       35,016  13,114  12,221  1,630  528  136  130  125  107  93   76   65   53   53    1     1
Reroute           32,288  12,046  11,328  1,744  601  413  284  272  162  29   23   23   0    --    --    --
================  ======  ======  ======  =====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ====  ====  ====

The first route converged far faster than T25's (136 against 1,041
violations after iteration 5) and left one Metal2 spacing violation to the
VDD rail at x 2,567 um, y 1,088 um, which its cap of 15 iterations passed on
to the reroute. The ECO (``flow/psw_top/eco.tcl``) read -0.469 ns (TNS -3.1)
on the first route's extraction, 14 slew and 169 capacitance pins; its
electrical repair put 203 repeaters and 2 fanout buffers on 167 nets, and
its sizing reached -0.143 ns (TNS -0.4). The whole top then routed again
from scratch to no violation in 13 iterations (25 minutes); the antenna
round found one net and routed its diode clean. T29's final report, on the
flow's extraction:

- setup -0.744 ns (TNS -9.3) at slow, hold +0.185 ns (slow) and +0.037 ns
  (fast); two pins over the slew limit (``_28283_/Y``, ``_28288_/A1``,
  2.61 ns against 2.51, the reference clock's synchroniser);
- worst from ``u_port0/head_lines[18]`` to
  ``u_sched.source_lines_onehot_q[44]`` (-0.74 ns): 2.00 ns of the
  partition's clock-to-output, three ``buf_16`` wire repeaters, then an
  ``a22oi_1`` of 1.89 ns and a ``buf_2`` of 1.05 ns on the new routes.

The reroute gave back 0.6 ns of the ECO's sizing, because the ECO sized on
the first route's wires, which the reroute replaced.

T30: sizing round on the final routes
=====================================

``flow/psw_top/eco_size.tcl`` (a make stage between the antenna rounds and
``final.tcl``) extracts T29's antenna-repaired routes, sizes drivers of
pins over the slew limit one step up, repairs setup by sizing and pin swaps
alone (``repair_timing -sequence "sizeup,swap"``) and hold with at most 1%
buffers, legalizes, and routes again only the nets of resized or moved
cells, incrementally, with the antenna rounds after it. Four tries, each
from the same ``5_3_antennas.odb``:

1. ``check_placement`` failed on the one-site padding (DPL-0011, 156
   cells), which the antenna diodes and the final placement do not keep.
2. Without padding and with every unchanged cell locked: sized estimate
   -0.163 ns (TNS -0.6, 52 cells resized, 51 pins swapped); 124 nets routed
   again to no violation in 5 iterations; final -1.353 ns (TNS -18.9),
   because resized cells found no room beside their neighbours in the
   scheduler's cluster and moved up to 145.6 um.
3. Every cell free: 34 cells moved (at most 9.5 um), 194 nets routed again
   to no violation in 8 iterations; the antenna round then stopped on
   DRT-0352 (the diodes' incremental route marks its guides congested).
4. As 3, with the congestion marks cleared as in the antenna rounds: the
   antenna round's two diodes routed clean in 6 iterations.

T30's final report (the fourth try, 13 threads, about 16 minutes from the
antenna rounds to GDS): setup -0.429 ns (TNS -4.4) at slow, hold +0.186 ns
(slow) and +0.037 ns (fast), no pin over a slew, capacitance or fanout
limit, no antenna net, router 0 violations. Its worst endpoints are
``u_sched.cfg_vc[0..3]`` (-0.33 to -0.43 ns, from ``u_sched.busy_q[2]``)
and the enable of the scheduler's clock gate ``_33927_`` (-0.39 ns, from
``u_sched.room_at_least_q[26]``).

Sign-off of T30 (S16)
=====================

``signoff run signoff/psw_top.toml -j 8 --record`` on T30 and P13 (00:21
to about 00:36): SIGNOFF FAIL psw_top, 28 checks passed; failed
``electrical``; open ``slack``.

- ``electrical``: 28 of 29 items passed. The one that failed is the pending
  row ``psw_top:electrical`` (S12's slew, capacitance and fanout misses),
  under which nothing fails any more; the row is removed from
  ``signoff/pending``.
- ``slack``: setup in ``gen2`` at slow -0.429 ns, 41 of 7,952 endpoints,
  4.425 ns in all, worst ``u_sched.busy_q[2]`` to ``u_sched.cfg_vc[0]``
  (7.16 ns from the launching clock pin to the input), then the enable of
  the scheduler's clock gate ``_33927_`` (-0.387 ns; its clock arrives at
  3.10 ns, the registers' mean at 3.72 ns). ``gen1`` +2.217 ns, ``shift``
  +0.672 ns, hold +0.037 ns (fast); typical +1.949 ns.
- DRC (742 s, partition as a black box passed in S15), LVS, antennas,
  routing, IR 0.187% (2.24 mV), power 350.3 mW, clock slew 61.1 ps,
  crossings, equivalence, gatesim, mutants (93.3% / 70%), coverage (99.10%
  / 98.23%) pass. ``--record`` wrote its 20 figures to
  ``runs/signoff.csv``.

Project checks on T30 with S15's and S16's parasitics
=====================================================

- ``make clock-tree-check``: core clock insertion 4.283 ns (``gen2``) and
  4.277 ns (``gen1``), skew 0.559 ns over 18,575 sinks in both, within 5.1
  and 0.6 ns; PCLK0 to PCLK3 insertion 1.598 ns, skew 0.207 ns. PASS. The
  flow's own extraction gave the same figures.
- ``make flat-timing``: ``gen2`` slow -0.429 ns (TNS -4.552), the top's
  own paths; ``gen1`` +0.863 ns, ``shift`` +0.385 ns; hold +0.186 ns
  (slow) and +0.037 ns (fast) in every mode. The PCLK input class of T28
  (-1.062 ns) is gone. The credit-gating path (R10) reads +0.051 ns at
  ``u_sched.grant_dest[2]`` in ``gen2`` at slow. FAIL on ``gen2`` setup
  alone.
- ``make ir-sum``: 0.29% (partition 0.10%, top 0.19%), PASS.
- ``make gate-checks`` on the final netlists of P13 and T30: scan flush of
  the 2 partition chains (3,742 and 2,158 flops) and the 8 top chains
  (4,601 or 4,602, and 2,158) and four-state reset (19 and 88 control
  outputs known) and the clock switch-over testbench (shortest phase 3.636
  ns) pass.
- ``signoff run signoff/psw_top.toml --only electrical`` on T30, with the
  stale row removed: PASS, 28 of 28 items.
- ``make handoff-sdc-check``: each standalone SDC, read by plain sta with
  the hand-off netlist and SPEF, gives setup and hold within 2% of the
  mode's period of S15's and S16's (PASS).
- ``make handoff`` wrote GDS, LEF, Liberty by corner, netlists, SPEF by
  corner, standalone SDC by mode and pin order for both levels from T30
  and P13; the pin orders equal the committed ones.

T31: a second sizing round
==========================

Each sizing round's incremental route changes the wires it sized on (T30:
-0.163 ns sized, -0.429 ns routed), so the round became a make stage that
runs twice, each on the previous round's routes and extraction
(``5_3_antennas`` to ``5_3_sized`` to ``5_3_eco``; reports ``5_3_size1``
and ``5_3_size2``). T31 is ``make gds-psw_top THREADS=13`` at commit
e1e42ef from T29's antenna-repaired routes:

=======  ====================  ====================  =====  =====  ======  ===========================
Round    routed slow WNS/TNS   sized slow WNS/TNS    cells  moved  nets    route iterations
=======  ====================  ====================  =====  =====  ======  ===========================
1        -0.744 / -9.348       -0.163 / -0.625       52     34     194     2,109 ... 0 in 8, diodes 6
2        -0.429 / -4.425       -0.068 / -0.161       20     18     94      1,329, 174, 103, 11, 0
=======  ====================  ====================  =====  =====  ======  ===========================

The first round repeated T30 exactly. T31's final report: setup -0.366 ns
(TNS -2.833) at slow, hold +0.191 ns (slow) and +0.039 ns (fast), no slew,
capacitance or fanout miss, no antenna net, router 0 violations. The worst
endpoints are still ``u_sched.cfg_vc[0..3]`` (-0.27 to -0.37 ns, from
``u_sched.up_q[3]``) and the scheduler clock gate's enable (-0.34 ns).
Two rounds took 22 minutes with 13 threads.

.. figure:: t31_psw_top_final.png

   T31's final layout: four partitions along the south edge, the spine's
   logic above ``u_port1`` and ``u_port2``.

Sign-off of T31 (S17) and the project checks
============================================

``signoff run signoff/psw_top.toml -j 8 --record`` on T31 and P13 (01:05
to about 01:20): SIGNOFF OPEN psw_top, 29 checks passed, open ``slack``
alone: setup in ``gen2`` at slow -0.366 ns, 32 of 7,952 endpoints, 2.833 ns
in all, worst ``u_sched.up_q[3]`` to ``u_sched.cfg_vc[0]``; ``gen1``
+2.280 ns, ``shift`` +0.672 ns, hold +0.039 ns (fast). Electrical, DRC (786
s), LVS, antennas, routing, IR 0.187%, power 350.3 mW, clock slew 61.1 ps,
mutants (93.3% / 75%) and coverage (99.10% / 98.23%) pass; ``--record``
wrote its figures to ``runs/signoff.csv``.

On T31 with S15's and S17's parasitics: ``make clock-tree-check`` passes
(core insertion 4.286 ns in ``gen2`` and 4.280 ns in ``gen1``, skew 0.562
ns; PCLK 1.598 ns and 0.207 ns); ``make flat-timing`` fails on ``gen2``
setup alone (-0.366 ns, TNS -2.929; ``gen1`` +0.863 ns, ``shift`` +0.384
ns, hold +0.039 ns at fast; credit gating +0.079 ns); ``make ir-sum`` 0.29%;
``make gate-checks`` passes (scan flush of all ten chains, four-state reset,
and the switch-over testbench with a shortest phase of 3.636 ns);
``make handoff`` wrote the views from T31 and P13 with the committed pin
orders, ``make handoff-sdc-check`` passes, and ``make check-outline`` on
T31's placement passes (channels 39.84 um, partitions 18.90 um above the
core edge, partition utilization 55.8%).

A ``make clock-tree-check`` on T31's flow extraction, started while ``make
handoff`` was writing the top's views, failed at loading in ``gen2``: the
view session rewrote ``6_final.slow.spef`` (``read_parasitics`` in
``flow/kit.tcl`` writes each corner's scaled copy beside the nominal file)
while the check read it. The checks above read sign-off's parasitics
instead, which nothing rewrites.
