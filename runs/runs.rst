==================
Kinross-PSW runs
==================

Every run that reached a stage is listed below. Timing is gen2 at the slow
corner (1.08 V, 125 C) with 5% derates, from the flow's own report of the
last stage reached. Up to P05 and T05 that is placement with ideal clocks, so
hold is the figure before any hold repair. P06 gives the routed and
extracted figures after the ECO stage, with hold at the slow corner, and T06
and T07 the timing after the clock tree with the overflow of global routing,
and T08 the placement timing with the overflow of a global route from placement. T09
gives the timing after the clock tree, and P07 and T10 the last stage reached. T12 gives
sign-off's timing of its routed database (S11), and T14 the flow's final
report, with the overflow of its main and its ECO's global route. Area is
the standard-cell area after scan replacement plus the four SRAMs for a
placed partition, the design area of the final layout for P06, and the design
area with the four partitions for the top. Overflow is that of global
routing, and DRC is the router's count at the end of detailed routing.

====  =========  ==========  ========  =========  ==========  ========  ========  =====  ============  ================================================
Run   Level      Commit      Stage     WNS (ns)   TNS (ns)    Hold      Overflow  DRC    Area (um2)    Note
====  =========  ==========  ========  =========  ==========  ========  ========  =====  ============  ================================================
P01   psw_port   1347cfd     place     -1.948     -278.9      -0.694    --        --     906,293       first full RTL, DESC_ENTRIES 16, core 1659.84 x 975.24
P02   psw_port   7e093df     place     -1.783     -258.6      -0.693    --        --     927,819       ingress write shortened, core 1659.84 x 1001.70
P03   psw_port   22595cf     place     -0.167     -0.713      -0.694    --        --     --            north edge registered at the pins (record r01)
P04   psw_port   aa2f89d     place     -0.384     -0.877      -0.694    --        --     901,676       DESC_ENTRIES 8, core 1794.72 x 899.64 (r02, r03)
P05   psw_port   d0e7afb     place     -0.020     -0.020      -0.647    --        --     880,861       counters in the top, chains stitched, core 1774.08 x 888.30
T01   psw_top    36e719b     place     -7.178     -1959.3     +0.201    --        --     --            stub-free top, credit gating -4.30 (r05)
T02   psw_top    f19c523     place     -5.408     -5046.3     +0.202    --        --     --            counters and head copies in the top, gating -5.23 (r05)
T03   psw_top    3df87ea     place     --         --          --        --        --     --            scheduler box 1249 um wide: detailed placement failed (r05)
T04   psw_top    3df87ea     place     --         --          --        --        --     --            scheduler box 1717 um wide: detailed placement failed (r05)
T05   psw_top    3df87ea     place     -0.062     -0.289      +0.200    --        --     6,956,469     no box; credit gating +0.067 ns, gen1 +1.769 (r05)
P06   psw_port   0d7fdcf     GDS       0.000      0.000       +0.119    0         0      1,119,343     no inferred clock gates, core 1845.60 x 926.10 (r06)
T06   psw_top    0d7fdcf     groute    -0.193     -0.887      +0.071    101,892   --     --            300 um spine; partition clock feeds; not routable (r07)
T07   psw_top    3654ca0     groute    -2.177     -466.8      -0.010    101,943   --     --            600 um spine; overflow over the partitions, not the spine (r07)
T08   psw_top    348dcc7     groute    -0.103     -0.915      +0.233    177       --     --            placement only; no buffer on ports wired to a partition (r07)
P07   psw_port   44768cc     GDS       0.000      0.000       +0.119    0         0      1,120,200     ECO round three on P06's routes; S06 (r08)
T09   psw_top    4a35047     cts       -0.711     -6.654      +0.074    3,364     --     --            T08 placement; hold cells legalized into channels (r08)
T10   psw_top    bac5782     route     -0.400     -7.750      +0.056    673       0      --            port-buffer rows; WNS, hold after the tree; ECO stopped (r08)
P08   psw_port   8d7b128     GDS       0.000      0.000       +0.120    0         0      1,120,361     ECO with 250 fF capacitance margin on P06's routes; S08 (r09)
T11   psw_top    944e5b9     route     -1.137     -291.1      +0.150    45        0      --            420 um spine, filled channels; WNS, hold at global route; ECO stopped (r09)
P09   psw_port   9fb35b1     GDS       0.000      0.000       +0.121    0         0      1,120,178     clean rebuild from RTL on a new machine, 8 threads; S10 (r10)
P10   psw_port   c2cba72     GDS       0.000      0.000       +0.121    0         0      1,120,704     fitted estimates, sign-off's Liberty, scaled parasitics, new views; S13 (r12)
T12   psw_top    9fb35b1     route     -3.506     -1,589      +0.0015   31        0      7,721,401     rebuild on P09; ECO route stopped at 749; timing from S11 (r10)
T13   psw_top    f003e3e     route     -0.768     -54.7       +0.051    32        0      --            ECO on T12's routes (WNS, hold before the new route); routed clean; antenna round stopped (r11)
T14   psw_top    708b668     GDS       -1.286     -104.3      +0.026    44 / 33   0      7,738,920     balanced core clock, ECO routed again, antennas 156 to 0; S12 (r11)
T15   psw_top    5bc9212     place     -3.819     -1,119.0    --        --        --     --            fitted estimates, kit Liberty, T14 floorplan; ended after repair (r12)
T16   psw_top    8a3d5b4     place     -1.426     -18.64      -0.380    --        --     --            as T15, timing-driven placement; RTL and views of T14 (r12)
T17   psw_top    2c77fa6     grt       -1.108     -100.7      +0.190    0         --     --            make to global route on P10: tree -2.069 ns, bounded repair; not routed (r12)
T18   psw_top    ea2a342     grt       -2.264     -173.3      +0.153    0         --     --            T16's tree, 40 rounds, repair, whole top routed again; scratch (r12)
T19   psw_top    095f385     grt       -1.421     -137.3      +0.195    1         --     --            T16's tree, 40 rounds, repair routed incrementally; scratch (r12)
T20   psw_top    9b2cb14     grt       -1.637     -113.9      +0.221    0 / 1     --     --            as T17, long rebuffer chains only taken out; own checkout (r12)
T21   psw_top    c43d01a     grt       -2.157     -208.5      +0.200    --        --     --            as T20 with the route lookup change; own checkout (r12)
T22   psw_top    b1915a8     cts       -0.756     -27.8       +0.179    --        --     --            as T21, scheduler take select; placed -0.272; stopped in global route (r12)
T23   psw_top    3aa5cba     grt       -1.162     -60.8       +0.046    51        --     --            T22's placement; balance of bb1bde7, top's own route layers; tree -0.831 ns; routing stopped (r13)
T24   psw_top    b879bd5     grt       -0.535     -2.9        +0.051    68        --     --            as T23 with useful skew in the window; tree -0.658 ns; routing stopped at landing (r13)
P11   psw_port   64fd533     GDS       0.000      0.000       +0.150    0         0      --            clean rebuild on a new machine, 12 threads, 16 minutes; S14 (r14)
T25   psw_top    64fd533     route     -0.535     -2.9        +0.051    0 / 68    1      --            clean ``make`` on P11, equals T24 to global route; detailed route kept one short from iteration 14, stopped in 53 (r14)
T26   psw_top    64fd533     grt       --         --          --        --        --     --            T25's tree; global-route region adjustment over u_port1's pin band; stopped in the congestion rounds (r14)
T27   psw_top    64fd533     grt       -1.070     -25.2       +0.051    none      --     --            filler band 100 um over each partition's pin window; placement -1.286, tree -1.463 ns; scratch (r14)
T28   psw_top    a89b3d8     final     -0.408     -3.7        +0.051    --        1      --            T25's global route, 15 route iterations (as a89b3d8), final without ECO; flow extraction; scratch (r14)
P12   psw_port   707ea1f     GDS       -0.608     -1.942      -0.493    0         0      --            PCLK inputs' earliest change at the latest corner's insertion (1.10 ns): hold cells on tx_data; rejected (r15)
P13   psw_port   81fe076     GDS       0.000      0.000       +0.041    0         0      --            earliest change at the fast corner's insertion; GRT falls back to a whole route; S15 (r15)
T29   psw_top    81fe076     final     -0.744     -9.3        +0.037    0 / 24    0      --            P13's views; global route -0.355 (TNS -2.3); ECO sized -0.143, reroute 0 in 13 iterations; 71 min route to GDS (r15)
T30   psw_top    e7821d6     final     -0.429     -4.4        +0.037    --        0      --            T29 with a sizing round on its final routes (52 cells, 194 nets routed again); S16 (r15)
T31   psw_top    e1e42ef     final     -0.366     -2.8        +0.039    --        0      --            T29 with two sizing rounds on its final routes (-0.068 sized in the second); S17 (r15)
T29x  psw_top    81fe076     place     -2.020     -156.7      --        --        --     --            T29 with placement density 0.40 in place of 0.50; stopped at the tree (r15)
T32a  psw_top    42c0a3b     place     -0.899     -70.0       --        --        --     --            cfg_vc from the grant registers, busy bits every slot; busy_q next state 7.61 ns; stopped at the tree (r16)
T32   psw_top    89cab5e     final     -0.097     -0.4        +0.033    0         0      --            busy flag per candidate (d4b49a8); ECO buffers slow single-strength gates; two sizing rounds with detour reroute (r16)
T33   psw_top    d0ccea4     final     -0.040     -0.1        +0.032    0         0      --            T32 with a third sizing round that buffers slow single-strength gates (r16)
T34   psw_top    59c760e     final     -0.027     -0.04       +0.032    0         0      --            T33 with a fourth round (two pin swaps); its netlist held names that Verilog refuses (r16)
T35   psw_top    09816e1     final     -0.027     -0.04       +0.032    0         0      --            T34 with the weak-gate rounds labelled weak_size3, weak_size4; same figures; S19 (r16)
P14   psw_port   b865931     GDS       0.000      0.000       +0.039    0         0      --            clean clone, ``make signoff-psw_port`` 8 threads; same netlist as P13, placement differs; whole sign-off passed (r16)
T36   psw_top    a9db571     final     +0.006     0.000       +0.032    0         0      --            T35 with the last ECO (eco_fix.tcl): buf_2 before busy_q[0] and busy_q[2] clock pins, buf_4 beside _32365_; S23 (r17)
P15   psw_port   7c36396     GDS       0.000      0.000       +0.036    0         0      --            clean clone, ``make signoff-psw_port`` 6 threads; same netlist as P13, placement differs; S24 (r17)
T37   psw_top    751814e     final     -0.028     -0.041      +0.061    --        0      --            clean rebuild on P15, ``make signoff`` (6 threads to the reroute, 13 after); last ECO left busy_q[0], busy_q[1]; S26 (r17)
T38   psw_top    6263101     final     +0.019     0.000       +0.060    --        0      --            T37's sizing rounds with the two-pass last ECO: 3 buf_8 beside slow nand2_2, 4 later clocks, whole global route; S28, S30 (r18)
P16   psw_port   8473168     GDS       0.000      0.000       +0.041    0         0      --            confirmation ``make signoff THREADS=13`` from an empty build at the v1.0 tree; placement differs from P15; no sign-off run yet
T39   psw_top    8473168     eco       -0.287     -2.291      +0.050    0         4      --            same confirmation run on P16: placement -0.133, tree -0.466, global route -0.139 (TNS -0.323); first route 4 violations after 15 iterations; ECO sized +0.114 estimated; stopped in the reroute when the session ended
P17   psw_port   3577bcf     GDS       0.000      0.000       +0.009    0         0      --            register gates (47 in RTL, 194 after clustering), branch balance, scan mux chain off at the tree; core 1779.84 x 892.08; S33 failed hold -0.160 (r19)
P18   psw_port   3577bcf+    GDS       0.000      0.000       -0.017    0         0      --            parasitics read before the constraints in the ECO and final stages (r19)
P19   psw_port   3577bcf+    GDS       0.000      0.000       -0.016    0         0      --            ECO setup margin 0.2 ns, hold margin 0.05 ns (r19)
P20   psw_port   3577bcf+    GDS       0.000      0.000       -0.019    0         0      --            ECO delay cells by setup room; u_egress.tx_data left at -0.02 ns after routing (r19)
P21   psw_port   6ceccb7     GDS       0.000      0.000       +0.049    0         0      671,290       ECO run twice, the second on the first's extraction; S34, S35 (r19)
T40   psw_top    6ceccb7     droute    -0.312     -0.654      +0.051    0         --     --            first top on the gated partition P21: placement -0.280, tree -0.322, global route as given; die 7,360.32 x 1,379.70; first detailed route at 233 violations after 11 iterations, still running at the end of the session (r19)
T41   psw_top    bc541fe     reroute   -1.642     -57.473     +0.051    0 / 424   --     --            first top on P23 (mended RTL): placement -1.389, tree -0.841, global route -1.367 (TNS -53.3); first route 5 iterations; ECO sized to -0.377 placed (estimate); reroute global route 424 edges after 40 rounds; detailed reroute at 3,639 violations after 6 iterations (36,592, 15,063, 14,140, 5,136 in the first four), still running at the end of the session; die 7,385.28 x 1,383.48 (r20)
T42   psw_top    9887386     place     -1.279     -251.474    +0.231    --        --     --            u_route's and u_cfg's registers held in one 700 x 270 um box above u_port1's pin band: lookup +0.037, u_cfg's writes -1.279 (logic pushed out of the full box); stopped in the tree (r22)
T43   psw_top    2fd9d54     reroute   -0.609     -27.678     +0.044    0 / 267   --     --            only u_route's registers held, 500 x 200 um above the band: placement -0.786 (TNS -127.6), tree -0.887, global route -0.570 (TNS -115.7, no overflow); first route 326 violations after 5 iterations; ECO sized to -0.582 placed (estimate); reroute global route 267 edges after 40 rounds, in the same band; detailed reroute 24,659, 13,060 ... 1,359 violations (r22)
T44   psw_top    1c8be4e     final     -0.086     -0.511      +0.036    0 / 2     0      --            u_route's registers held midway between u_port1's and u_port2's north pins: placement -1.580 (TNS -82.9), tree -1.089, global route -1.528 (TNS -15.6); first route 557 violations after 5 iterations; ECO -2.180 extracted, -0.283 placed estimate; reroute global route 2 edges, detailed reroute 0 violations in 17 iterations; reroute extracted -3.071 (TNS -90.4, detoured nets in u_port1's pin band behind single-strength gates); four sizing rounds to -0.086 (TNS -0.511); last ECO pass discarded (-3.419 on its own extraction), second pass stopped; shift ECO (1a3e4a2) shift -0.098 to +0.615; stages after the reroute run at 7484f4c; S39 (r22, r23)
P22   psw_port   2d9f081     GDS       -0.236     -0.626      +0.052    0         0      --            the three mended defects, rebuilt from an empty build; die 1,806.24 x 918.54; setup 0 before the ECO's second pass, -0.236 after it at ``tx_ready`` to ``u_egress.tx_data`` (r20)
P23   psw_port   bc541fe     GDS       0.000      0.000       +0.052    0         0      686,510       P22 with a third ECO pass on the second one's extraction (21 long-wire buffers); S36, S37 (r20)
P24   psw_port   4930d04     GDS       -0.131     -0.131      +0.001    0         0      --            register gates open in reset; die 1,807.20 x 918.54; third ECO pass's changes left tx_ready to u_egress.tx_data[22] at -0.131; 96 SRAM outputs behind three buffers (r25)
P25   psw_port   1074bc4     GDS       0.000      0.000       +0.002    0         0      --            P24 from its ECO with the SRAM output check mended: 20, 0 and 0 SRAM buffers; S40 (r25)
T45   psw_top    5bdb132     antennas  -2.252     -45.114     +0.051    0 / 34    0      --            on P25 with the gates opening in reset: placement -0.593 (TNS -25.9), tree -0.515 (TNS -60.2), global route -2.252 (a22oi_1 behind capture_select_q[0] at 3.32 ns), figures of that stage; ECO -2.547 extracted, -0.250 placed estimate; reroute 34 edges, 4 violations after 20 iterations in u_port1's pin band; antenna stage 185 diodes, 0 violations after 14 iterations; first sizing round's input -2.914 (TNS -48.9) extracted; top grid offset 51.40 (r26)
P26   psw_port   b7c380d     GDS       0.000      0.000       +0.002    0         0      --            P25's inputs rebuilt from an empty build on a new machine (``make gds-psw_top``, 13 threads): every stage's figures equal P25's; S42 (r27)
T46   psw_top    b7c380d     antennas  -2.252     -45.114     +0.051    0 / 34    3      --            T45 rebuilt on P26: every stage's figures equal T45's to the reroute, whose detailed route left 4 violations after 20 iterations; antenna stage 3 violations after 10 iterations when stopped for T47 (r27)
T47   psw_top    2045c81     size1     -0.511     -25.083     +0.050    0 / 0     0      --            first merge registers 150 to 270 um above the partitions' edge: placement -0.474, tree -0.805, global route -0.511; ECO input -0.144 extracted, 9 weak gates; reroute no overflow, 0 violations after 11 iterations; 141 diodes; first sizing round's input -0.463 (TNS -1.033) extracted (r27)
====  =========  ==========  ========  =========  ==========  ========  ========  =====  ============  ================================================

