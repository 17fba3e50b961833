=====================================================================
r11 Top ECO routed from scratch, and the core clock balanced (T13, T14)
=====================================================================

Routing the ECO again (run T13)
===============================

In run T12 the ECO's incremental route of 2,490 changed nets put guides
across ``u_port1`` and did not converge (record r10), while the whole top
had routed from scratch with no violation. The top's ECO was therefore
split from the partition's (commit f003e3e): ``flow/psw_top/eco.tcl`` makes
the repairs on the extracted routes and removes every signal wire, and
``flow/psw_top/reroute.tcl`` routes the whole top again with the settings of
``groute.tcl`` and ``droute.tcl``. The partition's ECO is unchanged.

Run T13 applied it to T12's routed database on 12 threads. The repairs
matched T12's (298 nets buffered or sized for slew and capacitance, 976
gates sized up, 331 pin swaps, 14 hold buffers, 1,122 cells in all), and the
flow's timing with extracted wires for the unchanged nets was:

==========  ==========  ==========  ==========  ==========
Step        WNS (ns)    TNS (ns)    Hold slow   Hold fast
==========  ==========  ==========  ==========  ==========
Extracted   -2.778      -1,045.9    +0.148      +0.016
Repaired    -0.768      -54.7       +0.164      +0.051
==========  ==========  ==========  ==========  ==========

Closing the incremental global route took about a quarter of an hour and served no purpose,
since every net was routed again, so it is left out now. The new global
route ended with 32 edges of overflow (Metal3 11, Metal5 21), against 31 in
T12, and the detailed router converged in 11 passes and 58 minutes::

  27188 8291 7947 911 232 78 74 42 29 24 0

The first antenna round then stopped the run::

  [INFO GRT-0015] Inserted 206 diodes.
  [ERROR DRT-0352] Input route guides are congested.

The diodes' incremental global route marks the guides it cannot fit as
congested, and the detailed router refuses any such guide, so the 158
antenna nets were left unrepaired and no database was written after the
clean route. The ECO is now three stages with a database each (commit
9c34f5e): repairs (``5_3_eco_placed.odb``), the route
(``5_3_eco_routed.odb``) and the antenna rounds (``psw_top/antennas.tcl``,
``5_3_eco.odb``), which take the congestion marks off the guides before
each detailed route. The top's own global route already leaves its overflow
to the detailed router.

Core clock (commit 630d6ee)
===========================

Sign-off run S11 read a core clock insertion of 5.67 ns and a skew of
1.415 ns across both levels, against 5.1 and 0.6 ns. Arrivals on T12's
routed top, from the flow's extraction, showed where:

=====================================  ===========  ==================
Sinks                                  Count        Arrival (ns)
=====================================  ===========  ==================
Partition ``core_clk`` pins            4            3.41 to 3.50
Top registers behind no clock gate     1,456        4.60 to 5.51
Top registers behind a clock gate      1,986        4.15 to 5.07
=====================================  ===========  ==================

Each partition adds 1.62 ns inside, so its registers lay at about 5.0 to
5.3 ns. Two causes were found. The scan mux (``sg13g2_mux2_2``) drove the
five branch heads over up to 300 um of wire, 226 fF with 0.72 ns of slew,
which cost about 0.6 ns ahead of every sink, and the tree builder left the
top's branches spread over 1.4 ns, with the clock gates' branches early.

``flow/psw_top/clock_balance.tcl`` now puts an ``sg13g2_buf_16`` beside the
mux, and after the partition feeds are equalised it brings every branch of
the top to within 0.45 ns of the latest sink of either level. The delay that
each branch lacks is put as high in the tree as the branches below a node
allow, as chains of ``sg13g2_buf_4``, and a clock gate's branch is delayed
ahead of the gate, which gives its enable more of the cycle. Buffers that
drove registers and further tree nodes at once (19 of them) first get a
leaf buffer for their registers. On T12's placement, in a scratch run of
``cts.tcl`` with placement parasitics:

