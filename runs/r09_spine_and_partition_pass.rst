=========================================================================
r09 Partition sign-off pass, taller spine and emptied channels (P08, T11)
=========================================================================

Partition, run P08 and sign-off run S08
=======================================

Sign-off run S06 left one partition pin over its limit::

  fail capacitance/gen2/slow_1p08V_125C: 1 pins over; worst fanout6314/X 302.2 fF (at most 300)

The flow extracted 270 to 272 fF there, 10% less than sign-off, and the ECO
stage held capacitance to 270 fF, so the buffer stayed a ``sg13g2_buf_1``.
The ECO stage now holds capacitance to 250 fF (commit 8d7b128). Run P08 applied
it to P06's routed database: 20 nets buffered or sized for slew and
capacitance (15 in P07), 27 long wires and 102 SRAM outputs buffered, and the
router ended with no violation and no antenna. The four timing views and the
LEF came out byte for byte the same as P07's, so the top's inputs from the
partition did not change except for its GDS.

The first start of the whole sign-off run on P08 passed ``electrical`` and
failed the stale pending row, as it should::

  fail pending/*: nothing fails under the pending row psw_port:electrical: remove the row

The row was removed and the run started again. Sign-off run S08 ended::

  SIGNOFF PASS psw_port: 30 passed; not applicable: frozen, rebuilt, levels, faults

with setup met in every mode and corner, hold +0.038 ns at the fast corner,
``shift`` setup +2.255 ns, DRC clean in 4,858 s, LVS, IR drop 0.100%
(1.2 mV), power 71.5 mW on the workload, clock skew 0.441 ns and latency
1.61 ns, mutants 86.7% and 90%, coverage 98.99% of lines and 98.56% of
branches.

While the top's first T11 build ran after a change to ``flow/settings.tcl``,
make started to rebuild the partition from its floorplan, since that file is
an input of every partition stage. It was stopped once it had rewritten the
floorplan, grid, placement and clock-tree databases of the partition. The
placement read the same figures as P06 (-0.055 ns, TNS -0.098 ns, hold
-0.635 / -0.258 ns); the routed, ECO and final databases, the GDS and the
views of P08 were not touched, and S08 read those. The partition's stamps
were then refreshed by hand, as after each earlier edit of a shared flow
script whose change lay in a branch of the top.

Top floorplan trials
====================

T10's global routes overflowed by 673 edges in the spine's horizontal layers
where the outer ports' nets meet its dense middle. The spine is now 420 um
tall instead of 300 (commit 8d7b128), which gives Metal3 and Metal5 40% more
tracks across it. A scratch trial placed the top with that spine at a target
density of 0.40 and routed it globally straight after placement. It
overflowed by 2,097 edges, 1,700 of them in the channels between the
partitions, where gcells have no capacity and the placer had put first-merge
cells into the channels' rows::

  Total          3367379        908971           26.99%            11 / 17 / 2097
  ('V', 1750, 900) 1081        (overflow by 250 x 100 um tile, x and y in um)

Hard placement blockages over the channels then made the global placer give
the first-merge guide regions a negative density and diverge, in three
placements at densities of 0.60, 0.50 and 0.40::

  [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
  Automatically adjusting to uniform density -0.1000.
  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

The same trial without blockages had placed without the warning. Rows cut
20 um either side of each partition emptied the channels, but legalisation's
check then stopped::

  Error: place.tcl, 101 vector::_M_range_check: __n (which is 286) >= this->size() (which is 115)

The floorplan now fills the channels' rows with 6,804 fixed filler cells
(commit 944e5b9), which the placer and
legaliser treat as placed cells.

Two more changes came from S07's worst paths, where repair's
``sg13g2_buf_1`` fanout buffers and an ``sg13g2_o21ai_1`` drove 213 to
336 fF of routed spine wire (1.3 and 2.5 ns a stage): the top's repair no
longer uses ``sg13g2_buf_1`` (``flow/settings.tcl``), and the top's
placement repair buffers every wire over 500 um (``flow/place.tcl``; the
tool notes that below 1,447 um this adds delay). A clock leaf behind a
clock gate in ``top_cfg`` drove a register 900 um away (291 ps of clock slew
at the typical corner in S07), so the top's clock nets are held to 300 um
(``flow/cts.tcl``).

Top, run T11
============

===================  ==========  ==========  ==========  ==========  ==========
Stage                WNS (ns)    TNS (ns)    Hold slow   Hold fast   Overflow
===================  ==========  ==========  ==========  ==========  ==========
Placement            -0.893      -3.438      +0.233      -0.378      9 (trial)
Clock tree           -0.216      -1.117      +0.231      +0.058      --
Global route         -1.137      -291.1      +0.150      -0.015      45
===================  ==========  ==========  ==========  ==========  ==========

A global route of the placed top (scratch, before the tree) overflowed by 9
edges, and by 8 in a scratch twin placed at a density of 0.60, so the density
is not what mends the spine; the taller spine and the empty channels are. The
flow's global routing after the tree left 45 edges (Metal3 11, Metal5 30).

The placement figure is after legalisation, which moved cells up to 165 um;
repair had reached +0.053 ns before it. The worst paths after the tree and
at global routing are no longer wires but logic depth in ``top_route``: from
``u_route.lookup_addr_q`` through about 30 gates of address comparison to
``u_route.route_rsp_vc_reg`` (7.8 ns of logic at global routing).

Detailed routing of T11 ended with no violation after nine passes in 76
minutes on 10 threads. The count stayed at 49 for passes six to eight, in one
area of the spine near x = 3,000 to 3,200 um and y = 1,000 to 1,100 um, and
162 nets had antenna violations. The ECO stage read -2.055 ns (TNS -777 ns)
on the extracted routes, worst at the enable of a clock gate in
``top_sched``, and sizing brought the flow's figure to -0.703 ns on 189
endpoints (worst ``u_sched.cfg_vc[1]``), with 292 nets buffered or sized for
slew and capacitance and 2 hold buffers. Its detailed route of 2,495 nets was
in its first pass (5,644 violations) when the machine was replaced. That
ended T11 and sign-off run S09 on T11's routed database, and every
database and log of the build was lost. The figures above were read from
T11's logs while it ran.
