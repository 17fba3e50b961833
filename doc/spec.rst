==================================================
Kinross-PSW switching core specification
==================================================

Kinross-PSW is the switching core of a four-port PCIe Gen2 x1 switch in IHP
SG13G2. Port 0 is the upstream port and ports 1 to 3 are downstream ports.
Each port controller owns its PHY and link layer and exchanges TLPs with the
core over a 32-bit valid/ready stream in each direction, with start and end
marks and credit updates. The core checks and buffers every TLP at ingress,
routes it through four virtual PCI-to-PCI bridges, schedules it onto a
time-division slot bus and narrows it again to 32 bits at egress.

The ports and registers seen by chip integration are specified in
``doc/interface.rst``. The integration rules are in ``doc/integration.rst``.

------------------------------
1 Levels and hierarchy
------------------------------

The design has two levels. The port partition ``psw_port`` is hardened once
and placed four times as ``u_port0`` to ``u_port3``, west to east, all in R0.
The top level ``psw_top`` holds the four partitions, the spine logic and the
core clock root. ``psw_port`` is instantiated without parameter overrides.

The sizes are listed below. Cells are the logic cells of the synthesis of
each level at commit 3df87ea, including the four SRAMs and the clock gates of
the partition. Flops are those of the scan segments at fdcfe79, before the
next-source head registers of the scheduler (section 8.1) were added to the
top.

==================  ==================  ===========  ======================================
Level               Cells               Flops        Contents
==================  ==================  ===========  ======================================
``psw_port``        18,881 each         5,900        ingress check, 4 KB ingress buffer
                    (17,000 planned)    scanned      (four two-port 256x32 SRAMs),
                                                     descriptor queues, line read, credit
                                                     returns, 16-line egress FIFO
``psw_top`` (own)   19,644              2,045        ``top_sched``, ``top_cfg``,
                    (13,000 planned)    scanned      ``top_route``, ``top_bus``, clock root
Whole core          95,168                           16 SRAMs (81,000 cells planned)
==================  ==================  ===========  ======================================

The partition is 11% above its estimate. Most of the difference is the egress
FIFO, which grew from 12 to 16 lines (C6 in ``doc/design_review.rst``). The
top is 51% above its estimate, because ``top_sched`` now holds the credit and
room counters of every destination and class with their threshold registers
(section 6.3). Placed alone at f721e9d, ``top_sched`` has 14,276 cells.

The sizing parameter is ``DESC_ENTRIES`` in ``rtl/psw_pkg.sv``, the number of
descriptor entries of one port. It is 8, the value of the accepted range (8
to 32) nearest the cell estimate. At 16 the partition synthesised to 21,345
cells (6,384 flops) with the same sustained rate (run r02). ``DESC_ENTRIES``
sets the header credits, the buffer regions (section 6) and the descriptor
queue size. It does not change the slot throughput.

------------------------------
2 Modes, clocks and resets
------------------------------

2.1 Modes
=========

One layout is timed and signed off in three modes, listed below.

=========  ====================  ===========  ========================================
Mode       Core clock            PCLK0-3      Test inputs
=========  ====================  ===========  ========================================
``gen2``   CORE_PLL, 137.5 MHz   125 MHz      ``scan_mode`` = 0
``gen1``   REFCLK, 100 MHz       62.5 MHz     ``scan_mode`` = 0
``shift``  SCAN_CLK, 25 MHz      SCAN_CLK     ``scan_mode`` = 1, ``scan_en`` = 1
=========  ====================  ===========  ========================================

The Gen1-only part is the same die with the core PLL fused off. It runs in
``gen1`` with ``clk_sel_ref`` tied high. A Gen2 part runs in ``gen2`` and
moves its core to REFCLK while the PLL relocks, with the port clocks still at
125 MHz (section 11). Timing is closed for setup at the slow corner (1.08 V,
125 C) with 5% OCV in every mode, and for hold at the slow and fast corners.

2.2 Clocks
==========

The clocks carry the names below in every constraint file. At partition level
the ``core_clk`` pin carries CORE_PLL in ``gen2``, REFCLK in ``gen1`` and
SCAN_CLK in ``shift``, and the ``pclk`` pin carries PCLK.

==========  ================  ==============  ==================================================
Clock       Top port          Period          Reaches
==========  ================  ==============  ==================================================
CORE_PLL    ``core_pll_clk``  7.272 ns        clock root, then every core register and SRAM read port
REFCLK      ``refclk``        10 ns           clock root, the core tree in ``gen1``
PCLK0-3     ``p0_pclk`` ...   8 ns or 16 ns   one partition's ingress write side, egress read side
            ``p3_pclk``                       and SRAM write ports
SCAN_CLK    ``scan_clk``      40 ns           every tree in ``shift``
==========  ================  ==============  ==================================================

REFCLK is asynchronous to CORE_PLL. The four port clocks are asynchronous to
the core clock and to each other. The register port has no clock. Setup
uncertainty is 3% of each period and hold uncertainty is 50 ps.

2.3 Clock root
==============

The core clock root ``psw_clock_root`` sits in the spine below the north-edge
clock pins. A glitch-free mux selects CORE_PLL or REFCLK. Each input clock
passes a latch-based clock gate (``psw_clock_gate``, cell ``sg13g2_lgcp_1``)
and the two gated clocks are joined by an OR cell. The enable of each gate
comes from a two-flop synchroniser on its own clock. ``clk_sel_ref`` passes a
two-flop synchroniser on REFCLK into the select in force, which takes a new
value only once the last switch has completed (the REFCLK enable high and the
CORE_PLL enable, synchronised to REFCLK, low, or the reverse). A gate asks for
its clock only while the select in force points to it and the other gate's
enable is low. A request is therefore never withdrawn while it is inside a
synchroniser, and the two gates are never open at once. The scan clock mux (``psw_clock_mux``,
``sg13g2_mux2_1``) follows, and ``scan_mode`` = 1 selects ``scan_clk``.

``clk_sel_ref`` = 1 selects REFCLK. ``clk_ref_active`` is the REFCLK gate
enable, taken from its synchroniser flop. ``core_rst_n`` resets both
synchronisers asynchronously, to REFCLK enabled and CORE_PLL disabled, so the
core leaves reset on REFCLK, which every part has. The select in force resets
to REFCLK through a reset synchroniser of its own on REFCLK. The sequence of
a switch is given in section 11.

Each functional mode holds the mux by case analysis on the two gate enables,
so that the core tree carries one clock and no generated clock is created at
the mux.

2.4 Resets
==========

Every reset is active low, asserted asynchronously and released on the clock
of the domain that it resets. ``core_rst_n`` passes the reset synchroniser
``psw_reset_sync`` at the clock root (two flops on the muxed core clock). One
register stage in the top then drives each partition's ``core_rst_n`` pin,
where one more stage follows. The top's own core logic uses two stages after
the synchroniser. Every core register in the top and in the partitions
therefore leaves reset in the same cycle.

``pN_rst_n`` resets the PCLK domain of port N and is synchronised inside its
partition by two flops on PCLK. The port controller holds ``pN_rst_n`` low
while its link is down.

Every clock gate in front of registers with an asynchronous reset also opens
while that reset is asserted, so those registers see clock edges during
reset. A gate-level simulation from random start values otherwise leaves a
register behind a closed gate at its start value when its reset is low from
power-up with no falling edge.

In ``shift`` (``scan_mode`` = 1) every reset is held inactive.

What a reset of one domain alone does is specified in section 10.

------------------------------
3 Floorplan
------------------------------

3.1 Partition
=============

The partition core is 1,787.04 by 895.86 um (run P27), with a margin of
10.08 um east and west and 11.34 um north and south, which gives an outline
of 1,807.20 by 918.54 um. The core is sized from the cell area after
scan replacement plus the SRAMs at 56% utilization and an aspect ratio of 2,
and it is never narrower than the two SRAMs of an edge and a pin gap. The
four SRAMs (702.83 by 136.97 um each) stand in the four corners with their
pin edges facing a central band of logic. The two northern SRAMs are placed
in R0 and the two southern ones in MX. The SRAMs of each pair stand
381.01 um apart (x = 712.99 to 1,094.00 um in P27), which is the core width
less two SRAMs (1,787.04 - 2 x 702.83 = 381.38 um) less the 0.37 um by which
the SRAMs are moved onto the tracks. This gap carries the partition's pins: the
spine interface, ``core_clk``, ``core_rst_n`` and the scan pins in the north
gap, and the transaction-layer ports, ``pclk`` and ``rst_n`` in the south
gap. In the band, PCLK logic lies toward the south and core logic toward the
north. SRAM read and write registers lie along the SRAM pin rows.

Signals route on Metal2 to Metal5, and Metal1 is left to the cells' pins.
The partition grid uses Metal5 and
TopMetal1, crosses each SRAM's Metal4 supply pins with Metal5 straps, and has
its supply pins on TopMetal1.

The pin count of each edge is listed below. Pins are placed on the vertical
routing layers (Metal2 and Metal4) within the gaps.

==============  =====  ======================================================
Edge            Pins   Interfaces
==============  =====  ======================================================
North           568    ``bus_out_`` 140, ``bus_in_`` 135, ``route_req_`` 108,
                       ``head_`` 102, ``credit_`` 26, ``cfg_`` 24,
                       ``grant_`` 12, ``route_rsp_`` 9, ``stat_`` 4, clock,
                       reset and scan 8
South           123    ``rx_`` stream 36, ``rx_fc_`` 24, ``tx_`` stream 37,
                       ``tx_fc_`` 24, ``pclk``, ``rst_n``
==============  =====  ======================================================

The 568 north pins stand in 284 pairs over the 381 um gap, each pair with one
pin on Metal2 and one on Metal4. On each layer they are 1.34 um apart on
average (0.96 or 1.44 um on the 0.48 um grid in P27), which is about 2.8
routing tracks.

3.2 Top
=======

The four partitions lie in a row along the top's south edge, ``u_port0`` in
the west, with channels of 39.84 um between them (the partition pitch is
rounded down to the 0.48 um grid). The row is 4 x 1,807.20 + 3 x 39.84 =
7,348.32 um wide, and the spine above the partitions is 420 um tall (300 um
up to run T10, whose global routes overflowed in the spine's horizontal
layers; record r09). The partitions stand 18.90 um above the core's south
edge, over three rows and a 5 um halo, which hold the buffers, boundary
diodes and delay cells of the transaction-layer ports. The channels' rows
hold fixed filler cells and no logic. The top core is 7,349.28 um wide, which
leaves 0.96 um east of ``u_port3``, and 1,360.80 um tall, the 18.90 um below
the partitions, their 918.54 um and the 420 um spine rounded up to whole rows
of 3.78 um. With margins of 20.16 um east and west and 11.34 um north and
south, the outline is 7,389.60 by 1,383.48 um (run T48).

