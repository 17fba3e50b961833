==================================================
Kinross-PSW integration notes
==================================================

The switching core ``psw_top`` is handed to chip integration as one hard
block of 7,389.60 by 1,383.48 um (T48) in IHP SG13G2. It contains four
hardened port partitions (``psw_port``, instances ``u_port0`` to ``u_port3``)
in a row along its south edge, and the spine logic above them. The four port
controllers connect on the south edge. The chip PLL, the PCIe reference
clock, the management controller and the scan controller connect on the
north edge at the centre. The ports and registers are specified in
*Kinross-PSW ports and registers* (called the port description below) and
the behaviour in *Kinross-PSW switching core specification* (called the
specification).

These notes describe release 1.1, whose design files are those of commit
39a6dbf. Its partition layout is P27 and its top layout T49. T49 keeps the
floorplan, pins and power grid of T48, so section 1 cites T48 for them.
Against release 1.0, three defects of the RTL are mended (README), and most
of the partition's registers are clocked through clock gates (section 13).

``make signoff THREADS=13`` at 39a6dbf (run F57, record r29) wrote the
hand-off views from P27 and T49 and ended SIGNOFF PASS in S46
(``psw_port``) and S47 (``psw_top``). The project's own checks passed in
the same run (section 12), and the release runs S48 and S49 followed on the
same build. The runs are listed in *Kinross-PSW runs*. Each figure below
names the run, or the make target and the runs it read. ``make
flat-timing`` and ``make clock-tree-check`` read the flow's own extraction
of both levels. Timing figures are at the slow corner (1.08 V, 125 C)
unless stated.

------------------------------
1 Outline and supply
------------------------------

1.1 Outline
===========

The outlines of both levels are listed below.

============  =====================  =====================  =========  =========  ======
Level         Outline (um)           Core (um)              Margin     Margin     Run
                                                            E, W (um)  N, S (um)
============  =====================  =====================  =========  =========  ======
``psw_top``   7,389.60 x 1,383.48    7,349.28 x 1,360.80    20.16      11.34      T48
``psw_port``  1,807.20 x 918.54      1,787.04 x 895.86      10.08      11.34      P27
============  =====================  =====================  =========  =========  ======

The partitions stand in R0 with their lower left corners at y = 30.24 um and
at x = 20.16, 1,867.20, 3,714.24 and 5,561.28 um (T48). The channels between
them are 39.84 um wide and hold only fixed filler cells. The 18.90 um of rows
under the partitions hold the buffers, diodes and delay cells of the
transaction-layer ports. The spine runs from the partitions' north edges at
y = 948.78 um to the core's north edge and holds the slot bus, the
scheduler, the routing and configuration units and the core clock root.

Signals are routed on Metal2 to Metal5 at both levels. The top's abstract
obstructs all layers from Metal1 to TopMetal2 over the whole outline, so the
chip can route no signal or supply across the block.

1.2 Power grid
==============

Both levels have one supply pair, ``VDD`` and ``VSS``, in one voltage domain.
Their grids in P27 and T48 are listed below. Each strap pitch is that of one
net, and the straps of the other net lie half a pitch away.

============  ============  ========  ==========  ===============================================
Level         Layer         Width     Pitch       Use
============  ============  ========  ==========  ===============================================
``psw_port``  Metal1        0.44 um   cell rows   rails along the rows
``psw_port``  Metal5        2.00 um   20.00 um    straps over each SRAM, crossing its Metal4
                                                  supply pins
``psw_port``  TopMetal1     2.20 um   75.60 um    vertical straps, which are the supply pins
``psw_top``   Metal1        0.44 um   cell rows   rails along the top's rows
``psw_top``   TopMetal1     2.20 um   75.60 um    vertical straps over the top's rows
``psw_top``   TopMetal2     4.00 um   60.00 um    horizontal straps over the whole die, the
                                                  partitions included, which are the supply pins
============  ============  ========  ==========  ===============================================

At both levels the first TopMetal1 strap from the west is a ``VSS`` strap. Its
centre lies 13.60 um inside the core in the partition (x = 23.68 um, P27) and
51.40 um inside the core at the top (x = 71.56 um, T48).

The top joins each partition's TopMetal1 supply pins to the TopMetal2 straps
that cross them, and puts no other metal over a partition's core
(``flow/psw_top/pdn.tcl``). One ``VDD`` strap of the top's TopMetal1, at
x = 7,365.86 to 7,368.06 um, runs through the 10.08 um east margin of
``u_port3``, which the partition's abstract leaves free (T48). A chip that
places ``psw_port`` alone can join its supply pins in the same way, because
the partition's abstract leaves TopMetal2 free.

1.3 Supply pins and where the straps land
=========================================

The top's supply pins are its TopMetal2 straps, which its LEF carries. They
are listed below from T48. Each runs the full width of the die and ends in a
2 um pin shape at the west edge (x = 0) and at the east edge
(x = 7,389.60 um).

=======  ======  ====================================  ======  =====================
Net      Straps  Lower edge y (um)                     Width   x (um)
=======  ======  ====================================  ======  =====================
``VSS``  23      29.34 + 60 k, k = 0 to 22             4.00    0 to 7,389.60
``VDD``  22      59.34 + 60 k, k = 0 to 21             4.00    0 to 7,389.60
``VDD``  1       17.00                                 2.00    20.16 to 7,369.44
``VSS``  1       21.00                                 2.00    20.16 to 7,369.44
=======  ======  ====================================  ======  =====================

