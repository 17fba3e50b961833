==========================================
r06 Partition from placement to GDS (P06)
==========================================

Run P06 took the partition from synthesis to GDS with the flow of commits
9a0c884 to 0d7fdcf. It is the first routed layout of either level. Timing
below is ``gen2`` at the slow corner with 5% derates, from the flow's own
reports (``build/psw_port/reports/*.figures``).

Clock tree
==========

The first tree, with Yosys's inferred clock gates, gave 2,211 clock buffers
for 6,059 sinks and left the partition at -2.07 ns after the tree::

  CORE_PLL   0.77   2.26 network latency u_buffer.read_data[37]_reg/CLK
  PCLK       0.54        network latency u_buffer.g_sram[0].u_sram.u_sram/A_CLK

Two causes were found. The 81 gated branches were spread over the whole
block and the tree builder did not balance them, and the SRAM clock pins sat
on a shallow macro tree of their own, up to 2 ns ahead of the flops. Part of
the 1.5 ns spread in that report mixes the fast and slow corners, so later
figures name one corner. The partition's enables are now multiplexers in
front of the flops (commit 9a0c884), and ``flow/macro_clocks.tcl`` takes the
SRAM clock pins off before the tree is built and hangs each on the nearest
leaf net of its own clock. At the slow corner, repeaters every 200 um gave
0.37 ns of skew and 1.7 ns of latency, against 0.43 ns at 150 um and 0.40 ns
at 100 um, so 200 um was kept.

Three nets with thousands of loads were found on the way. ``hilomap
-singleton`` left one tie cell for the level (3,801 tied reset pins and the
SRAMs' mask pins, slew up to 101 ns), repair never buffers the constant
``scan_en`` net (6,000 scan enables), and buffer_ports passes over the scan
ports, which had no loads before the chains were stitched. Each got a fix in
``flow/place.tcl``. Setup repair also strung 40 rebuffer cells in a row on
the ``tx_ready`` path (-1.67 ns at placement); chains of two or more are now
taken out after each partition repair (``flow/repair.tcl``).

Routing
=======

Global routing had no overflow. Usage was 63.9% on Metal2, 58.8% on Metal3,
21.9% on Metal4 and 16.4% on Metal5, for 3.26 m of wire. Detailed routing
ended with no violation after three optimisation passes in 12 min 23 s on 8
threads (910, 483, 0), and left 7 antenna violations.

Extraction in the flow's ECO session first changed the database: the router's
patches were dropped and the next detailed route stopped on non-orthogonal
wires (DRT-1010). Extraction now runs in a session of its own
(``flow/extract.tcl``). The routed partition then read -0.571 ns on 26
``tx_ready`` paths into the egress line register, from wire load on weak
gates. The ECO stage (``flow/eco.tcl``) sizes those gates, repairs hold, adds
a buffer on nets over their slew or capacitance limit and routes only the
touched nets again. Rebuffering inside the ECO stopped on nets whose global
routes the incremental router no longer held (RSZ-0074), so the ECO only
sizes and swaps pins.

Shift clock
===========

The first sign-off run (commit e017d47) failed hold in ``shift`` by 1.28 ns
and the port skew by 1.26 ns. The tree builder had balanced the core clock's
branch into the PCLK scan mux with 17 delay buffers (1.8 ns), so in
``shift`` the PCLK tree ran 2.1 ns behind the core tree. That branch carries
no clock in ``gen2`` or ``gen1``. The ECO stage takes the chain out, and the
shift hold repair of the clock tree stage had already added 1,609 hold
buffers for the larger skew.

Results
=======

The figures of the flow's stages are listed below.

==============  ==========  ===========  ==========  ==========  =================================
Stage           WNS (ns)    TNS (ns)     Hold slow   Hold fast   Note
==============  ==========  ===========  ==========  ==========  =================================
Placement       -0.055      -0.098       -0.635      -0.258      ideal clocks, no hold repair
Clock tree      0.000       0.000        -0.081      -0.095      after setup and hold repair
Global route    -0.155      -0.376       +0.123      +0.002      estimated from global routes
Routed          -0.571      -17.503      +0.120      +0.021      extracted (SPEF)
ECO, first      -0.013      -0.026       +0.118      +0.018      extracted, 0 DRC, 0 antenna
ECO, second     0.000       0.000        +0.119      +0.020      extracted, 0 DRC, 0 antenna
==============  ==========  ===========  ==========  ==========  =================================

The second sign-off run (S02) still read -0.083 ns on 29 paths into the
read unit, slew of 2.64 ns against 2.51 at two read registers and up to
72 fF against 64 on two SRAM read outputs. The second ECO round (commit
0d7fdcf) sizes with 0.1 ns of margin, finds slew against a limit 10% below
the library's and puts a buffer at each of the 102 SRAM read outputs whose
farthest load is over 200 um away. It ran in a scratch copy of the build
folder while S02 read the first one, and its results were copied back with
their stamps.

A third round, with 0.2 ns of sizing margin, capacitance held 10% below the
limits and undersized buffers swapped to ``sg13g2_buf_16``, read -0.028 ns
in the flow's own extraction (15 nets resized or buffered, 669 nets routed
again) and was not taken: there was no time left for its sign-off run, and
the flow read the second round at 0.000 ns. Its script change was set aside.

The final core is 1,845.60 by 926.10 um at 55.8% starting utilization, and
the design area is 1,119,343 um2 (65% of the core) with the four SRAMs. The
partition view of the final layout gives a core clock latency of 1.10 to
1.31 ns and a PCLK latency of 1.14 to 1.37 ns at the slow corner. The
sign-off runs of this layout are in the runs table (S01, S02).