The spine carries the slot bus, the scheduler interface and the top's logic:
``top_sched``, ``top_route`` and ``top_cfg`` at the centre, the first merge
registers above the channels between ports 0 and 1 and between ports 2 and
3, and the clock root under the north-edge clock pins.

Each port's top pins lie on the south edge directly below its partition's
south pins. The core clock pins, ``core_rst_n``, the register port and the
scan pins enter the north edge at the centre. The top grid uses TopMetal1 and
TopMetal2 and joins each partition's TopMetal1 supply pins. Signals route on
Metal2 to Metal5.

------------------------------
4 Clock trees
------------------------------

The clock root drives one repeater chain to the ``core_clk`` pin at the
centre of each partition's north edge, with a buffer every 300 um on the line
from the root, and the top's own tree from the same net. The feeds are
first equalised to the latest partition pin, and repeaters are then added at
the head of whichever side is early until the mean arrival at the top's
registers equals that at the partitions' registers. The partitions' own
latency comes from the clock tree path arcs of their timing view
(``flow/psw_top/clock_balance.tcl``). The OR cell and the scan mux of the
clock root are sized up to drive 2 in the layout.

That balance works on placement estimates, and the routed top's branches
come out earlier than aimed. Once the top is routed, it is balanced again on
its own extraction (``flow/psw_top/eco_clock.tcl``), ahead of the sizing
rounds. A partition whose earliest register lies more than 0.38 ns before
the latest sink of either level gets ``sg13g2_buf_16`` stages at the head of
its feed, as long as its latest register stays within 0.05 ns of the latest
partition's. Each top register before that window gets ``sg13g2_buf_4``
stages, put as high in its tree as its neighbours allow, as far as the paths
that it starts keep 0.1 ns of setup slack. Only the new buffers move in
legalisation, so that no data net is routed again.

Inside the partition the tree is built from ``core_clk`` and from the PCLK
scan mux with repeaters every 200 um and leaf clusters of at most eight
sinks, the kit's fanout limit. The SRAM clock pins are taken off before the
tree is built and hung on the nearest leaf net of their own clock, so that
they are clocked with the flops around them. The top keeps a clock gate
for every enable of four flops or more, because its gated registers sit
together in the spine. Their test enable is ``scan_en | !top_rst_n``
(section 2.4). Each PCLK enters its partition's south edge and
passes the scan clock mux there before its tree. In ``shift`` that mux
selects the partition's ``core_clk``, which then carries SCAN_CLK, because
the partition has no other scan clock pin.

In the partition, 47 register groups (28 on the core clock and 19 on PCLK)
take their clock through register gates (``psw_register_gate``, cell
``sg13g2_slgcp_1``). The enable of each gate is the load condition of its
group. Its test enable is ``scan_en``, which clocks every flop in ``shift``,
or with it the inverted reset of its registers (section 2.4).
After global placement the registers of each gate are split into the fewest
clusters that keep every register within 200 um of its cluster's centre, with
at most one cluster per 16 registers, and each cluster gets its own copy of
the gate at that centre (``flow/register_gates.tcl``), so that no gated
branch runs across the block. The tree builder takes each gate as a node of
its clock's tree and pads the ungated branches to match. Every branch of each
partition clock, gated or not, is then brought within 0.30 ns of that clock's
latest branch by chains of ``sg13g2_buf_4``, put as high in the tree as the
neighbouring branches allow and, on a gated branch, ahead of the gate
(``flow/psw_port/clock_balance.tcl``). The SRAM clock pins take no gate and
stay on leaf nets of the ungated tree, next to the flops around them.

The budgets of the trees are given below. The limits hold in ``gen2`` and
``gen1``.

=============  ========  ==========  ===================================================
Tree           Limit     Target      Measured
=============  ========  ==========  ===================================================
Core latency   5.1 ns    4.5 ns      block pin to every register and SRAM read clock,
                                     through the mux
Core skew      0.6 ns    0.3 ns      across the top and the four partitions
PCLK latency   2.7 ns    2.0 ns      partition pin to every sink of its PCLK
PCLK skew      0.5 ns    0.3 ns      within the partition
=============  ========  ==========  ===================================================

The measured values and their runs are given in the README's table of targets.

The sixteen SRAM read clocks hang off the one muxed root, while each
partition's SRAM write clocks come from its own PCLK.

------------------------------
5 Data path and pipeline
------------------------------

5.1 Units
=========

The partition units are listed below in data-flow order.

======================  ========  ========================================================
Unit                    Clock     Function
======================  ========  ========================================================
``port_rx_check``       PCLK      registers the rx stream, checks the header, maps TC to
                                  VC, classifies, extracts the routing fields
``port_ingress_write``  PCLK      writes DWs into the SRAMs, keeps the six region
                                  pointers, drops malformed TLPs, builds descriptors
``port_buffer``         both      the four SRAMs behind ``psw_sram_2p256x32``
``port_desc_queue``     both      descriptor crossing FIFO, routing request,
                                  ``DESC_ENTRIES`` entries in six ordered queues,
                                  head descriptors registered after the cycle's pop
``port_read``           core      reads one line per granted slot, registers SRAM data at
                                  the macro pins, frees lines, returns ingress credits
``port_credit``         both      link partner's credit limits, consumed counts,
                                  credit and drained-line returns to the scheduler
``port_egress``         both      16-line by 128-bit egress FIFO in flip-flops, cut-through,
                                  Type 1 to Type 0 rewrite, narrowing to 32 bits,
                                  ``tx_abort``
``port_reset``          both      the port and core handshakes of section 10
======================  ========  ========================================================

The top units sit in the spine.

======================  =================================================================
Unit                    Function
======================  =================================================================
``psw_clock_root``      glitch-free mux, scan clock mux, core reset synchroniser
``top_sched``           slot counter, next-source heads, credit and room counters, grants,
                        per-VC credit gating, egress ownership and reservations
``top_route``           ID, address and implicit routing through the four bridges, ACS
                        redirection, egress VC from the destination's TC/VC map
``top_bus``             two-level registered merge of the four slot buses, broadcast back
                        to the egress inputs
``top_cfg``             register port, configuration requests to the bridges and their
                        completions, configuration spaces and switch registers
======================  =================================================================

Every partition output is driven by a register, and every partition input is
registered at the edge.

5.2 Pipeline
============

The top's slot counter resets to 0 and counts core cycles. Source port s owns
the evaluation cycles t with t mod 4 = s, and one 128-bit line crosses the bus
per slot. The pipeline of one line without contention is given below, with
cycles counted from the evaluation.

=====  =============  ==========================================================================
Cycle  Where          Action
=====  =============  ==========================================================================
0      ``top_sched``  source s evaluated from its head registers and the threshold registers,
                      ``grant_`` and the take registers loaded
1      partition      grant registered at the north edge. ``top_sched`` takes the
                      credits and room from its counters, and loads ``cfg_vc`` for a CFG grant
2      partition      line address registered into SRAM port B, or UR line built, and
                      ``head_`` registered without the granted head
3      partition      SRAM read, data registered at the SRAM pins into the ``bus_out_`` registers,
                      and the heads of source s registered in ``top_sched`` without the granted head
4      ``top_bus``    first merge, L1A from ports 0 and 1, L1B from ports 2 and 3
5      ``top_bus``    second merge at the centre, L2 from L1A, L1B and the ``top_cfg``
                      completion, and ``top_cfg`` captures configuration request lines
6      partition      ``bus_in_`` registered at each destination's north edge
7      partition      egress FIFO write
=====  =============  ==========================================================================

A granted head is therefore gone from the scheduler's head registers by the
source's next evaluation (t + 4).

At each merge at most one input is valid, because only one source owns a
slot. ``bus_in_valid`` at port p is the L2 valid qualified by bit p of the
destination mask and by ``bus_out_cfg`` = 0. The mask is the partition's
``bus_out_dest``, which it registers from the ``grant_dest`` of the line's
own slot and never from the route response, so it is a plain mask for a
broadcast too (section 7.4).

5.3 Route lookup
================

Each partition presents one route request at a time on ``route_req_`` and
holds it until the response. ``top_route`` is shared by the four ports and
samples port t mod 4 in core cycle t. Its response is registered and drives
``route_rsp_valid`` for exactly one cycle, in cycle t + 2. The partition
registers the response at its north edge, enqueues the descriptor in cycle
t + 3 and loads its next request in the same cycle. ``route_req_valid``
therefore stays high in cycle t + 3 and may carry the next request from
cycle t + 4, which is the port's next sample. A port with descriptors waiting
gets one lookup every 4 core cycles, which matches the slot rate for one-line
TLPs.

The sample cycle only selects the port's request into the lookup registers,
because that path already carries the request across the spine and through
the 4:1 select. The whole lookup is done in cycle t + 1. The window and bus
range compares of the four bridges are balanced trees and run in parallel.
Each kind of route (address, ID, Type 1 configuration, port 0) is formed as
a one-hot port mask with its egress VC beside it, taken from the lowest hit
of the same compares. The TLP type and the ACS bits of the source bridge
select among these candidates, and the presence of a route makes the last
select of ``route_rsp_kind`` and ``route_rsp_vc`` against the answer without
a route, which depends on the type alone.

The response latency of two cycles is part of the interface. A top that
answered three or more cycles after its sample would sample the held request
again and look it up twice.

------------------------------
6 Ingress buffer and credits
------------------------------

6.1 Regions
===========

The ingress buffer of a port is 256 lines of 128 bits, striped over four
SRAMs (DW k of a line lies in SRAM k). Port A of each SRAM writes on PCLK and
port B reads on the core clock. Every TLP starts on a line. The buffer is
split into six circular regions, one for each class q = vc x 3 + type, where
type is 0 for posted (P), 1 for non-posted (NP) and 2 for completions (Cpl).
The regions follow each other in class order from line 0.

A header credit covers a header of up to 4 DW and the 1 DW digest, and a data
credit covers 16 bytes, which is one line. The longest TLP (4 DW header,
128-byte payload, digest) is 37 DW in 10 lines, and a posted TLP or a
completion with d data credits never takes more than d + 2 lines. A
non-posted TLP takes one more line in front of the request, which holds its
finished UR completion (section 9), so it takes at most 3 lines. Region q
holds 2 x H_q + D_q lines for H_q header and D_q data credits, and a
non-posted region has D = H, which gives it 3 lines per header credit. The
credits advertised for a class can therefore never overrun its region.