=================================  ==================  ==================
After the tree                     T12                 Scratch, 630d6ee
=================================  ==================  ==================
Partition pins (ns)                --                  2.89 to 2.95
Top branch means (ns)              --                  3.95 to 4.42
Partition registers (ns)           --                  4.02 to 4.28
Buffers added by the balance       --                  328
Setup WNS / TNS, slow (ns)         -0.692 / -2.217     -0.447 / -0.846
Hold, slow / fast (ns)             +0.180 / +0.052     +0.074 / +0.049
=================================  ==================  ==================

Before the balance the same tree's branch means ran from 3.15 to 4.48 ns
(tenth to ninetieth percentile 3.36 to 3.89 ns).

Antenna stage, trial on T12's routes
====================================

``flow/psw_top/antennas.tcl`` was first run in scratch on T12's routed
database, which has the 166 antenna nets of sign-off run S11, on 3 threads
beside two top runs. In a session of its own the diodes' global route left
no guide marked as congested, and the detailed router converged in both
rounds:

=======  ==============  ========  =================================
Round    Antenna nets    Diodes    Router violations by pass
=======  ==============  ========  =================================
1        166             214       3490 346 278 3 3 0
2        4               7         237 15 11 4 3 3 0
after    0               --        --
=======  ==============  ========  =================================

The two rounds took 44 minutes.

Top, run T14
============

``make gds-psw_top`` at commit 708b668 on 12 threads rebuilt the top from
the clock tree, since ``clock_balance.tcl`` had changed. The balance
repeated the scratch trial's figures exactly. Global routing left 44 edges
of overflow, and the detailed router converged in 13 passes::

  28221 8799 8705 990 400 127 127 66 14 7 2 2 0

=====================  ==========  ==========  ==========  ==========
Stage                  WNS (ns)    TNS (ns)    Hold slow   Hold fast
=====================  ==========  ==========  ==========  ==========
Clock tree             -0.447      -0.846      +0.074      +0.049
Global route           -1.487      -311.6      +0.037      +0.001
Routed, extracted      -2.242      -821.3      -0.017      -0.069
ECO sizing             -0.821      -11.2       +0.167      +0.051
=====================  ==========  ==========  ==========  ==========

Against T13's reading of T12's routes, the routed and extracted top read 0.54 ns
better on the worst path and 225 ns better in total. The ECO buffered or sized 318 nets for slew
and capacitance, sized 908 gates up and swapped 325 pins (1,115 cells).

The ECO's placement was routed again with 33 edges of global overflow
(Metal3 15, Metal5 18), and the detailed router converged in 9 passes::

  26816 8610 7966 1002 210 42 29 29 0

The antenna stage then found 156 nets over the ratio and put 211 diodes in
its first round.
A second round put 2 diodes, and none was left after it. The flow's final
report read setup -1.286 ns (104.3 ns in all) and hold +0.026 ns at the fast
corner, so the new route gave back 0.47 ns of the ECO's estimate. The
design area is 7,738,920 um2. ``make handoff`` then wrote the top's LEF and
its three timing views, one corner a session, and copied both levels' views
to ``build/handoff``.

Sign-off run S12
================

