=============================================
r22 Route lookup placement and the pin band
=============================================

T41, the first top on the mended RTL, placed at -1.389 ns, 1.1 ns worse
than T40. Its worst paths run from ``u_route.lookup_addr_q`` to
``u_route.route_rsp_*`` through a compare against the bridges' windows in
``u_cfg``. The run's placement (``3_place.odb``, read with ``sta`` and the
placement estimates) put the 102 registers of ``u_route`` at x 2,476 to
2,854 um and y 983 to 1,055 um, in the spine's bottom 100 um over the
north pins of ``u_port1`` (x 2,580 to 2,958 um), while the window registers
of ``u_cfg`` sat at y 1,032 to 1,323 um. The worst path's cells went from
y 1,040 up to 1,228 and back down to 975::

  fanout26644   2473.4  1039.5   lookup_addr_q[43]
  _25480_       2413.0  1183.1   prefetch_base[67]
  _25804_       2533.4  1228.5
  place17132    2602.6  1224.7   buf_8, 0.234 ns
  place17061    2673.6  1062.2   buf_8, 0.205 ns
  _27543_       2870.4   975.2
  slack                         -1.389 ns

Both the lookup and the overflow of T41's reroute (424 edges, x 2,412 to
3,000 um, y 886 to 1,080 um) lay in that band, so ``u_route``'s registers
are held in a box above it by ``flow/psw_top/place_options.tcl``.

Guides
======

T42 (9887386) held ``u_cfg``'s 1,219 registers in a 700 by 270 um box
together with ``u_route``'s. The lookup then placed at +0.037 ns, but at the
placer's target density of 0.50 the box was too full for the logic of
``u_cfg``, which was pushed out of it, and ``u_cfg``'s writes failed by up
to 1.279 ns. T42 was stopped in its clock tree. T43 (2fd9d54) holds only
``u_route``'s registers, in a 500 by 200 um box from 135 um above the
partition's edge. A scratch placement that also held ``u_cfg`` in a 1,000 by
288 um box around it stopped in legalization (DPL-0017 on a ``u_route``
register), since the two regions overlapped; it was not used.

The figures are listed below (``gen2``, slow corner, flow reports).

========================  ===============  ===============  ===============
Stage                     T41              T42              T43
========================  ===============  ===============  ===============
Placement, WNS / TNS      -1.389 / -27.4   -1.279 / -251.5  -0.786 / -127.6
Clock tree, WNS / TNS     -0.841 / -24.3   --               -0.887 / -186.8
Global route, WNS / TNS   -1.367 / -53.3   --               -0.570 / -115.7
Global route overflow     0                --               0
ECO input, extracted      -1.642           --               -0.609
ECO, placed estimate      -0.377           --               -0.582
Reroute overflow          424 edges        --               267 edges
========================  ===============  ===============  ===============

In T43 the worst endpoints moved to ``u_cfg``'s window writes
(``prefetch_limit_upper_q``, 520 endpoints below zero at placement), which
spread over x 2,214 to 3,517 um against 2,486 to 3,276 um in T41. The ECO's
sizing moved the worst slack by only 0.05 ns, against 1.2 ns in T41.

The reroute band
================

T43's reroute still overflows in the same band (267 edges after 40 rounds,
Metal2 68, Metal3 62, Metal4 75, Metal5 62). By its congestion report the
regions lie at x 2,400 to 3,000 um and y 900 to 1,050 um, and their nets
are mostly ``bus_out_data``, ``bus_in_data``, ``credit_*`` and ``head_*``,
the escapes of ``u_port1``'s 568 north pins, which stand in a 378 um
window. The first global route had no overflow, so the cells that the ECO
adds or enlarges there tip the band over. Keeping ``u_route`` out of the
band removed a third of the overflow but not its cause. T43's detailed
reroute fell to 24,659, 13,060, 12,473, 2,429, 1,519, 1,359, 1,201 and
1,013 violations in its first 8 iterations, about 12 minutes each at the
end, and was stopped, since it could not end within the session.

A scratch run on T43's ``5_3_eco_placed.odb`` put a hard placement
blockage over the bottom 60 um of the spine above each partition's north
pins, which moved 2,167 cells out (759 over ``u_port1``, 781 over
``u_port2``), legalized them and ran the reroute's global route with the
same options. The overflow rose to 439 edges (Metal2 58, Metal3 86, Metal4
124, Metal5 171) and moved up to y 1,050 to 1,100 um, just above the
blockage, and to ``u_port2``'s window. The band's demand is wiring that
passes through it, not its cells, so a blockage is no cure.

T44
===

T44 (1c8be4e) holds ``u_route``'s registers midway
between the north pins of ``u_port1`` and ``u_port2`` (x 3,442 to 3,942
um), where no partition pins leave. At placement the lookup read -0.032 ns
and ``u_cfg`` -0.022 ns, but ``u_sched`` was displaced from the middle of
the spine (x 3,421 to 5,040 um at the 10th and 90th percentiles) and its
credit arithmetic (``take_base_select_q`` to ``data_at_least_q``, single
strength gates on up to 0.08 pF) read -1.580 ns, TNS -82.9 ns.

After the clock tree T44 read -1.089 ns (TNS -91.3 ns) and after global
routing -1.528 ns with a TNS of only -15.6 ns and no overflow. Its worst
path there passes an ``sg13g2_a22oi_1`` in ``u_sched`` that takes 2.66 ns
to drive a long wire, the kind of gate that the ECO's weak-driver step
buffers::

  u_sched.capture_select_q[0]_reg/Q    0.77    5.07
  _29934_/Y (sg13g2_a22oi_1)           2.66    8.86
  place19330/X (sg13g2_buf_4)          1.39   10.25
  u_sched.source_lines_onehot_q[64]    slack  -1.53

Its first detailed route ended at 557 violations after its 5 iterations
(23,719, 12,172, 11,841, 1,325, 897, 557). The ECO on its extraction
sized the worst slack from -2.180 ns to an estimated -0.902 ns and, with the
new cells placed, -0.283 ns, against -0.582 ns in T43 and -0.377 ns in T41.
The reroute's global route then left 2 edges of overflow, one track each
on Metal3 and Metal5 at x 2,750 and 2,563 um, y 986 and 965 um, against
267 in T43 and 424 in T41 with the same options and rounds. Moving the
lookup away from ``u_port1``'s pins thus removed nearly all of the band's
overflow. T44's detailed reroute was running when this work ended.

==============================  ===========  ===========  ===========
T44 against T43 and T41         T41          T43          T44
==============================  ===========  ===========  ===========
Global route, WNS / TNS (ns)    -1.367/-53   -0.570/-116  -1.528/-16
ECO input, extracted (ns)       -1.642       -0.609       -2.180
ECO, placed estimate (ns)       -0.377       -0.582       -0.283
Reroute overflow (edges)        424          267          2
==============================  ===========  ===========  ===========
