==============================================
r23 Top reroute, sizing rounds and shift ECO
==============================================

T44 (1c8be4e, u_route's registers midway between the north pins of
``u_port1`` and ``u_port2``, record r22) was continued from its ECO's
placed database by ``make gds-psw_top``. Its reroute's global route left
2 edges of overflow after 40 rounds, as before, and the detailed reroute
reached no violation in 17 iterations (about 57 minutes)::

  iteration   0       1       2       3      4    5    6    7    8    9    10   11  12  13  14  15  16
  violations  34,065  12,538  12,259  1,210  704  288  256  159  155  152  117  30  30  4   4   4   0

At iteration 5 all 288 violations lay at x 2,600 to 3,200 um, y 900 to
1,100 um, over ``u_port1``'s north pins (Metal2 shorts and spacing, 196 of
them). The antenna stage found 153 nets, put 186 diodes and then 2 more, and
routed them clean.

Extracted timing after the reroute
==================================

The reroute's extraction (``5_3_antennas``) read -3.071 ns (TNS -90.4 ns)
in ``gen2`` at slow, against the ECO's placed estimate of -0.283 ns. The
worst path runs from ``u_sched.capture_select_q[0]`` (x 4,234 um) west to
an ``sg13g2_a22oi_1`` beside ``u_port1``'s pins and back east to
``u_sched.source_lines_onehot_q[53]`` (x 4,974 um)::

  u_sched.capture_select_q[0]_reg/Q     4233.6  1141.6    4.937
  _30021_/Y (sg13g2_a22oi_1)            2738.4   967.7    9.854   3.650 ns, 0.401 pF, slew 5.1 ns
  place19311/X (sg13g2_buf_2)           3042.2   956.3   11.569   1.715 ns
  u_sched.source_lines_onehot_q[53]     4973.8  1031.9   13.879   slack -3.071

The gate's output net runs to a buffer 304 um east, but its global route
guides wander more than 250 um west, in steps of one or two gcells between
Metal2 and Metal5, round the full gcells of the pin band. The reroute's
rounds had pushed such nets out of the band to reach 2 edges of overflow,
and the placed estimate that judged the ECO could not show it. The same
gate type had taken 2.66 ns on this path at global routing (r22).

The four sizing rounds (``flow/psw_top/eco_size.tcl``) then read each
input's own extraction. The third and fourth also buffer slow
single-strength gates (10 and 4 of them):

=====================  ==================  ==================
Round                  Input, extracted    Sized, estimate
=====================  ==================  ==================
5_3_size1              -3.071 / -90.4      -2.516 / -66.8
5_3_size2              -2.850 / -74.6      -2.811 / -71.3
weak_size3             -2.829 / -73.9      -2.086 / -53.8
weak_size4             -3.872 / -4.3       -2.935 / -2.9
=====================  ==================  ==================

WNS and TNS are in ns, ``gen2`` at slow. The fourth round's input had one
endpoint left at -3.872 ns (``u_port3``'s ``route_req_addr[45]`` to
``u_route.lookup_addr_q[45]``, an ``sg13g2_o21ai_1`` at 4.28 ns on a long
net), and its output, the input of the last ECO, read -0.086 ns with a
TNS of -0.511 ns.

The last ECO
============

The first pass of the last ECO (``fix5``, ``flow/psw_top/eco_fix.tcl``)
read -0.086 ns (TNS -0.511 ns) on its input and chose 16 later clocks
before ``u_sched.data_at_least_q`` and ``avail_data_q`` registers, three
stronger drivers and one slew buffer. Its own extraction then read
-3.419 ns with a TNS of -212.6 ns, so the pass was discarded and its input
written unchanged, as the stage provides. The second pass (``fix6``) would
have taken the same decisions on the same input and was stopped; its
output was taken as its input, which is what the stage writes in that
case.

Tcl's ``file copy`` keeps the input's date on such an output, so the
discarded pass's output was older than its stamp and the next ``make`` ran
the pass again. The recipes of the fix passes and of the shift ECO now touch
their output (commit 7484f4c).

Shift ECO
=========

The stages before the final one repair ``gen2`` and hold in shift, but none
reads shift's setup. On T44's first route (``5_2_route``, flow extraction)
shift missed by 0.114 ns at slow, at ``u_port0/scan_in[1]``. Each odd
chain's ``scan_in`` runs from the top's north pins (x 3,709 um) to the
lockup latch that opens a partition's PCLK segment, which captures on the
falling edge, so the wire has about 1.7 ns. To ``u_port0`` (x 734 um) it
passed ten wire buffers about 430 um apart, 1.78 ns in all, while 430 um of
wire adds only about 0.03 ns at that drive. In a scratch session on
``5_2_route`` the resizer's setup repair in shift (unbuffer, size, swap and
buffer moves) only sized the chain, to +0.051 ns.

