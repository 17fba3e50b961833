====================================================
r29 Core clock balance on the routed top (T49)
====================================================

T48 (record r28) signed off at both levels but missed the core clock skew
across them, 0.728 ns against 0.6 ns in ``make clock-tree-check``. This
record gives the cause, the new flow stage that mends it, the top T49 that
it gave on the same build, and the runs that followed.

Cause
=====

The partition's own core clock tree spreads twice as wide as release 1.0's.
The clock tree path arcs of its slow view give the rising edge from 1.219
to 1.648 ns after ``core_clk`` in P27, against 1.146 to 1.355 ns in P15.
The register gates, each cluster balanced within 0.30 ns (record r19), took
the spread from 0.21 to 0.43 ns, so the partition alone uses most of the
0.6 ns window.

The top's balance (``flow/psw_top/clock_balance.tcl``) runs after the tree
on placement estimates. On T48 it left the sinks of both levels from 4.571
to 5.048 ns by those estimates, with the top's branches aimed at 4.70 ns
and later. Routed and extracted, the sinks of the flat check were::

  top       3451 sinks  4.230 - 4.941 ns
  u_port0   3790 sinks  4.393 - 4.838 ns
  u_port1   3790 sinks  4.512 - 4.957 ns
  u_port2   3790 sinks  4.416 - 4.861 ns
  u_port3   3790 sinks  4.314 - 4.759 ns

The top's early branches came out up to 0.47 ns earlier than aimed, their
earliest at ``u_bus.first_b_q``, and the four partition feeds were 0.2 ns
apart, ``u_port3``'s early and ``u_port1``'s late.

Fix
===

A new top stage, ``clock1`` (``flow/psw_top/eco_clock.tcl``, between the
antenna rounds and the first sizing round), balances the core clock again
on the routed top's own extraction, with the partition's latency from its
slow view. The latest sink of either level sets a window of 0.38 ns, which
the flow's slow corner (capacitance at 1.12 times) reads about 0.09 ns
narrower than the check does for the top's sinks. Partitions early in the
window get ``sg13g2_buf_16`` stages at the head of their feed, and top
registers ``sg13g2_buf_4`` stages, as high in their tree as their
neighbours allow, within the slack of the paths that they start. The stage
delays are read off the delay buffers that the tree stage put in.

Two trials ran outside the build on T48's ``5_3_antennas`` with 13 threads.
The first freed the new cells' neighbours in legalisation, as the last ECO
does. It moved 181 cells and routed 782 nets again, and one scheduler net
came back on a detour (0.334 pF against 0.133 pF) that took
``u_sched.capture_select_q[3]`` to ``u_sched.source_data_onehot_q[25]``
to -0.388 ns. The second held every other cell, so that only the new
buffers and their clock nets were routed again. That is the committed stage.