TopMetal2 is the highest metal of the kit, and the abstract obstructs it
outside these pins. The chip's grid must therefore land on the ends of the
45 full-width straps at the west and east edges, on TopMetal2 at the y
positions above. The two narrow straps along the south edge do not reach the
edges and take no connection. The drop along the straps from the chip's feed
points inward is not part of the block's figures (section 2).

1.4 Signal pins
===============

At the top, the ``pN_`` pins of port N lie on the south edge directly below
the matching south pins of ``u_portN``, on the same layer and in the same
order. Their x ranges are listed below (T48).

======  ======================  =====
Port    x (um)                  Pins
======  ======================  =====
0       736.32 to 1,110.72      123
1       2,583.36 to 2,957.76    123
2       4,430.40 to 4,804.80    123
3       6,277.44 to 6,651.84    123
======  ======================  =====

The 103 north pins lie at the centre of the north edge from x = 3,670.08 to
3,719.04 um (T48), in pairs on Metal2 and Metal4 at one x. The pairs are
0.96 um apart on average, and 0.48 or 1.44 um apart where the rounding to the
0.48 um grid falls the other way. From west to east the pins are ``reg_*``,
``core_pll_clk``, ``refclk``, ``clk_sel_ref``, ``clk_ref_active``,
``core_rst_n`` and ``scan_*``. Within ``reg_*`` and ``scan_*`` the pins are in
dictionary order of their names.

The partition's transaction-layer pins are on its south edge, and its spine
interface, ``core_clk`` and scan pins on its north edge. The pins of each
edge lie in the gap of about 381 um between the two SRAMs of that edge (P27),
in pairs on Metal2 and Metal4 at one x position, on the 0.48 um track grid. The
groups are listed below from west to east. Within a group, pins are in
dictionary order of their names.

======  =============================================================================================
Edge    Groups from west to east
======  =============================================================================================
North   ``scan_in``, ``scan_mode``, ``scan_en``, ``core_rst_n``, ``cfg_``, ``stat_``, ``route_req_``,
        ``route_rsp_``, ``head_``, ``credit_``, ``core_clk``, ``grant_``, ``bus_in_``, ``bus_out_``,
        ``scan_out``
South   ``rx_data``, ``rx_valid``, ``rx_sop``, ``rx_eop``, ``rx_ready``, ``rx_fc_``, ``pclk``,
        ``rst_n``, ``tx_data``, ``tx_valid``, ``tx_sop``, ``tx_eop``, ``tx_abort``, ``tx_ready``,
        ``tx_fc_``
======  =============================================================================================

------------------------------
2 IR-drop share
------------------------------

The static IR drop may be at most 3% of the supply on each rail, and the
drops of the chip, the top and the partitions add. Inside the block the limit
was shared out as 2% for the partition and 1% for the top (specification,
section 13.8). The measured drops are listed below.

=================  =================  =================  ==========  ======  ===============================
Level              ``VDD``            ``VSS``            Worse rail  Limit   Run
=================  =================  =================  ==========  ======  ===============================
``psw_port``       0.081% (0.977 mV)  0.109% (1.31 mV)   0.109%      2%      S46
``psw_top``        0.196% (2.35 mV)   0.152% (1.83 mV)   0.196%      1%      S47
Both levels added  --                 --                 0.30%       3%      ``make ir-sum`` on S46 and S47
=================  =================  =================  ==========  ======  ===============================

The chip's share is therefore 3% - 0.30% = 2.70% of the supply on each
rail, about 32.4 mV at the 1.20 V of the typical corner, at which sign-off
computes the drop. The share covers the chip's grid and the TopMetal2 straps
from the chip's feed points inward, because sign-off fed each level with ideal
supplies over all of its pin shapes. The partition was fed over its TopMetal1
pins (69 shapes of ``VDD`` and 72 of ``VSS`` in S46) and the top over its
TopMetal2 straps along their whole length (67 pin shapes of ``VDD`` and 70 of
``VSS`` in S47).

These drops are estimates. They are static, at the typical corner, with the
power of the sustained workload (41.4 mW per partition in S46, 233.6 mW for
the block in S47), and they rest on the SRAMs' typical power model and, at
the top, on each partition's power from its own run (section 10).

------------------------------
3 Clocks
------------------------------

3.1 Clocks by mode
==================

The chip provides the clocks below. The periods are those of the constraints
of each mode.

================  ==========  ===================  ===================  ==============  =====================
Port              Clock       ``gen2``             ``gen1``             ``shift``       Source
================  ==========  ===================  ===================  ==============  =====================
``core_pll_clk``  CORE_PLL    7.272 ns, core       not used             held low        chip PLL
                              clock
``refclk``        REFCLK      10 ns, clock root    10 ns, core clock    held low        PCIe reference, on
                              synchronisers only                                        both parts
``pN_pclk``       PCLK0-3     8 ns                 16 ns                held low        port controller N
``scan_clk``      SCAN_CLK    not used             not used             40 ns, every    scan controller
                                                                        tree
================  ==========  ===================  ===================  ==============  =====================

REFCLK is asynchronous to CORE_PLL. The four port clocks are asynchronous to
the core clock and to each other. All three modes were timed with a setup
uncertainty of 3% of each period (0.218 ns on CORE_PLL, 0.300 ns on REFCLK,
0.240 ns or 0.480 ns on PCLK, 1.200 ns on SCAN_CLK), 50 ps of hold
uncertainty and 5% derates. The jitter of each clock at its pin must fit in
these uncertainties.

The clocks must meet the rules below.

- REFCLK runs on both parts whenever the core is powered, and before
  ``core_rst_n`` is released. The core leaves reset on REFCLK.
