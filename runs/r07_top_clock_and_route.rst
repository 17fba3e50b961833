=====================================================
r07 Top clock tree and global routing (T06, T07)
=====================================================

Runs T06 and T07 took the top from synthesis to global routing with the
partition views of run P06. Neither reached detailed routing.

Enables and clock gates
=======================

With the partition's choice of multiplexers in front of enabled flops, the
top placed at -2.95 ns, mostly in the scheduler and the configuration
registers, where one enable fans out to hundreds of multiplexers. The top
placed at -0.062 ns with clock gates in run T05, so the top keeps Yosys's
clock gates (``flow/synth.tcl``). Its gated registers sit together in the
spine. A second setup pass without rebuffering, which had cleared the
partition, left weak gates on long wires at the top (-1.66 ns), so the top
keeps the first pass (``flow/repair.tcl``). T06 placed at -0.448 ns.

Clock tree
==========

The first tree put the four partition clock pins on the clock gates' tree
and reached them 4.0 to 4.5 ns after the pin. The glitch-free mux's OR
(``sg13g2_or2_1``, 0.85 ns) and the scan mux (``sg13g2_mux2_1``, 1.23 ns)
drove the whole tree::

  0.85    1.27 ^ u_clock_root.u_clock_or.u_cell/X (sg13g2_or2_1)
  1.23    2.50 ^ u_clock_root.u_scan_mux.u_cell/X (sg13g2_mux2_1)
  0.54    3.05 ^ clkbuf_0_core_clk/X (sg13g2_buf_16)

The two cells are now sized to drive 2 after the tree is built, and each
partition pin gets a repeater chain of its own from the root
(``flow/psw_top/clock_balance.tcl``). The chains are equalised to the latest
pin and the top's tree is then delayed at its root until the mean arrival
at the top's registers meets that at the partitions' registers. In T06 the
partition pins arrived at 3.20 to 3.25 ns after equalising, and the two
means met at 4.40 and 4.38 ns after six repeaters at the top's root. A first
detailed placement after the tree crashed in its group pass; the placement
guides of the merge registers are now dropped once the tree is built.

After the tree and its repair, ``gen2`` read -0.193 ns at the slow corner
and hold +0.071 ns at slow and +0.045 ns at fast, before routing.

Global routing
==============

The placed top of T06 is pictured in ``runs/t06_psw_top_place.png``.

Global routing with ten congestion iterations ended with 101,892 edges of
overflow::

  Metal2          422562        165438           39.15%             0 /  5 / 25846
  Metal3          576346        401945           69.74%             6 /  1 / 70680
  Metal4          613140        119126           19.43%             1 /  3 / 3739
  Metal5          757677        335790           44.32%             4 /  0 / 1627

The first reading was that the 300 um spine was too thin for the slot bus,
so run T07 (commit 3654ca0) took the same RTL with a 600 um spine and was
judged at global routing. It ended with the same overflow on twice the
resources::

  Metal2          798618        158697           19.87%             0 /  5 / 24812
  Metal3         1062517        386119           36.34%             6 /  0 / 72479
  Total          4425392       1014750           22.93%             9 /  9 / 101943

The congestion report places 19,514 of the 20,000 listed gcells over the
partitions, where the top has no capacity, 475 in the strip under them and
one in the spine. The nets are the transaction-layer ports (``p3_tx_data``
alone in 910 of them). ``buffer_ports`` gave each top port a buffer, and
with the partitions on the core's south edge there is no row near the south
ports, so the buffers went to the channels and the spine. The input buffer
of ``p0_rx_data[3]`` (port at x = 743 um on the south edge) stands at
(120, 971) um in the spine, and the output buffer of ``p3_tx_data[0]`` (port
at x = 6,673 um) at (5,724, 68) um in a channel, so each such net crosses a
partition. Detailed routing was not started in either run.

Two more faults showed in T07. The clock tree's repair strung about 30 rebuffer
cells on the configuration unit's UR counter path (-2.18 ns after the tree,
against -0.193 ns in T06), since the top keeps the first repair pass; and
hold at the fast corner read -0.566 ns after repair.

The spine is back at 300 um. Run T08 (commit 348dcc7, in a scratch
folder) placed the top with no port buffer on the 492 ports that run
straight to a partition pin (``flow/place.tcl``) and routed it globally
from placement, without the clock tree. The overflow fell from 101,892 to
177 edges, 158 of the 170 listed gcells in the spine and 12 over the
partitions::

  Metal3          576346        276877           48.04%             1 /  0 / 25
  Metal5          757677        311863           41.16%             2 /  0 / 126
  Total          2369725        785707           33.16%             4 /  5 / 177

T08 placed at -0.103 ns (TNS -0.915). The next run takes T08's placement
through the clock tree, with the rebuffer chains taken out at the top too,
and then to detailed routing.