P18 to P20 ran on working trees between 3577bcf and 6ceccb7, with the flow
changes that 6ceccb7 commits; the area of P21 is the cell area of S34.

P01 and P02 used the first partition constraints, which gave the scheduler
interface 0.6 ns and the other north ports 1.5 ns with no room for the edge
register. P03 and later use 1.2 ns and 2.1 ns (record r01). P03 was placed in a
scratch build and its area was not recorded.

The synthesis counts that set ``DESC_ENTRIES`` are in record r02.

Sign-off runs
=============

The whole ``signoff`` runs of a level are listed below. S01 and S02 were
stopped once the layout they read had been replaced by a later ECO round.

=====  =========  ==========  ==============================================================================
Run    Level      Layout      Result
=====  =========  ==========  ==============================================================================
S01    psw_port   e017d47     stopped after mutants; failed structure (lockup latch and constant outputs
                              not listed), coverage (89.9% of branches), crossings (none listed), gatesim
                              (bench variables without a start value), electrical, slack (shift hold
                              -1.28 ns), clocks (shift port skew 1.26 ns), rtl (reset marked synchronous)
                              and mutants (14 of 30 with one bench run); LVS, IR and power passed
S02    psw_port   c987334     stopped after rtl; slack -0.083 ns and electrical (slew 2.64 ns, 72 fF on
                              SRAM outputs) failed, structure, crossings, coverage, gatesim and shift passed
