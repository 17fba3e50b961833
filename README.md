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

![Final top, run T36: four partitions along the south edge, the spine above them](runs/t36_psw_top_final.png)

Both levels pass their whole `signoff` runs on the main build. The
partition P13 (commit 81fe076) ends SIGNOFF PASS in S20, on the current
RTL: setup and hold in all three modes at every corner (hold +0.038 ns at
fast), and DRC, LVS, antennas, IR drop, electrical limits, crossings,
equivalence, gatesim, coverage and mutants pass. The top T36 (commit
a9db571, `make gds-psw_top` on P13's views, record r17) ends SIGNOFF PASS
in S23 with 30 checks passing: setup in `gen2` at slow +0.006 ns, `gen1`
+2.266 ns, `shift` +0.510 ns, hold +0.032 ns at fast, no pin over a slew,
capacitance or fanout limit, DRC 0, LVS, IR drop 0.190%. T36 comes from a
change to the scheduler's pick at the cause of the worst paths (design
review T1), buffers beside slow single-strength gates, four sizing rounds
on the final routes and a last ECO that delays the clock of two scheduler
registers and buffers one weak driver's long wire. On the same layouts the
project's own checks pass: flat timing in all three modes at slow and fast,
the core clock (insertion 4.414 ns, skew 0.497 ns), PCLK (1.598 ns, 0.207
ns), the credit-gating path (+0.186 ns), scan flush, four-state reset and
switch-over.

**The design is not signed off from a clean checkout.** One `make signoff`
in a clean clone at 751814e rebuilt both levels: the partition P15 passes
(S25), but the top T37 misses setup in `gen2` at slow by 0.028 ns on 2 of
7,961 endpoints (S26, SIGNOFF FAIL with 29 checks passing, record r17), on
the same scheduler paths that T36's last ECO closed. The miss is listed in
`signoff/pending`. The hand-off views in the main build come from T35 and
P13, and no release has been made.

RTL freeze is declared at commit 60828ff (the RTL is that of 3df87ea). From
then on CI also runs coverage, and an RTL change needs a reason from a report,
a review or a failing test.

## Targets and results

Each figure names its run (`runs/runs.rst`) and the commit that made it.
Timing is at the slow corner (1.08 V, 125 C) with 5% derates and the
specified uncertainty, from `signoff` on the extracted layout unless the row
says otherwise.

| Target | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Setup, partition, `gen2` and `gen1` | WNS >= 0 | no negative slack at any corner | S15 and S20, layout of P13 (81fe076) | met |
| Setup, partition, `shift` | WNS >= 0 | +2.255 ns | S15 | met |
| Hold, partition, every mode at slow, typical and fast | slack >= 0 | +0.038 ns (fast) | S15 | met |
| Slew, capacitance, fanout, partition | Liberty limits | no violation | S15 | met |
| DRC, LVS, antennas, routing, partition | no violation | none | S15 | met |
| Static IR drop, partition | 2% (share of 3%) | 0.102% (1.22 mV) | S15 | met |
| Power, partition, sustained workload | (no limit) | 71.5 mW | S15 | recorded |
| Die area, partition | <= 1,771,000 um2 | 1,770,200 um2 (1,865.76 by 948.78 um) | S15 | met |
| Die area, top | <= 10,780,000 um2 | 10,777,300 um2 (7,623.36 by 1,413.72 um) | S23 | met |
| Top global routing | no overflow | none (GRT-0096 0 / 0 / 0); the reroute after the ECO reached no violation in 13 iterations | T32, d4b49a8 (record r16) | met |
| DRC, LVS, routing, antennas, top | no violation | DRC 0 (main deck, 590 rules), LVS, `routing` and `antenna` pass | S23, layout of T36 (a9db571) | met |
| Setup, top | WNS >= 0 | +0.006 ns `gen2` (`u_sched.busy_q[2]` to `take_hit_q[16]`), `gen1` +2.266 ns, `shift` +0.510 ns on T36; -0.028 ns `gen2` on the clean rebuild T37 (S26, 751814e) | S23, S26 | met on the main build, open from a clean checkout |
| Hold, top, every mode at slow, typical and fast | slack >= 0 | +0.032 ns (fast) | S23 | met |
| Slew, capacitance, fanout, top | Liberty limits | no pin over (worst slew 2.496 ns against 2.507 ns, capacitance 231.9 fF against 300 fF, fanout 8 of 8) | S23 | met |
| Flat timing, both levels in one session | WNS >= 0 | setup +0.006 ns `gen2`, +0.863 ns `gen1`, +0.249 ns `shift` at slow; hold +0.032 ns (fast) | `make flat-timing` on S20 and S23 parasitics (record r17) | met |
| Static IR drop, both levels added | <= 3% | 0.29% (partition 0.10%, top 0.19%) | `make ir-sum` on S20 and S23 | met |
| Power, top with four partitions, sustained workload | (no limit) | 350.8 mW | S23 | recorded |
| Clock slew, top | <= 150 ps at typical | 64.7 ps | S23 | met |
| Core clock insertion, block pin to every register, both modes | <= 5.1 ns | 4.414 ns `gen2`, 4.324 ns `gen1` | `make clock-tree-check` on S20 and S23 parasitics | met |
| Core clock skew across top and partitions | <= 0.6 ns | 0.497 ns over 18,575 sinks in `gen2`, 0.497 ns in `gen1` | `make clock-tree-check` on S20 and S23 parasitics | met |
| PCLK insertion and skew within a partition | <= 2.7 ns, <= 0.5 ns | 1.598 ns and 0.207 ns, from the top's PCLK ports | `make clock-tree-check` on S20 and S23 parasitics | met |
| Credit gating, one core cycle (R10) | slack >= 0 | +0.186 ns flat at `u_sched.grant_dest[3]` in `gen2` at slow | `make flat-timing` on S20 and S23 parasitics | met |
| Sustained egress rate, least of four ports | >= 490 MB/s | 499.3 MB/s | S10 and F16 | met |
| Gen1 and mixed peer-to-peer rates (no limit) | -- | 248 and 362.7 MB/s | F12, 4a35047 | recorded |
| Grant to egress FIFO write | <= 9 core cycles | 7 cycles on each of 14,137 lines, all twelve bench runs | `make grant-latency` at a9db571 | met |
| Starting utilization, partition | 56% | 55.8% | `check-floorplan` in CI (F26) and on P13, `check-outline` on T36 | met |
| Channels between partitions | <= 40 um | 39.84 um each, partitions 18.90 um above the core edge over the port-buffer rows | placement of T36 (`check-outline`; its planted fault caught in earlier runs) | met |
| Partition outline | about twice as wide as tall | 1,865.76 by 948.78 um die | P09, S10 | met |
| Partition cells (estimate 17,000) | size check 1.5 x 34,000 | 27,611 logic cells in the netlist | S10 | within the size check |
| Scan flush through every chain | every chain shifts | 2 partition chains (3,742 and 2,158 flops) and 8 top chains (4,601 or 4,602, and 2,158) pass | final netlists of P13 and T36 (`make gate-checks`) | met |
| Four-state reset (Icarus) | no control output unknown | 19 partition and 88 top outputs known | final netlists of P13 and T36 | met |
| Switch-over, netlist | no loss, no phase under 3.636 ns | testbench passes, shortest phase 3.636 ns | final netlists of P13 and T36 (`make gate-checks`) | met |
| Mutants, partition (all / control) | 85% / 70% | 90% / 90% | S15 | met |
| Mutants, top (all / control) | 85% / 70% | 93.3% / 70% | S23 | met, control at the limit |
| Coverage, lines / branches | 90% / 90% | partition 98.99% / 98.56% (S15), top 99.11% / 98.23% (S23) | S15, S23 | met |
| Murphi models | no error, under 5 min each | both pass (121 s each; the pipeline model with the `cfg_vc` check, 1,432,814 states) | `make model` at 414442a | met |

