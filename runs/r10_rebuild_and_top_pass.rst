=========================================================================
r10 Rebuild from RTL, grant latency and the top's sign-off run (P09, T12)
=========================================================================

The build machine was replaced while T11 was in its ECO stage, and every
database under ``build/`` was lost. Both levels were therefore built again
from the committed files by ``make``, the partition first (run P09) and then
the top (run T12).

Partition, run P09 and sign-off run S10
=======================================

``make gds-psw_port abstract-psw_port`` at commit 9fb35b1 on 8 threads took
41 minutes from synthesis to the partition's views. The placement and
clock-tree figures are those of P06, and the ECO stage found 19 nets over
their slew or capacitance margin where P08 found 20. The router ended with
no violation and no antenna.

==============  ==========  ===========  ==========  ==========
Stage           WNS (ns)    TNS (ns)     Hold slow   Hold fast
==============  ==========  ===========  ==========  ==========
Placement       -0.055      -0.098       -0.635      -0.258
Clock tree      0.000       0.000        +0.002      -0.055
Global route    -0.155      -0.378       +0.122      +0.002
Routed          -0.580      --           +0.123      +0.022
After ECO       0.000       0.000        +0.121      +0.020
==============  ==========  ===========  ==========  ==========

The whole sign-off run on P09 passed::

  SIGNOFF PASS psw_port: 30 passed; not applicable: frozen, rebuilt, levels, faults

with hold +0.037 ns at the fast corner, ``shift`` setup +2.255 ns, DRC clean
in 3,575 s, LVS, IR drop 0.098% (1.18 mV), power 71.5 mW, clock skew
0.442 ns and latency 1.62 ns. DRC notes that density was not checked, which
is left to the chip. This is the partition that the top reads from T12 on.

Grant to egress FIFO write
==========================

The latency limit had only been argued from the pipeline table. The
sign-off ``design`` check rejects a bench that reaches into the design, and
the bench also runs on netlists, so the measurement is a monitor of its own
(``tb/latency``), bound into ``psw_top`` and run with the unchanged bench.
It times each line from the load of ``u_sched.grant_valid`` to the write of
that line into the destination's egress FIFO. All 13,605 lines of the twelve
bench runs took exactly 7 core cycles against the limit of 9 (run F16). A
copy with the limit at 6 fails every run, which ``make grant-latency-fault``
checks.

Top synthesis trial
===================

T11's worst path after the tree ran from ``u_route.lookup_addr_q`` through
a chain of about 20 ``sg13g2_nand2_1`` of a window compare to
``u_route.route_rsp_vc_reg``. The top was synthesised in scratch with each
of Yosys's parallel-prefix carry maps, and the path was timed on the netlists
without wires:

==============  ============  ====================
Carry map       Area (um2)    route_rsp_vc (ns)
==============  ============  ====================
(ripple)        308,337       3.69
Kogge-Stone     313,424       3.44
Han-Carlson     311,027       3.53
Sklansky        310,636       3.77
==============  ============  ====================

The logic alone takes 3.7 ns of the 7.27 ns period, while the same path
reads 7.74 ns after T12's placement. The response registers sit up to
1.3 mm from the compare logic and the config registers, so the delay is in
wires and fanout, not in the carry chain, and synthesis was left as it was.

Top, run T12
============

``make gds-psw_top`` on 12 threads rebuilt the top on P09's views with the
flow of T11. The figures differ a little from T11's, whose runs used 10
threads.

===================  ==========  ==========  ==========  ==========  ==========
Stage                WNS (ns)    TNS (ns)    Hold slow   Hold fast   Overflow
===================  ==========  ==========  ==========  ==========  ==========
Placement            -1.050      -3.632      +0.233      -0.381      --
Clock tree           -0.692      -2.217      +0.180      +0.052      --
Global route         -1.838      -346.8      +0.099      +0.015      31
Routed, extracted    -2.790      -1,043.6    --          --          --
ECO sizing           -0.768      -54.7       --          --          --
===================  ==========  ==========  ==========  ==========  ==========