- Each PCLK runs whenever the core is powered, also while ``pN_rst_n`` is
  low. The PCLK side of a partition takes part in both reset handshakes and
  sends the abort beat after a core reset. Without PCLK the port stays down,
  and after a core reset it is not reported up again.
- CORE_PLL keeps toggling until ``clk_ref_active`` shows that the core has
  moved to REFCLK (section 4).
- In ``shift``, ``core_pll_clk``, ``refclk`` and the four ``pN_pclk`` are held
  low, as the ``shift`` constraints assume. ``scan_clk`` may be held low
  outside ``shift``.

3.2 Latency at the pins
=======================

The clock insertion from each top pin to the registers and SRAM clocks behind
it, measured flat through both levels, is listed below (``make
clock-tree-check`` in F57 on P27 and T49, record r29).

==================  ==============  ===========  ===========  ===========  ===========  =====================
Clock and mode      Pin             Sinks        Earliest     Latest       Skew         Limit
==================  ==============  ===========  ===========  ===========  ===========  =====================
CORE_PLL, ``gen2``  core_pll_clk    18,611       4.430 ns     4.969 ns     0.539 ns     5.1 ns, skew 0.6 ns
REFCLK, ``gen1``    refclk          18,611       4.363 ns     4.901 ns     0.539 ns     5.1 ns, skew 0.6 ns
PCLK0-3             pN_pclk         2,199 each   1.778 ns     2.015 ns     0.233 ns     2.7 ns, skew 0.5 ns
SCAN_CLK            scan_clk        --           --           --           --           --
==================  ==============  ===========  ===========  ===========  ===========  =====================

The latest core sink is ``u_port3/u_egress.storage_q[1071]`` and the
earliest ``u_sched.take_hit_q[12]``. The PCLK row gives the earliest and
latest sink of the four port clocks, each of which has a skew of 0.233 ns.
Every clock meets its insertion and skew limits in both functional modes.
SCAN_CLK was not measured by the check. Sign-off's mean arrival figure for
it at the top's registers is 4.02 ns (S47).

The Liberty views of the hand-off carry clock tree path arcs, listed below
for the rising edge at the slow corner. They were written from T49 and P27.

============  ================  ==========  ==========  ======
View          Pin               Min         Max         Run
============  ================  ==========  ==========  ======
``psw_top``   ``core_pll_clk``  4.150 ns    3.033 ns    T49
``psw_top``   ``refclk``        0.426 ns    0.427 ns    T49
``psw_top``   ``pN_pclk``       0.0007 ns   0.0007 ns   T49
``psw_port``  ``core_clk``      1.219 ns    1.648 ns    P27
``psw_port``  ``pclk``          1.600 ns    1.823 ns    P27
============  ================  ==========  ==========  ======

The top's arcs do not describe the whole tree. The views were written in
``gen2``, so the ``refclk`` arcs reach only the clock root's synchronisers,
and the ``pN_pclk`` arcs end at the partition pins. The maximum
``core_pll_clk`` arc reads below the minimum one (section 11). The flat
figures above are the ones to balance chip clocks against. The top balanced
its tree against the partition's ``core_clk`` arcs, first against their mean
and then, once routed, against both (specification, section 4), so a chip
that uses the partition alone must do the same.

------------------------------
4 Clock switch-over
------------------------------

A Gen2 part moves its core to REFCLK while the PLL relocks, and back. The
core clock root holds a glitch-free mux of two latch-based clock gates, each
enabled through a two-flop synchroniser on its own clock. ``clk_sel_ref`` = 1
selects REFCLK, and ``clk_ref_active`` is the REFCLK gate's enable. The
sequence is listed below (specification, section 11).

====  ==========================================  ===================================================
Step  Chip                                        Core
====  ==========================================  ===================================================
1     raises ``clk_sel_ref``, CORE_PLL toggling   select in force follows at the third REFCLK edge,
                                                  CORE_PLL gate enable falls after two CORE_PLL edges
2     keeps CORE_PLL toggling                     REFCLK gate enable and ``clk_ref_active`` rise
                                                  after two REFCLK edges
3     may stop or relock the PLL once             core runs on REFCLK
      ``clk_ref_active`` is high
4     lowers ``clk_sel_ref`` once the PLL is      select in force follows at the third REFCLK edge,
      locked and its output stable                REFCLK gate enable and ``clk_ref_active`` fall
                                                  after two REFCLK edges
5     --                                          CORE_PLL gate enable rises two CORE_PLL edges
                                                  later, core runs on CORE_PLL
====  ==========================================  ===================================================

Each gate opens and closes only while its clock is low, so the core clock
carries only whole pulses of either clock. Between the two it stays low for
up to about 3 CORE_PLL and 3 REFCLK periods, about 52 ns by the
specification's count, which no run has measured. If ``clk_sel_ref`` changes
again before a switch has completed, the select in force keeps its value
until that switch is done and then follows the last value, so the two clocks
are never gated through at once.

If CORE_PLL stops while its gate enable is high, that enable cannot fall, the
core clock stops, and only ``core_rst_n`` recovers it. The core cannot see a
stopped clock. A PLL that stops its output on loss of lock must therefore be
kept running until ``clk_sel_ref`` has been raised and ``clk_ref_active`` is
high. This requirement rests on the chip (design review, row P1).

The netlist simulation (``make gate-checks`` in F57 on the final netlists
of P27 and T49) switched the core clock 20 times each way with TLPs in
flight. No TLP was lost or duplicated, and the shortest phase at the clock
root and at the four partition pins was 3.636 ns, half a CORE_PLL period.
The same target also reverses ``clk_sel_ref`` while a switch is in
progress, over 8,000 trials from both clocks, and checks that the two gates
are never open together (specification, section 15.2). No trial failed. The
two gates were never open together, and the shortest phase was again
3.636 ns.

