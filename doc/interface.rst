==================================================
Kinross-PSW ports and registers
==================================================

The switching core ``psw_top`` has four transaction-layer ports on its south
edge, one for each port controller, and the clock, reset, register and scan
pins on its north edge. This document gives what is seen at those pins and in
the registers. The behaviour behind them is specified in ``doc/spec.rst``.

------------------------------
1 Top ports
------------------------------

1.1 North edge
==============

The north-edge ports are listed below. "async" marks a port with no clock.

====================  ===  =====  ==========  ===========================================================
Port                  Dir  Width  Clock       Meaning
====================  ===  =====  ==========  ===========================================================
``core_pll_clk``      in   1      CORE_PLL    Gen2 core clock, 137.5 MHz
``refclk``            in   1      REFCLK      PCIe reference clock, 100 MHz, Gen1 core clock
``clk_sel_ref``       in   1      async       1 selects REFCLK for the core, 0 selects CORE_PLL
``clk_ref_active``    out  1      async       1 while REFCLK drives the core tree (driven by a REFCLK flop)
``core_rst_n``        in   1      async       core reset, asserted asynchronously, released on the core clock
``reg_req``           in   1      async       register port request
``reg_we``            in   1      async       1 for a write, bounded as ``reg_addr``
``reg_addr``          in   12     async       byte address, [11:10] selects the window, [1:0] is ignored
``reg_wdata``         in   32     async       write data
``reg_ack``           out  1      async       register port acknowledge (driven by a core flop)
``reg_rdata``         out  32     async       read data (driven by core flops)
``scan_clk``          in   1      SCAN_CLK    scan shift clock, 25 MHz
``scan_mode``         in   1      static      1 in ``shift``: SCAN_CLK on every tree, resets held inactive
``scan_en``           in   1      SCAN_CLK    1 to shift
``scan_in``           in   8      SCAN_CLK    chain inputs
``scan_out``          out  8      SCAN_CLK    chain outputs
====================  ===  =====  ==========  ===========================================================

1.2 South edge
==============

Each port N (0 to 3) has the ports below, with the prefix ``pN_``. Every one
of them except ``pN_pclk`` and ``pN_rst_n`` is timed on PCLKN, with an input
delay of 40% and an output delay of 45% of its period.

===================  ===  =====  ===========================================================================
Port                 Dir  Width  Meaning
===================  ===  =====  ===========================================================================
``pN_pclk``          in   1      port clock, 125 MHz in ``gen2`` and 62.5 MHz in ``gen1``
``pN_rst_n``         in   1      port reset, asserted asynchronously, held low while the link is down
``pN_rx_data``       in   32     ingress DW
``pN_rx_valid``      in   1      ingress beat valid
``pN_rx_sop``        in   1      beat carries DW0 of a TLP
``pN_rx_eop``        in   1      beat carries the last DW of a TLP
``pN_rx_ready``      out  1      the switch takes the beat
``pN_rx_fc_valid``   out  1      one ingress credit release in this cycle
``pN_rx_fc_vc``      out  1      VC of the release
``pN_rx_fc_type``    out  2      class of the release: 0 posted, 1 non-posted, 2 completion
``pN_rx_fc_hdr``     out  8      header credits released
``pN_rx_fc_data``    out  12     data credits released
``pN_tx_data``       out  32     egress DW
``pN_tx_valid``      out  1      egress beat valid
``pN_tx_sop``        out  1      beat carries DW0 of a TLP
``pN_tx_eop``        out  1      beat carries the last DW of a TLP
``pN_tx_abort``      out  1      with ``pN_tx_eop`` only: the TLP must be dropped
``pN_tx_ready``      in   1      the controller takes the beat
``pN_tx_fc_valid``   in   1      update of one class's credit limit in this cycle
``pN_tx_fc_vc``      in   1      VC of the update
``pN_tx_fc_type``    in   2      class of the update: 0 posted, 1 non-posted, 2 completion
``pN_tx_fc_hdr``     in   8      cumulative header credit limit, modulo 256
``pN_tx_fc_data``    in   12     cumulative data credit limit, modulo 4096
===================  ===  =====  ===========================================================================

------------------------------
2 Stream rules
------------------------------