Global routing left 31 edges of overflow (Metal3 12, Metal4 1, Metal5 18),
and detailed routing ended with no violation after its passes in 48 minutes,
with 166 antenna nets. At global routing the worst path ended at the enable of
a clock gate in ``top_sched``, whose clock pin the tree reaches at 3.21 ns
while the launching register ``u_sched.up_q[1]`` is clocked at 4.89 ns, so
the enable loses 1.7 ns of its cycle::

   4.88 ^ clkbuf_leaf_133_core_clk_regs/X (sg13g2_buf_16)
   4.89 ^ u_sched.up_q[1]_reg/CLK (sg13g2_sdfrbpq_2)
  12.01 ^ _30869_/GATE (sg13g2_slgcp_1)
  10.48 ^ _30869_/CLK (sg13g2_slgcp_1)
  -1.69   slack (VIOLATED)

On the extracted routes the worst path is again ``u_route.lookup_addr_q``
to ``u_route.route_rsp_vc_reg``. The ECO stage sized 976 gates and
swapped 331 pins for setup, bringing the flow's figure to -0.768 ns on 396
endpoints, and buffered or sized 298 nets for slew and capacitance.

The ECO stage's detailed route did not converge. Its first pass found
23,051 violations, against 5,644 in T11's ECO, and the count then fell
slowly::

  23051 4327 3980 1952 1554 1404 1348 1283 1247 1116 1089 994 837 811 749

The run was stopped after 15 passes and 80 minutes on 12 threads, since at
that rate the ECO and its antenna rounds would not have ended in time for a
sign-off run. The router's report is written only at its end, so the same
ECO stage was run again in scratch on T12's routed database with the router
held to four passes and no antenna rounds. It repeated T12's figures exactly
(-0.768 ns, 1,109 cells, 2,490 nets, 23,051 violations in the first pass)
and ended at 1,952 violations, which lie as follows::

  types   Short 1834, Metal Spacing 110, Recheck 6, Cut Short 2
  layers  Metal3 1106, Metal2 673, Metal4 158, Metal5 13
  tiles   (2750, 750) 719, (3000, 750) 467, (2500, 750) 396, (3250, 750) 102
  sources inst:u_port1 in 1,247 of them

Nearly all lie from x = 2,500 to 3,500 um and y = 740 to 967 um, inside the
outline of ``u_port1`` below the spine's dense middle, and two thirds are
shorts against the partition's own obstructions. No cell of the ECO lies
inside the partition's outline, so these are top wires run across it, and
the main detailed route had no such violation. The rerouted nets' guides
from the incremental global route are the next thing to inspect. Both the
main and the incremental global route allow congestion at the top. The
shorts against ``u_port1`` involve only 29 nets, among them
``bus_out_data[220]``, ``bus_out_data[236]``, ``bus_out_last[3]`` and nets of
buffers that repair and the ECO added. The bus nets end at the
partition's north pins, and the shorts reach as far as 240 um into its
outline. Routing the ECO's nets without
allowing congestion over the partitions, or with the partitions' area
blocked in the incremental global route, is the next step.

Sign-off run S11
================

``final.tcl`` and ``gds.sh`` were run on T12's routed database in a scratch
folder, and the whole check list of ``signoff/psw_top.toml`` was run on that
layout through a copy whose ``files.odb`` and ``files.gds`` name it::

  SIGNOFF FAIL psw_top_t12raw (not signed off): 27 passed; failed: antenna, slack, electrical, record

