=================================================
r19 Register load activity and the clock gates
=================================================

Release 1.0 gave 350.0 mW of workload power at the top (S30, ``gen2``,
typical), 285.9 mW of it in the four partitions. Each partition took
71.5 mW (S29): 32.0 mW in its clock network, 32.5 mW in its registers and
5.3 mW in logic. Record r06 had replaced the partition's inferred clock
gates by enable multiplexers, so all of its 5,968 flops were clocked in
every cycle.

Load activity
=============

``scripts/power/register_activity.py`` measured, before any design change,
the share of clock cycles in which each register group loads under the
workload bench run that sign-off's power check uses (``+test=workload``). A
group is the flops that share a clock and a load enable, as Yosys's
``opt_dff`` finds them after ``memory_map`` on the flattened RTL. The script
writes that netlist with its internal names, adds a counter for each enable
and for each clock, runs the bench in Verilator and checks that it still
ends with BENCH PASS. Cycles count once the clock's own reset is released.
It ran on the RTL of release 1.0, unchanged up to commit be06fd9, and wrote ``runs/activity/psw_port.tsv``
(instance ``u_port0``, the one sign-off's partition power uses; the other
three ports agree within 0.0001 in every mean) and
``runs/activity/psw_top.tsv``. Both files are generated, by that script.

The partition's groups of 20 flops and more are listed below, those of the
same kind in one row. The core clock ran 2,276 cycles and PCLK 2,067.

==========================================================  =====  ========  ===========  ==============
Group                                                       Clock  Flops     Load share   Gated
==========================================================  =====  ========  ===========  ==============
No enable (bus, lookup and edge registers)                  core   845       1.000        no
No enable (receive beats and edge registers)                PCLK   679       1.000        no
``u_egress.storage_q``, 16 lines                            core   16 x 133  0.012 each   yes
``u_credit.u_snapshot`` target word                         core   241       0.182        yes
``u_credit.core_limit_*``                                   core   120       0.182        yes
``u_desc_queue.route_*`` request                            core   128       0.021        yes
``u_desc_queue.g_queue[*].storage_q``, 8 entries            core   8 x 26    0 to 0.007   yes
``u_config.u_handoff`` source word                          core   25        0.184        yes
``u_credit.u_snapshot`` source word                         PCLK   241       0.201        yes
``u_egress.line_q``                                         PCLK   133       0.217        yes
``u_desc_queue.u_desc_fifo.storage_q``, 4 words             PCLK   4 x 128   0.006 each   yes
``u_credit.limit_*``, 6 classes                             PCLK   6 x 20    0.016-0.037  yes
``u_credit.consumed_*``, 6 classes                          PCLK   6 x 20    0 to 0.023   yes
``u_config.u_handoff`` target word                          PCLK   25        0.200        yes
``u_egress.tx_data``                                        PCLK   32        0.836        no
TLP fields of ``u_ingress_write`` and ``u_rx_check``        PCLK   313       0 to 0.023   no
==========================================================  =====  ========  ===========  ==============

The flop-weighted mean load share is 0.249 on the core clock and 0.364 on
PCLK, and 0.036 and 0.089 over the flops that have an enable.

At the top, 1,452 of 3,451 flops have no enable, and the 1,999 that have
one load in 2.4% of the cycles on average. Synthesis already gates every
top enable of four flops or more (``clockgate`` in ``flow/synth.tcl``,
since run T10), so the top has no new group to gate.

Choice
======

A gate costs about what two or three flops' clock pins cost, and the tree
builder keeps leaf clusters of eight sinks. A group is gated when it has at
least 20 flops and loads in at most a quarter of its cycles: 3,987 flops of
the partition in 47 groups, 20 flops the smallest. ``u_egress.tx_data``
loads in 84% of the PCLK cycles and is left as it is. The 15 groups of 16
to 32 TLP fields in the ingress write and receive check units (313 flops,
at most 2.3% load share) share their processes with registers that load in other
cycles, and are not gated in this change.