Both streams follow the same rules. A beat transfers on a rising edge of PCLK
when valid and ready are both 1. The sender must not wait for ready before
raising valid. Once valid is 1, the sender holds valid and the beat until it
transfers. The only exceptions are the resets of section 7, at which the
switch may withdraw a first beat of a TLP that was offered and not taken, or
replace an offered beat by the abort beat. Valid may be 0
between the beats of a TLP. The first beat of a TLP has sop = 1 and carries
DW0, and its last beat has eop = 1. A one-DW TLP does not exist, so sop and
eop are never both 1 on a beat of a well-formed TLP. DWs are as on the PCIe
wire (bit 31 is bit 7 of the first byte).

The ingress stream carries exactly the header, the payload and the digest of
each TLP. ``rx_ready`` is driven by a register and does not depend on
``rx_valid``. It is 1 only while the port's PCLK side is live
(``doc/spec.rst``, section 10) and at least 3 of the 4 entries of the port's
descriptor FIFO are free, so it may be 0 in any cycle.

The egress stream may drop ``tx_valid`` inside a TLP (cut-through), in
particular while the core runs on REFCLK in a Gen2 part. A TLP that ends with
``tx_abort`` = 1 (on its ``tx_eop`` beat, ``tx_data`` not defined) must be
dropped by the port controller. The controller must therefore keep a whole
TLP before sending it on the link, which its replay buffer does.
``tx_abort`` is 1 only on a beat with ``tx_eop`` = 1.

------------------------------
3 Credit interfaces
------------------------------

3.1 Ingress credits
===================

The switch buffers each ingress TLP in a region of its class. The port
controller must advertise the credits below in InitFC. They are those of
``DESC_ENTRIES`` = 8, the value of the design (``doc/spec.rst``, section 6.1).
One data credit is 16 bytes. The switch never advertises infinite credits.

=====  ========================  ==============  ============
VC     Class                     Header credits  Data credits
=====  ========================  ==============  ============
0      posted (P)                3               121
0      non-posted (NP)           1               1
0      completion (Cpl)          1               59
1      posted (P)                1               29
1      non-posted (NP)           1               1
1      completion (Cpl)          1               29
=====  ========================  ==============  ============

A link that does not enable VC1 advertises VC0 only, and every TC of that
port must then map to VC0 in ``TCVC_MAP``.

Each cycle with ``rx_fc_valid`` = 1 is one release event for the class given
by ``rx_fc_vc`` and ``rx_fc_type``. The controller adds ``rx_fc_hdr`` and
``rx_fc_data`` to the credits allocated for that class and reports them to
its link partner in UpdateFC. The event has no ready and must be taken in
every cycle. A forwarded, discarded or malformed TLP releases 1 header credit
and its data credits once its lines are free. Releases of one class that
reach the PCLK side in the same cycle are merged into one event, and at a
clear after a core reset the outstanding credits of each class are released
in one event per class, so ``rx_fc_hdr`` can exceed 1.

A TLP that exceeds the header credits of its class, or the lines of its
region, is dropped as malformed and counted (``doc/spec.rst``, section 7.2).

3.2 Egress credits
==================

The controller presents the credit limits of its link partner on ``tx_fc``,
one class per cycle, as the cumulative values of InitFC and UpdateFC
(CREDIT_LIMIT in PCIe terms). Limits never move backward. The switch counts a
TLP as consumed at its ``tx_eop`` beat without abort: 1 header credit and
ceil(payload DW / 4) data credits of its class and egress VC. The available
credits are the limit minus the consumed count, modulo 256 for headers and
4096 for data, and a TLP is started only when they cover it. The controller
must use ``TCVC_MAP`` N as the TC/VC map of its link, and it sends every
egress TLP, each copy of a broadcast message included, on the VC that this
map gives the TLP's TC.

