=================================================
r27 Rebuild, the mux select crossing and top T46
=================================================

The build folder of records r25 and r26 was lost with its machine, so both
levels were built again from an empty folder by ``make gds-psw_top`` at
b7c380d (13 threads, as always). On this machine the partition took 17
minutes from synthesis to its final database.

Partition P26
=============

P26 has P25's inputs, and every stage's figures came out equal to P25's:
final setup 0 ns, hold +0.062 ns at slow and +0.002 ns at fast (flow
extraction), SRAM output buffers 20, 0 and 0 in the three ECO passes.
S42 (``signoff run signoff/psw_port.toml --record -j 4`` at b7c380d) ended
SIGNOFF PASS psw_port with 29 checks passed, and the 18 figures that it
wrote to ``runs/signoff.csv`` equal S41's.

The crossing at the mux select
==============================

Before T46's layout was finished, ``crossings`` of the top's sign-off was
run alone on its global-route database (a copy of ``signoff/psw_top.toml``
outside the project whose ``odb`` names ``5_1_grt.odb``). It failed::

  FAIL  crossings    9 of 10 items passed, 27 s
        fail synchroniser/clk_sel_ref: in mode gen1, logic ahead of
        u_clock_root.u_sync_pll.stage1_q_reg joins u_clock_root.select_q_reg,
        u_clock_root.u_sync_ref.stage2_q_reg and can glitch (a clock mux's
        select goes under gated_by)

The CORE_PLL side's request is ``!select_q && !ref_enable``, two REFCLK
registers. The select in force (``select_q``) changes only when the switch
in progress has settled: it falls on a REFCLK edge at which ``ref_enable``
is high and stays high, and it rises on one at which ``ref_enable`` is low
and stays low. The two inputs therefore never change on the same edge, and
the AND cannot glitch. The entry now names ``select_q`` under ``gated_by``
as the mux select that gates the request, and its reason gives this
argument. With it the same trial passed 10 of 10. The reversal sweep of
``make switch-over`` exercises the same logic in simulation. S39 (T44) had
failed ``crossings`` on the older RTL before this point was reached.

On the same database, ``gatesim`` (24 of 24, synthesized and global-route
netlists from three random starts and all ones), ``structure`` and
``equiv`` passed, and on the first detailed route's database ``sdc``,
``constrained``, ``exceptions``, ``clocks`` and ``corners`` passed. These
trials are no sign-off; they only show the configuration ahead of the
final run.

Top T46
=======

T46 is T45 built again on P26. Placement (-0.593 ns, TNS -25.9), clock tree
(-0.515 ns), global route (-2.252 ns), the first detailed route (199
violations after 5 iterations), the ECO and the reroute's global route (34
edges of overflow, Metal3 10, Metal5 23, Metal2 1) gave T45's figures. The
detailed reroute took a slightly different course from iteration 13 on and
again ended with 4 violations after its 20 iterations::

  iteration   5    6    7    8    9    10   11   12  13  14  15  16  17  18  19  20
  violations  565  443  406  406  379  202  102  74  54  30  27  27  27  5   4   4

T46's antenna stage put T45's 185 diodes on 152 nets and had 3 violations
left after 10 iterations when T46 was stopped for T47 (below).

The pin band and the first merge
================================