The register port and the ports see the following during and after a switch:

- ``SW_STATUS`` bit 4 (offset 0x204 of bridge 0) is ``clk_ref_active``
  synchronised to the core clock and follows it two or three core cycles
  late.
- The core logic keeps its state across the switch. A register access in
  progress waits while the core clock is low and goes on with the new clock.
  Its sequence in core cycles (section 7) does not change, and its time
  follows the new period. The input bound of 7.272 ns holds on both clocks.
- The bench's ``switchover`` run reads ``SW_STATUS`` as soon as
  ``clk_ref_active`` has followed each change of ``clk_sel_ref``. It passed
  on the RTL and on the netlists in S47.
- While the core runs on REFCLK the slot rate is 400 MB/s against the
  500 MB/s line, so ``tx_valid`` may fall inside a TLP.

------------------------------
5 Gen1-only part
------------------------------

The Gen1-only part is the same die with the core PLL fused off. It runs in
``gen1``, with the core on REFCLK at 100 MHz and PCLK at 62.5 MHz. The chip
must tie ``clk_sel_ref`` high and hold ``core_pll_clk`` at a constant level.
``core_rst_n`` resets the CORE_PLL gate's enable to 0, and without a CORE_PLL
edge it stays there. ``clk_ref_active`` is high from reset on, and
``SW_STATUS`` bit 4 reads 1.

The figures of this part are listed below.

===============================  =========================  ======================================
Figure                           Value                      Run
===============================  =========================  ======================================
Setup, slow                      +2.172 ns                  S47
Setup, flat through both levels  +2.198 ns                  ``make flat-timing`` in F57
Hold, all modes, fast            +0.028 ns                  S47
Credit gating, flat              +3.159 ns                  ``make flat-timing`` in F57
Core insertion, skew             4.901 ns, 0.539 ns         ``make clock-tree-check`` in F57
Egress rate per port             248 MB/s (line 250 MB/s)   bench ``gen1`` run in S47
===============================  =========================  ======================================

The switch-over is not used on this part. Both parts share one layout, so
the other figures of these notes apply to this part as well.

------------------------------
6 Resets
------------------------------

6.1 Reset inputs
================

``core_rst_n`` and ``pN_rst_n`` are active low and may be asserted
asynchronously. The block releases them through synchronisers.
``core_rst_n`` passes two flops on the muxed core clock at the clock root,
one register stage in the top and one more inside each partition, so every
core register of both levels leaves reset in the same cycle. ``pN_rst_n``
passes two flops on PCLK inside its partition. The constraints bound the
assertion paths to 7.272 ns. In ``shift`` the resets are held inactive inside
the block.

6.2 Reset order
===============

The start-up order is listed below.

====  =============================================================================================
Step  Action
====  =============================================================================================
1     Power up with ``core_rst_n`` and all ``pN_rst_n`` low, REFCLK and PCLK0-3 running, and
      ``clk_sel_ref`` high.
2     Release ``core_rst_n``. The core runs on REFCLK, and ``clk_ref_active`` is high.
3     Program the bridges' windows, bus numbers and ``TCVC_MAP`` over the register port, or in-band
      from port 0 once it is up. After reset every window covers the first MB of memory and the
      first 4 KB of IO, and every bus range is bus 0, so the bridges overlap until programmed.
4     Release ``pN_rst_n`` once link N is up. Port N is up (``SW_STATUS`` bit N) when its port
      handshake has completed, within 128 core cycles.
5     On a Gen2 part, lower ``clk_sel_ref`` once the PLL is locked (section 4).
====  =============================================================================================

No order between ``core_rst_n`` and the port resets is required. Port N comes
up only after both are released and both handshakes have completed
(specification, section 10.4). With ``tx_ready`` high, a port whose
``pN_rst_n`` is already high is up within 128 core cycles after
``core_rst_n`` rises. The port controller holds ``pN_rst_n`` low while its
link is down.

6.3 Each reset alone
====================

A reset of port N alone leaves the other ports running. What port controller
N sees is listed below (specification, section 10.2).

=============================  ==============================================================================
Event                          What is seen
=============================  ==============================================================================
``pN_rst_n`` falls             ``pN_rx_ready``, ``pN_tx_valid`` and ``pN_rx_fc_valid`` fall asynchronously.
                               A TLP open on either stream is abandoned without an end beat. The link
                               partner's credit limits and consumed counts of port N return to 0.
While N is in reset            TLPs from other ports to N are discarded at their sources, and non-posted
                               ones are answered with UR. Broadcasts skip N.
``pN_rst_n`` rises             ``tx_fc`` updates are taken from the third rising edge of ``pN_pclk``.
                               ``pN_rx_ready`` stays 0 until the port handshake has completed.
Handshake complete             ``pN_rx_ready`` may rise, and a beat in its first cycle is taken. The port
                               is up once the credit snapshot is loaded.
=============================  ==============================================================================

A reset of the core alone leaves the port resets high. What each port
controller sees is listed below (specification, section 10.3).

=============================  ==============================================================================
Event                          What each port controller sees
=============================  ==============================================================================
``core_rst_n`` falls           Queued TLPs and TLPs on the bus are lost. ``rx_ready`` falls. A TLP open on
                               tx is ended by one beat with ``tx_valid``, ``tx_eop`` and ``tx_abort`` at 1
                               once ``tx_ready`` allows. The outstanding ingress credits of every class are
                               released on ``rx_fc``. Credit limits and consumed counts are kept.