S03    psw_port   0d7fdcf     SIGNOFF FAIL, 27 passed; failed slack (-0.092 ns gen2, -0.083 ns gen1 output),
                              electrical (302.3 fF against 300) and record (no row in runs/signoff.csv);
                              DRC 0 in 3,561 s, LVS, antenna, IR 0.0975%, power 71.4 mW, gatesim, mutants
                              86.7% and 90%, coverage 98.99% and 98.56% passed
S04    psw_port   0d7fdcf     placement, electrical, slack, routing, power, clocks and IR only, with
                              ``--record``: the same slack and capacitance misses as S03; its eight main
                              figures were written to ``runs/signoff.csv``
S05    psw_port   0d7fdcf     stopped during DRC once ECO round three replaced the layout; lock, design,
                              size, structure, placement, grid, equiv, crossings, macros, coverage, bench,
                              parasitics, corners, sdc, LVS and IR had passed
S06    psw_port   44768cc     SIGNOFF OPEN, 28 passed, open electrical (302.2 fF against 300 fF at one
                              ``sg13g2_buf_1``); slack passed in every mode and corner (hold +0.038 ns fast),
                              DRC 0 in 4,372 s, LVS, IR 0.0988%, power 71.5 mW, clock skew 0.440 ns,
                              gatesim, rtl, mutants 86.7% and 90%; 17 figures written with ``--record``
