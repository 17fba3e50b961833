# Kinross-PSW switching core

Kinross-PSW is the switching core of a four-port PCIe Gen2 x1 switch in IHP
SG13G2. Four identical port partitions (`psw_port`, each with a 4 KB ingress
buffer in four two-port 256x32 SRAMs) sit in a row along the south edge of the
top level (`psw_top`), whose spine holds the time-division slot bus, the
scheduler with per-VC credit gating, routing through four virtual PCI-to-PCI
bridges with ACS, the configuration registers behind a four-phase register
port, and the glitch-free core clock mux. One layout is timed in three modes:
`gen2` (CORE_PLL at 137.5 MHz), `gen1` (REFCLK at 100 MHz) and `shift`
(SCAN_CLK at 25 MHz).

![Final top, run T38: four partitions along the south edge, the spine above them](runs/t38_psw_top_final.png)

**Release 1.0 (commit 8473168) is the last release, and its RTL carries
the three defects listed below, each mended since. On the mended RTL (that
of 4930d04, unchanged since) both levels were built from an empty build
by `make gds-psw_top` at 866d21c, and `make signoff THREADS=13` followed on
that build at 4f567b4, which changes no flow input, so no flow stage ran
again (run F55, record r28): the partition P27
ended SIGNOFF PASS in S44 and the top T48 ended SIGNOFF PASS in S45 (30
checks passed, setup +0.055 ns in `gen2`, hold +0.033 ns at fast, power
232.66 mW), and every project check passed except `make
clock-tree-check`: the core clock skew across both levels is 0.728 ns
against the 0.6 ns limit. So no release has been made on the mended RTL,
and the defects stay open in release 1.0, as given under open items.**

Release 1.0's partition P15 and top
T38 ended SIGNOFF PASS in S29 and S30 (`make signoff THREADS=13` at c4386f1
in a clean clone), and every one of the project's own checks passed (record
r18). The tables below
give release 1.0's figures; the register gates and the mended defects have
their own sections.

T38 comes from the committed flow: the scheduler change at the cause of the
worst paths (design review T1), buffers beside slow single-strength gates,
four sizing rounds on the final routes and a last ECO, run twice, that
buffers slow gates on the paths that still fail, delays the clock of four
scheduler registers and buffers one weak driver's long wire, and keeps a
pass only if its own extraction is no worse than its input.

RTL freeze is declared at commit 60828ff (the RTL is that of 3df87ea). From
then on CI also runs coverage, and an RTL change needs a reason from a report,
a review or a failing test. The partition's clock gates are such a change,
made for the workload power of S29 and S30 (record r19).

## Targets and results of release 1.0

Each figure names its run (`runs/runs.rst`) and the commit that made it.
Timing is at the slow corner (1.08 V, 125 C) with 5% derates and the
specified uncertainty, from `signoff` on the extracted layout unless the row
says otherwise.