The credits of the six classes are set by ``DESC_ENTRIES`` (E) as follows,
with integer division:

- H_NP0 = H_C0 = 3E / 16, and H_P1 = H_NP1 = H_C1 = E / 8.
- H_P0 = E - H_NP0 - H_C0 - H_P1 - H_NP1 - H_C1, so the header credits add up to E.
- D_NP0 = H_NP0 and D_NP1 = H_NP1.
- R = 256 - 2E - D_NP0 - D_NP1 lines remain for the other data credits.
- D_C0 = R / 4, D_P1 = D_C1 = R / 8, and D_P0 = R - D_C0 - D_P1 - D_C1.

For E = 8, the value of the design, R is 238 and the regions are the
following.

=====  =====  ======  ======  =====  ===========  =============
Class  Name   Header  Data    Lines  First line   Last line
=====  =====  ======  ======  =====  ===========  =============
0      P0     3       121     127    0            126
1      NP0    1       1       3      127          129
2      C0     1       59      61     130          190
3      P1     1       29      31     191          221
4      NP1    1       1       3      222          224
5      C1     1       29      31     225          255
=====  =====  ======  ======  =====  ===========  =============

The regions for other values of E follow from the same formulas. Three of
them are listed below as header / data credits, with the region lines in
parentheses.

===  ===============  ============  ============  ============  ============  ============
E    P0               NP0           C0            P1            NP1           C1
===  ===============  ============  ============  ============  ============  ============
16   4 / 111 (119)    3 / 3 (9)     3 / 54 (60)   2 / 27 (31)   2 / 2 (6)     2 / 27 (31)
24   7 / 101 (115)    4 / 4 (12)    4 / 50 (58)   3 / 25 (31)   3 / 3 (9)     3 / 25 (31)
32   8 / 93 (109)     6 / 6 (18)    6 / 45 (57)   4 / 22 (30)   4 / 4 (12)    4 / 22 (30)
===  ===============  ============  ============  ============  ============  ============

Every region holds at least one longest TLP of its class. At E = 8 a posted
or completion region has at least 29 data credits against 8 for the longest
TLP, and a non-posted region has 3 lines.

6.2 Ingress credits
===================

The credits of section 6.1 are the switch's ingress credits. The port
controller advertises them to its link partner in InitFC, and the switch
never advertises infinite credits. The values are repeated for the port
controller in ``doc/interface.rst``.

The lines of a TLP are freed, and its credits released, when its last line
has been read onto the bus, or when it is discarded (section 9). The release
passes the release FIFO to PCLK and appears on ``rx_fc``. Releases of one
class that reach the PCLK side in the same cycle are merged into one event,
whose ``rx_fc_hdr`` is then more than 1. A malformed TLP releases the
credits that its DW0 implies. At a clear (section 10) the outstanding credits
of each class are released in one event per class.

The release FIFO has 4 entries and no full check. The core pushes at most
one release per 4 core cycles (one per source slot), and the PCLK side pops
one every 2 PCLK cycles, which is faster in every mode (``gen2`` 29.1 ns
against 16 ns, ``gen1`` 40 ns against 32 ns).

6.3 Egress credits
==================

The PCLK side of each partition keeps the link partner's credit limits from
``tx_fc`` and counts the credits consumed at each ``tx_eop`` beat without
abort. Both are reset only by ``pN_rst_n``. The PCLK side sends a snapshot of
its limits and consumed counts continuously through a toggle crossing.

The available credits are counted in ``top_sched``, next to the scheduler,
per destination and class (8 bits for headers, 12 bits for data), with the
free egress FIFO lines per destination (0 to 16). The partition reports
increments on its ``credit_`` outputs, and the scheduler takes each grant
from its own counters, so no credit status crosses the spine on the grant
path. The increments are the following:

- Initial load. The first snapshot that arrives after the core ends go live
  owes limit minus consumed of every class, modulo 256 and 4096.
- Limit rise. Each later snapshot owes the rise of each limit.
- Drained lines. The egress lines read out per core cycle (0 to 3), from the
  synchronised read pointer.

Owed credits are reported one class per cycle, every class in turn once in
six cycles, and only from the cycle after the partition's ``stat_up`` is
high. The initial load replaces any credits still owed, and the owed drains
are cleared while the port is not up. The
scheduler registers ``stat_up`` and the increments before any arithmetic. It
holds the counters and room of a port at 0 while the registered ``stat_up``
is low, sets the room to 16 in the first cycle that it is high, and then adds
every increment. The first increment therefore always reaches cleared
counters (counterexample M4, section 15.1).

A grant takes 1 header credit, its data credits and its lines at each
destination one cycle after the grant, from the take registers. A return to
the class just taken enters the same adder, so neither is lost. The counters
therefore include every earlier grant by the next evaluation, and no
in-flight correction is needed. A count with its top bit set reads as no
credit. The reading is exact because the link partner must keep the PCIe
bound of 127 unused header and 2047 unused data credits per class
(``doc/interface.rst``, section 3.2), so no count reaches 128 or 2048. The
counters are not widened for a partner beyond the bound.

The eligibility check reads threshold registers, not the counters. They hold,
for each destination and class, whether the next count covers 1 and 2 header
credits and 0 to 16 data credits, and whether the room covers 1 to 16 lines,
loaded in the edge that loads the counters from the same next values. Only
the take of the previous evaluation is missing from them. A take of two
lines or more leaves its destinations owned at the next evaluation, so only
a one-line take is applied, by shifting the bits of its class one place
(1 header credit, at most 1 data credit and 1 line). The previous take is
registered as a one-hot class per destination for this shift. The check then
indexes the registered bits with the head's data and lines.

------------------------------
7 TLPs and routing
------------------------------

7.1 Supported TLPs
==================

Max_Payload_Size is 128 bytes (32 DW). The stream carries DW0 first, each DW
as on the PCIe wire (bit 31 is bit 7 of the first byte). The supported TLPs
are listed below, by the header fields fmt[2:0] (DW0[31:29]) and
type[4:0] (DW0[28:24]).

==================  =============  ========================  ==========  ================================
TLP                 fmt            type                      Class       Routing
==================  =============  ========================  ==========  ================================
MRd 3DW / 4DW       000 / 001      00000                     NP          address
MWr 3DW / 4DW       010 / 011      00000                     P           address
IORd                000            00010                     NP          address, length 1
IOWr                010            00010                     NP          address, length 1
CfgRd0 / CfgWr0     000 / 010      00100                     NP          ID, length 1, from port 0 only
CfgRd1 / CfgWr1     000 / 010      00101                     NP          ID, length 1, from port 0 only
Msg / MsgD          001 / 011      10rrr, rrr = 000 to 101   P           by rrr (section 7.3)
Cpl / CplD          000 / 010      01010                     Cpl         ID
==================  =============  ========================  ==========  ================================

The digest (TD, DW0[15]) is carried through unchanged and not checked. The
attribute bits are carried through and not used for ordering.

7.2 Malformed TLPs
==================

A TLP is malformed, dropped at ingress and counted in ``ERR_MALFORMED`` of
its port in any of these cases:

- fmt and type not in the table of section 7.1
- a length field above 32 DW for a TLP with data
- a DW count on the stream other than header + payload + digest
- no ``rx_eop`` by the 37th DW
- ``rx_sop`` inside a TLP
- too few free lines in its region for the TLP, or no header credit of its
  class left (the link partner broke flow control)
- an IO or configuration request with a length other than 1
- a broadcast message (rrr = 011) received on a downstream port

Its lines are freed and its credits released as in section 6.2. The credits
are those that DW0 implies. The class comes from the type field as in PCIe:
type 00000 with data (MWr) and every type 10rrr are posted, types 01010 and
01011 are completions whatever fmt, and every other type is non-posted. The
VC comes from the port's TC/VC map. The TLP releases ceil(length / 4) data
credits when fmt has data, where a length field of 0 counts as 1024 DW (256
data credits), and none otherwise. A beat with
``rx_sop`` inside a TLP ends the open TLP as malformed and starts a new TLP.
After a TLP that reached 37 DW without ``rx_eop``, beats are discarded up to
the next ``rx_sop``. A beat without ``rx_sop`` outside a TLP is discarded and
not counted. A beat with both ``rx_sop`` and ``rx_eop`` is a malformed TLP of
one DW.

The PCLK side reports malformed TLPs to the core as a 4-bit Gray count that
steps at most once every 2 PCLK cycles. The core counts one TLP a cycle until
its own count equals the synchronised one, so no report is lost while the
core clock pauses for a switch (section 11). Up to 63 malformed TLPs can wait
to be reported, and further ones are not counted. Only a flood of one-beat
TLPs reaches that backlog.

7.3 Routing
===========

Bridge N belongs to port N. Bridge 0 is the upstream bridge, and bridges 1 to
3 are device 1 to 3 on bridge 0's secondary bus. ``top_route`` serves port
t mod 4 in core cycle t and answers two cycles later (section 5.3). The route of a TLP
depends on its type and source port as listed below. "Window of bridge M"
means the memory window (32-bit base and limit, 1 MB granularity) or the
prefetchable window (64-bit, 1 MB granularity) for memory addresses, and the
IO window (16-bit, 4 KB granularity) for IO addresses. "Range of bridge M"
means the bus numbers from its secondary to its subordinate bus.

======  ==============================  ====================================================
Source  TLP                             Destination
======  ==============================  ====================================================
0       Memory, IO, Msg rrr = 001       port M whose window holds the address (M = 1..3),
                                        else none
N > 0   Memory, IO, Msg rrr = 001       port M != N whose window holds the address, or
                                        port 0 if bridge N's ACS P2P Request Redirect is
                                        set. None if the address is in bridge N's own
                                        window. Else port 0, unless bridge N's ACS Source
                                        Validation is set and the requester bus is outside
                                        bridge N's range, which gives none
0       Cfg Type 0                      bridge 0 (``top_cfg``)
0       Cfg Type 1, bus = bridge 0      bridge N for device N in 1..3 and function 0
        secondary                       (``top_cfg``), else none
0       Cfg Type 1, bus = secondary     port M, rewritten to Type 0 at egress
        of bridge M
0       Cfg Type 1, bus above the       port M, unchanged
        secondary of bridge M, within
        its range
