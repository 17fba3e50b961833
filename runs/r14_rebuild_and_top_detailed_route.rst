===========================================================
r14 Rebuild, and the top's detailed route above ``u_port1``
===========================================================

Rebuild
=======

The build machine was replaced again, so both levels were rebuilt from the
committed files by ``make`` at commit 64fd533 (``build/`` empty).

- P11 (``make abstract-psw_port gds-psw_port THREADS=12``): partition to
  views and GDS in 16 minutes. Final slack met at slow and fast in the flow,
  hold +0.150 ns slow and +0.033 ns fast, router 0 violations, 0 antenna
  nets after the ECO.
- S14 (``signoff run signoff/psw_port.toml -j 4 --record`` on P11): SIGNOFF
  PASS, 29 passed (frozen, rebuilt, levels, faults not applicable; record
  not compared). As in S13: setup met in every mode and
  corner, hold +0.0315 ns (fast), shift setup +2.275 ns, IR 0.0985% (1.18
  mV), power 71.5 mW, clock skew 0.459 ns, coverage 98.99% / 98.56%; the
  18 recorded figures left ``runs/signoff.csv`` unchanged. The whole run took
  about 25 minutes.
- T25 (``make gds-psw_top THREADS=11``, 64fd533): placement -0.272 ns (TNS
  -3.3), tree -0.658 ns (TNS -29.058, hold +0.175 / +0.059 ns), global route
  -0.535 ns (TNS -2.862, hold +0.215 / +0.051 ns): every figure equals T24's,
  which ran the same commit's scripts on T22's placement with other thread
  counts. Floorplan to global route took 23 minutes.

Global route
============

T25's first global route ran the extra congestion rounds (GRT-0101) and
ended with no overflow on any layer (GRT-0096, total overflow 0; Metal2
21.1%, Metal3 33.5%, Metal4 13.0%, Metal5 27.6% used) in 2 minutes 24
seconds. The bounded repair that follows (``flow/groute.tcl``) then
resized and buffered inside an incremental route, whose end reported
congestion (GRT-0115): ``5_1_congestion.rpt``, written at that moment,
lists 68 edges of one track each, horizontal, at x 2,450 to 3,000 um and y
1,000 to 1,100 um. T24's 68 edges (record r13) were the same entries, left
by the repair's incremental route rather than by the first route.

Detailed route
==============

T25's detailed route (14 and then 11 threads, ``flow/droute.tcl``) counted
violations after each iteration as follows:

==========  ========  ========  ========  ======  ======  =====  =====  =====  =====  =====  =====  =====  =======
Iteration   0         1         2         3       4       5      6      7      8      9      10     11     12-53
==========  ========  ========  ========  ======  ======  =====  =====  =====  =====  =====  =====  =====  =======
Violations  36,030    14,020    13,326    2,429   1,405   1,041  982    838    482    365    149    30     2, then 1
==========  ========  ========  ========  ======  ======  =====  =====  =====  =====  =====  =====  =====  =======

The first twelve iterations took about 60 minutes. From iteration 14 one
short on Metal5 between two signal nets (``net26587``, ``net26295``) at
x 2,849 um, y 1,041 um stayed; the stubborn-tile iterations grew from 3 to
over 10 minutes each, and the run was stopped in iteration 53, 3 hours 12
minutes after it began, so that the session could land. Of the 1,041
violations left after iteration 5, 1,023 lay in x 2,400 to 3,000 um, y
1,000 to 1,100 um (Metal2 shorts and spacing first), where the global
route's extra rounds had worked.

Cause
=====

A scratch session on T25's ``5_1_grt.odb`` (``nets.tcl``) counted the nets
with a horizontal guide in the box x 2,400 to 3,000 um, y 979 to 1,100 um
(the spine's bottom 120 um, west of and over ``u_port1``'s north pin window
at x 2,626 to 3,126 um) and the cells placed inside it:

- 3,290 nets: 2,285 join only the spine's flattened logic and buffers, 511
  reach ``u_port1``'s pins, 195 ``u_cfg``, 193 ``u_route``, the rest
  ``u_bus`` and ``u_sched``.
- 834 cells of the spine's flattened logic and 84 of ``u_route`` lie in the
  box.

The congestion is therefore not the partitions' buses alone: the
timing-driven placement packs spine logic into the band where ``u_port1``'s
511 pin nets leave the partition, and the router has to bring both through
the same tracks.