S08    psw_port   8d7b128     SIGNOFF PASS, 30 passed (frozen, rebuilt, levels and faults not applicable);
                              setup met in every mode and corner, hold +0.038 ns (fast), shift setup
                              +2.255 ns, DRC 0 in 4,858 s, LVS, IR 0.100% (1.2 mV), power 71.5 mW, clock
                              skew 0.441 ns, latency 1.61 ns, mutants 86.7% and 90%, coverage 98.99% and
                              98.56% (record r09)
S09    psw_top    944e5b9     whole run on T11's routed database before its ECO stage, stopped unfinished
                              when the machine was replaced; no result was kept
S10    psw_port   9fb35b1     SIGNOFF PASS, 30 passed on P09 (frozen, rebuilt, levels and faults not
                              applicable); setup met in every mode and corner, hold +0.037 ns (fast), shift
                              setup +2.255 ns, DRC 0 in 3,575 s, LVS, IR 0.098% (1.18 mV), power 71.5 mW,
                              clock skew 0.442 ns, latency 1.62 ns, mutants 86.7% and 90%, coverage 98.99%
                              and 98.56% (record r10)
S11    psw_top    9fb35b1     whole run of a copy of ``signoff/psw_top.toml`` on T12's routed database
                              without its ECO stage (final.tcl and gds.sh on ``5_2_route.odb``): SIGNOFF
                              FAIL, 27 passed; failed slack (setup -3.506 ns ``gen2``, -0.860 ns ``gen1``),
                              electrical (166 slew, 3 capacitance), antenna (166 nets) and record; DRC 0
                              (main deck) in 1,691 s, LVS, IR 0.165%, hold +0.0015 ns (fast), clocks,
                              crossings, equiv, gatesim, power 342.6 mW, mutants 93.3% and 70% (record r10)
S12    psw_top    708b668     SIGNOFF OPEN, 28 passed on T14 (frozen, rebuilt, faults and record not
                              applicable), open slack (setup -1.631 ns ``gen2`` at slow, 821 endpoints) and
                              electrical (17 slew pins, 1 capacitance pin, 2 ECO buffers over the fanout
                              limit); ``gen1`` +1.015 ns, ``shift`` +0.519 ns, hold +0.053 ns (fast), DRC 0
                              in 1,946 s, LVS in 1,630 s, antennas, IR 0.169%, clock slew 97.6 ps, power
                              345.2 mW, mutants 93.3% and 70%; 20 figures written with ``--record`` (r11)
S13    psw_port   c2cba72     SIGNOFF PASS, 29 passed on P10 (frozen, rebuilt, levels, faults not
                              applicable; record not compared, since ``--record`` wrote 18 figures); setup
                              met in every mode and corner, hold +0.032 ns (fast), shift setup +2.275 ns,
                              DRC 0 in 3,789 s, LVS, IR 0.099% (1.18 mV), power 71.5 mW, clock skew 0.459
                              ns, latency 1.63 ns, mutants 90%, coverage 98.99% and 98.56% (record r12)