0       other Cfg                       none
N > 0   Cfg                             none
0       Cpl, CplD                       port M whose range holds the requester bus, else
                                        none
N > 0   Cpl, CplD                       port M != N whose range holds the requester bus,
                                        or port 0 if bridge N's ACS P2P Completion
                                        Redirect is set, else port 0
0       Msg rrr = 000, 101              none
N > 0   Msg rrr = 000, 101              port 0
any     Msg rrr = 010                   as a completion, with the target bus DW2[31:24]
0       Msg rrr = 011                   ports 1 to 3 (broadcast)
any     Msg rrr = 100                   none (a local message is consumed)
======  ==============================  ====================================================

Port M is one of ports 1 to 3. Bridge 0's windows and bus range route
nothing, except that a Type 1 request from port 0 to bridge 0's secondary bus
goes to the registers of bridges 1 to 3 (``top_cfg``). The requester bus of a
completion is DW2[31:24]. The windows and bus ranges are defined with the
registers in ``doc/interface.rst``, section 5.1. Three rules settle the cases
that the table leaves open:

- An address in the own window of a downstream source's bridge gives no
  route, even where a peer bridge's window also holds it.
- Where the windows or bus ranges of several bridges hold an address or bus,
  the lowest bridge number wins.
- Source validation applies only to the default route to port 0. A request
  that hits a peer window is forwarded (or redirected) without the check.

An ID-routed message (rrr = 010) from a downstream port follows bridge N's
ACS P2P Completion Redirect, as a completion does. The bridges do not look at
their Command registers for forwarding. A posted TLP or a completion with no
route is dropped, and a non-posted request with no route is answered with an
Unsupported Request completion (section 9).

7.4 Virtual channels
====================

``TCVC_MAP`` N maps each TC of link N to a VC (bit TC = 1 selects VC1). At
ingress the TLP's class uses the map of its own port. The egress VC comes
from the destination port's map and is returned by ``top_route`` with the
destination, and credits are checked and taken for that VC. Ingress regions
and queues stay organised by the ingress VC.

The egress VC is fixed by the route lookup, in three cases as follows:

- A request without a route (UR) or to the switch's own bridges (CFG) gets
  the source port's map at the request's TC.
- A broadcast gets at each of ports 1 to 3 that port's map at the message's
  TC, which can be a different VC at each port.
- A forwarded non-posted request whose destination is not up at its grant is
  answered with UR on the VC of its own queue, which is the source port's map
  at its TC.

A route response has room for one VC. A broadcast is therefore answered
with bit 0 of ``route_rsp_dest`` set, which no other response to port 0 has,
and with the VC of port N in bit N. The partition passes the field unchanged
to ``head_dest``, and ``top_sched`` decodes it ahead of its head registers
into the mask of ports 1 to 3 and one VC per port. Only the decoded mask is
granted, so only the mask reaches ``grant_dest`` and the bus. Credits are
checked and taken at each destination in the class of that destination's VC
(F2 in ``doc/design_review.rst``).

The scheduler keeps the VC of each take per source and destination
(``line_vc``), loaded from the take registers in cycle 1 (section 5.2).
``top_bus`` reads it for every line of the TLP at the first merge in cycle
4, and ``bus_in_vc`` at port p is bit p of the value read. The source's next
evaluation comes in cycle 4 of its last line at the earliest. Its take
registers load at the end of that cycle, and ``line_vc`` loads from them in
cycle 5, after the last line has passed the first merge. The egress
therefore counts each TLP on the VC whose credits were taken there. The
partitions' ``bus_out_vc`` is left open in ``psw_top``, so that register
drives nothing. The partition is signed off and keeps it.

------------------------------
8 Scheduling
------------------------------

8.1 Slots and grants
====================

A source sends one TLP at a time and a destination receives one TLP at a
time. The first slot of a TLP is granted only when the TLP is eligible at
every destination. Its later slots follow in the source's next slots without
a new check, so a started TLP never stalls, and the partition never stalls a
granted slot. The first slot takes, at each destination (none for DROP),
1 header credit and the TLP's data credits of the egress class and the TLP's
lines of egress FIFO room (section 6.3).

At evaluation t the scheduler serves source s = t mod 4 as follows.

1. If s has a TLP in progress with lines left, the next line is granted. After
   the last line the destination is released.
2. Else, if port s is not up, nothing is granted.
3. Else each of the six heads with ``head_valid`` is a candidate. A forwarded
   head gets the destination mask of its route without the ports that are not
   up. A forwarded non-posted head whose mask is then empty becomes UR, and a
   forwarded posted or completion head with an empty mask becomes DROP. UR
   and CFG heads have the source's own port as destination and the egress
   class Cpl of their egress VC.
4. A DROP candidate is always eligible. Any other candidate is eligible when,
   for every destination d in its mask, port d is up, d is not owned, no
   reservation on d by another source blocks the candidate's class, and the
   credits at d cover 1 header and the data credits and the room at d covers
   the lines.
5. The first eligible candidate in round-robin order over the six queues is
   granted, and the source's pointer moves past the granted queue.

The scheduler evaluates from registers of the next source's six heads, next
to it, and from its registered port status. The slot counter is known a
cycle ahead, so in the cycle before a source's slot these registers load that
source's ``head_`` through a 4:1 select on the slot counter. The data credits
and lines are also decoded to one-hot threshold indices at the flops, and
the VC to a class select per destination. The registers are one cycle behind
``head_``, which the partition registers as it stands after the cycle's pop,
so they have dropped a granted head by the source's next evaluation
(section 5.2). The source's busy flag and round-robin order are registered a
cycle ahead in the same way. The posted-first rule of section 8.3 counts a posted pop of
the same cycle. Credits and room are those of section 6.3, which include
every earlier take. The in-flight correction of the first design, whose
window had to be exactly two evaluations (M3), is gone with the counters in
the partition.

The next-source registers of ``top_sched`` are listed below. They hold 302
bits in the RTL. The six bits of ``source_ahead_q`` that would place a queue
ahead of itself are constant 0, so 296 of them can change. The registered
copies of every partition's heads at 347be03 took 408 flops.

=========================  ====  ==============================================================
Register                   Bits  Content
=========================  ====  ==============================================================
``source_valid_q``         6     ``head_valid``
``source_kind_q``          12    ``head_kind``
``source_dest_q``          24    destination mask per queue, a broadcast decoded to ports 1 to 3
``source_lines_q``         24    ``head_lines``
``source_data_q``          24    ``head_data``
``source_np_q``            6     ``head_np``
``source_lines_onehot_q``  66    lines per queue as a one-hot index, 0 to 10
``source_data_onehot_q``   54    data credits per queue as a one-hot index, 0 to 8
``source_class_select_q``  48    VC0 and VC1 class selects per queue and destination, 0 outside
                                 the mask
``source_up_q``            1     the source port is up
``source_busy_q``          1     the source has a TLP in progress
``source_ahead_q``         36    per queue, the queues ahead of it in round-robin order
=========================  ====  ==============================================================

A granted destination is owned by its source from the first slot to the last
line of a forwarded TLP, for the one slot of a one-line TLP or UR completion,
and for a configuration request until its held slot (section 9). The grant
carries the destination mask on ``grant_dest``, the source's own port for UR
and CFG, and 0 for DROP.

8.2 Reservations
================

At an oversubscribed destination a short TLP would otherwise always win over a
long one. The first source refused at a destination therefore reserves it.
At each evaluation, every candidate (not DROP) that is refused at a
destination d makes a reservation there, in queue order, when d is up, not
owned and not blocked for this candidate by another source's reservation:

- If the credits at d are short and d has no credit reservation for the
  class, the candidate reserves the credits of that class at d.
- If the credits are covered, the room is short and d has no room
  reservation, the candidate reserves the room of d.

A room reservation blocks every class of every other source at d. A credit
reservation blocks only its class. A non-posted TLP that waits for credits
therefore never holds room against posted TLPs and completions. Each
reservation holds a valid bit, its source and the queue whose head made it.
A candidate that another source's reservation blocks at d neither makes nor
ends a reservation at d, because two sources could otherwise hold a room and
a credit reservation that refuse each other for ever (M1).

A reservation ends when any of the following occurs:

- its source starts a TLP at d (of the reserved class, or of any class for
  room)
- its source's candidate at d lacks credits (room reservation only)
- the head that made it gets its first grant, of any kind (FWD, UR, CFG or
  DROP), which ends every reservation of that head at every destination
- port d or its source's port is no longer up

The last two release reservations that would otherwise block a destination
for ever after a head changes its kind or destination (M2) or after a port
reset (C2). The split between room and credit reservations is the fix of C3.

The RTL differs from these rules in two ways, both of which only delay a
grant. A reservation ended by a grant is cleared one cycle after the grant,
so the next source's evaluation may still be refused by it. A new
reservation is made from the state before the grant of the same evaluation.

A head refused at a destination is granted there before the other sources
start more than 10 TLPs there, once the credits and room that it needs there
are covered.

8.3 Ordering
============

Each of the six queues is served in order. A posted TLP may pass non-posted
TLPs and completions of its port, because they are in other queues. A
non-posted or completion head is offered (``head_valid``) only when no earlier
posted TLP of the same port and ingress VC is still queued. Completions may
pass non-posted requests. TLPs of different VCs, and of different source
ports, are not ordered against each other.

The ordering, credit and ownership rules of this section, and the scheduler
pipeline that reads and writes their state, are model-checked. The results
are listed in section 15.1.

8.4 Broadcast
=============

A broadcast message from port 0 goes to ports 1 to 3. Its route response
and head carry the VC of each of these ports in place of a mask, and
``top_sched`` decodes them into the mask of ports 1 to 3 (section 7.4).
Ports that are not up are removed from the mask at the grant. The message
needs every remaining destination eligible, takes credits and room at each,
with the credits in the class of that port's own VC, and owns all of them. A
broadcast whose mask is empty is dropped.

------------------------------------------------------------
9 Discards, UR completions and configuration requests
------------------------------------------------------------

A DROP grant frees the TLP's lines and releases its ingress credits without a
bus line. It is counted in ``ERR_DROP`` of the source port. This covers
posted TLPs and completions with no route or whose destinations are all not
up, messages routed to nowhere and local messages.