The new stage ``shift7`` (``flow/psw_top/eco_shift.tcl``, commit 1a3e4a2)
runs after the last ECO on its output's extraction. On every shift path to a
partition's ``scan_in`` with less than 0.3 ns of setup it removes wire
buffers until each kept buffer drives at most 1,000 um, sizes the kept ones
to ``sg13g2_buf_16``, routes their nets again and keeps the result only if
shift's own extraction is no worse at slow setup and fast hold. A scratch
session on ``5_2_route`` estimated +0.726 ns on global routes with no slew
or capacitance miss. In T44:

======================  ==================  ==================
``shift``               Input (5_3_fixed6)  After shift7
======================  ==================  ==================
Setup, slow             -0.098 ns           +0.615 ns
Setup, fast             +1.585 ns           +1.836 ns
Hold, slow / fast       +0.173 / +0.036 ns  +0.173 / +0.036 ns
======================  ==================  ==================

It removed 5 of 9 buffers on the chain to ``u_port0`` and 4 of 8 on the
chain to ``u_port3`` (+0.184 ns before), sized the two port buffers, and
routed 19 nets again with no router or antenna violation.

Final
=====

The final stage read these figures on the flow's extraction (``gen2``):

==============  =================  ================
Corner          Setup WNS / TNS    Hold
==============  =================  ================
slow            -0.086 / -0.511    +0.173
fast            +2.420 / 0         +0.036
==============  =================  ================

The worst path is the scheduler's credit arithmetic, 26 cells from
``u_sched.return_base_select_q[6]`` to ``u_sched.avail_data_q[83]``, with a
later clock of two buf_4 from the clock balance. On the last ECO's input,
whose ``gen2`` timing the shift ECO leaves as it was, 18 endpoints missed,
all ``data_at_least_q`` and ``avail_data_q`` registers of ``u_sched``
(``fix5.figures``). Picture ``runs/t44_psw_top_final.png``.

Sign-off of T44
===============

S39 (``signoff run signoff/psw_top.toml -j 11`` at 7484f4c, without
``--record``) ended SIGNOFF FAIL psw_top with 26 checks passed. Its figures
are listed below against release 1.0's top (S30).

========================  ======================  ======================
Figure                    S30 (T38 with P15)      S39 (T44 with P23)
========================  ======================  ======================
Setup, gen2, slow         +0.019 ns               -0.086 ns (18 endpoints)
Hold, fast                +0.060 ns               +0.036 ns
Workload power            350.0 mW                231.3 mW
IR drop                   0.175%                  0.156%
Die area                  10,777,296 um2          10,217,387 um2
Wire length               6,422,900 um            6,612,016 um
DRC, LVS                  pass                    pass
Mutants, all / control    93.3% / 70%             86.7% / 75%
========================  ======================  ======================

The failed checks and their causes, as far as they were read:

- ``slack``: the 18 endpoints of the last ECO's input, worst
  ``u_sched.avail_data_q[83]`` at -0.086 ns.
- ``electrical``: the slew of ``_30309_`` (``sg13g2_a22oi_1``) and of the
  buffer input that it drives, 2.642 ns against 2.507 ns. The discarded
  ``fix5`` pass had chosen a buffer beside that gate.
- ``crossings``: the mended clock root (d59f04e) resets its select in force,
  ``u_clock_root.select_q`` on REFCLK, straight from ``core_rst_n``. The
  reset check takes that flop as the first stage of a reset synchroniser,
  which must feed one flop of its own clock, and it also feeds both enable
  synchronisers. The entry of ``signoff/psw_top.toml`` that names
  ``u_clock_root.u_sync_pll.stage2_q_reg`` as a synchroniser source matches
  no crossing that its earlier names have not already taken. Release 1.0's
  clock root had no such flop, and no top sign-off had run on the mended
  RTL before S39.
- ``gatesim``: every bench run failed from the second random start on both
  netlists, and two runs also from the first; all passed from the third
  start and from all ones. From the second start no TLP reaches port 3
  (``workload``: port 3 egress 0.0 MB/s), and in ``ordering_credits`` port 1
  sends more headers than its partner's credits allow.
- ``record``: release 1.0's row of ``runs/signoff.csv``, which differs in
  power, areas, wire length and excepted endpoints, as expected of the new
  partition.

Random starts
=============