S14    psw_port   64fd533     SIGNOFF PASS, 29 passed on P11 (frozen, rebuilt, levels, faults not
                              applicable; record not compared, and its 18 figures left runs/signoff.csv as
                              it was); as in S13: hold +0.032 ns (fast), shift setup +2.275
                              ns, DRC 0, LVS, IR 0.099%, power 71.5 mW, clock skew 0.459 ns, coverage
                              98.99% and 98.56%; about 25 minutes with 4 cores (record r14)
S15    psw_port   81fe076     SIGNOFF PASS, 29 passed on P13 (frozen, rebuilt, levels, faults not
                              applicable; ``--record`` wrote 18 figures): setup met in every mode and
                              corner, hold +0.038 ns (fast), shift setup +2.255 ns, DRC 0, LVS, IR 0.102%
                              (1.22 mV), power 71.5 mW, clock skew 0.446 ns, port skew 0.231 ns; about 26
                              minutes with 4 cores (record r15)
S16    psw_top    e7821d6     SIGNOFF FAIL on T30 with P13, 28 passed: ``electrical`` failed only on its
                              pending row, under which nothing failed (row removed; ``--only electrical``
                              then passed); ``slack`` open, gen2 setup -0.429 ns (41 endpoints, 4.425 ns),
                              gen1 +2.217 ns, shift +0.672 ns, hold +0.037 ns; DRC 0 (742 s), LVS, IR
                              0.187%, power 350.3 mW; about 15 minutes with 8 cores (record r15)
S17    psw_top    e1e42ef     SIGNOFF OPEN on T31 with P13, 29 passed, ``slack`` open alone: gen2 setup
                              -0.366 ns (32 endpoints, 2.833 ns), gen1 +2.280 ns, shift +0.672 ns, hold
                              +0.039 ns; electrical, DRC 0 (786 s), LVS, IR 0.187%, power 350.3 mW,
                              mutants 93.3% / 75%, coverage 99.10% / 98.23% (record r15)
S18    psw_port   b865931     SIGNOFF PASS, 28 passed on P14, run by ``make signoff-psw_port`` in a clean
                              clone (lock not applicable there, as the clone sits outside the project's
                              folder; frozen, rebuilt, levels, faults and record not applicable): hold
                              +0.036 ns (fast), shift setup +2.267 ns, DRC 0, LVS, IR 0.102%, power
                              71.5 mW, clock skew 0.444 ns, port skew 0.230 ns (record r16)
S19    psw_top    09816e1     SIGNOFF FAIL on T35 with P13, 27 passed: ``electrical`` failed on two slew
                              pins (2.608 ns against 2.507 ns, an o21ai_1 on a long wire), ``levels`` on
                              the partition's report older than ``top_sched.sv``; ``slack`` open, gen2
                              setup -0.027 ns (2 of 7,961 endpoints), gen1 +2.266 ns, shift +0.510 ns,
                              hold +0.032 ns; DRC 0 (880 s), LVS, IR 0.190%, power 350.8 mW, mutants
                              93.3% / 70% (record r16)
S20    psw_port   09816e1     SIGNOFF PASS, 29 passed on P13 with the current RTL: hold +0.038 ns (fast),
                              shift setup +2.255 ns, DRC 0 (1,452 s), LVS, IR 0.102%, power 71.5 mW, clock
                              skew 0.446 ns, port skew 0.231 ns, mutants 90% / 90%; about 27 minutes with
                              11 cores (record r16)
S21    psw_top    0549b4a     not counted: run on T35 with the pending rows while S20 was still running,
                              so it read the partition's report folder while S20 rewrote it; ``lvs``
                              (no clean view of ``psw_port``), ``levels`` and power (64.8 mW) are not
                              valid; slack and electrical open as in S19. Its ``--record`` was reverted
S22    psw_top    09816e1     SIGNOFF OPEN on T35 with P13, alone, 28 passed: ``slack`` (gen2 setup -0.027
                              ns, 2 endpoints) and ``electrical`` (2 slew pins) open as listed in
                              ``signoff/pending``; ``levels`` passes on S20's report; figures equal to
                              S19's (record r17)
S23    psw_top    a9db571     SIGNOFF PASS on T36 with P13, 30 passed: gen2 setup +0.006 ns, gen1 +2.266
                              ns, shift +0.510 ns, hold +0.032 ns (fast), electrical 28 of 28, DRC 0 (738
                              s), LVS, IR 0.190%, power 350.8 mW, mutants 93.3% / 70%; ``signoff/pending``
                              without the slack and electrical rows (record r17)
S24    psw_port   7c36396     SIGNOFF PASS, 29 passed on P15, run by ``make signoff-psw_port`` in a clean
                              clone beside the project: hold +0.036 ns (fast), power 71.5 mW (record r17)
S25    psw_port   751814e     SIGNOFF PASS, 29 passed on P15, run by ``make signoff`` in the clean clone
                              (record r17)
S26    psw_top    751814e     SIGNOFF FAIL on T37 with P15, 29 passed, by ``make signoff`` in the clean
                              clone: gen2 setup -0.028 ns (2 endpoints, 0.041 ns in all), hold +0.061 ns,
                              DRC 0, LVS, power 350.0 mW (record r17)
S27    psw_port   6263101     SIGNOFF PASS, 29 passed on P15, run by ``make signoff`` in the clean clone
                              (record r18)
S28    psw_top    6263101     SIGNOFF FAIL on T38 with P15, 29 passed, by the same ``make signoff``: the
                              only failure was the ``psw_top:slack`` row of ``signoff/pending``, under
                              which nothing failed (gen2 setup +0.019 ns, hold +0.060 ns) (record r18)