A UR grant answers a non-posted request with no route, or to a port that is
not up, with a one-line completion sent in the source's own slot to its own
egress, with the usual checks on the egress (1 header credit, 0 data
credits, 1 line of room). The ingress writes this completion, finished, into
an extra line in front of every non-posted TLP while the TLP arrives, and a UR
grant reads that line onto the bus. The request's lines are freed and its
credits released, and ``stat_ur`` counts it in ``ERR_UR``.

The UR completion is a 3 DW Cpl with the fields below. Fields not listed are
0.

=====  ===========  ==========================================================
DW     Bits         Value
=====  ===========  ==========================================================
0      [31:24]      fmt 000, type 01010
0      [22:20]      TC of the request
0      [13:12]      attributes of the request
0      [9:0]        length 0
1      [31:16]      completer ID: the source bridge's primary bus, device N
                    for port N, function 0 (``cfg_completer_id``)
1      [15:13]      status 001 (UR)
1      [11:0]       Byte Count 4
2      [31:16]      requester ID of the request
2      [15:8]       tag of the request
2      [6:0]        Lower Address 0
=====  ===========  ==========================================================

A configuration request to one of the switch's own bridges is a CFG grant.
Its line travels in the source's slot with ``bus_out_cfg`` = 1 and is captured
by ``top_cfg`` at the L2 output (cycle 5). The scheduler grants nothing to the
source in its next evaluation (t + 4) and holds that slot for the answer.
``top_cfg`` puts its one-line completion onto L2 in the cycle in which the
held slot's line would occupy L2 (cycle t + 9), with the source's port as
destination. Its egress VC is the VC of the request's queue (VC1 for queues
3 to 5). ``top_sched`` records it per source in the cycle after the CFG
grant, from the grant registers (``cfg_vc``), as it loads ``line_vc`` from
the take registers, and ``top_cfg`` registers it with the other fields of
the request line in cycle 5. It must not be read later, because the
source's next evaluation (t + 8) can grant another configuration request,
which loads ``cfg_vc`` again in cycle t + 9. Only port 0 sends requests to
the bridges (section 7.3), so one register serves. The completion is a Cpl (CfgWr) or a
CplD with 1 DW (CfgRd), with status SC, Byte Count 4, Lower Address 0 and
the completer ID of the addressed bridge.

The CFG grant takes 1 header credit, 1 data credit for a CfgRd and 1 line of
room at the source's egress, and owns that egress from the request slot until
the held slot. No other source can therefore write into the egress between
the request and its completion (C5 in ``doc/design_review.rst``).

------------------------------
10 Resets of one domain
------------------------------

10.1 Handshakes
===============

Each port has two four-phase handshakes between its PCLK side and its core
side, so that a reset of either side, however short, clears both ends of
every crossing of the port before the port carries traffic again.

The port handshake is started by the PCLK side. Its PCLK state machine has
the states DRAIN, REQ and RUN. ``rst_n`` low forces DRAIN asynchronously. In
DRAIN the PCLK ends are cleared and req is 0, and the machine waits for the
synchronised ack to be 0 (the ack synchroniser resets to 1). In REQ req is 1
and the machine waits for the synchronised ack to be 1 with ``rst_n``
released. In RUN req is 0 and the PCLK ends are live. The core follower
starts in a waiting state and leaves it, or RUN, when it sees req. In CLEAR
it reports the port not up and waits for ``grant_idle`` and for the answer to
any route request in flight. It then flushes the port's queues without
releasing credits, clears the core ends, sets ack in ACK, and returns to RUN
when req falls, where it loads the next credit snapshot and reports the port
up.

The core handshake is started by the core side after a core reset. The core
state machine of each port resets to DRAIN (core ends cleared, creq 0), waits
for the synchronised cack to be 0, then raises creq in REQ and waits for the
synchronised cack to be 1 before RUN. The PCLK follower starts in a waiting
state and leaves it, or RUN, when it sees creq. In CLEAR it ends an
open tx TLP with an abort beat once ``tx_ready`` allows, releases all
outstanding ingress credits on ``rx_fc``, empties the six regions and clears
the PCLK ends. It sets cack in ACK when creq is high and returns to RUN when
creq falls.

The PCLK ends are live when the PCLK state machine and the PCLK follower are
both in RUN. The core ends are live when the core state machine and the core
follower are both in RUN. The port is up (``stat_up``, ``SW_STATUS``) when
both core-side machines are in RUN and the credit snapshot has been loaded.

Each reset also reaches the other side at once. The synchronised port reset
resets the core follower and the core ends of the port's crossings, and the
synchronised core reset resets the PCLK follower and the PCLK ends, so both
ends of every crossing clear together and no Gray pointer is read while it
jumps.

``rx_ready`` is registered and is 1 only while the PCLK ends are live and at
least 3 of the 4 entries of the descriptor FIFO are free. It does not depend
on ``rx_valid`` or on the room in the regions. While the PCLK ends are not
live, ``tx_valid`` is 0 except for the abort beat. When the PCLK ends stop
being live with a TLP open on tx, a beat offered and not yet taken is replaced
by the abort beat. A first beat (``tx_sop``) offered and not yet taken is
withdrawn, and that TLP is never started.

``grant_idle`` is high only while the port is not up and the scheduler has
had no grant from the port, no take at it and no TLP in progress from or to
it for 8 cycles. It rises at least 11 cycles after the evaluation of the last
grant or take that touched the port, when every line of that grant has been
written to its egress FIFO (cycle 7). The core follower waits for it so that
the tail of a TLP granted before the reset can never land in the egress FIFO
after the clear (C1 in ``doc/design_review.rst``). Egress lines that arrive
while the port is not up are discarded.

The port is up only after the first credit snapshot that arrives with the
core ends live has been loaded.

10.2 Port reset
===============

A reset of port N alone (``pN_rst_n``) has the effects listed below, in
order. The other ports keep running.

=================================  ==================================================================
Event                              What is seen
=================================  ==================================================================
``pN_rst_n`` falls                 ``pN_rx_ready``, ``pN_tx_valid`` and ``pN_rx_fc_valid`` fall
                                   asynchronously. A TLP open on either stream is abandoned without an
                                   end beat. The link partner's credit limits and consumed counts of
                                   port N return to 0.
Core side sees the reset           Port N is not up (``SW_STATUS`` bit N = 0). Nothing is granted from
                                   or to port N. TLPs from other ports to N are discarded at their
                                   sources, and non-posted ones are answered with UR. Broadcasts skip
                                   N. Port N's queued TLPs are discarded without credit release. A TLP
                                   from N already started is sent to its end. Reservations by and on
                                   N end.
TLPs granted before                Their lines still reach N's egress and are discarded there. A
                                   non-posted request among them gets no completion.
``pN_rst_n`` rises                 ``tx_fc`` updates are taken from the third rising edge of
                                   ``pN_pclk``. ``pN_rx_ready`` stays 0 until the port handshake
                                   completes.
Handshake complete                 ``pN_rx_ready`` may rise, and a beat in its first cycle is taken.
                                   The port is up once the credit snapshot is loaded.
=================================  ==================================================================

The handshake completes within 128 core cycles after ``pN_rst_n`` rises.
Another fall of ``pN_rst_n`` during the handshake restarts it, and the port
comes up once, after the last release.

10.3 Core reset
===============

A reset of the core alone (``core_rst_n``) has the effects listed below. The
port resets stay high.

=================================  ==================================================================
Event                              What is seen at every port
=================================  ==================================================================
``core_rst_n`` falls               Every core register is reset. Every queued TLP is discarded, and
                                   TLPs in the bus pipeline are lost. The register port stops and
                                   ``reg_ack`` falls.
PCLK side sees the core reset      ``rx_ready`` falls at the first rising edge of PCLK after
                                   ``core_rst_n`` falls. No further egress line is read. A TLP open on
                                   tx is ended by one beat with ``tx_valid``, ``tx_eop`` and
                                   ``tx_abort`` at 1 (``tx_data`` is not defined) as soon as
                                   ``tx_ready`` allows, and this beat may replace a beat that was
                                   offered and not taken. The outstanding ingress credits of every
                                   class are released on ``rx_fc``. Credit limits and consumed counts
                                   are kept.
A TLP open on rx                   It is discarded. Its credits are released with the others. Its
                                   remaining beats, taken after the reset, are dropped without a
                                   second release.
``core_rst_n`` rises               The core handshake of each port starts. A port is not up, and
                                   traffic to it is discarded at its sources, until its PCLK side
                                   has sent the abort beat and cleared.
Handshake complete                 ``rx_ready`` may rise. The snapshot is loaded, the port is up, and
                                   the scheduler receives the initial credits (section 6.3).
=================================  ==================================================================

With ``tx_ready`` high, each port is up within 128 core cycles after
``core_rst_n`` rises. A port whose ``tx_ready`` stays low keeps its abort
pending and stays not up, while the other ports come up (C4 in
``doc/design_review.rst``). A TLP that ends with ``tx_abort`` is not counted
as consumed, so the link partner's credits stay consistent with the core's
counts after the reset.

10.4 Both resets and scan
=========================

When ``pN_rst_n`` and ``core_rst_n`` are both low, port N comes up only after
both are released and both handshakes have completed. In ``shift`` every
reset is held inactive.

Each reset is tested alone in mid-traffic, with an access in the first cycle
after it ends. The results are listed in section 15.2.

------------------------------
11 Clock switch-over
------------------------------

A Gen2 part moves its core to REFCLK while the PLL relocks. The chip raises
``clk_sel_ref``, and the select in force follows at the third REFCLK edge.
The CORE_PLL gate enable then falls after two CORE_PLL edges, and the REFCLK
gate enable rises after two REFCLK edges, with ``clk_ref_active``. Only then
may CORE_PLL stop. To return, the chip lowers ``clk_sel_ref`` once CORE_PLL is
stable. The select in force follows at the third REFCLK edge, the REFCLK gate
enable and ``clk_ref_active`` fall two REFCLK edges later, and the CORE_PLL
gate enable rises two CORE_PLL edges after that.

If ``clk_sel_ref`` changes again before a switch has completed, the new value
waits until the CORE_PLL enable, synchronised to REFCLK, agrees with the
REFCLK enable, and the mux then follows the last value.

Each latch-based gate opens and closes only while its clock is low, so the
core clock carries only whole pulses of either clock. Between the two clocks
the core clock stays low for up to about 3 CORE_PLL and 3 REFCLK periods
(52 ns). No pulse is shorter than half a CORE_PLL period (3.636 ns). The core
logic keeps its state across the switch, so no TLP is lost or duplicated.
While the core runs on REFCLK the slot rate is below the Gen2 line rate, and
``tx_valid`` may fall inside a TLP.

