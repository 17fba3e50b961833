==================================================
Kinross-PSW integration notes
==================================================

The switching core ``psw_top`` is handed to chip integration as a hardened
block that contains four hardened port partitions (``psw_port``). It sits
between four port controllers on its south edge and the chip PLL, the
reference clock, the management controller and the scan controller on its
north edge. Its ports and registers are specified in ``doc/interface.rst`` and
its behaviour in ``doc/spec.rst``. This document lists what the chip must
provide and what it receives.

------------------------------
1 Clocks
------------------------------

The chip must provide the clocks below.

==================  ==========================  ===================================================
Port                Frequency                   Rule
==================  ==========================  ===================================================
``core_pll_clk``    137.5 MHz                   from the chip PLL, Gen2 parts only
``refclk``          100 MHz                     PCIe reference, always running, on every part
``pN_pclk``         125 MHz (Gen2),             from port controller N, running whenever the core
                    62.5 MHz (Gen1)             is powered, also while ``pN_rst_n`` is low
``scan_clk``        25 MHz                      in scan shift only, may be held low otherwise
==================  ==========================  ===================================================

PCLK must keep running while ``pN_rst_n`` is low. The PCLK side of a partition
takes part in both reset handshakes and sends the abort beat after a core
reset. Without PCLK the port stays down, and after a core reset it is never
reported up again.

The core leaves every reset on REFCLK, so REFCLK must run before
``core_rst_n`` is released. A Gen2 part then selects CORE_PLL by holding
``clk_sel_ref`` low. The Gen1-only part, whose PLL is fused off, must tie
``clk_sel_ref`` high, so that its core stays on REFCLK.

The chip PLL must keep CORE_PLL toggling until ``clk_ref_active`` is high.
Before the PLL relocks, or stops for any other reason, the chip raises
``clk_sel_ref`` and waits for ``clk_ref_active``. A PLL that stops its output
on loss of lock before that would leave the core clock stopped until
``core_rst_n`` is asserted. To return to CORE_PLL, the chip lowers
``clk_sel_ref`` only once the PLL is locked and its output stable. The switch
takes about 52 ns, and no TLP is lost or duplicated (``doc/spec.rst``,
section 11).

------------------------------
2 Resets
------------------------------

``core_rst_n`` and ``pN_rst_n`` are active low and may be asserted
asynchronously. The core synchronises their release itself. Port controller
N must hold ``pN_rst_n`` low while its link is down. Each reset may be
asserted alone, and what the port controllers see in each case is given in
``doc/spec.rst``, section 10.

------------------------------
3 Port controllers
------------------------------

The port controllers must meet the rules below.

- Advertise in InitFC the ingress credits of ``doc/interface.rst``, section
  3.1 (``DESC_ENTRIES`` = 8, in VC0: posted 3 headers and 121 data,
  non-posted 1 and 1, completions 1 and 59, in VC1: posted 1 and 29,
  non-posted 1 and 1, completions 1 and 29), never infinite credits, and
  report the released credits of ``rx_fc`` in UpdateFC. One ``rx_fc`` event
  may carry more than one header credit.
- Present the link partner's credit limits on ``tx_fc`` as cumulative values,
  sent again after every ``pN_rst_n``, no earlier than the third rising edge
  of ``pN_pclk`` after its release, and within the bound on limit minus
  consumed of ``doc/interface.rst``, section 3.2, which a link partner within
  the PCIe bounds never exceeds.
- Keep each egress TLP whole before sending it, and drop a TLP that ends with
  ``tx_abort``.
- Forward only TLPs within a Max_Payload_Size of 128 bytes. Larger TLPs are
  dropped by the core as malformed.
- Use the same TC to VC mapping on the link as the core's ``TCVC_MAP`` of that
  port, and map every TC to VC0 on a link without VC1. Software changes
  ``TCVC_MAP`` only while the port is idle and sends no TLP on the new map
  before its settling time (``doc/interface.rst``, section 5.4).

Each transaction-layer port is budgeted at 40% of the PCLK period for input
delay (3.2 ns at 125 MHz) and 45% for output delay (3.6 ns), measured at the
core's pin from the PCLK edge at its ``pN_pclk`` pin. The controller and the
wiring between must fit into these budgets.

------------------------------
4 Register port
------------------------------

The management controller drives the four-phase register port of
``doc/interface.rst``, section 4. It must settle ``reg_addr``, ``reg_we`` and
``reg_wdata`` within 7.272 ns of raising ``reg_req`` and hold them until
``reg_ack`` rises. It may sample ``reg_rdata`` from 7.272 ns after it sees
``reg_ack`` rise, and must then lower ``reg_req`` and wait for ``reg_ack`` to
fall before the next access. Software must program the bridges' windows and
bus numbers before traffic, because after reset they overlap.