The link partner must keep the PCIe bound on outstanding credits. It never
advertises more than 127 unused header credits or 2047 unused data credits
of a class, which is 2^(n - 1) - 1 for a credit field of n bits (8 for
headers, 12 for data), as required by the PCI Express Base Specification,
section 2.6.1, Flow Control Rules, with the rules for the FC information
tracked by the receiver and by the transmitter. The limit minus the consumed
count of every class is therefore at most 127 header and 2047 data credits
at all times, and the controller must never present a limit beyond that. The
switch reads the difference modulo 256 and 4096 as a signed number, which is
exact up to the bound. A difference of 128 header or 2048 data credits or
more would read as no credit, and that class would never be granted again. A
link partner that advertises exactly 127 and 2047 credits in every class is
served at the line rate (run ``credit_bound``, ``doc/spec.rst``, section
15.2).

After ``pN_rst_n`` the limits are 0. Updates are taken from the third rising
edge of ``pN_pclk`` after ``pN_rst_n`` rises, and updates before are ignored.
For a class that the link partner advertises as infinite, the controller
keeps the limit at the largest difference that the rule above allows, and
updates it after every TLP of that class.

------------------------------
4 Register port
------------------------------

4.1 Handshake
=============

The register port is a four-phase handshake with no clock. ``reg_req`` passes
a two-flop synchroniser on the core clock. Edge c0 below is the first core
clock edge at which the synchroniser output is 1, two or three edges after
``reg_req`` rises. The register port leaves reset at the fourth core clock
edge after ``core_rst_n`` rises, so c0 is never earlier than the sixth. The
sequence of one access is given below.

======================  ================================================================================
When                    What happens
======================  ================================================================================
``reg_req`` rises       ``reg_addr``, ``reg_we`` and ``reg_wdata`` must be settled within 7.272 ns and
                        held until ``reg_ack`` rises
c0 + 2                  address, ``reg_we`` and write data captured
c0 + 3                  access: the write is performed, or read data are registered on ``reg_rdata``
c0 + 4                  ``reg_ack`` rises
after ``reg_ack``       the master lowers ``reg_req``
``reg_req`` falls       ``reg_ack`` falls at the core edge after the synchroniser output falls
next access             the master may raise ``reg_req`` again once ``reg_ack`` has fallen
======================  ================================================================================

An in-band configuration access in the access cycle delays the register-port
access by one cycle (section 6), so ``reg_ack`` then rises at c0 + 5. The
paths from ``reg_addr``, ``reg_we`` and ``reg_wdata`` to their capture
registers are bounded at 3.0 ns, and those from the ``reg_rdata`` and
``reg_ack`` registers to the ports at 7.272 ns. ``reg_rdata`` is valid while
``reg_ack`` is 1 after a read. Its value after a write is not specified.
Register-port writes always write all 32 bits.

4.2 Address map
===============

The 12-bit address holds four windows of 0x400 bytes, one for each bridge.
Bridge N occupies N x 0x400 to N x 0x400 + 0x3FF. The structures in a window
are listed below. Unlisted offsets read 0 and ignore writes.

==============  ====================================================  ================
Offset          Structure                                             Bridges
==============  ====================================================  ================
0x000 - 0x03F   PCI-compatible Type 1 header                          0 to 3
0x040 - 0x043   PCI Express capability                                0 to 3
0x100 - 0x107   ACS extended capability                               1 to 3
0x200 - 0x24F   switch registers                                      0 only
==============  ====================================================  ================

------------------------------
5 Registers
------------------------------

5.1 Type 1 header
=================

Every bridge has the header below at offset 0x000 of its window. N is the
bridge number. Fields not named read 0.

======  =====================  ======  ============  =====================================================
Offset  Name                   Access  Reset         Fields
======  =====================  ======  ============  =====================================================
0x00    ID                     RO      0x050N1D0F    [15:0] vendor 0x1D0F, [31:16] device 0x0500 + N
0x04    COMMAND_STATUS         RW      0x00100000    [0] IO space, [1] memory space, [2] bus master (RW,
                                                     stored only), [20] capabilities list (RO 1)
0x08    CLASS_REVISION         RO      0x06040001    [7:0] revision 0x01, [31:8] class 0x060400
0x0C    HEADER_TYPE            RO      0x00010000    [23:16] header type 0x01
0x10    BAR0                   RO      0x00000000    not implemented
0x14    BAR1                   RO      0x00000000    not implemented
0x18    BUS_NUMBERS            RW      0x00000000    [7:0] primary, [15:8] secondary, [23:16] subordinate
0x1C    IO_BASE_LIMIT          RW      0x00000000    [7:4] IO base address [15:12], [15:12] IO limit
                                                     address [15:12], [3:0] and [11:8] read 0 (16-bit IO)