## Open items

- From a clean checkout the top misses `gen2` setup at slow by 0.028 ns
  (S26 on T37, `u_sched.room_at_least_q[4]` to `u_sched.busy_q[0]`). The
  last ECO left `busy_q[0]` and `busy_q[1]` because the paths they start had
  only 0.134 and 0.073 ns, under its 0.12 ns estimate of one buf_2 plus
  margin. The main build's T36 passes (S23, +0.006 ns). A later clock sized
  to each register's window is the next step. The project's own checks did
  not run on T37, because `make signoff` stops at the failing sign-off.
- Partition and top rebuilds do not repeat exactly at different thread
  counts (P13, P14 and P15 share one netlist and differ in placement).
- Release 1.0 waits for a clean `make signoff` that passes both levels.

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
--early` on both levels. It passed on clean clones of d0ccea4, 0549b4a and fd21ab8 with 8
threads at low priority and an empty HOME (runs F26 to F28).

`make signoff` rebuilds both levels from RTL to GDS, writes the hand-off
views, runs `signoff` on each level and then the project's own checks. It
takes several hours and runs outside CI. Other targets are listed below.

| Target | What it does |
|---|---|
| `make place`, `cts`, `route`, `final`, `gds` | the flow of both levels up to that stage |
| `make eco-LEVEL` | timing, slew and capacitance repair on the routed database; the partition routes only the touched nets again, while the top is routed again from scratch (`reroute-psw_top`) and then gets its antenna diodes |
| `make abstract-psw_port` | the partition's LEF and Liberty views, one corner per session |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF by corner, standalone constraints by mode and pin order of both levels in `build/handoff/` |
| `make handoff-sdc-check` | each hand-off SDC read into a plain `sta` session against sign-off's slack (and its `-fault` target) |
| `make pin-order` | writes `constraints/LEVEL.pins` again from the final databases |
| `make gate-checks` | scan flush through every chain, four-state reset (Icarus) and clock switch-over on the netlists |
| `make grant-latency` | slot grant to egress FIFO write in every bench run on the RTL, with a monitor bound into `psw_top` |
| `make flat-timing`, `clock-tree-check` | flat timing of the whole hierarchy, core and PCLK insertion and skew |
| `make ir-sum`, `check-outline` | the two levels' IR drops added, channel widths and the partition's utilization |
| `make model` | the two Murphi models (outside CI, about five minutes) |
| `make function`, `mutants`, `coverage` | `signoff` on the RTL and bench |

Each of the project's own checks has a `-fault` target that plants a defect
and succeeds only when the check fails on it.

`build/` holds every result and is rebuilt from the committed files. A stage
is redone when the content of its inputs changes.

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
