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

Not run: the sweep on routed netlists, and the fault target on 2d9f081.