The gatesim failure was reproduced on the RTL (run F42): a scratch
Verilator build of the RTL and the bench with ``--x-initial unique``,
outside the project, run with ``+verilator+rand+reset+2``. ``workload``
passed from seeds 1 and 2 and failed from seed 3 exactly as in S39. Values
printed from that run showed, for ``u_port3.u_credit``::

  time (ns)   port_reset_n   consumed_hdr_q[0..5]       core_limit_hdr_q[0..5]
  0 to 200    0              210 210 0 210 210 210      --
  300         1              210 210 0 210 210 210      58 16 16 16 16 58

The consumed counters are flops with an asynchronous reset behind register
gates (record r19). In this start ``port_reset_n`` was low from time zero,
so it had no falling edge, and the gates stayed closed through reset, so
the counters never saw a clock edge either. They kept their starting value
of 210, the first snapshot owed 16 - 210 = 62 headers (``0x3e``), and the
scheduler's counters for port 3 started from that. In silicon an asserted
asynchronous reset clears these flops whatever the clock does, but in a
two-state run that starts with the reset already low nothing clears them.
Release 1.0 had no register gates, so every flop saw clock edges during
reset. The partition's own sign-off (S38) passed its gatesim from its three
random starts; why those starts escaped was not looked into.

The remedy was tried on a scratch copy of the RTL, outside the project
(run F44). Each register gate in front of flops with an asynchronous reset
was given its domain's reset as a test enable, so that it passes the clock
while that reset is asserted::

  port_credit     u_limit_gate, u_consumed_gate (PCLK)   test_enable || !port_rst_n
  port_credit     u_limit_gate (core)                   test_enable || !core_crossing_rst_n
  port_handoff    u_source_gate                         test_enable || !source_rst_n
  port_handoff    u_target_gate                         test_enable || !target_rst_n
  port_desc_queue u_route_gate                          test_enable || !core_rst_n

The other register gates feed only flops without a reset, whose contents
are qualified by reset pointers. Every bench run of ``design.json`` was run
from three random starts and from all ones (48 runs) on both builds:

=======================  ===============  ===============
Build                    Runs passed      Runs failed
=======================  ===============  ===============
RTL as committed         35               13
Scratch copy, remedy     47               1
=======================  ===============  ===============

The one run that still fails, ``gen1`` from seed 2, fails on both builds
with ``register port: no reg_ack`` from the first write. In that start
``u_clock_root.u_sync_pll`` began with ``pll_enable`` at 1. Its flops run
on ``core_pll_clk``, which the ``gen1`` run holds still, and
``core_rst_n`` was low from time zero, so nothing cleared them. With the
PLL gate taken as enabled, the REFCLK side never asked for its clock and
the core clock stayed off. No RTL change can give those flops a clock, so
the bench must assert its resets with a falling edge.

A scratch copy of the bench that drives ``core_rst_n`` and ``pN_rst_n``
high at time zero and low 1 ps later was tried with both builds (run F45),
on ``workload``, ``ordering_credits`` and ``gen1`` from random seeds 4 to
40:

==============================  ===============  ===============
Build, with the reset edge      Runs passed      Runs failed
==============================  ===============  ===============
RTL as committed                64               47
Scratch copy, remedy            108              3
==============================  ===============  ===============

All 36 runs of ``design.json`` from seeds 1 to 3 passed on the remedy with
the reset edge. The three failures left (seed 15) and the twelve runs from
all ones fail at 0.0 ns, where the bench's credit and ``rx_fc_type``
monitors see the outputs of the random start during the picosecond before
reset. The bench change therefore also needs those monitors held off
until the reset has been asserted. Neither change is committed: both need
a new layout of both levels, and the bench change its own review of which
checks run before reset.

Work left on issue 27
=====================

- RTL: every register gate in front of flops with a reset must let its
  clock through while its domain's reset is asserted (the remedy above),
  the bench must assert its resets with a falling edge, its monitors held
  off until then, and the clock root's select in force needs a
  reset released on REFCLK by a reset synchroniser, and the crossing entry
  its names changed. Both levels are then laid out again.
- Layout: after T44's reroute the spine is full around ``u_sched`` and over
  ``u_port1``'s pin band. Every net that a later pass routes again can be
  sent round it: 7 such nets, up to 569 um of guides for 95 um of cells, made
  ``fix5`` read -3.419 ns (a scratch rerun of the pass on the same input
  gave the same). The next top needs more room in the spine there.
- A scratch placement trial on T44's floorplan that held ``u_sched``'s 1,702
  registers in a box 1,500 um wide between the pin windows of ``u_port1``
  and ``u_port2``, with the lookup's box moved to the spine's top edge,
  reached only -2.744 ns (TNS -1,377.9 ns) at its placement's repair and was
  stopped. It is not in the flow.

What was not run: ``make flat-timing``, ``clock-tree-check``, ``ir-sum``,
``gate-checks``, ``handoff`` and ``handoff-sdc-check`` on T44, since its
sign-off failed.
