=========================================================
r20 Tests of region wraps, malformed counts and reversals
=========================================================

Three tests were added to the bench and to the switch-over netlist run, and
each was run on the RTL of e15302d and on the mended RTL (d59f04e, and its
successor 2d9f081, which changes only how ``line_advance`` reads the region
sizes). The tests are commits f40bb5e, 55827fb, 465cab4 and f4572fb. The
bench runs are F32 to F34. The netlist runs used synthesized netlists
(``make synth-psw_port synth-psw_top`` in a separate build folder), since no
routed netlist of these commits exists.

Region wraps
============

``port_reset`` ends with a 3 DW MRd and two 3-line non-posted TLPs with a
digest from port 1, through NP0 to port 2 and through NP1 to port 0, while a
completion waits on the first line of C0 or C1. On e15302d the second
3-line TLP leaves with the first one's header and data, and the waiting
completion is overwritten::

  BENCH ERROR 108632.5 ns: port 2 tx: unexpected TLP of 5 DW, header 42008001 0200b50f 00002314 1004875a
  BENCH ERROR 108848.5 ns: port 2 tx: TLP 42008001 of 3 DW, header says 5
  BENCH ERROR 128468.7 ns: port 0 tx: TLP 00000001 of 4 DW, header says 3

With the NP0 sequence left out of a scratch table, NP1 failed alike at
port 0, and the C1 completion at port 2.

Malformed counts across a switch
================================

``switchover`` sends eight two-beat malformed TLPs from port 0 around each
of 32 switches, the select 50 to 65 ns after the burst is queued. On
e15302d 11 of the 32 reads of ``ERR_MALFORMED`` gave 6 in place of 8, 9
towards REFCLK and 2 back to CORE_PLL::

  BENCH ERROR 21246.4 ns: register 220 reads 00000006, expected 00000008 under mask ffffffff

A report is lost only when two of them fall between two core clock edges,
so with one fixed lead the loss showed in one direction only.

Select reversal
===============

The netlist run's ``reversal`` table changes ``clk_sel_ref`` and changes it
back 0 to 99.5 ns later at 20 REFCLK phases, 4,000 trials from each clock.
The results are listed below (``make switch-over``, ``GATE_THREADS=4``).
"Pulse under the other gate" counts gated pulses of one clock that passed
while the other gate was open, and the two "after" rows give where the
reversals fell after the gate enable of the clock being left had fallen.

==============================  ================  ================  ================
Figure                          e15302d           d59f04e           2d9f081
==============================  ================  ================  ================
Failed trials from CORE_PLL     235 of 4,000      0                 0
Failed trials from REFCLK       24 of 4,000       0                 0
Both enables high               259 episodes      0                 0
Pulse under the other gate      241 episodes      0                 0
Shortest core clock phase       0.004 ns          3.636 ns          3.636 ns
After PLL enable fell           0.5 to 86.0 ns    0.1 to 71.4 ns    0.1 to 71.4 ns
After REFCLK enable fell        0.5 to 89.5 ns    0.5 to 59.5 ns    0.5 to 59.5 ns
Build, switchover, reversal     147, 1, 64 s      177, 2, 67 s      184, 1, 59 s
==============================  ================  ================  ================

The trials from REFCLK failed on e15302d only by both enables being high.
``make switch-over-fault`` on d59f04e was caught by both runs (238 s). On
the mended RTL the PLL gate enable falls later after the select change,
because the select now passes a REFCLK synchroniser, so the sweep is timed
from the select change and not from the enable.

The fault target was not run on 2d9f081.

Other crossings from PCLK to the core
=====================================

The partition's other crossings from PCLK to the core were read in the RTL
for the cause of the malformed-count loss. They are the Gray pointers of
the descriptor, release and egress FIFOs, which the core samples whenever
its clock runs, and request and acknowledge handshakes (``port_handoff``, the
port reset in ``port_reset``), whose request moves again only after the
other side has acknowledged the last one. None of them can lose an event
while the core clock pauses. The commit message of d59f04e calls the
handshakes four-phase; ``port_handoff`` is a two-phase toggle handshake.

Layouts of the mended RTL
=========================

The mended RTL was laid out from an empty build folder (this machine's
build cache was empty). The partition's synthesis at d59f04e did not end:
with the region functions called inside ``line_advance``'s wrap loop,
synthesis built their logic for every comparison (68,662 cells to fold) and
was stopped after 20 minutes. 2d9f081 reads each region's base and size
once per class, and synthesis then took 68 s.

P22 (2d9f081) met setup before its second ECO pass and read -0.236 ns after
it, at slow on ``tx_ready`` to ``u_egress.tx_data[17]``, where the pass's hold
buffer (``dlygate4sd3_1``) sat ahead of an ``a21oi_1`` driving 0.13 pF with a
1.70 ns slew. A third pass on the second pass's extraction (bc541fe) gave P23.