.. figure:: t25_psw_top_congestion.png

   T25's global-route congestion, x 1,500 to 4,300 um, y 900 to 1,413 um
   (``make congestion-image-psw_top``, flow/psw_top/congestion_image.tcl,
   which routes ``5_1_grt.odb`` again with the top's layer figures). The
   partitions (dark red, fully blocked) fill the bottom with the channels
   at x 1,906 and 3,811 um; the band of high use runs along the spine's
   bottom 120 um, hottest at x 2,450 to 3,000 um.

Experiments, judged at global route
===================================

T26: global-route region adjustment (scratch)
  Metal3 0.45 and Metal5 0.35 over x 2,300 to 3,200 um, y 979 to 1,110 um,
  on T25's ``4_cts.odb``, 4 threads. The first route went into the extra
  congestion rounds and was still in round 36 of 40 after 55 minutes on one
  thread (T25's whole first route: 2 minutes 24 seconds). Stopped: the
  band's pins must leave through it, so taking its capacity leaves the
  router no way out.

T27: filler band over each pin window (scratch)
  A blockage over the band made global placement diverge (GPL-0302 gave
  the first-merge regions a density of -0.03, then GPL-0305), as it had for
  the channels (``flow/psw_top/floorplan.tcl``), so the bottom 100 um of
  the spine over each partition's window (partition x 600 to 1,300 um) was
  filled with 17,568 fixed filler cells before global placement, from
  T25's ``2_2_pdn.odb``, 4 threads. Placement -1.286 ns (T25 -0.272), tree
  -1.463 ns (TNS -48.2, T25 -0.658), global route -1.070 ns (TNS -25.2,
  hold +0.169 / +0.051 ns, T25 -0.535) with no congestion report written
  at all. Its detailed route counted 32,649 and 11,946 violations after
  iterations 0 and 1 (T25: 36,030 and 14,020), and was stopped there to
  free the cores for T28. Emptying the band costs about 0.5 ns at global
  route, since the registers facing the partitions move 100 um further
  away; a band of partial density, or one over ``u_port0`` and ``u_port1``
  only, is untested.

Routed measurement
==================

T28 (scratch ``droute_t25b.tcl``): T25's ``5_1_grt.odb`` detail-routed
again with the iterations capped at 15 (14 threads), then ``final.tcl`` and
``gds.sh`` as they are, without the ECO, its reroute and the antenna rounds.
It measures the routed top and its clock; it is not a candidate for sign-off.

T28's route repeated T25's counts iteration by iteration (36,030, 14,020,
13,326, 2,429 ... 30, 2, 1) and ended after iteration 14 with the same one
Metal5 short at x 2,849 um, y 1,041 um, in 68 minutes. ``final.tcl`` then
read the flow's own extraction (slow capacitance scaled by 1.12):

=========================  ===========================  ====================
T25 (stage, estimate)      slow WNS / TNS               hold slow / fast
=========================  ===========================  ====================
Global route               -0.535 ns / -2.862 ns        +0.215 / +0.051 ns
T28 final, extracted       -0.408 ns / -3.732 ns        +0.215 / +0.051 ns
=========================  ===========================  ====================

The worst endpoints are ``u_sched.cfg_vc[3]``, ``[1]``, ``[0]``, ``[2]``
(-0.41, -0.39, -0.37, -0.29 ns) and ``u_sched.take_line_q[3]`` (-0.20
ns), the classes that r13 found at global route. The final report lists 4
pins over the slew limit, none over capacitance or fanout, and check_antennas
finds 142 nets (no antenna round ran). Its layout picture is
``t28_psw_top_route.png``.

.. figure:: t28_psw_top_route.png

   T28 (T25's global route, 15 detailed-route iterations, final without the
   ECO): the spine's logic in the middle 3 mm, over ``u_port1`` and
   ``u_port2``.

``make clock-tree-check`` and ``make flat-timing`` were run on T28's netlist
with its scaled extraction and the partition's sign-off extraction of S14
(``TOP_NETLIST``, ``*_SPEF_*`` and ``STA_DIR`` given on the command line).
Both stopped at loading and failed, as their loader requires: reading the
partition's parasitics under ``u_port0`` gave STA warning 1655,
``bus_out_vc not connected to net u_port0/bus_out_vc``. The top leaves
the partition's ``bus_out_vc`` output open (``rtl/psw_top.sv``). The same
checks loaded T14 with P09's parasitics (S10 and S12); what changed between
those views and P11's was not looked into. Skew and insertion on a routed
top with the useful skew are therefore still unmeasured.

No ``signoff`` run was made on T28: it has no ECO, no antenna round and one
router short, and the session had to land.