If CORE_PLL stops while its gate enable is high, the enable cannot fall, the
core clock stops and only ``core_rst_n`` recovers it. Chip integration must
keep CORE_PLL toggling until ``clk_ref_active`` is high.

------------------------------
12 Scan
------------------------------

Scan replaces every register except the synchroniser stages and the clock
root's own flops. The top has eight chains (``scan_in[7:0]``,
``scan_out[7:0]``), shifted on SCAN_CLK with ``scan_mode`` and ``scan_en`` at
1. Each partition has two segments: segment 0 on the core tree and segment 1
on its PCLK tree (``scan_in[1:0]``, ``scan_out[1:0]`` of ``psw_port``, tied
low in RTL and stitched in layout).

The eight chains are built as listed below. The top's own scan flops are
shared out evenly over the four even chains, west to east, so that each
partition's scan inputs stay on the ``scan_in`` ports as the RTL wires them.

=========  ================================================================
Chain      Order
=========  ================================================================
2N         segment 0 of ``u_portN``, lockup latch, then a quarter of the
           top's flops (core tree)
2N + 1     segment 1 of ``u_portN`` alone
=========  ================================================================

No chain passes from one clock tree to another without a lockup latch. The
top's latch follows the partition's core segment, is clocked by the top's
core tree and is open while the clock is low. Segment 1 starts with a lockup
latch of its own inside the partition. A chain shift simulation through
every chain is one of the project's own checks.

------------------------------
13 Derived sizes and margins
------------------------------

13.1 Slot bus bandwidth
=======================

Each port gets one 16-byte line every four core cycles. The port bandwidths
are listed below.

===========================  ==========  =============  ===========
Mode                         Core clock  Slot rate      Line rate
===========================  ==========  =============  ===========
``gen2``                     137.5 MHz   550 MB/s       500 MB/s
``gen1``                     100 MHz     400 MB/s       250 MB/s
Gen2 part on REFCLK          100 MHz     400 MB/s       500 MB/s
===========================  ==========  =============  ===========

A 128-byte posted write with a 3 DW header (35 DW in 9 lines) takes 9 slots,
261.8 ns in ``gen2``, against 280 ns for its 35 DW on the tx stream at one DW
per PCLK cycle. The tx stream, not the bus, therefore sets the sustained
rate. The sustained workload must reach 490 MB/s at every port. In ``gen1``
the same workload must reach 245 MB/s at every port (line rate 250 MB/s). A
Gen2 part on REFCLK has no rate target, because its slot rate of 400 MB/s is
below the line.

13.2 Latency
============

The latency from the slot grant to the egress FIFO write is 7 core cycles
(50.9 ns in ``gen2``) without contention, against the limit of 9 cycles.
``make grant-latency`` measures it on the RTL in all twelve bench runs, from
the edge that loads ``grant_valid`` in ``top_sched`` to the edge that writes
the line into the destination's egress FIFO, and every one of the 13,605
lines took exactly 7 cycles, with or without contention.

13.3 Egress FIFO depth
======================

The scheduler grants the first slot of a TLP only when the egress FIFO has
room for all its lines, because a started TLP must never stall. At line rate
the FIFO drains one line every 4 PCLK cycles (32 ns in ``gen2``). When the
room check for a TLP of L lines passes, at most F - L lines are left to send
in a FIFO of F lines. The tx stream keeps running only if they last longer
than the loop from the freeing read to the next TLP's first DW on
``tx_data``, which is counted below for the worst phase in ``gen2``.

=================================================================  ===========  ========
Step                                                               Cycles       ns
=================================================================  ===========  ========
Read pointer through the two-flop synchroniser, with phase         3 core       21.8
Drained lines registered on ``credit_room``                        1 core       7.3
Increment registered in ``top_sched``                              1 core       7.3
Room counter and threshold registers                               1 core       7.3
Wait for the source's evaluation cycle                             0 to 3 core  21.8
Evaluation to egress FIFO write (section 5.2)                      7 core       50.9
Write pointer through the two-flop synchroniser, with phase        3 PCLK       24.0
Line read, first DW registered on ``tx_data``                      1 PCLK       8.0
Total                                                                           148.4
=================================================================  ===========  ========

The loop lasts 4.6 lines of drain, so F >= L + 5, which is 15 lines for the
longest TLP (L = 10). The FIFO has 16 lines, a power of two for the Gray
pointers, with one line (32 ns) of margin. A 12-line FIFO leaves 3 lines
(96 ns) after a 9-line write and 2 lines (64 ns) after a 10-line one, so the
tx stream would idle for about 38 ns and 70 ns per TLP, which gives about
440 MB/s and 400 MB/s, below the 490 MB/s goal. In ``gen1`` the loop is
224 ns (16 core cycles and 4 PCLK cycles) against 64 ns per line, so

F >= L + 4 and 16 lines also suffice. A store-and-forward egress would need
the whole TLP before its first DW, so the egress cuts through.

13.4 Credit-gating path
=======================

The credit-gating path must close in one core cycle, because a pipelined
read would let a later slot grant credits that an earlier slot has taken. It
runs from registers next to the scheduler (the next-source heads, the threshold,
take and reservation registers and the registered port status) through
``top_sched`` to the grant registers, and no partition pin lies on it. Its
budget at slow in ``gen2`` (7.272 ns) is given below. Launch and capture
flops sit in one local tree, so about 1 ns of clock path is unshared.

=============================================================  ========
Part                                                           Budget
=============================================================  ========
Clock-to-output of the launching register                      0.38 ns
Logic and local wire in ``top_sched``                          4.00 ns
Setup of a scan flop                                           0.34 ns
Setup uncertainty                                              0.22 ns
Skew                                                           0.30 ns
Data derate, 5% of 4.38 ns                                     0.22 ns
Derate on 1 ns of unshared clock path                          0.10 ns
Total                                                          5.56 ns
Margin                                                         1.71 ns
=============================================================  ========

The spine wires of ``head_`` and ``credit_`` end at flops next to
``top_sched`` and have a cycle of their own (``head_`` after the 4:1 select
and the one-hot decode). After the partition's 1.2 ns
(section 13.5), setup (0.34 ns), skew (0.30 ns) and the derate on 4 ns of
clock path unshared between partition and top (0.40 ns), 5.03 ns remain,
which is about 4.8 ns of wire and repeaters with their 5% derate.

Setup reads about 0.6 ns worse at global routing than after the clock tree on
this kit, so both paths are judged after the tree. The placements run so far
are listed below, at slow in ``gen2`` with 5% derates and ideal clocks. The
gating path meets at placement in T05 and stays open until it is timed after
routing (R10 in ``doc/design_review.rst``).

=====  ==========  ===========================================  ==========  ==========
Run    Commit      Placement                                    Gating      Worst
=====  ==========  ===========================================  ==========  ==========
T01    36e719b     top, counters in the partitions              -4.30 ns    -7.18 ns
T02    f19c523     top, counters and head copies in the top     -5.23 ns    -5.41 ns
T03    3df87ea     top, scheduler held to a 1,249 um centre     failed      failed
                   box
T04    3df87ea     top, scheduler held to a 1,717 um centre     failed      failed
                   box
T05    3df87ea     top, no box                                  +0.067 ns   -0.062 ns
--     f721e9d     ``top_sched`` alone                          -0.25 ns    -0.47 ns
=====  ==========  ===========================================  ==========  ==========

In T01 the gating path still started at ``credit_hdr`` of ``u_port0`` and
crossed 2.9 mm of spine. In T02 the spine path to the head copies had
+4.11 ns, and the gating path failed inside the scheduler, which the placer
spread along the spine. T03 and T04 failed detailed placement (DPL-0036) and
the box was removed again. T05 placed 3df87ea without the box, and the
gating path met. Its worst setup path is the configuration unit's UR counter,
and the scheduler's threshold update follows at -0.04 ns.

13.5 Port budgets
=================

Every north-edge input of the partition enters a flop with no gate in front,
and every north-edge output comes from a flop. ``core_rst_n`` is the one
exception, because it passes one gate that holds it inactive in ``shift``.
The partition's share of each north port is the wire to its pin plus the
edge register and the setup uncertainty:

- ``head_``, ``credit_`` and ``grant_`` have the plan's 0.6 ns of
  wire, 0.382 ns for the flop's setup or clock-to-output at slow and the
  0.218 ns uncertainty, which gives 1.2 ns.
