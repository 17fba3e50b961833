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

![Final top, run T35: four partitions along the south edge, the spine above them](runs/t35_psw_top_final.png)

**The design is not signed off.** The partition P13 (commit 81fe076)
passes its whole `signoff` run, again in S20 on the current RTL: SIGNOFF
PASS, setup and hold in all three modes at every corner (hold +0.038 ns at
fast), and DRC, LVS, antennas, IR drop, electrical limits, crossings,
equivalence, gatesim, coverage and mutants pass.

The top misses setup by 0.027 ns and two pins' slew limit. Its layout T35
(commit 09816e1, `make gds-psw_top` on P13's views, record r16) comes from
a change to the scheduler's pick at the cause of the worst paths (design
review T1), buffers beside slow single-strength gates in the ECO and four
sizing rounds on the final routes. Its whole `signoff` run S19 ends
SIGNOFF FAIL with 27 checks passing: setup in `gen2` at slow misses by
0.027 ns on 2 of 7,961 endpoints (`u_sched.room_at_least_q[0]` to
`u_sched.busy_q[0]` and `busy_q[2]`), two pins on the wire of one o21ai_1
read 2.608 ns of slew against 2.507 ns (both now listed in
`signoff/pending`), and `levels` found the partition's report older than
the scheduler change, which S20 then renewed. The rerun S21 ran beside S20
and read the partition's report while S20 was rewriting it, so its `lvs`,
`levels` and power are not valid; it is not counted. `gen1` (+2.266 ns), `shift` (+0.510 ns) and hold in
every mode (+0.032 ns at fast) pass, as do DRC, LVS, antennas, routing, IR
drop, crossings, equivalence, gatesim, coverage and mutants. On the same
layout the project's flat checks pass the core clock skew (0.497 ns,
insertion 4.414 ns), PCLK (1.598 ns, 0.207 ns) and the credit-gating path
(+0.185 ns at slow); flat setup in `gen2` reads -0.027 ns, and `gen1`,
`shift` and hold pass. `make handoff` wrote the views from T35 and P13,
which are not signed off.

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
| Die area, top | <= 10,780,000 um2 | 10,777,300 um2 (7,623.36 by 1,413.72 um) | S19 | met |
| Top global routing | no overflow | none (GRT-0096 0 / 0 / 0); the reroute after the ECO reached no violation in 13 iterations | T32, d4b49a8 (record r16) | met |
| DRC, LVS, routing, antennas, top | no violation | DRC 0 (main deck), LVS, `routing` and `antenna` pass | S19, layout of T35 (09816e1) | met |
| Setup, top | WNS >= 0 | -0.027 ns `gen2` (2 of 7,961 endpoints, 0.044 ns in all), `gen1` +2.266 ns, `shift` +0.510 ns | S19 | open |
| Hold, top, every mode at slow, typical and fast | slack >= 0 | +0.032 ns (fast) | S19 | met |
| Slew, capacitance, fanout, top | Liberty limits | slew 2.608 ns against 2.507 ns on two pins of one net (an o21ai_1 on a long wire); capacitance and fanout met | S19 | open |
| Flat timing, both levels in one session | WNS >= 0 | setup -0.027 ns `gen2`, +0.863 ns `gen1`, +0.249 ns `shift` at slow; hold +0.032 ns (fast) | `make flat-timing` on S15 and S19 parasitics (record r16) | open |
| Static IR drop, both levels added | <= 3% | 0.29% on T31 (partition 0.10%, top 0.19%); T35's top IR drop 0.190% (S19) | `make ir-sum`, not run on T35 | met |
| Power, top with four partitions, sustained workload | (no limit) | 350.8 mW | S19 | recorded |
| Clock slew, top | <= 150 ps at typical | `clocks` passes (clock slew figure 64.7 ps) | S19 | met |
| Core clock insertion, block pin to every register, both modes | <= 5.1 ns | 4.414 ns `gen2`, 4.324 ns `gen1` | `make clock-tree-check` on S15 and S19 parasitics | met |
| Core clock skew across top and partitions | <= 0.6 ns | 0.497 ns over 18,575 sinks in `gen2`, 0.497 ns in `gen1` | `make clock-tree-check` on S15 and S19 parasitics | met |
| PCLK insertion and skew within a partition | <= 2.7 ns, <= 0.5 ns | 1.598 ns and 0.207 ns, from the top's PCLK ports | `make clock-tree-check` on S15 and S19 parasitics | met |
| Credit gating, one core cycle (R10) | slack >= 0 | +0.185 ns flat at `u_sched.grant_dest[3]` in `gen2` at slow | `make flat-timing` on S15 and S19 parasitics | met |
| Sustained egress rate, least of four ports | >= 490 MB/s | 499.3 MB/s | S10 and F16 | met |
| Gen1 and mixed peer-to-peer rates (no limit) | -- | 248 and 362.7 MB/s | F12, 4a35047 | recorded |
| Grant to egress FIFO write | <= 9 core cycles | 7 cycles on each of 13,605 lines, all twelve bench runs | F16, RTL of 9fb35b1 (`make grant-latency`) | met |
| Starting utilization, partition | 56% | 55.8% | `check-floorplan` in CI (F26), `check-outline` on T35 | met |
| Channels between partitions | <= 40 um | 39.84 um each, partitions 18.90 um above the core edge over the port-buffer rows | placement of T35 (`check-outline`; its planted fault caught in earlier runs) | met |
| Partition outline | about twice as wide as tall | 1,865.76 by 948.78 um die | P09, S10 | met |
| Partition cells (estimate 17,000) | size check 1.5 x 34,000 | 27,611 logic cells in the netlist | S10 | within the size check |
| Scan flush through every chain | every chain shifts | 2 partition chains (3,742 and 2,158 flops) and 8 top chains (4,601 or 4,602, and 2,158) pass | final netlists of P13 and T35 (`make gate-checks`) | met |
| Four-state reset (Icarus) | no control output unknown | 19 partition and 88 top outputs known | same netlists | met |
| Switch-over, netlist | no loss, no phase under 3.636 ns | testbench passes, shortest phase 3.636 ns | final netlists of P13 and T35 (`make gate-checks`) | met |
| Mutants, partition (all / control) | 85% / 70% | 90% / 90% | S15 | met |
| Mutants, top (all / control) | 85% / 70% | 93.3% / 70% | S19 | met, control at the limit |
| Coverage, lines / branches | 90% / 90% | partition 98.99% / 98.56% (S15), top 99.11% / 98.23% (S19) | S15, S19 | met |
| Murphi models | no error, under 5 min each | both pass (121 s each; the pipeline model with the `cfg_vc` check, 1,432,814 states) | `make model` at 414442a | met |

