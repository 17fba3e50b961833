=====================
r26 Top T45 on P25
=====================

T45 is the top on the RTL of record r24 with partition P25's views, built
by ``make gds-psw_top`` from synthesis (started at 5bdb132, flow files
unchanged since). The synthesized top has 107 gates that open on
``scan_en | !top_rst_n``, and the clock root's select in force has its own
REFCLK reset synchroniser.

Grid
====

P25 is 0.96 um wider than P23, so each partition stands up to 2.88 um
further east and the die is 7,389.60 um wide. With the TopMetal1 stripes at
their old 13.60 um offset the grid stopped::

  [WARNING PDN-0178] Remaining channel (20.1600, 11.1200) - (7368.0600, 26.9600) on TopMetal1 for nets: VSS
  [ERROR PDN-0179] Unable to repair all channels.

The channel is the strip of port-buffer rows below the partitions. In
scratch runs on T45's floorplan, ``pdngen -skip_trim`` failed the same way,
and the two nets' places swapped (offset 51.40 um) built the grid with both
nets connected (PSM-0040). The offset was changed in
``flow/psw_top/pdn.tcl`` (5bdb132). That run and the flow's
own left 16 vias between TopMetal1 and TopMetal2 out on the VDD stripe in
the channel between ``u_port1`` and ``u_port2`` (PDN-0110), where the rows
hold only fixed fillers.

Stages
======

The figures are listed below against T44 (``gen2`` at slow, the flow's own
reports).

=====================  ==================  ==================
Stage                  T44                 T45
=====================  ==================  ==================
Placement, WNS / TNS   -1.580 / -82.9      -0.593 / -25.9
Clock tree             -1.089 / -91.3      -0.515 / -60.2
Global route           -1.528 / -15.6      -2.252 / -45.1
Global route overflow  0                   0
=====================  ==================  ==================

The global route's repair reached -0.319 ns on its own estimate, and the
report after legalization and the incremental route read -2.252 ns. The
worst path is T44's: ``u_sched.capture_select_q[0]`` through an
``sg13g2_a22oi_1`` that takes 3.32 ns to drive a long wire::

  u_sched.capture_select_q[0]_reg/Q (sg13g2_sdfrbpq_2)    0.41    4.67
  _30792_/Y (sg13g2_a22oi_1)                               3.32    9.58
  place19164/X (sg13g2_buf_8)                              1.22   10.80
  u_sched.source_lines_onehot_q[16]_reg/D                         12.90
  slack                                                          -2.25

The ECO after the first detailed route buffers such gates
(``flow/psw_top/weak_drivers.tcl``). The congestion picture of the global
route (``runs/t45_psw_top_congestion.png``, x 1,500 to 4,300 um, y 900 to
1,413 um) shows the same full band as T44 in the spine's lower 250 um,
densest from x 2,600 to 3,500 um.

ECO
===

The first detailed route stopped after its 5 iterations with 199
violations, as the top's flow provides, and fed the ECO's extraction. The
ECO (``flow/psw_top/eco.tcl``) then read, sized and buffered as listed below
(``5_3_eco.figures``, ``gen2``).

==========================  ==================  ==================
ECO step                    T44                 T45
==========================  ==================  ==================
Extracted input, slow       -2.180              -2.547 / -48.4
Sized, slow                 --                  -1.902 / -23.5
Placed estimate, slow       -0.283              -0.250
Weak gates buffered         --                  34
==========================  ==================  ==================

WNS and TNS are in ns. The ECO also repaired 262 nets over their slew,
capacitance or fanout limits with 303 repeaters, and its placed estimate
still counted 246 pins over the tightened 0.25 pF limit, 176 of them partition
outputs. The reroute from scratch follows.

T45's synthesized netlist is the one of record r24's F46 runs (the same
file, byte for byte). With 5ca130c's bench, whose ``core_reset`` case now
holds every class across a core reset, the 12 bench tests from three random
starts and all ones passed 48 of 48 on it (F52, scratch Verilator build with
RTL partitions, as F46).

Reroute
=======

The reroute's global route (``flow/psw_top/reroute.tcl``) left 34 edges of
overflow (Metal3 10, Metal5 23, Metal2 1), against T44's 2. Its congestion
report lists 30 gcells over capacity, 29 of them at x 2,448 to 2,981 um and
y 943 to 1,044 um, the band just above ``u_port1``'s north edge (y
948.78 um) and its pin window, and one over ``u_port2``'s pins. The nets
named there are mostly buffer and logic nets, and among the partition
outputs mostly ``u_port1``'s own ``bus_out_data`` (94 of 118 mentions),
then ``port_completer_id``, ``head_*``, ``credit_*`` and ``route_req_*``.
The loads of ``u_port1``'s 128 ``bus_out_data`` bits stand at x 2,401 to
2,998 um (ECO database), over the window of its north pins, so that band
holds both the bus's first registers and the wiring that passes them.

The detailed reroute fell from 33,143 violations to 565 after 5
iterations (T44: 288): 416 shorts and 149 spacing faults, 554 of them at x
2,400 to 3,000 um and y 900 to 1,100 um and 11 over ``u_port2``'s pins. It
then went on to its cap of 20 iterations in 1 h 57 min::

  iteration   5    6    7    8    9    10   11   12  13  14  15  16  17  18  19  20
  violations  565  443  406  406  379  202  102  74  27  27  27  5   4   4   4   4

The 4 left are one Metal2 short (``_11533_`` and ``net24482``) and three
Metal2 spacing faults, all at x 2,806 to 2,833 um and y 1,036 to 1,049 um,
inside the same band. The antenna stage (``flow/psw_top/antennas.tcl``) found 152 nets with
antenna violations on the reroute, put 185 diodes and routed again in 14
iterations (3,929 violations after the first, 1 after the twelfth, 0 after
the fourteenth), which also cleared the 4 Metal2 faults. Its check then found
no antenna violation.

Sizing
======

The first sizing round (``5_3_size1``) read the antenna stage's extraction
at -2.914 ns in ``gen2`` at slow (TNS -48.9 ns, 90 endpoints, worst at
``u_sched.source_kind_q[0]``), against T44's -3.071 ns (TNS -90.4 ns), and
sized 89 cells to an estimate of -2.656 ns (TNS -32.9 ns, 28 endpoints).
The later rounds, the last ECO, the shift pass and the final stage had not
run when this session ended; make resumes T45 from the last database that
a stage wrote.