- The other north ports have 1.5 ns of wire (``bus_out_`` because the
  southern SRAMs' far data bits lie up to 1.6 mm from the north gap) plus the
  same 0.6 ns, which gives 2.1 ns.

The rest of the core period is the input or output delay of the partition's
constraints. The plan's 0.6 ns budget left no room for the edge register, and
the first placements missed the core clock by 1.8 ns at these pins (run
r01).

=================================================  ========  ============  ============
North ports                                        Inside    ``gen2``      ``gen1``
                                                             (7.272 ns)    (10 ns)
=================================================  ========  ============  ============
``head_``, ``credit_``, ``grant_``                 1.2 ns    6.072 ns      8.8 ns
every other north port                             2.1 ns    5.172 ns      7.9 ns
=================================================  ========  ============  ============

The transaction-layer ports on the south edge are timed on their PCLK with
the shares below, 3.2 ns in and 3.6 ns out at 125 MHz, scaled by the period
in ``gen1``. In ``shift`` every partition port has 40% of the period as input
delay and 45% as output delay.

==========================  ==========  ==================  ==================
South ports                 Share       ``gen2`` (8 ns)     ``gen1`` (16 ns)
==========================  ==========  ==================  ==================
Input delay                 40%         3.2 ns              6.4 ns
Output delay                45%         3.6 ns              7.2 ns
Left inside, input          60%         4.8 ns              9.6 ns
Left inside, output         55%         4.4 ns              8.8 ns
==========================  ==========  ==================  ==================

Every south input is registered at the port and every south output driven by
a register, so the inside share covers one wire and one register.

13.6 Register port
==================

``reg_addr``, ``reg_we`` and ``reg_wdata`` settle within 7.272 ns of the rise
of ``reg_req``. ``reg_req`` passes a two-flop synchroniser, and the other
inputs are captured two core cycles after the synchroniser output rises,
which is at least 3 core cycles (21.8 ns in ``gen2``) after ``reg_req`` rises.
Their paths from port to capture register are bounded at 3.0 ns, so they are
stable at the capture after 10.3 ns, with at least 11.5 ns to spare.

``reg_rdata`` is registered one core cycle before ``reg_ack`` rises, and the
paths of both from register to port are bounded at 7.272 ns. Read data
therefore settle before ``reg_ack`` rises at the pin, and ``reg_ack`` itself
within one 137.5 MHz period of its clock edge.

13.7 Scan inputs in functional modes
====================================

In ``gen2`` and ``gen1`` the top's ``scan_in`` ports have the 40% input
delay on the core clock and a multicycle path of two cycles for setup (one
for hold). Each odd chain's ``scan_in`` goes straight to the lockup latch
that opens a partition's PCLK segment, which captures half a cycle after the
launching edge, and this path missed by 1.62 ns at placement whatever its
wire. The exception is proved, not argued from intent. In these modes
``scan_en`` is held at 0 by case analysis, and ``scan_in`` reaches only
lockup latches and the scan data inputs of flops. The equivalence checks of
both levels (``equiv`` in the sign-off runs, with ``scan_en`` = 0) prove every
register's next state against the synthesised netlists, in which nothing
reads ``scan_in`` inside a partition and the top passes it only to the
partitions' scan inputs. No register therefore depends on ``scan_in`` in
these modes, and the latch's capture time does not matter. In ``shift``
the ports are timed on SCAN_CLK without exception.

13.8 IR drop
============

The static IR drop limit of 3% per rail is shared out between the levels,
because their drops add: 2% in the partition and 1% in the top.

13.9 Utilization
================

Starting utilization is 56%, counted as the area of the standard cells after
scan replacement (before the clock tree and repair) plus the SRAMs, over the
core area. Scan replacement adds about 12% of cell area on this kit, so the
core is sized from the scan netlist. In run P04 the cells take 516,609 um2
and the SRAMs 385,067 um2. At 56% and an aspect ratio of 2 this gives the
core of 1,794.72 by 899.64 um (1,614,602 um2), at 55.8% once rounded to the
site grid.

With the credit counters in the top, run P05 (d0e7afb) placed the partition
in a core of 1,774.08 by 888.30 um (die 1,794.24 by 910.98 um) with
880,861 um2 of cells and SRAMs, at 55.9%. The floorplan check
(``make check-floorplan``, which fails outside 56 +/- 1%) read
this figure from the placed partition and passed in the CI run of a clean
clone at 43985e4. Without the inferred clock gates (run P06) the core is
1,845.60 by 926.10 um (die 1,865.76 by 948.78 um) at 55.8%, with 568,464 um2
of cells and 385,067 um2 of SRAMs.

13.10 Clock status synchroniser in ``gen1``
===========================================

``clk_ref_active`` is the REFCLK side's enable of the glitch-free mux
(``u_clock_root.u_sync_ref.stage2_q_reg``, on REFCLK ahead of the mux).
``top_cfg`` reads it through a two-flop synchroniser on the core clock
(``u_cfg.u_sync_ref_active``, ``psw_sync``), whose first flop is read only
by the second, and the second only by the register read mux as a status
bit. In ``gen2`` the two flops are on different clocks and the crossing has
no hold check (the CORE_PLL/REFCLK pair). In ``gen1`` the core tree carries
REFCLK, so the crossing is timed as one clock with the core tree's 4.5 ns
of insertion between launch and capture, and sign-off run S07 read hold
-3.951 ns there. The ``gen1`` constraints lift hold on this one pair and
keep setup. The argument: the enable is a level that changes only when the
clock is switched; a hold miss makes the first flop take the value launched
on the same REFCLK edge, that is one cycle early, or go metastable, which
is the case the second flop exists for. Either way the status bit changes at
most one core cycle earlier than with the hold met, and nothing else
reads it: the register read returns a status level whose time of change
this specification does not fix to a cycle. The proof rests on the RTL's
structure (``rtl/lib/psw_sync.sv``, ``rtl/top/top_cfg.sv``); no formal
check or bench assertion of the early capture was run.

------------------------------
14 Stated limitations
------------------------------

The switch has the following limitations by design.

- Each source is served from the heads of its six queues, so a posted TLP
  for a busy destination holds up later TLPs of the same port and VC. Mixed
  peer-to-peer traffic of 128-byte writes, each to a random other port, was
  measured at 361.5 MB/s per port (72% of the line rate, run ``mixed`` in F33),
  below the 390 MB/s that a cycle model of the plan gave. Fanout traffic
  between the upstream port and the downstream ports loses nothing, because
  each downstream egress then has one source.
- The bridges do not look at their Command registers for forwarding.
- Max_Payload_Size is 128 bytes, and TLPs not listed in section 7.1 are
  malformed.
- The digest is not checked, and relaxed and ID-based ordering are not used.
- The core sends no error messages. Errors are counted in switch registers.
- While a Gen2 part runs on REFCLK, the slot rate is below the line rate.


------------------------------
15 Verification results
------------------------------

15.1 Model checking
===================

The ordering, credit and ownership protocol and the scheduler pipeline that
reads and writes its state were model-checked with Murphi (rumur, ``make
model``) before their RTL was written. The pipeline model was rewritten when
the credit counters moved into ``top_sched`` (commits 16bd272 to 600aea0).
Each model is cut to the smallest size at which requests collide. The
results of the final runs are listed below. The times were taken on a loaded
machine.

========================  =================  =============  =======  ================
Model                     States             Rules fired    Time     Result
========================  =================  =============  =======  ================
``psw_protocol``          2,300,137          10,136,304     121 s    No error found
``psw_sched_pipeline``    1,432,814          7,733,636      121 s    No error found
========================  =================  =============  =======  ================

The pipeline model was last run with the line VC check of F2 (section 7.4)
and the configuration VC check of section 9. It checks only how long
``line_vc`` lives, at one destination with one counter class, by requiring
every line to reach the first merge with its take's VC. Each TLP's VC there
follows from its data credit, so the check adds no states. Source 0 also
sends configuration requests to the bridges, a CfgWr on VC0 or a CfgRd on
VC1. Each takes its credits and room at port 0, holds the source's next slot
and loads ``cfg_vc`` a cycle after its grant, and ``top_cfg`` must register
the VC of the request's queue when it captures the request line. Its
completion enters L2 in the held slot at t + 9. The decode of a broadcast's destination field and the class
select per destination are not modelled and rest on the bench (the broadcast
sequence of run ``routing``, section 15.2).

What each model leaves out is listed below. Starvation, that is the progress
bound of R5, is checked by neither model and rests on the bench.

========================  ======================================================================
Model                     Left out
========================  ======================================================================
``psw_protocol``          Broadcast, VC1 and the TC/VC map, ingress credits and route latency.
                          Only port 1 is reset, once in a run. No posted traffic to port 2.
                          One TLP per queue and at most two queued in the switch. Takes act at
                          the grant, without the pipeline delay. The link partner returns all
                          credits of a class at once.
``psw_sched_pipeline``    UR, CFG from sources 1 to 3, the bridges' registers and the register
                          port, broadcast, the counters of VC1, more than one class (so the
                          initial load is one increment), round robin over queues, resets of the
                          sources (a request of source 0 waits while port 0 is down), arrivals
                          in other cycles than the one before the source's evaluation, and
                          sources 0 and 3 busy at once. Four sources and port 0 as the only
                          destination, one TLP of one or two lines per source, a 3-line egress
                          FIFO and limits of 2 header and 1 data credit. Port 0 goes down and up
                          once in a run. The link partner counts a TLP when its first line
                          enters the egress FIFO. A TLP's VC at port 0 is VC1 where it carries
                          data, and only the VC of its lines at the first merge is checked.
========================  ======================================================================

The pipeline model takes a grant's credits in the edge that registers the
grant and reads one head register per source. The RTL takes them one cycle
later and shifts the threshold bits by that take (section 6.3), and shows a
pop on ``head_`` one cycle earlier with the next source's heads registered at
the scheduler (section 8.1). Both give the same bits at every evaluation,
and a take of two lines or more needs no shift because its destinations are
still owned. This is argued in those sections and covered by the bench, but
not model-checked.

The models found four faults in the rules as first written. Each is
described step by step in ``tests/cases/model_counterexamples.txt`` with the
test that it asks for.

====  ======================  ======================================  ========================================
ID    Model                   Counterexample                          Rule changed
====  ======================  ======================================  ========================================
M1    ``psw_sched_pipeline``  Port 2 holds the credit reservation     A candidate that another source's
      (deadlock)              of port 0 and port 1 its room           reservation blocks at d neither makes
                              reservation. Each refuses the other     nor ends a reservation at d.
                              for ever.
M2    ``psw_protocol``        A read from port 0 to port 1, which is  Every first grant of a head, of any
      (deadlock)              in reset, is a UR and reserves port     kind, ends every reservation that the
                              0's completion credits. Port 1 comes    head made, at every destination.
                              up, the read is forwarded, and the
                              reservation at port 0 is never ended.
M3    ``psw_sched_pipeline``  With the in-flight correction over      The correction covered two evaluations.
      (correction window      one evaluation, three 1-line TLPs to    It is gone with the counters in
      cut to one)             port 0 are granted against 2 header     ``top_sched``, and the test still
                              credits.                                applies to them.
M4    ``psw_sched_pipeline``  The partition presents the initial      The first increment must reach cleared
      (deadlock)              credits in the first cycle of           counters after the rise of ``stat_up``,
                              ``stat_up``, while the top's            and the partition clears its owed
                              registered ``stat_up`` still holds the  drains while the port is not up
                              counters at 0. Traffic to the port      (section 6.3). Without the clear the
                              waits for ever.                         model overflows the egress FIFO.
====  ======================  ======================================  ========================================

Entries 5 to 7 of the same file are faults planted in the pipeline model to
show that its checks fail: data credits taken one cycle after the grant
without the threshold shift (42,086 states), every credit return added twice
(1,738,560 states) and threshold bits registered from the registered
counters in place of their next values (55,313 states). Each ends in an
overflow at the link partner. The third set the rule that the threshold bits
are loaded from the counters' next values. A fourth planted fault, which
reads the line's VC in the ``bus_in_`` stage in place of the first merge,
ends in a line on another VC than its credits (26,574 states). A fifth,
which reads ``cfg_vc`` as the completion leaves L2 in place of with the
request line, ends in a register of the other VC after the source's next
CfgRd (304,143 states). With four threads the number of states at which a
planted fault is found varies from run to run.

15.2 Bench
==========

The self-checking testbench (``tb/``) drives the four ports and the register
port from the tables in ``tests/cases/``, which ``model/gen_cases.py`` writes
from the reference model ``model/psw_model.py``. It checks every TLP against
the model's routing, the ordering rules and a link-partner credit model. After
a ``TCVC_MAP`` write the tables wait 300 ns, which covers the settling time
given in ``doc/interface.rst``, section 5.4. The tables of ``credit_bound``,
``odd_limits`` and ``broadcast_vc`` are written by
``tests/cases/gen_link_cases.py`` with the same model. The link-partner model
stops a run as a bench configuration error if it would advertise more than
127 unused header or 2047 unused data credits of a class
(``doc/interface.rst``, section 3.2). The sixteen runs and what each covers
are listed below.

========================  ===============================================================
Run                       Covers
========================  ===============================================================
``workload``              128-byte posted writes at line rate in the permutation 0-1,
                          1-0, 2-3, 3-2, with 3 DW and 4 DW headers and digests
                          (``FIGURE sustained_mbps``, limit 490 MB/s)
``routing``               in-band enumeration of all four bridges, address routing from
                          every port, completions and messages by ID and routing code,
                          ACS redirection and source validation, UR for requests without
                          a route, local messages, then every domain reset and the
                          broadcast VC sequence of ``broadcast_vc`` from its start
``ordering_credits``      posted TLPs ahead of non-posted TLPs and completions, bypass of
                          a non-posted request short of credits, egress VC from the
                          destination's map, longest TLPs filling the posted regions,
                          mixed sizes converging on one port with every source served
                          within 10 TLPs from the others (R5), the sequences of M1 (every
                          TLP reaches port 0 within 20 us of the release) and M3 (three
                          1-line writes against the last 2 header credits, no overflow)
``malformed``             every malformed case of section 7.2 followed by a good TLP,
                          configuration requests with a 4 DW header, posted TLPs without
                          a route, port 3 held in reset while traffic to it and to the
                          others goes on (R2), length-0 malformed TLPs in every class of
                          port 0 whose merged release of 512 data credits must come back
                          whole, F1 (reads at TC7 to port 3 in reset with different maps,
                          each UR completion counted on VC0), F3 (four floods of 128
                          malformed TLPs on port 1, one per phase, ``ERR_MALFORMED``
                          from 120 to 128 and every credit back)
``regport``               every register of every bridge, counters, register port and
                          in-band accesses on one register, configuration completions
                          while another source sends to the same egress (C5)
``gen1``                  the permutation and mixed requests with the core on REFCLK and
                          PCLK at 62.5 MHz (``FIGURE gen1_mbps``)
``switchover``            the core clock switched both ways three times with TLPs in
                          flight, 16 pairs of switches inside bursts of eight two-beat
                          malformed TLPs from port 0 (three posted, one non-posted and one
                          completion on VC0, one of each class on VC1 at TC7), the select
                          stepped by 1 ns through one report period, each burst counted
                          exactly in ``ERR_MALFORMED``, then traffic through every port
                          with ``scan_mode`` = 1, ``scan_en`` = 0 and SCAN_CLK at 40 ns on
                          every tree
``port_reset``            each port reset alone for one PCLK cycle and long in
                          mid-traffic, a short reset under a long egress TLP, the reset of
                          a reserving source and of its destination, the sequence of M2,
                          exact header and data limits at port 3 with its returns held,
                          TC5 on VC1 at port 1 with its releases counted on VC1, an
                          emptied queue that must reserve nothing, posted,
                          non-posted and completion TLPs on VC1 to port 2, and from
                          port 1 a 3 DW MRd followed by two IOWr (NP0) or two 4 DW MRd
                          (NP1) with digests, which wrap around the 3-line region, each
                          sequence three times while a completion waits on the first
                          line of the next region
``core_reset``            core reset alone with egress TLPs open, with credits partly
                          used, with one egress held by ``tx_ready`` = 0, with 40 header
                          credits per class at port 0 (72 TLPs while its returns are
                          held), and with ports 0 and 1 holding their returns
``mixed``                 128-byte writes from every port to random other ports
                          (``FIGURE mixed_mbps``)
``random`` ``+seed=1``    320 random TLPs of every kind, random ``tx_ready``
``random`` ``+seed=2``    as seed 1, with random TC/VC maps and short random credit limits
``credit_bound``          every link partner advertises 127 header and 2047 data credits in
                          every class, the PCIe bound: the permutation at line rate past the
                          wrap of both limits (``FIGURE bound_mbps``, limit 490 MB/s), every
                          class on both VCs, and 128 one-line TLPs of each class for port 3
                          and, after a core reset, for port 0 with their returns held, of
                          which exactly 127 must arrive before the returns resume (F5)
``odd_limits``            each port in turn advertises 9 data credits in P0, C0, P1 and
                          C1 and keeps them through many credit snapshots, then holds its
                          returns while a 32 DW and a 1 DW TLP of each class use the 9
                          credits, and a second 1 DW TLP of each class must wait for the
                          returns
``scan_clocked``          traffic through every port, then ``scan_mode`` = 1,
                          ``scan_en`` = 0 and SCAN_CLK at 40 ns with the ``pN_pclk`` pins
                          held low, so each PCLK tree runs only through its partition's
                          scan clock mux
``broadcast_vc``          broadcasts at TC3 with port 1 mapping TC3 to VC0 and ports 2 and 3
                          to VC1, then the reverse. With 2 posted headers per VC and their
                          returns held, ports 2 and 3 must take the message on their own
                          maps' VC: after it, one write at TC3 fills that VC and a second
                          waits, and two writes on the other VC both pass. Then 24
                          broadcasts among writes to every port, each delivered once (F2)
========================  ===============================================================

The table ``reversal`` is not a sign-off run, because only the netlist run
``make switch-over`` can see the gates of the clock root. From CORE_PLL and
from REFCLK it changes ``clk_sel_ref`` and changes it back 0 to 99.5 ns
later, with REFCLK rising 0 to 9.5 ns after the CORE_PLL edge of the change,
both in 0.5 ns steps, 4,000 trials from each clock. A monitor on the two
gates fails the run if both enables are high together, if a gated pulse of
one clock passes while the other gate is open, or if the core clock has a
phase shorter than 3.636 ns.

The top's sign-off runs the first twelve, the most that it accepts.
``credit_bound``, ``odd_limits`` and ``scan_clocked`` run in the partition's
sign-off with ``workload``, ``routing``, ``malformed``, ``port_reset`` and
``core_reset``. The broadcast
VC sequence runs in both sign-offs as the second table of ``routing``, with
the same checks as the run ``broadcast_vc``, which can still be selected
alone.

Every run passed on the RTL at commit 347be03, which holds the head copies
and the earlier pop of f4a585f and was merged in f19c523, with
``DESC_ENTRIES`` 8. Each commit of the scheduler's depth work (63b22d2,
4cf3c6e and f721e9d, merged in 3df87ea) passed all twelve runs with the same
figures. The figures are listed below. The netlists have not yet been
simulated.