A TLP open on rx               It is discarded with its credits released. Its remaining beats are dropped.
``core_rst_n`` rises           Each port's core handshake starts. Traffic to a port is discarded at its
                               sources until its PCLK side has sent the abort beat and cleared.
Handshake complete             ``rx_ready`` may rise, and the port is up. A port whose ``tx_ready`` stays
                               low stays down while the others come up.
=============================  ==============================================================================

A core reset also stops the register port (section 7). Each reset was tested
alone in mid-traffic, with an access in the first cycle after it ends, in the
bench's ``port_reset`` and ``core_reset`` runs. Both passed on the RTL and on
the synthesised and final netlists of both levels in S46 and S47.

------------------------------
7 Register port
------------------------------

The management controller drives a four-phase handshake with no clock (port
description, section 4). Its pins and the bounds they are timed to are listed
below.

=====================  ===  ==========================================================================
Pin                    Dir  Rule
=====================  ===  ==========================================================================
``reg_req``            in   enters a two-flop synchroniser on the core clock
``reg_addr[11:0]``     in   settled within 7.272 ns of the rise of ``reg_req`` and held until
                            ``reg_ack`` rises. Paths to the capture registers are bounded at 3.0 ns.
                            Bits [1:0] are not decoded.
``reg_we``             in   as ``reg_addr``
``reg_wdata[31:0]``    in   as ``reg_addr``. A write always writes all 32 bits.
``reg_ack``            out  driven by a core flop, settles at the pin within 7.272 ns of its clock edge
``reg_rdata[31:0]``    out  registered one core cycle before ``reg_ack`` rises, same bound, valid while
                            ``reg_ack`` is 1 after a read
=====================  ===  ==========================================================================

One access runs as listed below. Edge c0 is the first core clock edge at which
the synchroniser output is 1, two or three edges after ``reg_req`` rises.

======================  ================================================================================
When                    Event
======================  ================================================================================
``reg_req`` rises       ``reg_addr``, ``reg_we`` and ``reg_wdata`` settle within 7.272 ns
c0 + 2                  address, ``reg_we`` and write data captured
c0 + 3                  the write is performed, or read data are registered on ``reg_rdata``
c0 + 4                  ``reg_ack`` rises (c0 + 5 if an in-band configuration access uses the same
                        access cycle)
``reg_ack`` seen high   the controller samples ``reg_rdata`` and lowers ``reg_req``
``reg_req`` falls       ``reg_ack`` falls at the core edge after the synchroniser output falls
``reg_ack`` seen low    the controller may raise ``reg_req`` again
======================  ================================================================================

The sequence is the same in both functional modes, so its time follows the
core clock.
Counted from this sequence, ``reg_ack`` rises 5 to 7 core periods after
``reg_req``, plus up to 7.272 ns to the pin. That is 36.4 to 50.9 ns in
``gen2`` and 50 to 70 ns on REFCLK, one period more when an in-band access
collides. In S47 every setup path of the top meets its bound. At slow the
least slack of a register port input is +2.172 ns in every mode (at
``reg_wdata[29]``), and that of ``reg_rdata`` is +6.104 ns.

``reg_ack`` falls with ``core_rst_n``. An access whose access cycle had passed
was performed, and any other is lost. If ``reg_req`` is still 1 when the
reset ends, it is taken as a new request, so a write may be performed twice.

------------------------------
8 Transaction-layer ports
------------------------------

8.1 Budgets by mode
===================

Each transaction-layer port is timed on the PCLK of its port with the delays
below, 40% of the period in and 45% out (specification, section 13.5). The
port controller and the chip wiring between must fit into them. The minimum
input and output delays are 0.

=========  ===========  ===========  ============  =============  ==============
Mode       Clock        Input delay  Output delay  Inside, input  Inside, output
=========  ===========  ===========  ============  =============  ==============
``gen2``   PCLK, 8 ns   3.2 ns       3.6 ns        4.8 ns         4.4 ns
``gen1``   PCLK, 16 ns  6.4 ns       7.2 ns        9.6 ns         8.8 ns
``shift``  SCAN_CLK,    16.0 ns      18.0 ns       24.0 ns        22.0 ns
           40 ns
=========  ===========  ===========  ============  =============  ==============