| Target | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Setup, partition, `gen2` and `gen1` | WNS >= 0 | no negative slack at any corner (worst 0 ns at `scan_lockup_1`, which the scan input reaches at its bound) | S29, layout of P15 (clean clone, c4386f1) | met |
| Setup, partition, `shift` | WNS >= 0 | +2.267 ns | S29 | met |
| Hold, partition, every mode at slow, typical and fast | slack >= 0 | +0.036 ns (fast) | S29 | met |
| Slew, capacitance, fanout, partition | Liberty limits | no pin over (worst slew 0.390 ns against 0.595 ns, capacitance 49.4 fF against 64 fF, fanout 6 of 8) | S29 | met |
| DRC, LVS, antennas, routing, partition | no violation | DRC 0 (862 rules), LVS, `routing` and `antenna` pass | S29 | met |
| Static IR drop, partition | 2% (share of 3%) | 0.102% (1.23 mV, VSS) | S29 | met |
| Power, partition, sustained workload | (no limit) | 71.5 mW | S29 | recorded |
| Die area, partition | <= 1,771,000 um2 | 1,770,200 um2 (1,865.76 by 948.78 um) | S29 | met |
| Die area, top | <= 10,780,000 um2 | 10,777,300 um2 (7,623.36 by 1,413.72 um) | S30 | met |
| Top global routing | no overflow | the first global route ends with none (GRT-0096 0 / 0 / 0); the whole reroute after the ECO leaves 54 edges (at most 3 over, horizontal) to the detailed router, which ends with no violation | T38 (clean clone, c4386f1; logs `5_1_grt`, `5_3_reroute`) | met before detailed routing; the reroute's overflow is listed under open items |
| DRC, LVS, routing, antennas, top | no violation | DRC 0 (main deck, 590 rules), LVS, `routing` and `antenna` pass | S30, layout of T38 (c4386f1) | met |
| Setup, top | WNS >= 0 | +0.019 ns `gen2` (`u_route.slot_q[0]` to `u_route.lookup_requester_bus_q[5]`), `gen1` +2.271 ns, `shift` +0.553 ns | S30 | met |
| Hold, top, every mode at slow, typical and fast | slack >= 0 | +0.060 ns (fast) | S30 | met |
| Slew, capacitance, fanout, top | Liberty limits | no pin over (worst slew 2.486 ns against 2.507 ns, capacitance 224 fF against 300 fF, fanout 8 of 8) | S30 | met |
| Flat timing, both levels in one session | WNS >= 0 | setup +0.019 ns `gen2`, +0.845 ns `gen1`, +0.346 ns `shift` at slow; hold +0.057 ns (fast) with S29 and S30 parasitics; +0.065, +1.020, +0.452 ns and +0.055 ns with the flow's | `make flat-timing` in the clean clone (record r18) | met |
| Static IR drop, both levels added | <= 3% | 0.28% (partition 0.10%, top 0.17%) | `make ir-sum` on S29 and S30 | met |
| Power, top with four partitions, sustained workload | (no limit) | 350.0 mW | S30 | recorded |
| Clock slew, top | <= 150 ps at typical | 60.2 ps | S30 | met |
| Core clock insertion, block pin to every register, both modes | <= 5.1 ns | 4.343 ns `gen2`, 4.295 ns `gen1` (S29 and S30 parasitics); 4.245 and 4.201 ns (flow's) | `make clock-tree-check` in the clean clone | met |
| Core clock skew across top and partitions | <= 0.6 ns | 0.522 ns over 18,575 sinks in both modes (S29 and S30 parasitics); 0.504 ns (flow's) | `make clock-tree-check` in the clean clone | met |
| PCLK insertion and skew within a partition | <= 2.7 ns, <= 0.5 ns | 1.588 ns and 0.205 ns, from the top's PCLK ports (S29 and S30 parasitics) | `make clock-tree-check` in the clean clone | met |
| Credit gating, one core cycle (R10) | slack >= 0 | +0.213 ns flat at `u_sched.grant_dest[2]` in `gen2` at slow (S29 and S30 parasitics) | `make flat-timing` in the clean clone | met |
| Hand-off SDC in a plain `sta` session | worst slacks equal sign-off's within 2% of the period | within 0.011% in every mode, corner and check of both levels | `make handoff-sdc-check` in the clean clone on S29 and S30 | met |
| Sustained egress rate, least of four ports | >= 490 MB/s | 499.3 MB/s | S10 and F16 | met |
| Gen1 egress rate, least of four ports | >= 245 MB/s | 248 MB/s (the bench reports it without a check) | F12, 4a35047 | met |
| Mixed peer-to-peer rate (no limit) | -- | 362.7 MB/s | F12, 4a35047 | recorded |
| Grant to egress FIFO write | <= 9 core cycles | 7 cycles on each of 14,137 lines, all twelve bench runs | `make grant-latency` in the clean `make signoff` at c4386f1 | met |
| Starting utilization, partition | 56% | 55.8% | `check-floorplan` and `check-outline` in the clean `make signoff` | met |
| Channels between partitions | <= 40 um | 39.84 um each, partitions 18.90 um above the core edge over the port-buffer rows | placement of T38 (`check-outline`; its planted fault caught in earlier runs) | met |
| Partition outline | about twice as wide as tall | 1,865.76 by 948.78 um die | P09, S10 | met |
| Partition cells (estimate 17,000) | size check 1.5 x 34,000 | 27,611 logic cells in the netlist | S29 | within the size check |
| Scan flush through every chain | every chain shifts | 2 partition chains (3,742 and 2,158 flops) and 8 top chains (4,601 or 4,602, and 2,158) pass | final netlists of P15 and T38 (`make gate-checks`) | met |
| Four-state reset (Icarus) | no control output unknown | 19 partition and 88 top outputs known | final netlists of P15 and T38 | met |
| Switch-over, netlist | no loss, no phase under 3.636 ns | testbench passes, shortest phase 3.636 ns | final netlists of P15 and T38 (`make gate-checks`) | met |
| Mutants, partition (all / control) | 85% / 70% | 90% / 90% | S29 | met |
| Mutants, top (all / control) | 85% / 70% | 93.3% / 70% | S30 | met, control at the limit |
| Coverage, lines / branches | 90% / 90% | partition 98.99% / 98.56%, top 99.11% / 98.23% | S29, S30 | met |
| Murphi models | no error, under 5 min each | both pass (121 s each; the pipeline model with the `cfg_vc` check, 1,432,814 states) | `make model` at 414442a | met |

## Defects of release 1.0, mended

Each defect below is in the RTL of release 1.0 and of every commit up to
e15302d. Each has a test that fails on e15302d and passes on the mended
RTL (record r20).

| Defect | Effect on release 1.0 | Mend | Test, result on e15302d / now |
|---|---|---|---|
| `line_advance` subtracted a region's size once, so the line after a two-line non-posted TLP's UR line (4 lines on, in a 3-line region) fell in the next region | a non-posted TLP that wraps region NP0 or NP1 leaves with the previous TLP's header and data, and a completion waiting in C0 or C1 is overwritten | every wrap that a 4-bit count can reach is compared (d59f04e, 2d9f081) | `port_reset` cases from port 1 through NP0 and NP1: fails / passes (F32, F34) |
| each side of the glitch-free mux asked for its clock while the other side's request could still sit in its first synchroniser stage | a reversal of `clk_sel_ref` during a switch opened both gates; a 4 ps low phase in the sweep | `clk_sel_ref` passes a REFCLK synchroniser into a select in force that changes only once the last switch has completed (d59f04e) | `make switch-over` reversal sweep, 8,000 trials: 259 trials fail, shortest phase 0.004 ns / none fails, 3.636 ns (synthesized netlists, and on P23 with T41's ECO netlist, r20) |
| malformed TLPs were reported to the core with a toggle | two moves of the toggle cancel while the core clock pauses for a switch, so `ERR_MALFORMED` lost counts | a 4-bit Gray count that the core follows one TLP a cycle (d59f04e) | `switchover` bursts around 32 switches: 11 reads short / all exact (F32, F34) |

The mended RTL moves a switch's start to the third REFCLK edge after
`clk_sel_ref` changes (specification, section 11); the pause between the
two clocks is unchanged.

## Register gates (release 1.1 work)

Release 1.0 clocked all 5,968 flops of each partition in every cycle, since
record r06 had replaced its inferred clock gates by enable multiplexers.
Under the workload bench, 3,987 of them in 47 groups load in at most a
quarter of their cycles (`scripts/power/register_activity.py`, record
r19). Each such group now takes its clock through `psw_register_gate`,
an instance of the kit's `sg13g2_slgcp_1` whose test enable is
`scan_en`, so every flop shifts. The six gates in front of registers with
an asynchronous reset also open while that reset is asserted, since a
gate-level run from a random start otherwise left those registers at their
start values (record r24). The flow clusters each gate's registers
after global placement and gives each cluster its own copy of the gate
(194 gates), balances every branch of each partition clock within 0.30 ns,
and takes the tree builder's delay chain off the PCLK scan mux's core input
before any repair. The top keeps the clock gates that synthesis infers for
its own enables, as in release 1.0. Synthesis builds them as
`psw_top_register_gate` (`flow/psw_top/register_gate.v`), whose test
enable is `scan_en | !top_rst_n` for the same reason.

Figures of the partition before and after are listed below (release 1.0:
S29 on P15; now: S37 on P23, commit f124ab4, which also carries the mended
defects above).

| Figure, `psw_port` | Release 1.0 | Register gates, mended RTL |
|---|---|---|
| Workload power (typical, `gen2`) | 71.5 mW | 41.0 mW |
| of which clock network / registers / logic / SRAMs | 32.0 / 32.5 / 5.3 / 1.7 mW | 17.4 / 17.6 / 4.3 / 1.7 mW |
| Cells in the synthesized netlist | 27,615 | 20,347 |
| Placed cells (with fill and taps) | 41,079 | 32,864 |
| Cell area | 735,950 um2 | 686,515 um2 |
| Starting utilization | 55.8% | 55.8% (`check-floorplan`) |
| Core | 1,845.60 by 926.10 um | 1,786.08 by 895.86 um |
| Die area | 1,770,196 um2 | 1,659,104 um2 (1,806.24 by 918.54 um) |
| Setup, every mode and corner | 0 ns | 0 ns (`gen2`, `gen1`), +1.688 ns `shift` |
| Hold, fast | +0.036 ns | +0.052 ns |
| IR drop | 0.102% | 0.124% |
| Scan flush and four-state reset, partition netlist | pass | pass on P23 (2 chains of 3,745 and 2,161 flops through the open gates; 19 outputs known), run directly with `--level psw_port` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS in S38 (`--record` at efe50e4): 29 passed, mutants 90% / 90% (below) |

In S37 the partition's mutant score was 83.3% against the 85% bar (25 of
30, the same five survivors on the mended RTL); two of them came with the
register gates (`u_pclk_mux`'s select stuck at 0, which shows only in scan
mode, and `u_credit.core_limit_data_q[0]` stuck at 0). Two bench runs added
to the partition's sign-off catch those two. `scan_clocked` holds the
`pN_pclk` pins low in scan mode, and `odd_limits` holds odd data limits at
each port with its returns held. The score is now 90% over all modules
(27 of 30) and 90% in control logic (18 of 20), from `signoff run
signoff/psw_port.toml --only mutants` (run F37, record r21), so the row in
`signoff/pending` is removed. The three survivors cannot be reached from the
ports (`doc/spec.rst`, section 15.2). The two runs also pass on P23's
synthesized and final netlists (`gatesim` of those two runs alone, F39).
The whole sign-off of P23 with all eight runs, S38 (`signoff run
signoff/psw_port.toml -j 2 --record` at efe50e4), ended SIGNOFF PASS
psw_port with 29 checks passed, mutants 90% over all modules and 90% in
control logic, and the figures of S37.

