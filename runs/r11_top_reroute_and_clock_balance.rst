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