0x20    MEMORY_BASE_LIMIT      RW      0x00000000    [15:4] memory base address [31:20], [31:20] memory
                                                     limit address [31:20]
0x24    PREF_BASE_LIMIT        RW      0x00010001    [15:4] base address [31:20], [31:20] limit address
                                                     [31:20], [3:0] and [19:16] read 1 (64-bit)
0x28    PREF_BASE_UPPER        RW      0x00000000    [31:0] prefetchable base address [63:32]
0x2C    PREF_LIMIT_UPPER       RW      0x00000000    [31:0] prefetchable limit address [63:32]
0x30    IO_UPPER               RW      0x00000000    [15:0] IO base upper, [31:16] IO limit upper (stored
                                                     only, not used by routing)
0x34    CAPABILITY_POINTER     RO      0x00000040    [7:0] 0x40
0x38    EXPANSION_ROM          RO      0x00000000    not implemented
0x3C    BRIDGE_CONTROL         RW      0x00000000    [31:16] bridge control (stored only)
======  =====================  ======  ============  =====================================================

The windows used by routing are derived from these fields as follows:

- memory: address [63:32] = 0 and address [31:20] from base to limit
- prefetchable: address [63:20] from {upper base, base} to {upper limit, limit}
- IO: address [31:16] = 0 and address [15:12] from base to limit
- bus range: bus numbers from secondary to subordinate

A window whose base is above its limit is empty. After reset every window of
every bridge covers the first MB (memory) or the first 4 KB (IO), and every
bus range is bus 0, so software must program the bridges before traffic.
Where windows or bus ranges of several bridges hold an address or bus, the
lowest bridge number wins.

5.2 PCI Express capability
==========================

The capability header is read-only. The rest of the capability structure reads
0.

======  =====================  ======  ============  =====================================================
Offset  Name                   Access  Reset         Fields
======  =====================  ======  ============  =====================================================
0x40    PCIE_CAPABILITY        RO      see fields    [7:0] ID 0x10, [15:8] next 0x00, [19:16] version 2,
                                                     [23:20] port type 5 (bridge 0, upstream) or 6
                                                     (bridges 1 to 3, downstream): 0x00520010 for
                                                     bridge 0 and 0x00620010 for bridges 1 to 3
======  =====================  ======  ============  =====================================================

5.3 ACS capability
==================

Bridges 1 to 3 have the ACS extended capability below. In bridge 0 these
offsets read 0.

======  =====================  ======  ============  =====================================================
Offset  Name                   Access  Reset         Fields
======  =====================  ======  ============  =====================================================
0x100   ACS_HEADER             RO      0x0001000D    [15:0] ID 0x000D, [19:16] version 1, [31:20] next 0
0x104   ACS_CAP_CONTROL        RW      0x0000001F    [15:0] capability 0x001F (RO); control (RW):
                                                     [16] source validation, [17] translation blocking,
                                                     [18] P2P request redirect, [19] P2P completion
                                                     redirect, [20] upstream forwarding
======  =====================  ======  ============  =====================================================

Routing uses bits [16], [18] and [19]. Bits [17] and [20] are stored only.

5.4 Switch registers
====================

The switch registers lie in bridge 0's window. N is a port number. In the
windows of bridges 1 to 3 these offsets read 0.

============  ==================  ======  ============  ==================================================
Offset        Name                Access  Reset         Fields
============  ==================  ======  ============  ==================================================
0x200         SW_ID               RO      0x50535701    [31:0] identifier
0x204         SW_STATUS           RO      0x00000010    [3:0] port N up, [4] ``clk_ref_active``
                                                        synchronised to the core clock
0x210 + 4N    TCVC_MAP N          RW      0x00000000    [7:0] bit TC = 1 maps TC to VC1 on link N
0x220 + 4N    ERR_MALFORMED N     RW      0x00000000    [15:0] malformed TLPs dropped at port N
0x230 + 4N    ERR_DROP N          RW      0x00000000    [15:0] TLPs from port N discarded without a bus line
0x240 + 4N    ERR_UR N            RW      0x00000000    [15:0] UR completions sent for requests from port N
============  ==================  ======  ============  ==================================================