P25 is the partition on the RTL whose gates also open in reset (records r24
and r25). Its sign-off, S41 (`signoff run signoff/psw_port.toml --record -j
4` at 5ca130c), ended SIGNOFF PASS psw_port with 29 checks passed: setup 0 ns
in `gen2` and `gen1` at `scan_lockup_1` (its scan input's bound), hold
+0.002 ns at fast, `shift` +2.315 ns, workload power 41.42 mW, cell area
683,885 um2, die 1,807.20 by 918.54 um, IR drop 0.111%, `gatesim` 16 of 16
from three random starts and all ones, mutants 90% / 90%. `runs/signoff.csv`
now holds the figures of S44 (P27) and S45 (T48), written by `make signoff`
at 4f567b4 (record r28).

At the top, which counts each partition at its own run's power, the
partitions' saving is 4 x 30.5 = 122 mW against release 1.0, so the top is
estimated at 350.0 - 122 = 228 mW against the target of 262 mW; S45
measured 232.66 mW on T48 (record r28). Top run
T41 (bc541fe, on P23) placed at -1.389 ns, with its worst paths in the
route lookup (`u_route.lookup_*` to `u_route.route_rsp_*`), whose registers
the placer had put in the spine's bottom band over `u_port1`'s north pins.
Its reroute after the ECO overflowed 424 edges in the same band. T43
(2fd9d54) held those registers in a box above the band: it placed at
-0.786 ns and global-routed at -0.570 ns without overflow, but its reroute
still overflowed 267 edges over `u_port1`, and the detailed reroute fell
only to 1,013 violations in 8 iterations and was stopped. T44 (1c8be4e)
holds them midway between the north pins of `u_port1` and `u_port2`; the
lookup read -0.032 ns at placement, but the scheduler, pushed aside, read
-1.580 ns there, -1.089 ns after the clock tree and -1.528 ns after global
routing (TNS -15.6 ns, no overflow), its worst path behind a single
strength gate on a long wire. Its ECO sized the first route's -2.180 ns to
an estimated -0.283 ns, and its reroute's global route left 2 edges of
overflow against T43's 267, so the band's overflow came from the lookup's
place (record r22). T44's detailed reroute then reached no violation in 17
iterations, but its extraction read -3.071 ns, since the reroute's global
route had sent nets round the full band, some behind single-strength gates.
The four sizing rounds took it to -0.086 ns (TNS -0.511 ns). The last ECO's
pass read -3.419 ns on its own extraction, because the nets that it routed
again were sent round the full spine too, and was discarded. A new stage
(`flow/psw_top/eco_shift.tcl`) thins the wire buffers of the scan inputs
that feed the partitions' PCLK lockup latches, which took shift from
-0.098 to +0.615 ns. S39 on T44's final layout passed 26 checks, among
them DRC, LVS, IR (0.156%) and power, at 231.3 mW against the 262 mW
target, and failed four, as listed under open items (record r23). The top's
die is 7,385.28 by 1,383.48 um (10,217,387 um2, against 10,777,296 um2 at
release 1.0). On P23's final netlist and T41's ECO netlist the switch-over
run with its reversal sweep passed (8,000 reversals, the two gates never
open together, shortest phase 3.636 ns), and so did the scan flush of all
eight chains and the four-state reset (record r20).

![Partition P25, final layout of the mended RTL with the gates opening in reset](runs/p25_psw_port_final.png)

![Top T48 on P27, final layout, SIGNOFF PASS in S45](runs/t48_psw_top_final.png)

## Open items

For release 1.0, none of these is a failing check; each is a margin or a
target of the closure work that a run measured short of its aim. The later
work adds the first three, and the first is the one project check that the
layouts on the mended RTL fail.

- The core clock skew across both levels misses its limit on the mended
  RTL. In `make signoff` at 4f567b4 (F55, record r28) `make
  clock-tree-check` failed with skew 0.728 ns in `gen2` and `gen1`
  against 0.6 ns (flow parasitics; 0.719 ns with S44's and S45's), latest
  at `u_port1/u_egress.storage_q[1071]` and earliest at the top's first
  merge register `u_bus.first_b_q[6]`; insertion is 4.957 ns against
  5.1 ns (5.042 ns with sign-off's parasitics). Every other step of that
  run passed: the hand-off, S44 and S45 (SIGNOFF PASS at both levels),
  scan flush, four-state reset, switch-over with its reversal sweep, grant
  latency, flat timing (`gen2` +0.327 ns, hold +0.040 ns at fast, credit
  gating +0.617 ns), IR sum 0.30%, outline and floorplan. Release 1.1
  waits for a top that also meets the skew limit, then `signoff run
  --release` at both levels. The layouts are not repeatable across
  machines: the same inputs gave P26 and T47 on the previous machine,
  where T47 missed setup by 0.071 ns at `scan_out[7]` (S43, record r27).
- The partition's hold margin is 9 ps at fast (S44), at `scan_in[1]` to
  `scan_lockup_1`.
- Release 1.0, the last signed-off layout, carries the three defects
  listed above: on it a non-posted TLP that wraps its region can be
  corrupted, `clk_sel_ref` must not change again before a switch has
  completed, and `ERR_MALFORMED` can miss TLPs that arrive during a switch.
- In release 1.0 the top's setup margin is 19 ps in `gen2` at slow (S30), and the
  partition's hold margin 36 ps at fast (S29). Both come from the last ECO
  stages, which stop once the worst slack is met.
- In release 1.0 the core clock skew across both levels is 0.522 ns with sign-off's
  parasitics and 0.504 ns with the flow's (limit 0.6 ns), a little above the
  0.5 ns that the clock balance aims at.
- The top's control mutants scored exactly the 70% bar in S30; on the mended
  RTL they score 75% (15 of 20, `make mutants` on 2d9f081).
- Partition and top rebuilds do not repeat exactly at different thread
  counts (P13, P14 and P15 share one netlist and differ in placement). The
  flow's thread count is now fixed at 13 in `mk/flow.mk`.
- Groups of 16 to 32 TLP fields in the ingress write and receive check units
  (313 flops, at most 2.3% load share) are not gated (record r19).

## Release 1.0

Release 1.0 is commit 8473168. Its design files (RTL, constraints, flow and `signoff/`) are those
of commit c4386f1; later commits up to 8473168 change only `runs/`,
`doc/` and this README.

- **Figures.** Every figure above comes from a clean clone of this
  repository whose build folder began empty at 7c36396 and was carried
  forward by `make signoff` at each later commit up to c4386f1, each stage
  redone when its inputs' content changed (records r17 and r18). No stage ran
  outside make. The partition and the top up to its reroute were built with
  6 threads, the rest with 13. The last run, `make signoff THREADS=13` at
  c4386f1, reran no flow stage: it gave sign-off runs S29 and S30 on layouts
  P15 and T38 and the project's own checks after them. `make flat-timing
  clock-tree-check` with sign-off's parasitics and `make handoff-sdc-check`
  ran on the same build. One uninterrupted `make signoff` from an empty
  build at the release commit has not been run; it takes about four and a
  half hours.
- **Release runs.** `signoff run signoff/psw_port.toml --release` (S31):
  SIGNOFF PASS psw_port, 30 passed. `signoff run signoff/psw_top.toml
  --release` (S32): SIGNOFF PASS psw_top, 31 passed. Both compared
  their figures with release 1.0's `runs/signoff.csv` (`record`) and ran on the clean
  clone's build at 819d533, after `make signoff`. Both note that the kit's
  extra DRC rules were not run, as the design has over 10,000 cells; the
  main decks' 862 (partition) and 590 (top) rules were.
- **Hand-off views.** `make handoff` writes them to `build/handoff/psw_port/`
  and `build/handoff/psw_top/`: GDS, LEF abstract, Liberty at slow, typical
  and fast (one corner per session), final netlist, SPEF by corner,
  standalone SDC for `gen2`, `gen1` and `shift`, and the pin order file.
  `make handoff-sdc-check` reads each SDC into a plain `sta` session with
  the hand-off netlist and parasitics. `doc/integration.rst` tells a chip
  team how to connect, clock, reset, power and test the block. The views
  are built, not committed: `make signoff` (or `make handoff` after the
  flow) rebuilds them from the committed files.
- **Open items.** Those listed above; `signoff/pending` was empty at
  release 1.0.

## Building and testing

The project needs these tools on the path: `signoff` (the sign-off command,
which judges every check and prints the verdict), `yosys` with `read_slang`,
`openroad`, `sta`, `verilator`, `iverilog`, `klayout`, and `rumur` for the
Murphi models. The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2`, and
the ORFS platform files (technology LEF, extraction rules, KLayout technology)
from `$FLOW_HOME/platforms/ihp-sg13g2`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff` on the RTL and bench (`lock`, `design`, `bench`, then
`mutants` and the coverage of both levels), measures the grant latency on the
RTL (`grant-latency`), takes the partition through placement, holds the
placed partition to the placement gate (`check-place-psw_port`) and to the
floorplan, scan and pin order targets (`check-floorplan`), checks that the
latency check and both gates fail on a planted fault, and runs `signoff run
--early` on both levels. It passed on clean clones of d0ccea4, 0549b4a,
fd21ab8, c4386f1 and 8473168 with 8 threads at low priority and an empty
HOME (runs F26 to F30), and since then on 5776baa, b6f3155 and 31f66f4
(runs F40, F41 and F43), on 9d9912b (F51), on e616f26 (F53), on 4f567b4 (F54) and on bfc0e72 (F56); F50 on de9e04f failed its pin order before the partition pin file was written again.

`make signoff` rebuilds both levels from RTL to GDS, writes the hand-off
views, runs `signoff` on each level and then the project's own checks. Each
of these steps runs even when one before it failed, its last lines give
each step's result, and it fails when any step failed. It takes several
hours and runs outside CI. Other targets are listed below.

| Target | What it does |
|---|---|
| `make place`, `cts`, `route`, `final`, `gds` | the flow of both levels up to that stage |
| `make eco-LEVEL` | timing, slew and capacitance repair on the routed database; the partition routes only the touched nets again, while the top is routed again from scratch (`reroute-psw_top`), gets its antenna diodes, four sizing rounds, two fix passes and a shift-mode pass on the scan inputs' wire buffers |
| `make abstract-psw_port` | the partition's LEF and Liberty views, one corner per session |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF by corner, standalone constraints by mode and pin order of both levels in `build/handoff/` |
| `make handoff-sdc-check` | each hand-off SDC read into a plain `sta` session against sign-off's slack (and its `-fault` target) |
| `make pin-order` | writes `constraints/LEVEL.pins` again from the final databases |
| `make gate-checks` | scan flush through every chain, four-state reset (Icarus) and clock switch-over with its select reversal sweep on the netlists |
| `make grant-latency` | slot grant to egress FIFO write in every bench run on the RTL, with a monitor bound into `psw_top` |
| `make flat-timing`, `clock-tree-check` | flat timing of the whole hierarchy, core and PCLK insertion and skew |
| `make ir-sum`, `check-outline` | the two levels' IR drops added, channel widths and the partition's utilization |
| `make model` | the two Murphi models (outside CI, about five minutes) |
| `make function`, `mutants`, `coverage` | `signoff` on the RTL and bench |

Each of the project's own checks has a `-fault` target that plants a defect
and succeeds only when the check fails on it.

`build/` holds every result and is rebuilt from the committed files. A stage
is redone when the content of its inputs changes. The flow stages of both
levels run with 13 threads whatever `THREADS` is, since the placer and the
router give other layouts at other counts; `THREADS` sets the sign-off runs
and the project's checks.

## Repository

The folders are listed below.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with the SRAM, synchroniser and clock-cell wrappers in `rtl/lib/` |
| `tb/`, `model/`, `tests/cases/` | testbench, Python reference model and the case tables it generates; `tb/gate/` holds the netlist simulations and `tb/latency/` the grant latency monitor |
| `model/murphi/` | Murphi models of the ordering, credit and scheduler protocol |
| `constraints/` | SDC by level and mode |
| `flow/`, `mk/`, `scripts/` | Yosys and OpenROAD scripts by stage, make fragments, Python and Tcl checks |
| `signoff/` | sign-off configurations, the specification's locked limits and the list of open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records and layout pictures |