T45's and T46's reroute overflow lay in the band just above ``u_port1``'s
north edge. Its congestion report names mostly ``u_port1``'s own
``bus_out_data[128..255]``, next to head, credit, route-request and
completer-ID nets. Those 128 lines leave ``u_port1``'s pin window (x 2,570
to 2,950 um) for the first merge registers ``u_bus.first_a_*`` over the
channel between ports 0 and 1 (x about 1,850 um). The floorplan held those
registers in the spine's bottom 120 um, so their merge gates (``inv_1``) and
wire buffers (``buf_8``) stood along the partition's edge at y 956 to 979 um
(T46's placement), and each line ran up to 500 um west in the band, with
``first_a_q`` coming back east to the second merge at the centre through the
same band.

T47 is T46 with both first merge guides 150 to 270 um above the partitions'
edge (``flow/psw_top/floorplan.tcl``, commit 2045c81), everything else equal
(P26's views, the same flow). The figures below are ``gen2`` at slow (WNS and
TNS in ns, the flow's reports).

==============================  ==================  ==================
Stage                           T46                 T47
==============================  ==================  ==================
Placement                       -0.593 / -25.9      -0.474 / -33.9
Clock tree                      -0.515 / -60.2      -0.805 / -55.0
Global route                    -2.252 / -45.1      -0.511 / -25.1
First route, violations after 5  199                 189
ECO input, extracted            -2.547 / -48.4      -0.144 / -0.617
ECO, weak gates buffered        34                  9
Reroute global route overflow   34 edges            0
==============================  ==================  ==================

T47's detailed reroute reached no violation in 11 iterations (T46: 4 left
after 20)::

  iteration   0       1       2       3      4    5    6    7   8   9  10  11
  violations  31,398  10,935  10,433  1,252  630  243  100  58  58  1  1   0

Its antenna stage found 114 nets with violations, put 141 diodes (T46: 152
nets, 185 diodes) and routed them clean, with a second round that also
ended with no violation. The first sizing round then read the antenna
stage's extraction at -0.463 ns (TNS -1.033 ns), against T45's -2.914 ns
(TNS -48.9 ns), and sized 11 cells to an estimate of -0.056 ns. Four pins
were over the slew limit there (worst ``wire24633/A``, 3.07 ns against
2.51 ns); the round found no stronger drive for their drivers, and the last
ECO buffers such nets.

The later rounds read their own extraction each (``gen2`` at slow, WNS and
TNS in ns):

=====================  ==================  ==================
Round                  Input, extracted    Sized, estimate
=====================  ==================  ==================
5_3_size1              -0.463 / -1.033     -0.056 / -0.107
5_3_size2              -0.229 / -0.367     -0.135 / -0.203
weak_size3             -0.182 / -0.285     -0.359 / -0.428
weak_size4             -0.071 / -0.071     no change
=====================  ==================  ==================

The third round buffered 3 slow single-strength gates. From the fourth
round's input on, one endpoint was left: the output ``scan_out[7]`` at
-0.071 ns, on ``u_port3``'s PCLK3 scan segment::

  u_port3/pclk (psw_port)                        0.108
  u_port3/scan_out[1] (psw_port)   0.541 pF      2.713    2.821
  wire29828/X (sg13g2_buf_16)                    0.412    3.233
  ... five buf_16 along the spine ...
  scan_out[7] (out)                                       4.231
  output external delay                         -3.600    required 4.160
  slack                                                   -0.071

The partition's output pin drives 1,703 um of wire to its first repeater
(``wire29828`` stands at x 4,984 um, the pin at x 6,654 um), so the
partition's own output cell takes 2.71 ns. The first fix pass (``fix5``)
left that endpoint, since it is no top register, and buffered the two
nets over the slew limit (``_28515_``, an ``o21ai_1``, and ``_30534_``, an
``a22oi_1``), which kept the pass. ``fix6`` and the shift pass found
nothing to change. T47's final stage read -0.071 ns (TNS -0.071 ns) in
``gen2`` at slow, hold +0.216 ns at slow and +0.055 ns at fast, and
``shift`` +0.336 ns (flow extraction, ``6_final.figures`` and
``shift7.figures``).

A scratch copy of ``flow/psw_top/eco_fix.tcl`` that also puts a ``buf_16``
beside a partition output whose nearest load is over 200 um away, on a
failing path, was run on T47's ``5_3_sized4`` outside the flow. It found
``u_port3/scan_out[1]`` (nearest load 1,703 um away) and buffered it, and its
own extraction read -0.538 ns, so the pass discarded itself. A second run
that kept its database showed why. The partition's view gives
``scan_out[1]`` 0.25 pF of pin capacitance, and its arc takes 2.676 ns at
0.264 pF against 2.713 ns at 0.541 pF, so the buffer beside the pin gained
37 ps, while the 1,703 um wire that it then drove made ``wire29828`` take
0.730 ns::

  u_port3/scan_out[1] (psw_port)   0.264 pF   2.676    2.784
  fix5_output_033347/X (buf_16)    0.467 pF   0.176    2.960
  wire29828/X (sg13g2_buf_16)                 0.730    3.690
  slack                                               -0.538

A third run put the buffer halfway between the pin and ``wire29828``. Its
own extraction read -0.362 ns: the pin then drove 0.441 pF (2.710 ns), the
buffer 0.278 ns and ``wire29828`` 0.428 ns, 0.291 ns more to that point
than without the buffer. The top's part of the path (about 1.45 ns over
some 3,000 um to the north-edge scan pins) is therefore not improved by
another repeater, and the 2.7 ns inside the partition, most of it its PCLK
insertion, is the larger share. Neither rule is in the flow.