The error counters are 16 bits wide and saturate at 0xFFFF. Any write clears
a counter, whatever its data and byte enables, and an event in the cycle of
the clear is still counted. ``ERR_MALFORMED`` counts at most one TLP per two
PCLK cycles and keeps up to 63 waiting, so a flood of one-beat TLPs is
undercounted (``doc/spec.rst``, section 7.2). ``SW_STATUS`` bit 4 follows
``clk_ref_active`` two or three core cycles late, and bits [3:0] follow the
port state of ``doc/spec.rst``, section 10.

A write to ``TCVC_MAP`` N changes the egress VC of route lookups at once, but
reaches the ingress check on PCLKN through a handshake crossing. Every TLP
whose first beat is taken more than 8 PCLKN cycles plus 4 core cycles after
the core clock edge at which ``reg_ack`` rises is classified with the new
map. For an in-band write the time counts from the core edge after its
access cycle. The bound is 168 ns in ``gen1``, 104 ns for a Gen2 part on
REFCLK and 93.1 ns in ``gen2``. It is two trips of the request toggle
through a two-flop synchroniser on PCLK (4 cycles each, with phase) and one
trip of the acknowledge on the core clock (4 cycles), because the crossing
may have just sent the old map when the write lands.

------------------------------
6 In-band configuration
------------------------------

A CfgRd or CfgWr from port 0 that routes to bridge N (``doc/spec.rst``,
section 7.3) accesses bridge N's window. Its 10-bit register number r
(extended register number and register number) addresses offset 4 x r. The
switch registers of bridge 0 are therefore also reached in-band. Accesses at
offset 0x400 and above read 0 and ignore writes. A read returns the whole DW.
The device and function numbers of a Type 0 request are not checked.

The payload is in PCIe byte order. Its first byte (bits 31:24 of the data DW
on the stream) is register byte 0 (bits 7:0 of the register), and the last
byte (bits 7:0) is register byte 3 (bits 31:24). A write changes register
byte i only where bit i of the first DW byte enables is 1. A CplD returns the
register in the same order.

The completion carries status SC and the completer ID of the addressed
bridge, which is bridge N's primary bus number, device N (0 for bridge 0) and
function 0. A CfgRd is answered with a CplD of one DW and a CfgWr with a Cpl.
The completer ID is taken after the access, as the completion is sent, so a
CfgWr to ``BUS_NUMBERS`` is answered with its new primary bus number. A
register-port write to the same bridge's ``BUS_NUMBERS`` that is performed in
the cycle after the in-band access (as in case 1 of section 7.1) also sets
the completer ID of that completion.

------------------------------
7 Collisions and order
------------------------------

Requests that can meet on one address or resource, and the outcome of each,
are listed below. "Free" means that either order may be seen and a testbench
must accept both.

7.1 Registers
=============

The register collisions are these.

======  =================================================  ==============================================
Case    Requests                                           Outcome
======  =================================================  ==============================================
1       register-port access and in-band configuration     The in-band access is performed first and the
        access in the same core cycle, to the same or any  register-port access one cycle later. A
        register                                           register-port write wins over an in-band write
                                                           to the same register. An in-band read returns
                                                           the value before a register-port write, and a
                                                           register-port read returns the value after an
                                                           in-band write. Neither access is lost.
2       register-port access and in-band access in         Performed in the order of their access cycles.
        different cycles                                   Seen from the pins the order is free, because
                                                           ``reg_req`` passes a synchroniser of two or
                                                           three cycles.
3       counter write and a counted event in the same      The counter is cleared and the event counted,
        cycle                                              so it reads 1.
4       ``core_rst_n`` asserted during a register-port     ``reg_ack`` falls with the reset. An access
        handshake                                          whose access cycle had passed was performed,
                                                           otherwise it is lost. If ``reg_req`` is still 1
                                                           when the reset ends, it is taken as a new
                                                           request and acknowledged, so a write may be
                                                           performed twice.
