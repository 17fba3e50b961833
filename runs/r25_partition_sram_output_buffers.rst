=============================================
r25 Partition ECO and the SRAM output buffers
=============================================

P24 is the partition on the RTL of 4930d04, whose register gates in front of
reset registers also open while their reset is asserted (record r24). It
was built by ``make gds-psw_port abstract-psw_port`` from synthesis in 44
minutes. The gates' extra OR made the partition 0.96 um wider
(1,807.20 by 918.54 um against P23's 1,806.24 by 918.54 um), at the same
56% starting utilization. Global routing ended with no overflow and the
detailed route with no violation.

Its three ECO passes read a clean input each time, but the third pass's
changes left one setup miss on the final extraction::

  3.20    5.14 ^ input external delay
  0.08    5.23 ^ tx_ready (in)
  0.45    6.42 v rebuffer9018/X (sg13g2_buf_1)
  1.76    8.18 ^ _23672_/Y (sg13g2_a21oi_1)
  0.51    8.69 ^ _23673_/X (sg13g2_a21o_1)
  0.65    9.33 ^ hold10930/X (sg13g2_dlygate4sd3_1)
  0.00    9.33 ^ u_egress.tx_data[22]_reg/D (sg13g2_sdfrbpq_1)
         -0.13   slack (VIOLATED)

Each pass had also added about a hundred buffers at the SRAM read outputs
(100, 96 and 96). The check in ``flow/eco.tcl`` that gives a long SRAM
output wire a buffer at its pin took the farthest load from the net's
pins, and the SRAM's own output pin was among them, measured from the
macro's lower left corner. So most outputs counted as long in every pass,
whatever was already there. A trace of P24's final database found 96 of the
128 outputs behind three such buffers in series and 4 behind one. Every pass
therefore moved and routed again about 240 nets, some of them beside the
``tx_ready`` paths.

The check now skips the SRAM's own pin (commit 1074bc4). P25 is P24 rerun
from its ECO, with the same route.

=====================  =================  =================
Figure                 P24                P25
=====================  =================  =================
SRAM output buffers    100, 96, 96        20, 0, 0
Nets routed again      385, 242, 242      227, 44, 41
Third pass, input      0.000 / +0.001     0.000 / +0.003
Final setup, slow      -0.131 ns          0.000 ns
Final hold, slow/fast  +0.060 / +0.001    +0.062 / +0.002
=====================  =================  =================

Setup is in ``gen2`` at slow and hold in ns, both on the flow's extraction
(``6_final.figures``, ``5_3_eco*.figures``). Release 1.0's partition and
P23 carry the same buffer chains; both were signed off with them.

Sign-off
========

S40 (``signoff run signoff/psw_port.toml --record -j 3`` at 1074bc4) failed
``crossings``: the entry for the FIFO pointers named
``u_egress.write_pointer_q[4]`` and ``u_release_fifo.write_pointer_q[2]``,
which synthesis merges with their Gray copies, and in P25 it kept the Gray
copies' names. The entry now names each FIFO's pointers by wildcard
(5ca130c), and the run was stopped after 12 checks had passed.

S41 (``signoff run signoff/psw_port.toml --record -j 4`` at 5ca130c, with the
new ``core_reset`` case of record r24) ended SIGNOFF PASS psw_port with 29
checks passed. Its figures, now in ``runs/signoff.csv``, are listed below
against S38 (P23).

=======================  ==================  ==================
Figure                   S38 (P23)           S41 (P25)
=======================  ==================  ==================
Setup, every mode        0 ns                0 ns
Hold, fast               +0.052 ns           +0.002 ns
Setup, ``shift``         +1.688 ns           +2.315 ns
Workload power           41.02 mW            41.42 mW
Cell area                686,515 um2         683,885 um2
Die area                 1,659,104 um2       1,659,990 um2
IR drop (VSS)            0.124%              0.111%
Gatesim                  16 of 16            16 of 16
Mutants, all / control   90% / 90%           90% / 90%
=======================  ==================  ==================

The worst setup and hold are both at ``scan_in[1]`` to ``scan_lockup_1``,
whose scan input reaches it at its bound. The 2 ps of hold at fast is the
smallest margin of the partition. The scan flush through both chains (3,745
and 2,161 flops) and the four-state reset (19 outputs known) also pass on
P25's final netlist, run directly with ``--level psw_port``.