Sign-off of T47
===============

S43 (``signoff run signoff/psw_top.toml -j 11`` at d047039, on T47 with
P26, without ``--record``) ended::

  FAIL  slack        56 of 57 items passed, 163 s
        fail output_setup/gen2/slow_1p08V_125C: -0.0711 ns (at least 0),
        u_port3/scan_out[1] to scan_out[7]; 1 of 286 endpoints miss
  SIGNOFF FAIL psw_top (not signed off): 29 passed; failed: slack, record

Every other check passed, among them ``crossings`` (10 of 10), ``gatesim``
(24 of 24, synthesized and final netlists from three random starts and all
ones), ``electrical`` (28 of 28, the two slew pins of ``fix5`` mended),
``clocks``, ``routing``, ``antenna``, ``drc``, ``lvs``, ``ir`` (0.211%,
VDD) and ``mutants``. ``levels`` passed on S42's partition run. ``record``
failed because the run was not recorded: it compared T47's figures with
release 1.0's top in ``runs/signoff.csv`` (power 231.45 mW against
349.95 mW, die 10,223,000 um2 against 10,777,000 um2, and four more).
Hold was +0.055 ns at fast.

The project's own checks ran on T47's final netlists with the flow's
parasitics (``make gate-checks``, ``flat-timing``, ``clock-tree-check`` and
``check-outline``). The results are listed below.

=====================  ==========================================================
Check                  T47
=====================  ==========================================================
Scan flush             2 partition chains and 8 top chains shift, pass
Four-state reset       19 partition and 88 top outputs known, pass
Switch-over            18 passed: shortest phase 3.636 ns, both gate enables
                       high 0 times; reversal sweep from both clocks, 0 trials
                       failed
Flat timing            pass: ``gen2`` slow +0.241 ns setup, +0.188 ns hold;
                       fast hold +0.057 ns; ``gen1`` slow +2.211 ns;
                       ``shift`` slow +0.229 ns; credit gating +0.469 ns
Core clock tree        FAIL: ``gen2`` insertion 5.115 ns (limit 5.1), skew
                       0.710 ns (limit 0.6); ``gen1`` 5.098 ns and 0.710 ns
PCLK trees             pass: insertion 2.014 ns, skew 0.238 ns at most
Outline                pass: channels 39.84 um, utilization 55.8%
=====================  ==========================================================

Flat timing times the partitions' own netlists and parasitics in place of
their Liberty views, and reads the ``scan_out[7]`` path as met, so that miss
is seen through the partition's view only (the view gives 2.713 ns to
``scan_out[1]`` at 0.541 pF). Sign-off times the views, and its verdict
stands. The core clock's latest sink is ``u_port1/u_egress.storage_q[1210]``
and its earliest the top's ``scan_lockup_6/GATE_N``; release 1.0 read
4.245 ns and 0.504 ns with the flow's parasitics. The top's clock balance was not looked into in this
session.

The next step is a buffer beside ``u_port3``'s ``scan_out[1]`` pin (and
any such partition output on a failing path) as part of the last ECO, once
the scratch rule above routes the pin's short net as placed.