5       first core cycle after ``core_rst_n`` ends         A ``reg_req`` that is 1 is seen by the
                                                           synchroniser (reset to 0) as a new request. Its
                                                           c0 is the sixth core clock edge after
                                                           ``core_rst_n`` rises (section 4.1).
6       ``TCVC_MAP`` written with traffic on the port      Applies to route lookups after the write, and
                                                           at ingress after the settling time of section
                                                           5.4. Within that time either map may be used.
                                                           TLPs already stored keep their VC, so software
                                                           changes it only while the port is idle.
7       window, bus number or ACS field written with       Applies to route lookups after the write. TLPs
        traffic                                            already routed keep their route.
======  =================================================  ==============================================

7.2 Scheduling and credits
==========================

The scheduling and credit collisions are these.

======  =================================================  ==============================================
Case    Requests                                           Outcome
======  =================================================  ==============================================
8       two sources with TLPs for one destination          Sources are evaluated in different cycles. The
                                                           first one eligible at its evaluation owns the
                                                           destination until its last line, and TLPs never
                                                           interleave at an egress. The order between
                                                           sources is free. The first source refused
                                                           reserves the destination (``doc/spec.rst``,
                                                           section 8.2), unless another source's
                                                           reservation blocks it there. A reservation
                                                           ended by a grant is cleared one cycle later,
                                                           so the next source may be refused by it once
                                                           more.
9       two eligible heads of one source                   Round robin over the six queues.
10      TLPs of one source, port and VC                    Delivered in the order of section 8.3 of
                                                           ``doc/spec.rst``. Every other order is free.
11      grant and credit return of one class at one        Both enter the counter in ``top_sched`` in one
        destination in one cycle                           edge. The take is counted once and the return
                                                           once.
12      ``tx_fc`` update in the cycle of a grant of that   The grant uses the older limit. The new limit
        class                                              is used from a later evaluation. No update is
                                                           lost.
13      ``tx_fc`` update and ``tx_eop`` of the same class  Both take effect: the limit is replaced and the
        in one PCLK cycle                                  consumed count advanced.
14      two ``tx_fc`` updates of one class in successive   The later limit stands.
        cycles
15      ``tx_fc`` update while ``pN_rst_n`` is low or in   Ignored.
        the first two PCLK cycles after it rises
16      configuration request from port s while another    The request needs egress s unowned. If another
        source sends to egress s                           source's TLP owns it, the request waits and may
                                                           reserve. Once granted, it owns egress s until
                                                           its completion, and other sources wait.
17      UR completion and another TLP for the source's     As two TLPs for one destination (case 8).
        own egress
18      overlapping windows or bus ranges                  The lowest bridge number wins. An address in
                                                           the own window of a downstream source's bridge
                                                           gives no route, even where a peer window also
                                                           holds it.
======  =================================================  ==============================================

7.3 Resets and clocks
=====================

The collisions with resets and clock changes are these. The full sequence of
each reset is given in ``doc/spec.rst``, section 10.

======  =================================================  ==============================================
Case    Requests                                           Outcome
======  =================================================  ==============================================
19      ``pN_rst_n`` falls inside an rx or tx TLP of       The TLP is abandoned without an end beat.
        port N                                             ``rx_ready``, ``tx_valid`` and ``rx_fc_valid``
                                                           fall at once.
20      TLP to port N while port N is in reset             Discarded at its source, UR for a non-posted
                                                           request. A TLP already granted is discarded at
                                                           N's egress without a completion. For a request
                                                           in flight when the reset falls, UR or no
                                                           completion is free. A request that reaches its
                                                           source after ``SW_STATUS`` bit N reads 0 gets
                                                           UR. That UR completion is checked and counted
                                                           on the VC of the source's map at the request's
                                                           TC.
21      broadcast while a downstream port is in reset      The port is left out of the mask at the grant,
                                                           and the other ports receive the message. If
                                                           the port goes down after the grant, its lines
                                                           are discarded at its egress. With an empty mask
                                                           the message is dropped and counted in
                                                           ``ERR_DROP`` 0. Each port that receives the
                                                           message gets it on the VC that its own
                                                           ``TCVC_MAP`` gives the message's TC at the
                                                           route lookup (``doc/spec.rst``, section 7.4).