Each gate is an instance of ``psw_register_gate``
(``rtl/lib/psw_register_gate.sv``), which holds the kit's
``sg13g2_slgcp_1``. Its enable is the group's existing load condition and
its test enable is ``scan_en``, so every flop is clocked in ``shift`` and
the chains keep their order. The multiplexers in front of the gated flops
are gone: synthesis gives 19,671 cells and 801,264 um2 against 27,619 cells
and 867,873 um2 before (``build/psw_port/reports/synth_stat.txt``), with the
same 5,968 flops.

Estimate
========

S29 spent 5.4 uW per flop in the registers and 5.4 uW per sink in the clock
network. A gated flop keeps its clock pin still in the cycles in which it
does not load, and so does the part of the network below its gate, taken
here as 70% of the network's share. Over the gated groups the flops are idle
for 3,600 flop-cycles of every 3,987, which saves about
3,600 x (5.4 + 0.7 x 5.4) uW = 33 mW per partition. The 194 gates after
clustering (below) and about 100 delay buffers of the branch balance add
about 2 mW. The estimate is 40 mW per partition and 64 + 4 x 40 = 224 mW at
the top, against the target of 262 mW.

First builds of the partition
=============================

Runs P17 to P21 built the partition from the gated netlist. Timing below is
the flow's own, ``gen2`` with 5% derates, unless a sign-off run is named.

**Gate placement.** After global placement each gate's registers are
clustered (``flow/register_gates.tcl``). The egress lines spread their 133
flops over the block, one per bit slice of the line FIFO, up to 816 um from
their centre. Clusters within 200 um of their centre and of at least 16
registers give 194 gates from the 47 of the netlist, eight for each egress
line.

**Tree.** The tree builder treated each gate as an internal node and padded
the ungated branches to match (four delay buffers at the root of the
register tree). With placement estimates at slow, the core registers sat at
1.76 to 2.01 ns and the PCLK registers at 1.72 to 2.29 ns, the late tail
behind small gates whose branches got three buffer levels.
``flow/psw_port/clock_balance.tcl`` brings every branch within 0.30 ns of
its clock's latest (97 buf_4 on PCLK, none needed on the core clock): PCLK
registers 1.95 to 2.28 ns.

**Scan mux branch.** The tree builder balanced the core clock's input of the
PCLK scan mux like a register, with 18 delay buffers (1.8 ns). In ``shift``
this put the PCLK tree 3 ns behind the core tree, and the shift hold repair
added 2,594 hold buffers, some on ``gen2`` setup paths into
``u_egress.line_q`` (global route -1.340 ns, TNS -17.7 ns). The chain now
goes before any repair and the mux takes the core clock from the block
pin's net: 57 shift hold buffers, global route -0.015 ns. The old removal
after routing in ``flow/eco.tcl`` is gone.

**Port budgets.** Sign-off of P17 (``signoff run signoff/psw_port.toml``,
its own ``--out``, at 3577bcf) failed hold by 0.160 ns at fast from
``tx_ready`` to ``u_egress.tx_data[22]`` while the flow read +0.04 ns. The
constraints take the earliest change of a transaction-layer input from the
partition's mean PCLK arrival, measured when they are read, and the flow's
ECO and final stages read them before the parasitics (PCLK mean at fast
0.55 ns without wires, 0.754 ns extracted). Every routed stage now reads its
parasitics first, and global routing estimates the wires before reading
the constraints. The same run failed ``gen1`` setup by 0.020 ns at
``bus_in_data[29]``, on an input path that ``gen2`` meets with its smaller
uncertainty; the ECO's setup margin is now 0.2 ns. Its crossing list named
two flops that synthesis now merges into their Gray copies
(``u_egress.read_pointer_q[4]``, ``u_release_fifo.write_pointer_q[2]``);
they are out of ``signoff/psw_port.toml``. Every other check of that run
passed, the gate-level bench runs, LVS, DRC, IR drop and power among them.