==============================  ============  ============
Figure, ``psw_port``            P22           P23
==============================  ============  ============
Setup, slow (flow)              -0.236 ns     0 ns
Hold, fast (flow)               +0.052 ns     +0.052 ns
Third pass                      --            21 long-wire buffers, 170 cells
==============================  ============  ============

S36 on P23 failed only ``crossings``: synthesis merges each FIFO pointer's
top bit with its Gray copy, and which name survives moved with the netlist
(``u_egress.write_pointer_q[4]``, ``u_release_fifo.write_pointer_q[2]``).
With both listed (f124ab4), S37 ended SIGNOFF OPEN psw_port, 28 passed,
mutants open as in ``signoff/pending``. Its figures: power 41.0 mW, die
1,806.24 by 918.54 um, setup 0 ns, hold +0.052 ns at fast, IR drop 0.124%.
The die grew from 1,800.00 by 914.76 um with the cells, so
``constraints/psw_port.pins`` was written again (same names, edges, layers
and order).

The top T41 (bc541fe, on P23) placed at -1.389 ns, against -0.280 ns for
T40 on the unmended RTL. The worst paths run from ``u_route.lookup_*`` to
``u_route.route_rsp_*`` through 18 gates, mostly of single strength. The
synthesized netlist is not slower: with 25 fF on every net and no
placement, ``route_rsp_kind`` arrives at 10.46 ns on bc541fe's netlist and
at 10.82 ns on e15302d's (``sta``, scratch script). The difference comes with
placement, whose outline grew with the partition (die 7,385.28 by 1,383.48
um). The stages read:

==================  =========  ==========  ===========================================
Stage               WNS (ns)   TNS (ns)    Note
==================  =========  ==========  ===========================================
Placement           -1.389     -27.352     ideal clocks
Clock tree          -0.841     -24.328     gating check -0.221 ns at ``_33634_``
Global route        -1.367     -53.258     no overflow
First route, ECO    -1.642     -57.473     extracted; sized -0.425 (estimate), placed -0.377
Reroute             --         --          424 edges over; 3,639 DRC after 6 passes
==================  =========  ==========  ===========================================

The reroute's global route ran the first route's 40 congestion rounds and
still left 424 edges of overflow, at most 4 tracks over on one layer, in
22 minutes, where the first route had none in 3. The round
count was therefore not the cause of T38's 54 edges. The 318 congestion
regions of the reroute's report (``5_3_congestion.rpt``) lie at x 2,412 to
3,000 um (one at 4,450) and y 886 to 1,080 um, in the spine's bottom 150 um
over ``u_port1``'s pins, where the buses leave the partition and where the
worst timing paths' cells sit (``u_route`` at x 2,770 to 2,985 um, y 979 to
1,134 um). Total routing demand rose 5% from the first global route (847,022 to
892,691) with the ECO's 832 new or resized cells and 379 repeaters; where
those cells lie was not measured.

Netlist checks on T41's ECO netlist
===================================

The partition's checks ran on P23's final netlist, and the top's on the
netlist written from T41's ``5_3_eco_placed.odb`` (scratch, not committed),
which holds every logic change of the top's flow. Later stages only size
and buffer. The switch-over run took the command of ``make switch-over``
with ``--top-netlist`` set to that file and 3 threads.

- Scan flush, ``--level psw_port`` on P23: 2 chains shifted (4,001 cycles),
  passed.
- Four-state reset, ``--level psw_port`` on P23: 19 control outputs known,
  passed.
- Scan flush, ``--level psw_top`` on P23 and T41's ECO netlist: 8 chains
  (4,604 or 4,605 and 2,161 flops) shifted, passed.
- Four-state reset, ``--level psw_top``: 88 control outputs known, passed.
- Switch-over on P23 and T41's ECO netlist: 18 passed, 0 failed (build 325 s,
  ``switchover`` 17 s, ``reversal`` 973 s).

.. code-block:: text

   switch-over: reversal: clock root gates: both enables high 0 times, a gated pulse under the other open gate 0 times, 0 phases under 3.636 ns at the mux, PASS
   switch-over: reversal from CORE_PLL: 2563 trials reversed 0.1 to 71.4 ns after the CORE_PLL gate enable fell
   switch-over: reversal from CORE_PLL: 0 trials failed
   switch-over: reversal from REFCLK: 2190 trials reversed 0.5 to 59.5 ns after the REFCLK gate enable fell
   switch-over: reversal from REFCLK: 0 trials failed

Not run on these layouts: the top's sign-off, flat timing, the clock tree
check, the IR sum and the
hand-off, because T41 had not reached its final stage when this work ended.