## Open items

- The top is not closed. Setup in `gen2` at slow misses by 0.027 ns on
  `u_sched.busy_q[0]` and `busy_q[2]` (S19 on T35), behind a nand2_2 of
  0.476 ns, the strongest nand2, on the path from `room_at_least_q[0]`
  through the pick. Three different attempts took the top from -0.744 ns:
  sizing rounds on the final routes (T30, T31: -0.366 ns), the RTL change at
  the pick's worst endpoints (T32: -0.097 ns, design review T1), and
  buffers beside slow single-strength gates with two more rounds (T33 to
  T35). The last round's own timer reads the rest as met on its
  global-route estimates (+0.006 ns), so sizing can do no more here. A later
  clock at the two busy flops, as far as the paths that start at them
  allow, or a shorter pick into `busy_next` are the next causes to work on.
- Two pins on the wire of one o21ai_1 (`_32365_` to `place18354`) read
  2.608 ns of slew against 2.507 ns at slow. The sizing rounds look for slew
  misses on their global-route estimates and answer them by sizing, which
  an o21ai_1 cannot take; a buffer beside such a driver is the fix.
- Flat timing fails in `gen2` at slow on the same paths (-0.027 ns);
  `gen1`, `shift`, hold, the credit-gating path and both clocks' insertion
  and skew pass on T35.
- `make signoff` has not been run whole from a clean checkout on the final
  scripts. A clean clone at b865931 rebuilt the partition (P14, which places
  differently from P13) and passed its whole sign-off (S18); its top run was
  stopped at the antenna stage to free the machine.
- Release 1.0 waits for one `make signoff` with both levels passing.
  `make handoff` wrote the views from T35 and P13, which are not signed off.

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
--early` on both levels. It passed on clean clones of d0ccea4 and 0549b4a with 8
threads at low priority and an empty HOME (runs F26 and F27).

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