22      ``pN_rst_n`` falls again during the port           The handshake restarts, and the port comes up
        handshake                                          once, after the last release.
23      beat in the first cycle with ``pN_rx_ready`` = 1   The beat is taken.
        after a reset
24      ``core_rst_n`` falls inside a tx TLP               The TLP is ended with ``tx_abort`` and
                                                           ``tx_eop`` once ``tx_ready`` allows. The abort
                                                           beat may replace a beat that was offered and
                                                           not taken.
25      ``core_rst_n`` falls inside an rx TLP              The TLP is discarded and its credits released.
                                                           Its remaining beats, taken after the reset, are
                                                           dropped.
26      ``core_rst_n`` and ``pN_rst_n`` both low           Port N comes up after both are released and
                                                           both handshakes are complete.
27      ``clk_sel_ref`` changes with TLPs in flight        No TLP is lost or duplicated.
28      ``clk_sel_ref`` changes again before a switch      The mux follows the last value, and the two
        completes                                          clocks are never gated through at once.
======  =================================================  ==============================================

------------------------------
8 Partition ports
------------------------------

This section is a reference for integration and for the partition's own
checks. ``psw_port`` is instantiated four times without parameter overrides.
Every output is driven by a register and every input is registered at the
edge.

8.1 South edge
==============

The south edge carries ``pclk``, ``rst_n`` and every stream and credit port
of section 1.2 without the ``pN_`` prefix (``rx_data`` to ``tx_fc_data``),
with the same widths and rules. All are timed on PCLK.

8.2 North edge
==============

The north-edge ports are in the core clock domain, except the scan ports in
``shift``. Packed per-queue fields of queue q lie at [q x W +: W], where W is
the field width, and queue q is class vc x 3 + type.

===========================  ===  =====  ====================================================================
Port                         Dir  Width  Meaning
===========================  ===  =====  ====================================================================
``core_clk``                 in   1      core clock (CORE_PLL, REFCLK or SCAN_CLK by mode)
``core_rst_n``               in   1      core reset, already synchronised, one more stage inside
``scan_mode``                in   1      1 in ``shift``
``scan_en``                  in   1      1 to shift
``scan_in``                  in   2      [0] core segment, [1] PCLK segment
``scan_out``                 out  2      [0] core segment, [1] PCLK segment, tied low in RTL
``bus_out_valid``            out  1      line valid, in the cycle after the SRAM read
``bus_out_sop``              out  1      first line of a TLP
``bus_out_eop``              out  1      last line of a TLP
``bus_out_last``             out  2      valid DWs in the line minus 1, meaningful only with eop (reset 0)
``bus_out_dest``             out  4      destination port mask, registered from the line's ``grant_dest``
``bus_out_cfg``              out  1      configuration request line for ``top_cfg``
``bus_out_type0``            out  1      egress rewrites Cfg Type 1 to Type 0 (sop line only)
``bus_out_vc``               out  1      egress VC from the route response (FWD, 0 for a broadcast) or of the
                                         queue (UR, CFG). Left open in ``psw_top``, which takes each line's
                                         VC from ``top_sched``
``bus_out_data``             out  128    DW0 in [127:96], DW1 in [95:64], DW2 in [63:32], DW3 in [31:0]
``bus_in_valid``             in   1      line for this port (qualified in the top)
``bus_in_sop``               in   1      first line of a TLP
``bus_in_eop``               in   1      last line of a TLP
``bus_in_last``              in   2      valid DWs in the line minus 1
``bus_in_type0``             in   1      rewrite Cfg Type 1 to Type 0
``bus_in_vc``                in   1      egress VC of the line at this port, from ``top_sched``
``bus_in_data``              in   128    line
``head_valid``               out  6      queue q not empty and its head may go by the ordering rule
``head_kind``                out  12     2 bits per queue: 0 FWD, 1 UR, 2 CFG, 3 DROP
``head_dest``                out  24     4 bits per queue: ``route_rsp_dest`` for FWD, 0 for UR, CFG and DROP
``head_vc``                  out  6      egress VC per queue, 0 and unused for a broadcast
``head_lines``               out  24     4 bits per queue: lines at the egress (FWD: TLP lines, UR and
                                         CFG: 1, DROP: 0)