==========  ==============================================  =========  ==========
Run         Change                                          Setup      Hold fast
==========  ==============================================  =========  ==========
P17         first gated build                               0.000      +0.009 (sign-off -0.160)
P18         parasitics before constraints                   0.000      -0.017
P19         ECO setup margin 0.2 ns, hold margin 0.05 ns    0.000      -0.016
P20         ECO delay cells by setup room                   0.000      -0.019
==========  ==============================================  =========  ==========

The ECO's own session saw ``u_egress.tx_data[11]`` at +0.26 ns of hold
before its changes; the nets it changed and routed again took that to
-0.02 ns. The ECO therefore runs a second time, on the first pass's
extraction.

Sign-off of P21
===============

P21 (commit 6ceccb7) read setup 0 ns and hold +0.049 ns at fast in the
flow. Sign-off S34 (own ``--out``) and the recording run S35 (commit
0d1b8bf) passed 28 checks, with mutants open as listed in
``signoff/pending``:

.. code-block:: text

   PASS  slack        57 of 57 items passed
   PASS  gatesim      12 of 12 items passed
   PASS  crossings    9 of 9 items passed
   OPEN  mutants      (all 83.333 %, at least 85; control 90 %)
   SIGNOFF OPEN psw_port (not signed off): 28 passed; open: mutants

The partition's figures before and after are listed below (S29 on P15,
S34 on P21).

==========================  ================  ================
Figure                      S29 (P15)         S34 (P21)
==========================  ================  ================
Workload power              71.49 mW          40.55 mW
Clock network               32.00 mW          17.19 mW
Registers                   32.46 mW          17.54 mW
Logic                       5.31 mW           4.10 mW
SRAMs                       1.72 mW           1.72 mW
Synthesized cells           27,615            19,667
Cell area                   735,950 um2       671,290 um2
Die area                    1,770,196 um2     1,646,568 um2
Hold, fast                  +0.036 ns         +0.049 ns
IR drop                     0.102%            0.121%
==========================  ================  ================

The power is 0.55 mW above the estimate of 40 mW. The project's scan flush
and four-state runs on P21's final netlist, run directly for the partition
(``tb/gate/scan_flush.py`` and ``tb/gate/four_state.py`` with ``--level
psw_port``), passed: both chains shifted through the open gates (3,998
cycles), and 19 control outputs were known after reset. The scan flush's
planted cut link was caught. The top-level checks need a top built on P21
and were not run.

Top on P21
==========

Run T40 started the top from synthesis on P21's views at commit 6ceccb7,
with the top's own scripts unchanged apart from the congestion rounds of its
whole global routes and the order of parasitics and constraints. The top
shrinks with the partition: die 7,360.32 by 1,379.70 um (10,155,033 um2,
against 10,777,296 um2 in S30). ``make check-outline`` on its placement
passed: channels 39.84 um, partition utilization 55.9%.

==============  =========  ==========  ============  =======================================
Stage           WNS (ns)   TNS (ns)    Hold fast     Note
==============  =========  ==========  ============  =======================================
Placement       -0.280     -6.455      -0.671        147 top clock gates after clustering
Clock tree      -0.322     -6.496      +0.052        gating checks +0.056 ns
Global route    -0.312     -0.654      +0.051        no overflow, 7.00 m of wire
==============  =========  ==========  ============  =======================================

The clock balance put the partitions' pins at 2.90 to 2.94 ns and their
registers from 4.19 to 4.52 ns, and the top's branches within 4.19 to 4.33
ns (placement estimates at slow), under the 5.1 ns insertion limit. The worst
path at global route runs from ``u_route.lookup_source_q[1]`` to
``u_route.route_rsp_kind[1]``; the worst gating check is the scheduler's
own gate ``_34010_``, fed from ``u_sched.source_class_select_q[1]``, as in
release 1.0. The first detailed route was still running when this work ended:
233 violations after 11 iterations, and its 12th iteration had run on one
thread for about 25 minutes, in one region (load average 1.0). The top's
ECO, reroute, sizing rounds and sign-off are not run on P21.