``signoff run signoff/psw_top.toml -j 10 --record`` on T14 ended::

  SIGNOFF OPEN psw_top (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, rebuilt, faults, record

  fail setup/gen2/slow_1p08V_125C: -1.6314 ns (at least 0), u_route.lookup_id_q[14]_reg/Q to u_route.route_rsp_vc_reg/D; 821 of 7909 endpoints miss, by 259.6 ns in all
  fail slew/gen2/slow_1p08V_125C: 17 pins over; worst wire1434/A 3.526 ns (at most 2.507), _28215_/Y 3.523 ns (at most 2.507)
  fail capacitance/gen2/slow_1p08V_125C: 1 pins over; worst u_cfg.primary_q[11]_reg/Q 353 fF (at most 300)
  fail fanout/gen2/slow_1p08V_125C: 2 pins over; worst electrical_buffer_9311311/X 72 (at most 8), electrical_buffer_9411312/X 71 (at most 8)

======================  ===================  ===================
Figure                  S11 (T12, no ECO)    S12 (T14)
======================  ===================  ===================
Setup ``gen2``, slow    -3.506 ns            -1.631 ns
Failing endpoints       1,773                821
Setup ``gen1``, slow    -0.860 ns            +1.015 ns
Setup ``shift``, slow   +0.448 ns            +0.519 ns
Hold, fast              +0.0015 ns           +0.053 ns
Slew, capacitance       166, 3 pins          17, 1 pins
Antenna nets            166                  0
Clock slew (typical)    134.5 ps             97.6 ps
IR drop                 0.165%               0.169%
Power                   342.6 mW             345.2 mW
======================  ===================  ===================

DRC (main deck, 1,946 s), LVS (1,630 s), routing, antennas, clocks,
crossings, equivalence, gatesim, coverage and mutants passed. Antennas at
the partitions' inputs were not checked, since the partition's abstract has
no gate areas; the diodes beside them come from ``antenna_cells.tcl``.

``bus_out_valid`` of each partition drives 71 or 72 gates of the slot bus
at the top (``sg13g2_nand2_1``, and a ``sg13g2_buf_16``), which the
partition's output pin may do, since its view carries no fanout limit. On
``u_port0`` and ``u_port2`` these nets broke the tightened slew or
capacitance limit, and the ECO's electrical repair put one
``sg13g2_buf_8`` in front of all their loads, so each buffer now drives 71
or 72 loads against the fanout limit of 8. The repair inserts one buffer a
net whatever its fanout, which was not seen before this run; it needs to
split such nets into groups of at most eight loads. The slew
misses are on spine nets that the new route made longer than the ECO's
estimate, the worst behind ``_28215_`` (``sg13g2_o21ai_1``).

Project checks on S12
=====================

The project's own checks ran on S12's netlist and parasitics with those of
S10 and on T14's netlists:

=====================  ======================================================================
Check                  Result
=====================  ======================================================================
``flat-timing``        setup -1.815 ns ``gen2``, +0.538 ns ``gen1``, +0.300 ns ``shift`` at
                       slow; hold +0.172 ns slow and +0.013 ns fast (FAIL); credit gating
                       -0.734 ns ``gen2`` at ``u_sched.grant_dest[2]``, +1.912 ns ``gen1``
``clock-tree-check``   core insertion 4.776 ns ``gen2`` and 4.794 ns ``gen1`` (limit 5.1),
                       skew 0.610 ns over 18,556 sinks (limit 0.6, FAIL); PCLK0-3 1.644 ns,
                       skew 0.205 ns
``ir-sum``             0.10% + 0.17% = 0.27% against 3% (PASS)
``scan-flush``         2 partition chains and 8 top chains (PASS)
``four-state``         19 partition and 88 top control outputs known after reset (PASS)
``switch-over``        no TLP lost, shortest phase 3.636 ns (PASS)
``check-outline``      channels 39.84 um, partition utilization 55.8% (PASS, T12's placement,
                       which T14 keeps)
=====================  ======================================================================

The latest core sink is ``u_cfg.inband_requester_q[12]`` (4.776 ns) and
the earliest ``u_cfg.ur_count_q[32]`` (4.166 ns). Each planted fault was
caught again on these layouts: CORE_PLL at half its period (setup TNS
-31,460 ns against -840 ns), the core clock 6 ns late (insertion 10.776 ns
against 4.776 ns), 2.5% and 1% of IR drop (3.50%), and ``u_port2`` moved
20 um east (a 59.84 um channel). The flat ``shift``
session at the fast corner passed too (+1.790 ns, hold +0.013 ns).