``head_data``                out  24     4 bits per queue: egress data credits (FWD: payload, UR: 0,
                                         CFG: 1 for CfgRd, 0 for CfgWr)
``head_np``                  out  6      the head is non-posted
``credit_valid``             out  1      credit increment of class ``credit_class`` in this cycle
``credit_class``             out  3      class q of the increment
``credit_hdr``               out  8      header credits added, with ``credit_valid``
``credit_data``              out  12     data credits added, with ``credit_valid``
``credit_room``              out  2      egress FIFO lines drained in this cycle (0 to 3), independent of
                                         ``credit_valid``
``grant_valid``              in   1      this slot is granted to the partition
``grant_first``              in   1      first slot of a TLP: take the head of ``grant_queue``
``grant_queue``              in   3      queue index, with ``grant_first``
``grant_kind``               in   2      0 FWD (read a line), 1 UR (send the UR completion), 2 CFG (send
                                         the request line to ``top_cfg``), 3 DROP (free lines, release
                                         credits, no bus line)
``grant_dest``               in   4      destination mask (FWD), the source's own port (UR, CFG), 0 (DROP)
``grant_idle``               in   1      level: high only while the port is not up, at least 11 cycles
                                         after the last grant or take touching the port
``route_req_valid``          out  1      route request, held until ``route_rsp_valid``
``route_req_fmt_type``       out  8      DW0[31:24]
``route_req_tc``             out  3      TC
``route_req_addr``           out  64     memory or IO address, [1:0] = 0, upper 32 bits 0 for 3 DW
``route_req_id``             out  16     DW2[31:16]: Cfg bus, device and function, or target bus
``route_req_requester``      out  16     requester ID, DW1[31:16]
``route_rsp_valid``          in   1      one-cycle response, two cycles after the top samples the request
``route_rsp_kind``           in   2      0 FWD, 1 UR, 2 CFG, 3 DROP
``route_rsp_dest``           in   4      destination mask, except for a broadcast (port 0 only), which has
                                         {VC at port 3, VC at port 2, VC at port 1, 1}. The VC at port N is
                                         bit TC of ``TCVC_MAP`` N (``doc/spec.rst``, section 7.4)
``route_rsp_vc``             in   1      egress VC, 0 and unused for a broadcast
``route_rsp_type0``          in   1      rewrite to Type 0 at egress
``cfg_tcvc_map``             in   8      this port's ``TCVC_MAP`` for the ingress VC (static)
``cfg_completer_id``         in   16     completer ID for UR completions (static)
``stat_up``                  out  1      the port is up
``stat_malformed``           out  1      one-cycle pulse per malformed TLP dropped, at most one per two
                                         PCLK cycles
``stat_drop``                out  1      one-cycle pulse per TLP discarded by a DROP grant
``stat_ur``                  out  1      one-cycle pulse per UR completion sent
===========================  ===  =====  ====================================================================

The partition never stalls a granted slot. Each ``grant_valid`` with
``grant_first`` = 0 continues the TLP in progress with its next line. UR,
CFG and DROP grants occur only with ``grant_first`` = 1 and use one slot.
A head taken by a grant registered at the end of evaluation t is gone from
``head_`` at the end of cycle t + 2, because ``head_`` is registered after
the pop of the north-edge grant register.

The partition sends increments of credits, never a credit status. Once
``stat_up`` has been high for one cycle, it sends limit minus consumed of
every class (the initial load), then the rise of each limit, one class per
cycle. ``credit_room`` carries the lines drained from the egress FIFO and is
0 while the port is not up. The scheduler counts the credits and room itself
(``doc/spec.rst``, section 6.3).

Only ``grant_valid`` and ``grant_idle`` are driven per partition. The other
``grant_`` fields are shared by the four partitions and are meaningful only
with ``grant_valid``.


``top_route`` samples port t mod 4 in core cycle t and drives
``route_rsp_valid`` in cycle t + 2 (``doc/spec.rst``, section 5.3). The
partition holds ``route_req_valid`` high for the cycle after
``route_rsp_valid`` and may present its next request in the cycle after
that. A top that answered later would look the held request up twice.