The misses are those that the ECO stage is there to mend::

  fail setup/gen2/slow_1p08V_125C: -3.5061 ns (at least 0), u_route.lookup_addr_q[19]_reg/Q to u_route.route_rsp_vc_reg/D; 1773 of 7899 endpoints miss, by 1589 ns in all
  fail setup/gen1/slow_1p08V_125C: -0.86012 ns (at least 0), u_route.lookup_addr_q[19]_reg/Q to u_route.route_rsp_vc_reg/D; 2 of 7899 endpoints miss, by 0.9353 ns in all
  fail slew/gen2/slow_1p08V_125C: 166 pins over; worst _17710_/A 4.785 ns (at most 2.507), _17707_/Y 4.783 ns (at most 2.507)
  fail capacitance/gen2/slow_1p08V_125C: 3 pins over; worst u_cfg.primary_q[11]_reg/Q 364.1 fF (at most 300), u_cfg.tcvc_map_q[11]_reg/Q 309.4 fF (at most 300)
  fail nets: 166 nets break an antenna rule: _00251_ on Metal4 at u_sched.grant_idle[2]_reg/D (ratio 234.64, at most 200.00), ...

``record`` fails because the copy has no row in ``runs/signoff.csv``. DRC
(main deck, 0 markers, 1,691 s), LVS (2,040 s), IR drop (0.165%), hold in
every mode (+0.0015 ns at the fast corner), clocks, crossings, structure,
equivalence, gatesim, power (342.6 mW with the partitions), coverage and
mutants (93.3% and 70%) passed, and so did ``levels`` against S10. The
``gen1`` hold miss of S07 at the REFCLK enable's synchroniser is gone with the
exception of commit 8d7b128 (``doc/spec.rst``, section 13.10). The flow's own
final report read -2.778 ns on the same database, 0.73 ns better than
sign-off on this path.

Project checks on S11
=====================

The project's own checks ran on S11's netlist and parasitics with those of
S10:

=====================  ======================================================================
Check                  Result
=====================  ======================================================================
``flat-timing``        setup -3.613 ns ``gen2``, -0.967 ns ``gen1``, +0.143 ns ``shift`` at
                       slow; hold +0.137 ns slow and +0.013 ns fast in every mode (FAIL)
``clock-tree-check``   core insertion 5.671 ns (``gen2``) and 5.660 ns (``gen1``), skew
                       1.415 ns over 18,556 sinks (FAIL); PCLK0-3 1.645 ns, skew 0.205 ns
``ir-sum``             0.10% + 0.16% = 0.26% against 3% (PASS)
``scan-flush``         2 partition chains and 8 top chains (PASS)
``four-state``         19 partition and 88 top control outputs known after reset (PASS)
``switch-over``        no TLP lost, shortest phase 3.636 ns (PASS)
``check-outline``      channels 39.84 um, partition utilization 55.8% (PASS, on T12's placement)
=====================  ======================================================================

The first flat session failed by 10.6 ns of setup and 3.3 ns of hold on
crossings between the core clock and PCLK inside the partitions, which the
top's constraints do not bound::

  Endpoint: u_port0/u_reset.u_core_seen_sync.stage1_q_reg
            (recovery check against rising-edge clock PCLK0)
            -4.66   slack (VIOLATED)

The flat session now gives those crossings the partition's own bound of one
core period and no hold check (``scripts/sta/load.tcl``), and its planted
fault (CORE_PLL at half its period) is still caught, at a setup TNS of
-33,665 ns against -2,270 ns. The latest core sink is a register behind one
of the scheduler's clock gates, and the earliest is an ungated scheduler
register 1.4 ns before it, the same gap that costs the gates' enables their
setup. The flat session also reports the credit-gating path, -1.557 ns at
``u_sched.grant_dest[1]_reg`` through an ``sg13g2_o21ai_1`` that drives a
long wire for 1.73 ns.

``ir-sum`` first stopped on S10's report, whose check figures the
``signoff`` command now writes as records with a value; the script reads
both forms, and its planted fault (2.5% and 1%) is caught.

Not run
=======

``make handoff`` and the top's timing views need the flow's final database,
which the unfinished ECO stage did not write. ``signoff/psw_top.toml``
itself has no run for the same reason.