========================================  ==============  ==============
Figure (flow's extraction, ``gen2``)      Input (T48)     After ``clock1``
========================================  ==============  ==============
Top sinks                                 4.332 - 5.032   4.541 - 5.032
Partitions' registers (view latency)      4.365 - 4.950   4.521 - 5.006
Skew across both levels                   0.700           0.511
Setup, slow                               -0.281          -0.096
Hold, fast                                +0.010          -0.028
========================================  ==============  ==============

The flat check's own session on the second trial's database read skew
0.541 ns and insertion 4.977 ns.

T49
===

T49 is T48 from its antenna rounds on, at 39a6dbf, in the same build:
``make gds-psw_top`` ran ``clock1``, the four sizing rounds, the two fix
passes, the shift pass, the final stage and the GDS (03:37 to 04:28 UTC).
``clock1`` made the second trial's decisions exactly: 163 ``sg13g2_buf_4``
(248 registers in 62 groups behind a leaf, the rest on 101 tree nodes),
one ``sg13g2_buf_16`` on the feeds of ``u_port0`` and ``u_port2`` and two on
``u_port3``'s. Nine stages were left out for the paths that the registers
start, and the earliest registers are those of the scheduler's take and
return selection.

==================  ========================  ========================
Stage               T48                       T49
==================  ========================  ========================
``clock1``          --                        -0.096 / -0.711
``5_3_size1``       -0.281 to +0.022          -0.096 to +0.056
``5_3_size2``       +0.022 to +0.055          -0.032 to +0.056
``weak_size3``      +0.023 (routed)           -0.046 to +0.035
``weak_size4``      +0.055                    +0.045 to +0.065
fix5, fix6          nothing to change         nothing to change
Shift pass          -0.089 at                 -0.067 at
                    ``u_port0/scan_in[1]``    ``u_port0/scan_in[1]``
Final               +0.055, hold +0.194       +0.063, hold +0.154
                    slow, +0.033 fast         slow, +0.028 fast
==================  ========================  ========================

Each sizing round gives the routed setup of its input and the sized setup of
its output, in ns, ``gen2`` at slow.

``make clock-tree-check``'s session, run on T49's final netlist and
extraction before ``make signoff``, read::

  clock_tree: PASS gen2  slow CORE_PLL from core_pll_clk  18611 sinks  arrival max  4.969 min  4.430  insertion  4.969 (limit 5.1)  skew  0.539 (limit 0.6)
  clock_tree: PASS gen1  slow REFCLK   from refclk        18611 sinks  arrival max  4.901 min  4.363  insertion  4.901 (limit 5.1)  skew  0.539 (limit 0.6)

The latest sink is now ``u_port3/u_egress.storage_q[1071]`` and the earliest
``u_sched.take_hit_q[12]``.

make signoff and the release runs
=================================

``make signoff THREADS=13`` followed at 39a6dbf on the same build (run F57,
04:28 to 05:47 UTC), with no flow stage left to redo. The working tree held
uncommitted changes in ``doc/`` and ``runs/`` only. Its last lines::

  make signoff: handoff            pass
  make signoff: signoff-psw_port   pass
  make signoff: signoff-psw_top    pass
  make signoff: gate-checks        pass
  make signoff: grant-latency      pass
  make signoff: flat-timing        pass
  make signoff: clock-tree-check   pass
  make signoff: ir-sum             pass
  make signoff: check-outline      pass
  make signoff: check-floorplan    pass

- S46 (``signoff run signoff/psw_port.toml -j 13 --record``, P27): SIGNOFF
  PASS psw_port, 29 passed. Every figure equals S44's: setup 0 ns at
  ``scan_lockup_1``, hold +0.0088 ns at fast, IR 0.109%, 41.40 mW.
- S47 (``signoff run signoff/psw_top.toml -j 13 --record``, T49 with S46):
  SIGNOFF PASS psw_top, 30 passed. Setup +0.063 ns in ``gen2``
  (``u_sched.return_base_select_q[15]`` to
  ``u_sched.data_at_least_q[142]``), ``scan_out[7]`` +0.2485 ns, ``gen1``
  +2.172 ns, ``shift`` +0.964 ns; hold +0.028 ns at fast; IR 0.196%;
  power 233.60 mW; clock slew 137.6 ps at typical (limit 150 ps) at
  ``u_sched.take_base_select_q[12]``, against 65.5 ps in S45; DRC 0, LVS,
  crossings 10 of 10, gatesim 24 of 24, mutants 86.7% and 75%.
- Project checks: scan flush of 2 and 8 chains, four-state reset (19 and 88
  outputs), switch-over (18 passed, reversal sweep of 8,000 trials with
  none failed), grant latency 7 cycles on 14,616 lines, flat timing
  (``gen2`` +0.327 ns, hold +0.019 ns at fast, ``gen1`` +2.198 ns,
  ``shift`` +0.749 ns, credit gating +0.513 ns), core clock skew 0.539 ns
  and insertion 4.969 ns (``gen2``) and 4.901 ns (``gen1``), PCLK 2.015 ns
  and 0.233 ns, IR sum 0.30%, outline and floorplan.
- F58, ``make clock-tree-check-fault`` on the same build: the late core
  clock was caught, insertion 10.969 ns against 4.969 ns.
- F59, ``make handoff-sdc-check``: every worst slack of the standalone SDCs
  within 0.008% of the period of S46's and S47's.
- S48 (``signoff run signoff/psw_port.toml --release -j 6``): SIGNOFF PASS
  psw_port, 30 passed, its ``record`` check 20 of 20.
- S49 (``signoff run signoff/psw_top.toml --release -j 6``): SIGNOFF PASS
  psw_top, 31 passed, its ``record`` check 22 of 22.

Both release runs note that the kit's extra DRC rules were not run, since
a release of over 10,000 cells leaves them out; S46 had run them on the
partition.

The two release runs ran beside the last project checks of F57. CI
(``.ci/run`` on a clean clone of 51d5507, which has 39a6dbf's design
files, empty HOME, nice 19) passed with 12 tests (F60).

=============================================  ==========  ==========
Figure                                         T48, S45    T49, S47
=============================================  ==========  ==========
Core clock skew (``make clock-tree-check``)    0.728 ns    0.539 ns
Core insertion, ``gen2``                       4.957 ns    4.969 ns
Setup, ``gen2``, slow                          +0.055 ns   +0.063 ns
Setup, ``shift``, slow                         +0.834 ns   +0.964 ns
Hold, fast                                     +0.033 ns   +0.028 ns
Clock slew, typical                            65.5 ps     137.6 ps
Power, workload                                232.66 mW   233.60 mW
Placed cells                                   42,207      42,380
=============================================  ==========  ==========

Sign-off's parasitics
=====================

``make clock-tree-check`` was run once more with S46's and S47's slow
parasitics (``PORT_SPEF_slow`` and ``TOP_SPEF_slow`` naming
``build/signoff/LEVEL/parasitics/slow_1p08V_125C.spef``, output outside the
build, run F61)::

  clock_tree: PASS gen2  slow CORE_PLL from core_pll_clk  18611 sinks  arrival max  5.097 min  4.533  insertion  5.097 (limit 5.1)  skew  0.564 (limit 0.6)
  clock_tree: PASS gen1  slow REFCLK   from refclk        18611 sinks  arrival max  5.025 min  4.461  insertion  5.025 (limit 5.1)  skew  0.564 (limit 0.6)

The latest sink is ``u_port3/u_egress.storage_q[1071]`` and the earliest
``u_sched.credit_res_valid_q[12]``. Both pass, but insertion has 3 ps of
margin (T48: 5.042 ns). Sign-off's slow extraction carries 1.12 times the
capacitance, and ``u_port3``'s feed, two stages later than before, now
holds the latest sink. The partition's own tree spans 0.43 ns of the
0.6 ns window, so more margin on both limits needs a faster root and faster
feeds rather than more balance.

What was not run
================

One uninterrupted ``make signoff`` from an empty build at 39a6dbf was not
run; the build began empty at 866d21c (record r28) and every later stage
ran in make.

Repeatability
=============

The same commit gave P26 and T47 on one machine and P27 and T48 on this
one. On this machine the partition was built a second time from an empty
folder, from the same committed inputs (``make BUILD_DIR=...
final-psw_port``, 13 threads, 02:05 to 03:50 UTC beside the other work), and
every database and netlist from synthesis to the final stage equalled the
first build's (P27, 21:35 UTC the day before) byte for byte. The
extractions differ only in their date line. Two
stages were also run again with the processor's vector extensions masked
(``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX512F,...,-AVX2,-FMA,-AVX``, which
took the loader from x86-64-v4 down to v2) and on 8 of the 15 processors
(``taskset -c 0-7``): placement and the first detailed route gave the same
databases in both cases. So the result does not depend on the run, the
processor's features or the processor count that the tools see. What
differed between the two machines is left to the tools and kit installed on
them, which this record cannot compare: the earlier machine is gone. ``make
tools`` now records the hashes of the tools and kit files behind a build
(``build/tools.txt``); ``runs/tools_t49.txt`` holds those of this machine.