At the top the delays count from the PCLK edge at the ``pN_pclk`` pin, since
sign-off reads each partition by its timing view, whose registers are no
sinks of the top's tree. Inside a partition the registers clock about 1.8 to
2.0 ns after that pin at slow (section 3.2), so each partition's own
constraints let a transaction-layer input change as early as the PCLK edge
at its pin: the minimum input delay there is minus the partition's PCLK
insertion (the fast corner's where the flow loads several corners). The hold
margin for an input that changes at the edge is thus built inside the
partition, on the paths that need it, and the top puts no delay cells on
these nets (record r15 in ``runs/``). In S47 all port paths met their
budgets, counted from the PCLK edge at the ``pN_pclk`` pin, and every setup
and hold check of the top passed. Its least output setup slack was +0.249 ns
(``gen2``, slow, at ``scan_out[7]``) and its least output hold slack +0.281
ns (fast, at ``scan_out[2]``). On the transaction-layer ports alone, S47's
timing tables give a least setup slack of +0.386 ns (``gen2``, slow, at
``p1_rx_fc_data[1]``) and a least hold slack of +0.227 ns (fast, at
``p3_tx_ready``).

8.2 Rules for the port controllers
==================================

The ingress credits that each port controller advertises are those of
``DESC_ENTRIES`` = 8, listed below (port description, section 3.1). One data
credit is 16 bytes.

=====  ===========  ==============  ============
VC     Class        Header credits  Data credits
=====  ===========  ==============  ============
0      posted       3               121
0      non-posted   1               1
0      completion   1               59
1      posted       1               29
1      non-posted   1               1
1      completion   1               29
=====  ===========  ==============  ============

The port controllers must meet the rules below.

- Advertise the credits above in InitFC, never infinite credits, and report
  the released credits of ``rx_fc`` in UpdateFC. One ``rx_fc`` event may
  carry more than one header credit.
- Present the link partner's credit limits on ``tx_fc`` as cumulative values,
  sent again after every ``pN_rst_n``, no earlier than the third rising edge
  of ``pN_pclk`` after its release. Limit minus consumed must stay below 128
  header and 2048 data credits (port description, section 3.2), which a link
  partner within the PCIe bounds does.
- Keep each egress TLP whole before sending it, and drop a TLP that ends with
  ``tx_abort``.
- Forward only TLPs within a Max_Payload_Size of 128 bytes. Larger TLPs are
  dropped by the core as malformed.
- Use the same TC to VC mapping on the link as the core's ``TCVC_MAP`` of that
  port, and map every TC to VC0 on a link without VC1. Software changes
  ``TCVC_MAP`` only while the port is idle and sends no TLP on the new map
  before its settling time (port description, section 5.4).

8.3 Other north pins
====================

The other north pins are constrained as listed below.

==============================  =====================================================  ======================
Pins                            ``gen2`` and ``gen1``                                  ``shift``
==============================  =====================================================  ======================
``clk_sel_ref``                 max delay 7.272 ns, no hold check. Synchronised on     16 ns in on SCAN_CLK,
                                each clock                                             static while shifting
``clk_ref_active``              max delay 7.272 ns to the pin, no hold check. Driven   18 ns out on SCAN_CLK
                                by a REFCLK flop, so the chip synchronises it
``core_rst_n``, ``pN_rst_n``    max delay 7.272 ns, no hold check                      as in ``gen2``
``scan_in[7:0]``                40% input delay on the core clock (2.909 ns in         16 ns in on SCAN_CLK
                                ``gen2``, 4.000 ns in ``gen1``), two-cycle setup
``scan_out`` 0, 2, 4, 6         45% output delay on the core clock (3.272 ns,          18 ns out on SCAN_CLK
                                4.500 ns)
``scan_out`` 1, 3, 5, 7         45% output delay on that port's PCLK (3.6 ns, 7.2 ns)  18 ns out on SCAN_CLK
==============================  =====================================================  ======================

------------------------------
9 Scan
------------------------------

The scan controller drives SCAN_CLK, ``scan_mode``, ``scan_en`` and eight
chains. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The chains are
listed below, from the chain files of P27 and T49. Lockup latches
(``sg13g2_dllrq_1``) are open while their clock is low and add no shift
cycle.

=========  =========================================================================  ======
Chain      Order from ``scan_in``                                                     Flops
=========  =========================================================================  ======
2N         core segment of ``u_portN`` (3,745 flops), a lockup latch in the top on    4,604 or
           the top's core tree, then 859 of the top's flops in chain 0 and 860 in     4,605
           chains 2, 4 and 6
2N + 1     a lockup latch inside ``u_portN``, then its PCLK segment                   2,161
=========  =========================================================================  ======

The scan protocol is listed below.

==============  ============  ==========  =================================================================
State           scan_mode     scan_en     Clocks and resets
==============  ============  ==========  =================================================================
Functional      0             0           functional clocks. ``scan_mode`` and ``scan_en`` tied or held
                                          at 0, ``scan_in`` static
Shift           1             1           SCAN_CLK at 40 ns on all clock trees, ``core_pll_clk``,
                                          ``refclk`` and ``pN_pclk`` held low, resets held inactive
==============  ============  ==========  =================================================================

``scan_mode`` = 1 selects SCAN_CLK at the clock root's scan mux, and each
partition's PCLK scan mux then passes its ``core_clk``. ``scan_en`` = 1
shifts and holds the register clock gates of both levels open, so every
scan flop shifts. The synchroniser stages and the flops of the clock root
are not scanned. Only ``shift`` is timed and signed off. No capture state
with ``scan_mode`` = 1 and ``scan_en`` = 0 is constrained, although the
bench's ``switchover`` run passes traffic through all four ports in that
state with SCAN_CLK at 40 ns.

The figures of ``shift`` are listed below.

=================================  ======================================  ======================================
Check                              Result                                  Run
=================================  ======================================  ======================================
Setup, slow                        +0.964 ns at ``scan_in[7]``             S47
Setup, flat through both levels    +0.749 ns slow, +1.757 ns fast          ``make flat-timing`` in F57
Hold, flat, fast                   +0.019 ns                               ``make flat-timing`` in F57
Shift through every chain          2 partition and 8 top chains pass       ``make gate-checks`` in F57 on the
                                                                           final netlists of P27 and T49
=================================  ======================================  ======================================

The chain order is written by the flow to ``build/psw_port/scan_chains.txt``
and ``build/psw_top/scan_chains.txt``. ``make handoff`` does not copy these
files.

------------------------------
10 SRAM models and estimates
------------------------------

Each partition holds four kit SRAMs (``RM_IHPSG13_2P_256x32_c2_bm_bist``,
702.83 by 136.97 um), 16 in the block. The kit gives their Liberty views at
1.08 V 125 C, 1.20 V 25 C and 1.32 V -55 C, their LEF, GDS, netlist and a
Verilog model. The figures that rest on these models, or on the partition's
abstract at the top, are listed below with their standing.

==========================  ==================================================  ========================
Figure                      Rests on                                            Standing
==========================  ==================================================  ========================
Setup, hold, slow and typ   the kit's SRAM views at those corners (S46, S47,    as characterised by the
                            ``make flat-timing``)                               kit