S29    psw_port   c4386f1     SIGNOFF PASS, 29 passed on P15, by ``make signoff`` in the clean clone with
                              ``signoff/pending`` empty: hold +0.036 ns (fast), shift setup +2.267 ns, IR
                              0.102%, power 71.5 mW, mutants 90% / 90% (record r18)
S30    psw_top    c4386f1     SIGNOFF PASS on T38 with P15, 30 passed, by the same ``make signoff``: gen2
                              setup +0.019 ns (``u_route.slot_q[0]`` to ``lookup_requester_bus_q[5]``),
                              gen1 +2.271 ns, shift +0.553 ns, hold +0.060 ns (fast), DRC 0, LVS, IR
                              0.175%, power 350.0 mW, mutants 93.3% / 70% (record r18)
S31    psw_port   819d533     ``--release`` on P15 after the clean ``make signoff``: SIGNOFF PASS, 30 passed
                              (``record`` compared); the kit's extra DRC rules not run, over 10,000 cells
                              (record r18)
S32    psw_top    819d533     ``--release`` on T38 with P15: SIGNOFF PASS, 31 passed; setup +0.019 ns, hold
                              +0.060 ns; the kit's extra DRC rules not run (record r18)
S33    psw_port   3577bcf     SIGNOFF FAIL on P17 (own ``--out``): hold -0.160 ns at fast (``tx_ready`` to
                              ``u_egress.tx_data[22]``), gen1 setup -0.020 ns, two stale crossing names,
                              mutants 83.3%; power 40.5 mW; every other check passed (record r19)
S34    psw_port   6ceccb7     on P21 (own ``--out``): 28 passed, mutants open (83.3% / 90%, on the pending
                              list), ``record`` failed against release 1.0's figures; setup 0 ns, hold
                              +0.049 ns (fast), shift +1.688 ns, IR 0.121%, power 40.549 mW (clock 17.19,
                              registers 17.54, logic 4.10, SRAMs 1.72), die 1,646,568 um2 (record r19)
S35    psw_port   0d1b8bf     SIGNOFF OPEN on P21 by ``signoff run signoff/psw_port.toml --record``: 28
                              passed, mutants open as listed in ``signoff/pending``; figures as S34;
                              ``runs/signoff.csv`` holds its figures for ``psw_port`` (record r19)
S36    psw_port   bc541fe     SIGNOFF FAIL on P23 by ``signoff run signoff/psw_port.toml --record``: 27
                              passed, crossings failed on two FIFO pointer bits that synthesis now keeps in
                              place of their Gray copies, mutants open as listed; setup 0 ns, hold +0.052 ns
                              (fast), power 41.021 mW, die 1,659,100 um2 (record r20)
S37    psw_port   f124ab4     SIGNOFF OPEN on P23 by ``signoff run signoff/psw_port.toml --record``: 28
                              passed, mutants open as listed in ``signoff/pending``; figures as S36;
                              ``runs/signoff.csv`` holds its figures for ``psw_port`` (record r20)
S38    psw_port   efe50e4     SIGNOFF PASS on P23 by ``signoff run signoff/psw_port.toml -j 2 --record``:
                              29 passed, with the bench runs ``odd_limits`` and ``scan_clocked``; mutants
                              90% (27 of 30) and 90% (18 of 20); figures as S37, which
                              ``runs/signoff.csv`` keeps for ``psw_port`` (record r21)