------------------------------
5 Scan
------------------------------

The scan controller drives SCAN_CLK, ``scan_mode``, ``scan_en`` and the eight
chains. In functional use ``scan_mode`` and ``scan_en`` must be tied or held
at 0. In shift, ``scan_mode`` = 1 routes SCAN_CLK to every clock tree and holds
every reset inactive, and ``scan_en`` = 1 shifts. Chain k runs from
``scan_in[k]`` to ``scan_out[k]``. Chain 2N runs through the core segment of
partition N and then a quarter of the top's flops, and chain 2N + 1 is the
PCLK segment of partition N (``doc/spec.rst``, section 12). Their lengths
are those of the scan netlist of the hand-off.

------------------------------
6 Hand-off views
------------------------------

The views of both levels are built by ``make handoff`` from the routed
databases and collected under ``build/handoff/`` with the names below. The
constraints of each mode are kept in the repository under ``constraints/``.

=============  ================================================  ================================================
View           ``psw_port``                                      ``psw_top``
=============  ================================================  ================================================
GDS            ``build/handoff/psw_port/psw_port.gds``           ``build/handoff/psw_top/psw_top.gds``
LEF            ``build/handoff/psw_port/psw_port.lef``           ``build/handoff/psw_top/psw_top.lef``
Liberty        ``build/handoff/psw_port/psw_port_CORNER.lib``    ``build/handoff/psw_top/psw_top_CORNER.lib``
Netlist        ``build/handoff/psw_port/psw_port.v``             ``build/handoff/psw_top/psw_top.v``
SPEF           ``build/handoff/psw_port/psw_port.spef``          ``build/handoff/psw_top/psw_top.spef``
SDC            ``build/handoff/psw_port/psw_port.MODE.sdc``      ``build/handoff/psw_top/psw_top.MODE.sdc``
=============  ================================================  ================================================

CORNER is ``slow``, ``typ`` or ``fast``, and MODE is ``gen2``, ``gen1`` or
``shift``. One Liberty view per corner serves every mode, because the modes
differ only in the clocks at the block's pins. The kit gives one set of
extraction rules, so one SPEF serves every corner. The partition's views
come from run P06. The top has no routed layout yet, so its views are not
built (``signoff/pending``). Figures that rest on an abstract or a
typical-only SRAM model are marked as estimates in the run records.

The partition's Liberty view gives its core clock latency from the
``core_clk`` pin as clock tree path arcs (1.10 to 1.31 ns at the slow
corner in P06). The top balances its own tree against the mean of these,
so a chip that uses the partition alone must do the same.

------------------------------
7 Outline and pin order
------------------------------

The partition outline is 1,865.76 by 948.78 um, around a core of 1,845.60
by 926.10 um (run P06). The top outline is 7,623.36 by 1,273.86 um (run T06,
``doc/spec.rst`` section 3).

The partition's transaction-layer pins are on its south edge, and its spine
interface, ``core_clk`` and scan pins on its north edge. The pins of each edge
lie in the gap between the two SRAMs of that edge, in pairs on Metal2 and
Metal4 at one x position, on the 0.48 um track grid. The order from west to
east is listed below. Within a group, pins are in dictionary order of their
names.

======  =============================================================================================
Edge    Groups from west to east
======  =============================================================================================
North   ``scan_in``, ``scan_mode``, ``scan_en``, ``core_rst_n``, ``cfg_``, ``stat_``, ``route_req_``,
        ``route_rsp_``, ``head_``, ``credit_``, ``core_clk``, ``grant_``, ``bus_in_``,

        ``bus_out_``, ``scan_out``
South   ``rx_data``, ``rx_valid``, ``rx_sop``, ``rx_eop``, ``rx_ready``, ``rx_fc_``, ``pclk``,
        ``rst_n``, ``tx_data``, ``tx_valid``, ``tx_sop``, ``tx_eop``, ``tx_abort``, ``tx_ready``,
        ``tx_fc_``
======  =============================================================================================

At the top, the ``pN_`` pins of port N lie on the south edge directly below
the south pins of ``u_portN``, in the same order. The clock pins
(``core_pll_clk``, ``refclk``, ``clk_sel_ref``, ``clk_ref_active``),
``core_rst_n``, the register port and the scan pins enter the north edge at
the centre, above the clock root.
