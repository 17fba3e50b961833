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