S39    psw_top    7484f4c     SIGNOFF FAIL on T44 with P23 by ``signoff run signoff/psw_top.toml -j 11``
                              (no ``--record``): 26 passed; failed ``gatesim`` (0 of 24, every run from
                              the second random start), ``crossings`` (the clock root's select in force),
                              ``slack`` (gen2 setup -0.086 ns, 18 endpoints, 0.511 ns in all),
                              ``electrical`` (2 slew pins, 2.642 ns against 2.507) and ``record``
                              (release 1.0's figures); hold +0.036 ns, DRC 0, LVS, IR 0.156%, power
                              231.3 mW, mutants 86.7% / 75% (record r23)
S40    psw_port   1074bc4     stopped on P25 by hand after ``crossings`` failed: ``u_egress.write_pointer_q[4]``
                              and ``u_release_fifo.write_pointer_q[2]`` matched no crossing, since synthesis
                              kept the Gray copies' names for the merged bits; 12 checks had passed
                              (``signoff run signoff/psw_port.toml --record -j 3``, r25)
S41    psw_port   5ca130c     SIGNOFF PASS on P25 by ``signoff run signoff/psw_port.toml --record -j 4``:
                              29 passed; setup 0 ns (``scan_lockup_1``, at its bound), hold +0.002 ns
                              (fast, ``scan_in[1]``), shift +2.315 ns; gatesim 16 of 16, mutants 90%
                              (27 of 30) and 90% (18 of 20), IR 0.111%, power 41.42 mW, DRC 0, LVS;
                              figures in ``runs/signoff.csv`` (r25)
S42    psw_port   b7c380d     SIGNOFF PASS on P26 by ``signoff run signoff/psw_port.toml --record -j 4``:
                              29 passed, every figure written equal to S41's (r27)
=====  =========  ==========  ==============================================================================

S07 was a partial run (``--only``) of the top's routed database of T10,
before its ECO stage, with a copy of ``signoff/psw_top.toml`` whose
``files.odb`` named that database. It is no sign-off. It passed placement,
grid, structure, macros, equivalence, crossings, parasitics, corners and
routing, and failed clocks (291 ps of clock slew at 14 pins, against 150 at
the typical corner), antennas (139 nets), electrical (capacitance and slew on
long spine wires, the worst 1,541 fF against 1,200) and slack: ``gen2``
setup -3.151 ns on 1,953 endpoints, ``gen1`` setup -0.505 ns, recovery
-0.191 ns, and ``gen1`` hold -3.951 ns at one synchroniser input (record
r08).

Function runs
=============

The ``signoff`` runs of the RTL, its bench and its mutants are listed below.
Each ran on the commit named, from a clean export or from the working tree as
noted.

=====  ==========  =====================================  ==============================================================
Run    Commit      Checks                                 Result
=====  ==========  =====================================  ==============================================================
F01    5d5d934     lock, design, bench                    11 of 12 runs passed; ``random +seed=2`` stopped (record r04)
F02    0654cd2     bench                                  12 of 12 runs passed, sustained 499.3 MB/s, mixed 331.5 MB/s
F03    c7b8eb4     design, bench, mutants (export)        mutants 28 of 30 over all modules, 17 of 20 in control logic
F04    17:48 tree  coverage                               lines 98.98%, branches 97.56%
F05    f19c523     design, bench, mutants (export)        12 of 12 runs, sustained 499.3 MB/s, gen1 248 MB/s,
                                                          mixed 362.7 MB/s; mutants 27 of 30 and 16 of 20 (PASS)
F06    2c3e7c2     design, bench, mutants (export)        12 of 12 runs; mutants 28 of 30 and 14 of 20 (PASS)
F07    54ef2fe     CI (.ci/run on a clean clone)          lock, design, bench, mutants, placement, both gates and their
                                                          planted faults, early sign-off of both levels: 9 passed
F08    9e66b62     coverage (export)                      lines 98.89%, branches 97.92%
F09    b1e27f7     lock, design, bench (working tree)     12 of 12 runs pass after the bench's link map and held-return
                                                          mask start at zero; sustained 499.3 MB/s
F10    e27386e     partition coverage (working tree)      lines 98.99%, branches 98.56% (342 of 347); top 99.05% and 98.09%
F11    ddb2095     CI (.ci/run on a clean clone)          function, mutants, coverage of both levels, placement, both gates and their
                                                          planted faults, early sign-off of both levels: 10 passed, about 22 minutes
                                                          with 4 threads, HOME empty
F12    4a35047     top lock, design, bench, coverage,     bench passed (21 items); lines 99.05%, branches 98.09%; mutants 28
                   mutants (working tree)                 of 30 and 14 of 20 in control logic (PASS)
F13    ab736d4     CI (.ci/run on a clean clone)          function, mutants, coverage of both levels, placement, both gates and their
                                                          planted faults, early sign-off of both levels: 10 passed, about 28 minutes
                                                          with 4 threads, HOME empty
F14    be93360     CI (.ci/run on a clean clone)          the same ten checks: 10 passed, about 30 minutes with 4 threads, HOME
                                                          empty
F15    9fb35b1     CI (.ci/run on a clean clone)          the same ten checks on a new machine: 10 passed, about 18 minutes with
                                                          8 threads, HOME empty
F16    9fb35b1     top lock, design, bench, coverage;     bench passed (21 items); lines 99.05%, branches 98.09%; grant to
                   ``make grant-latency`` and its fault   egress FIFO write 7 cycles on all 13,605 lines of the twelve runs,
                   (working tree)                         and the planted 6-cycle limit failed every run
F17    da28af1     CI (.ci/run on a clean clone)          the ten checks and the grant latency with its fault: 12 passed, about
                                                          19 minutes with 8 threads, HOME empty
F18    4918688     CI (.ci/run on a clean clone)          the same twelve checks: 12 passed, about 19 minutes with 8 threads, HOME
                                                          empty
F19    708b668     CI (.ci/run on a clean clone)          the same twelve checks: 12 passed, about 24 minutes with 8 threads at
                                                          low priority beside two top runs, HOME empty
F20    118a6ec     CI (.ci/run on a clean clone)          the same twelve checks: 12 passed, about 25 minutes with 8 threads
                                                          beside the project checks, HOME empty
F21    443cd57     CI (.ci/run on a clean clone)          the same twelve checks, the floorplan check with the pin order and
                                                          its moved-pin fault: 12 passed, about 16 minutes with 8 threads
                                                          beside two top runs, HOME empty
F22    b1915a8     CI (.ci/run on a clean clone)          the same twelve checks on the route lookup and scheduler changes:
                                                          12 passed, about 18 minutes with 8 threads beside two top runs,
                                                          HOME empty
F23    1aa1a8f     CI (.ci/run on a clean clone)          the same twelve checks with the top's own first detailed route in
                                                          mk/flow.mk: 12 passed, about 14 minutes with 8 threads at low
                                                          priority beside a top route, HOME empty
F24    100a98c     CI (.ci/run on a clean clone)          the same twelve checks with the partition's PCLK input budget and
                                                          the flat loader's open-pin rule: 12 passed, nice 10 beside a top
                                                          route, HOME empty
F25    60273ba     CI (.ci/run on a clean clone)          the same twelve checks with the sizing rounds' make stages: 12
                                                          passed in about 19 minutes, nice 5 beside the project checks on
                                                          T31, HOME empty
F26    d0ccea4     CI (.ci/run on a clean clone)          the same twelve checks on the scheduler change (42c0a3b,
                                                          d4b49a8) and the top's weak-gate buffers: 12 passed, about 27
                                                          minutes with 8 threads at nice 15 beside a top route, HOME empty;
                                                          top mutants 93.3% / 70% (survivors 27, 29, 92, 102, 104, 107,
                                                          109, 110)
F27    0549b4a     CI (.ci/run on a clean clone)          the same twelve checks with the four sizing rounds in
                                                          mk/flow.mk: 12 passed, nice 5 beside two sign-off runs, HOME
                                                          empty
F28    fd21ab8     CI (.ci/run on a clean clone)          the same twelve checks with the last ECO stage in mk/flow.mk: 12
                                                          passed, nice 10 beside a top route, HOME empty
F29    c4386f1     CI (.ci/run on a clean clone)          the same twelve checks with the two-pass last ECO in mk/flow.mk
                                                          and signoff/pending empty: 12 passed in about 13 minutes, nice 15
                                                          beside a partition sign-off run, HOME empty
F30    8473168     CI (.ci/run on a clean clone)          the same twelve checks on the release 1.0 commit (records and
                                                          docs only since F29): 12 passed, nice 15 beside a clean make
                                                          signoff, HOME empty
F31    7bc0b6a     CI (.ci/run on a clean clone)          the same twelve checks with the register gates, the new
                                                          partition outline's pins and the flow at 13 threads: 12
                                                          passed in about 14 minutes, nice 10 beside the top's
                                                          detailed route, HOME empty
F32    f4572fb     lock, design, bench of both levels     top: ``switchover`` (11 errors) and ``port_reset`` (15) fail,
                   (working tree)                         the other ten pass; partition: ``port_reset`` fails (record r20)
F33    f4572fb     lock, design, bench of both levels     21 of 21 and 10 of 10 items passed, mixed 361.5 MB/s
                   with the RTL and sign-off files of
                   d59f04e (working tree)
F34    f4572fb     lock, design, bench of both levels     21 of 21 and 10 of 10 items passed, mixed 361.5 MB/s
                   with the RTL and sign-off files of
                   2d9f081 (working tree)
F35    60cb77e     CI (.ci/run on a clean clone)          the same twelve checks on the mended RTL with the new tests and
                                                          P23's pin positions: 12 passed in about 33 minutes, nice 19
                                                          beside the top's reroute, HOME empty
F36    830bbd7     lock, design, bench of both levels;    21 of 21 and 10 of 10 items passed; partition mutants 83.3%
                   partition mutants (export)             (25 of 30) and 90% (18 of 20), survivors 1, 2, 11, 17, 28 (r21)
F37    dc6b3ac     partition mutants (working tree)       90% (27 of 30) and 90% (18 of 20) with ``odd_limits`` and
                                                          ``scan_clocked``, which catch 28 and 17 (r21)
F38    dc6b3ac     lock, design, bench of both levels     21 of 21 and 12 of 12 items passed, mixed 361.5 MB/s (r21)
                   (working tree)
F39    a6be689     partition gatesim, ``odd_limits`` and  4 of 4 items passed on the synthesized and final netlists of
                   ``scan_clocked`` alone                 ``build/psw_port``, each from three random starts and all ones (r21)
F40    5776baa     CI (.ci/run on a clean clone)          12 passed with the two new partition runs, HOME empty, nice 19
                                                          beside the top's reroute
F41    b6f3155     CI (.ci/run on a clean clone)          12 passed, HOME empty, nice 19 beside T44's first detailed route
F42    7484f4c     RTL bench from random starts (scratch  own Verilator build of the RTL and bench with ``--x-initial
                   build outside the project)             unique``, ``workload`` with ``+verilator+rand+reset+2``: seeds 1
                                                          and 2 pass, seed 3 fails (port 3 egress 0 MB/s) (r23)
F43    31f66f4     CI (.ci/run on a clean clone)          12 passed, HOME empty, nice 19, with the shift ECO stage in
                                                          ``mk/flow.mk`` (r23)
F44    56256c8     RTL bench from random starts, every    48 runs: 35 passed and 13 failed on the RTL as committed, 47
                   run (scratch builds)                   and 1 (``gen1``, seed 2) on a scratch copy whose register gates
                                                          pass the clock during reset (r23)
F45    de6cf0b     RTL bench from random seeds 4 to 40,   111 runs each: 64 passed on the RTL as committed, 108 on the
                   resets asserted with an edge (scratch  remedy; the 3 left fail at 0.0 ns, in the picosecond before
                   builds)                                reset (r23)
F46    4930d04     Top synthesis with RTL partitions,     own Verilator build of the new top netlist and bench: 12 tests
                   random starts (scratch build)          from seeds 1 to 3 and all ones, 48 of 48 passed; ``workload``,
                                                          ``ordering_credits`` and ``gen1`` from seeds 4 to 40, 111 of 111 (r24)
F47    4930d04     As F46, with the top's gates on        89 of 111 passed; 22 failed from seeds 8, 12, 14, 17, 18, 22, 34
                   ``scan_en`` alone (scratch build)      and 35 (r24)
F48    4930d04     top mutants (``make mutants``)         83.3% (25 of 30) over all modules, 75% in control logic, on
                   before 5ca130c's core reset case       4930d04 and again with the first core reset case (0b413ee);
                                                          survivor 4 (u_port3's class 5 data after a core
                                                          reset) fails 5ca130c's case by its repeat command (r24)
F49    5ca130c     top mutants (``make mutants``)         PASS: 86.7% (26 of 30) over all modules, 75% (15 of 20) in
                                                          control logic; survivors 14, 21, 27, 30 and 91, 93, 102, 107,
                                                          110 (r24)
F50    de9e04f     CI (.ci/run on a clean clone)          FAILED at ``check-floorplan``: pin order, 517 pins of P25's wider
                                                          outline away from ``constraints/psw_port.pins``; every
                                                          check before it passed (HOME empty, nice 19)
F51    9d9912b     CI (.ci/run on a clean clone)          12 passed with the pin order written again from P25, HOME empty,
                                                          nice 19 beside T45's first detailed route
F52    572f8fb     T45's top synthesis with RTL           own Verilator build as F46, with 5ca130c's bench: 12 tests from
                   partitions, random starts (scratch     seeds 1 to 3 and all ones, 48 of 48 passed (r26)
                   build)
=====  ==========  =====================================  ==============================================================

F04 ran on the working tree at 17:48, between commits fbaa84b and 98ee8b0, and
is the only coverage run so far. F05's surviving mutants are 26 and 27 (the
reservation clear by a take of one class, and one bit of a reservation's
queue field, both delaying a reservation's end without a deadlock the bench
can reach), 31 (one bit of the credit snapshot's header difference) and, in
control logic, 92, 102, 104 and 108.