Hold at fast                the SRAM's -55 C view, which stands in for the      estimate at the SRAM
                            -40 C corner that the kit does not give (S46, S47,  pins
                            ``make flat-timing``, fast Liberty of the
                            partition)
Partition power             41.4 mW at the typical corner only, with the        estimate
                            SRAM's typical power model and activity from a run
                            without cell delays, so no glitch power (S46)
Block power                 233.6 mW, as above, with each partition counted at  estimate
                            the 41.4 mW of its own run (S47)
IR drop                     the power above, with each SRAM's current at its    estimate
                            abstract's supply pins and each partition's at its
                            TopMetal1 pins (S46, S47, section 2)
Top setup and hold          the partition's Liberty view of P27 (S47)           cross-checked flat by
                                                                                ``make flat-timing``
Top antennas                the gate and diffusion areas that the partition's   partition pins checked
                            abstract gives its pins (S47)                       by those areas
DRC and LVS                 the SRAM and, at the top, the partition as black    density not checked at
                            boxes. The partition passed DRC and LVS in S46.     either level
Crossings                   crossings inside the SRAM, and inside the           not seen by the check
                            partition at the top (S46, S47)
Netlist simulations         the kit's SRAM Verilog model (``make gate-checks``  function only
                            with its scan flush, four-state reset and
                            switch-over)
==========================  ==================================================  ========================

The partition's sign-off run S46 checked the kit's extra DRC rules with the
main decks (862 rules). The top's runs check only the main decks (590
rules), as ``signoff/psw_top.toml`` sets, and the release runs S48 and S49
skip the extra rules for a design of over 10,000 cells. Density and the
merged chip layout are left to the chip's checks.

------------------------------
11 Hand-off views
------------------------------

``make handoff`` builds the views of both levels from the routed databases
and copies them to ``build/handoff/psw_port/`` and ``build/handoff/psw_top/``
with the names below. Its prerequisites rebuild each stage whose inputs have
changed, so from a clean checkout it runs the whole flow of both levels,
which takes hours. The release's views were written from P27 and T49 by
``make signoff`` at 39a6dbf (F57, record r29).

=============  ================================  ================================  ==================================
View           ``psw_port``                      ``psw_top``                       Made by
=============  ================================  ================================  ==================================
GDS            ``psw_port.gds``                  ``psw_top.gds``                   ``flow/gds.sh``, after fill
LEF            ``psw_port.lef``                  ``psw_top.lef``                   ``flow/abstract.tcl``, with the
                                                                                   occupied layers obstructed
Liberty        ``psw_port_CORNER.lib``           ``psw_top_CORNER.lib``            ``flow/abstract.tcl``, one corner
                                                                                   a session
Netlist        ``psw_port.v``                    ``psw_top.v``                     ``flow/final.tcl``, with scan
                                                                                   chains
SPEF           ``psw_port.spef``,                ``psw_top.spef``,                 ``flow/final.tcl``, nominal and
               ``psw_port_CORNER.spef``          ``psw_top_CORNER.spef``           scaled for ``slow`` and ``fast``
SDC            ``psw_port.MODE.sdc``             ``psw_top.MODE.sdc``              ``flow/handoff_sdc.tcl``
Pin order      ``psw_port.pins``                 ``psw_top.pins``                  ``scripts/pin_order.py``
=============  ================================  ================================  ==================================

CORNER is ``slow`` (1.08 V, 125 C), ``typ`` (1.20 V, 25 C) or ``fast``
(1.32 V, -40 C), and MODE is ``gen2``, ``gen1`` or ``shift``. The top's
netlist instantiates ``psw_port``, whose netlist is handed over beside it,
and the kit's SRAM.

Note the following about these views:

- Both levels' Liberty views were written with the ``gen2`` constraints. At
  the partition ``gen1`` differs only in the clock periods, so its views serve
  ``gen1`` too. At the top the ``gen2`` case analysis closes the REFCLK gate,
  so the views hold no path from ``refclk`` through the core tree and no arc
  on ``scan_clk``. ``gen1`` and ``shift`` must be timed from the netlists and
  parasitics of both levels with that mode's constraints, as ``make
  flat-timing`` does.
- The nominal SPEF is the kit's one set of extraction rules. Sign-off times
  the slow corner with its capacitance at 1.12 times nominal and the fast
  corner at 0.88, so the hand-off also carries ``LEVEL_slow.spef`` and
  ``LEVEL_fast.spef``, and since commit 5bc9212 the flow and the Liberty
  views read the same scaled parasitics.
- At every corner the maximum rising clock tree path arc of
  ``core_pll_clk`` in the top's view reads below the minimum one (3.033 ns
  against 4.150 ns at slow and 1.945 ns against 2.643 ns at typical in the
  views of T49). Those arcs must not be used to balance a clock (section
  3.2).
- ``LEVEL.MODE.sdc`` stands alone: it sources nothing and holds no path.
  Each port budget that the project's constraints count from the mean clock
  arrival is written against the register clock pin nearest that mean at
  both corners (``-reference_pin``), with that pin's arrivals in a comment.
  ``make handoff-sdc-check`` reads each file into a plain ``sta`` session
  with the hand-off netlist, that corner's parasitics and the Liberty that
  sign-off reads. On the release's views (P27 and T49) every worst slack
  equals S46's or S47's within 0.008% of the period, against the 2% bar
  (``make handoff-sdc-check`` on S46 and S47, run F59).
