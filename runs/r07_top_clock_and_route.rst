=====================================================
r07 Top clock tree and global routing (T06, T07)
=====================================================

Run T06 took the top from synthesis to global routing with the partition
views of run P06. It did not reach detailed routing.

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

Global routing with ten congestion iterations ended with 101,892 edges of
overflow::

  Metal2          422562        165438           39.15%             0 /  5 / 25846
  Metal3          576346        401945           69.74%             6 /  1 / 70680
  Metal4          613140        119126           19.43%             1 /  3 / 3739
  Metal5          757677        335790           44.32%             4 /  0 / 1627

The partitions block Metal1 to Metal5, so every top wire runs in the 300 um
spine or the 40 um channels, and the horizontal layers there carried about
1.8 times their capacity. The slot bus leaves each partition at 140 bits and
returns at 135, and with the head, credit, grant and route interfaces about
570 wires leave each partition's north edge and cross up to 3.7 mm of spine.
Detailed routing was not started. Run T07 takes the same RTL with a 600 um
spine, which adds 300 um to the top's height, and is judged at global
routing.