========================  ==========  ==========  ===============================================
Run                       Commit      Result      Figure
========================  ==========  ==========  ===============================================
``workload``              347be03     pass        ``sustained_mbps`` 499.3 (limit 490)
``gen1``                  347be03     pass        ``gen1_mbps`` 248 (line rate 250)
``mixed``                 347be03     pass        ``mixed_mbps`` 362.7 since fdcfe79 (331.5 before)
the other nine runs       347be03     pass
``credit_bound``          be1d7d6     pass        ``bound_mbps`` 499.9 (limit 490)
``broadcast_vc``          be1d7d6     fail        VC1 posted credits of ports 2 and 3 overrun
                                                  (3 headers against 2), F2
``routing``               be1d7d6     fail        in its second table, the same six errors as
                                                  ``broadcast_vc``, F2
``routing``               65cd557     pass        64 us, 8,811 core cycles (30 us and 4,062
                                                  cycles without the broadcast VC table)
``broadcast_vc``          65cd557     pass        35 us, 4,756 core cycles
========================  ==========  ==========  ===============================================

``broadcast_vc`` fails on the RTL of be1d7d6, before the fix of F2,
because the broadcast takes credits on port 1's VC at every destination.
The same sequence with equal maps at ports 1 to 3 passes on that RTL. F2 is
fixed at commit 65cd557.

The rows of 65cd557 were run before that commit, on be1d7d6 with its changes
to ``psw_top``, ``top_sched``, ``top_route`` and ``top_bus`` applied. On
that RTL the twelve runs of the top's sign-off also passed, in a sign-off run
of its lock, design and bench checks.

The mutant run of the sign-off command on the bench passed on a clean export
of commit 2c3e7c2. It killed 28 of 30 mutants over all modules and 14 of 20
in the control logic, which is exactly the pass mark. The two survivors only
delay a grant, and no test can hold them to a bound because no latency bound
under contention is stated. They are listed below. Coverage has not been
collected.

======  ========================================================================
Mutant  Effect
======  ========================================================================
29      corrupts the queue bit of a reservation, which changes fairness only
31      refuses a need of one data credit for one round after a one-line take
        with data
======  ========================================================================

At c7b8eb4 the survivors were a fairness delay and a mutant that needs 2048
or more available data credits, which ``doc/interface.rst``, section 3.2,
forbids.

The partition's own draw, with the register gates, left five survivors to
the six runs of its sign-off. ``odd_limits`` catches 28 (bit 0 of a copied
data limit stuck at 0, which adds one credit at each snapshot while the
limit is odd) and ``scan_clocked`` catches 17 (the select of the PCLK scan
clock mux stuck at 0). The sign-off's mutant run on the eight runs then
catches 27 of 30 over all modules and 18 of 20 in control logic (working
tree of commit dc6b3ac). The three survivors over all modules cannot be reached from the
ports, for the reasons listed below, which come from reading the RTL.

======  ========================================================================
Mutant  Why no test at the ports can catch it
======  ========================================================================
1       ``u_egress.in_valid_q`` loses its reset. It reloads ``bus_in_valid`` at
        every core clock edge, and the core clock runs on REFCLK during a core
        reset, while its lines are written only once the port is up again.
2       ``u_reset.core_request_q`` rises while the cack synchroniser still
        holds its reset value of 1. The synchronised core reset has already
        cleared the PCLK follower, so cack is 0 and creq rises at most two
        core cycles early. No earliest bring-up time is specified.
11      ``u_config.completer_id_q`` loses its reset. It reloads
        ``cfg_completer_id`` at every core clock edge during the reset, and its
        handoff copies it again and again long before the PCLK side is live.
======  ========================================================================