- ``constraints/LEVEL.pins`` lists every signal pin with its interface, edge,
  layer, order along the edge and centre. ``scripts/pin_order.py`` writes it
  from the final database (``make pin-order``), ``make handoff`` fails if the
  final database differs from it, and CI holds the placed partition to it
  within 0.24 um.
- The partition views' Liberty gives each output the capacitance,
  transition and fanout limits of its driver inside the partition, and the
  LEF gives each input its connected gate area and each output and
  diode-protected input its diffusion area (``flow/view_pins.tcl``, from
  P10 on), so the chip's tools repair and check the partitions' pins.

------------------------------
12 Sign-off status
------------------------------

Both levels pass their whole sign-off runs, and the project's own checks
pass on the same layouts, in one ``make signoff`` at 39a6dbf (F57). No check
of either kind failed. The results are listed below (record r29).

========================  ==============================================================  ====================================
Check                     Result                                                          Run
========================  ==============================================================  ====================================
Sign-off, ``psw_port``    SIGNOFF PASS, 29 checks passed on P27. Setup met in every mode  S46, release run S48
                          and corner (0 ns at ``scan_lockup_1``, which the scan input
                          reaches at its bound), hold +0.009 ns (fast), ``shift``
                          setup +2.300 ns, DRC 0, LVS, clock skew 0.586 ns, port skew
                          0.251 ns, mutants 90% of all and 90% of control
Sign-off, ``psw_top``     SIGNOFF PASS, 30 checks passed on T49 with P27. Setup           S47, release run S49
                          +0.063 ns in ``gen2``, +2.172 ns in ``gen1`` and +0.964 ns in
                          ``shift``, hold +0.028 ns (fast), no pin over an electrical
                          limit, clock slew 137.6 ps (typical), DRC 0, LVS, mutants
                          86.7% of all and 75% of control
Flat timing               setup +0.327 ns in ``gen2``, +2.198 ns in ``gen1`` and          ``make flat-timing`` in F57
                          +0.749 ns in ``shift``, hold +0.019 ns (fast). The
                          credit-gating path reads +0.513 ns at
                          ``u_sched.grant_dest[0]`` in ``gen2``
Clock insertion and skew  every limit met (section 3.2)                                   ``make clock-tree-check`` in F57
Netlist simulations       scan flush of 2 partition and 8 top chains, four-state reset    ``make gate-checks`` in F57 on the
                          (19 and 88 control outputs known), switch-over and its          final netlists of P27 and T49
                          reversal sweep (8,000 trials, none failed, shortest phase
                          3.636 ns)
Grant latency             7 core cycles on each of 14,616 lines in 12 bench runs,         ``make grant-latency`` in F57 on the
                          against the specification's 9                                   RTL
IR drop, both levels      0.30% (section 2)                                               ``make ir-sum`` on S46 and S47
Outline                   channels 39.84 um, partitions 18.90 um above the core edge,     ``make check-outline`` in F57 on the
                          partition utilization 55.8%                                     placement of T49
Floorplan and scan        9 of 9 items, among them utilization, keep-outs, pin sides and  ``make check-floorplan`` in F57 on
                          order, routing layers and scan chains                           the placement of P27
Hand-off constraints      each SDC's worst slacks within 0.008% of the period of          ``make handoff-sdc-check`` on S46
                          sign-off's                                                      and S47 (F59)
========================  ==============================================================  ====================================

Both layouts contain the broadcast VC change of design review F2 (commit
65cd557). The credit bound of design review F5 is a rule on the link partner
(port description, section 3.2). It never advertises more than 127 unused
header or 2047 unused data credits of a class.

------------------------------
13 Register-gated partition
------------------------------

In release 1.1, 3,987 flops of each partition in 47 register groups take
their clock through instances of the kit's ``sg13g2_slgcp_1``, one copy for
each placement cluster of a group. The top's own clock gates are as in
release 1.0. The partition P27 differs from release 1.0's P15 as listed
below.

==========================  ==============================================  ======================================
Item                        Release 1.1 (P27)                               Release 1.0 (P15)
==========================  ==============================================  ======================================
Outline                     1,807.20 x 918.54 um, core 1,787.04 x 895.86    1,865.76 x 948.78 um, core 1,845.60 x
                            um, margins as in section 1.1                   926.10 um
Pins                        same edges, layers and order, at the positions  ``constraints/psw_port.pins`` of
                            of ``constraints/psw_port.pins``                release 1.0
Scan                        ``scan_en`` = 1 opens every register gate, so   the top's gates only, chains of
                            every flop shifts. Chains of 3,745 and 2,161    3,742 and 2,158 flops
                            flops
``core_clk`` arcs, slow     1.219 to 1.648 ns                               1.146 to 1.355 ns
Workload power, typical     41.4 mW per partition (S46)                     71.5 mW (S29)
Hold, setup                 hold +0.009 ns at fast, setup 0 ns (S46)        +0.036 ns, 0 ns (S29)
==========================  ==============================================  ======================================

Inside the partition the flow balances each clock's branches within 0.30 ns
of its latest. In S46 the partition's registers sat 1.76 ns behind its core
clock pin and 1.85 ns behind its PCLK pin (sign-off's mean clock arrival at
slow), with 0.59 ns of skew inside the partition. The top takes up the wider
spread of the ``core_clk`` arcs in its clock balance on the routed top
(section 3.2). The block's workload power is 233.6 mW (S47), against
350.0 mW in release 1.0 (S30).
