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

![Final top, run T31: four partitions along the south edge, the spine above them](runs/t31_psw_top_final.png)

**The design is not signed off.** The partition's transaction-layer
inputs now get their hold margin inside the partition (record r15), and its
rebuild P13 (commit 81fe076) passes its whole `signoff` run S15: SIGNOFF
PASS, setup and hold in all three modes at every corner (hold +0.038 ns at
fast), and DRC, LVS, antennas, IR drop, electrical limits, crossings,
equivalence, gatesim, coverage and mutants pass.

The top is not closed, by 0.366 ns. Its whole `signoff` run S17 on run
T31 (commit e1e42ef, `make gds-psw_top` from T29's antenna-repaired routes
with two sizing rounds on the final routes, record r15) ends SIGNOFF OPEN
with 29 checks passing and only `slack` open: setup in `gen2` at slow
misses by 0.366 ns on 32 of 7,952 endpoints (2.833 ns in all), worst from
`u_sched.up_q[3]` to `u_sched.cfg_vc[0]` (listed in `signoff/pending`).
`gen1` (+2.280 ns), `shift` (+0.672 ns) and hold in every mode (+0.039 ns
at fast) pass, as do electrical limits, DRC, LVS, antennas, routing, IR
drop, crossings, equivalence, gatesim, coverage and mutants. On the same
layout the project's flat checks (record r15) pass the core clock skew
(0.562 ns, insertion 4.286 ns), PCLK (1.598 ns, 0.207 ns) and the
credit-gating path (+0.079 ns at slow); flat setup in `gen2` reads -0.366
ns, and `gen1`, `shift` and hold pass. The top's detailed route, which T25
could not finish, now converges in 15 and 13 iterations, since the
partitions' PCLK inputs no longer carry the top's hold cells (record r15).
`make handoff` wrote the views from T31 and P13, which are not signed off.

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
| Setup, partition, `gen2` and `gen1` | WNS >= 0 | no negative slack at any corner | S15, layout of P13 (81fe076) | met |
| Setup, partition, `shift` | WNS >= 0 | +2.255 ns | S15 | met |
| Hold, partition, every mode at slow, typical and fast | slack >= 0 | +0.038 ns (fast) | S15 | met |
| Slew, capacitance, fanout, partition | Liberty limits | no violation | S15 | met |
| DRC, LVS, antennas, routing, partition | no violation | none | S15 | met |
| Static IR drop, partition | 2% (share of 3%) | 0.102% (1.22 mV) | S15 | met |
| Power, partition, sustained workload | (no limit) | 71.5 mW | S15 | recorded |
| Die area, partition | <= 1,771,000 um2 | 1,770,200 um2 (1,865.76 by 948.78 um) | S15 | met |
| Die area, top | <= 10,780,000 um2 | 10,777,300 um2 (7,623.36 by 1,413.72 um) | S17 | met |
| Top global routing | no overflow | none after the first route; 24 edges of one track after the bounded repair's incremental route; detailed route to no violation in 15 iterations, and the reroute after the ECO in 13 | T29, 81fe076 (record r15) | met at the first route |
| DRC, LVS, routing, antennas, top | no violation | DRC 0 (main deck, 786 s), LVS, `routing` and `antenna` pass | S17, layout of T31 (e1e42ef) | met |
| Setup, top | WNS >= 0 | -0.366 ns `gen2` (32 of 7,952 endpoints, 2.833 ns in all), `gen1` +2.280 ns, `shift` +0.672 ns | S17 | open |
| Hold, top, every mode at slow, typical and fast | slack >= 0 | +0.039 ns (fast) | S17 | met |
| Slew, capacitance, fanout, top | Liberty limits | no violation | S17 | met |
| Flat timing, both levels in one session | WNS >= 0 | setup -0.366 ns `gen2`, +0.863 ns `gen1`, +0.384 ns `shift` at slow; hold +0.039 ns (fast) | `make flat-timing` on S15 and S17 parasitics (record r15) | open |
| Static IR drop, both levels added | <= 3% | 0.29% (partition 0.10%, top 0.19%) | `make ir-sum` on S15 and S17 | met |
| Power, top with four partitions, sustained workload | (no limit) | 350.3 mW | S17 | recorded |
| Clock slew, top | <= 150 ps at typical | `clocks` passes (clock slew figure 61.1 ps) | S17 | met |
| Core clock insertion, block pin to every register, both modes | <= 5.1 ns | 4.286 ns `gen2`, 4.280 ns `gen1` | `make clock-tree-check` on S15 and S17 parasitics | met |
| Core clock skew across top and partitions | <= 0.6 ns | 0.562 ns over 18,575 sinks in both modes | `make clock-tree-check` on S15 and S17 parasitics | met |
| PCLK insertion and skew within a partition | <= 2.7 ns, <= 0.5 ns | 1.598 ns and 0.207 ns, from the top's PCLK ports | `make clock-tree-check` on S15 and S17 parasitics | met |
| Credit gating, one core cycle (R10) | slack >= 0 | +0.079 ns flat at `u_sched.grant_dest[2]` in `gen2` at slow | `make flat-timing` on S15 and S17 parasitics | met |
| Sustained egress rate, least of four ports | >= 490 MB/s | 499.3 MB/s | S10 and F16 | met |
| Gen1 and mixed peer-to-peer rates (no limit) | -- | 248 and 362.7 MB/s | F12, 4a35047 | recorded |
| Grant to egress FIFO write | <= 9 core cycles | 7 cycles on each of 13,605 lines, all twelve bench runs | F16, RTL of 9fb35b1 (`make grant-latency`) | met |
| Starting utilization, partition | 56% | 55.8% | `check-floorplan` in CI (F24), `check-outline` on T31 | met |
| Channels between partitions | <= 40 um | 39.84 um each, partitions 18.90 um above the core edge over the port-buffer rows | placement of T31 (`check-outline`; its planted fault caught in earlier runs) | met |
| Partition outline | about twice as wide as tall | 1,865.76 by 948.78 um die | P09, S10 | met |
| Partition cells (estimate 17,000) | size check 1.5 x 34,000 | 27,611 logic cells in the netlist | S10 | within the size check |
| Scan flush through every chain | every chain shifts | 2 partition chains (3,742 and 2,158 flops) and 8 top chains (4,601 or 4,602, and 2,158) pass | final netlists of P13 and T31 (`make gate-checks`) | met |
| Four-state reset (Icarus) | no control output unknown | 19 partition and 88 top outputs known | same netlists | met |
| Switch-over, netlist | no loss, no phase under 3.636 ns | testbench passes, shortest phase 3.636 ns | final netlists of P13 and T31 (`make gate-checks`) | met |
| Mutants, partition (all / control) | 85% / 70% | 90% / 90% | S15 | met |
| Mutants, top (all / control) | 85% / 70% | 93.3% / 75% | S17 | met |
| Coverage, lines / branches | 90% / 90% | partition 98.99% / 98.56% (S15), top 99.10% / 98.23% (S17) | S15, S17 | met |
| Murphi models | no error, under 5 min each | both pass (193 s and 97 s) | `make model` at 600aea0 | met |

## Open items

- The top is not closed: setup in `gen2` at slow misses by 0.366 ns on 32
  endpoints (S17 on T31). The worst are `u_sched.cfg_vc[0..3]` from the
  scheduler's pick (in S16 on T30 the path from `u_sched.busy_q[2]`'s
  clock pin to `cfg_vc[0]`'s input took 7.16 ns against a 7.272 ns
  period), and the enable of the scheduler's clock gate `_33927_`, whose
  clock arrives 0.6 ns before the registers' mean (3.10 against 3.72 ns in
  S16). Two sizing rounds on the final routes took T29 from -0.744 to
  -0.366 ns (record r15); the rest needs the scheduler's pick made shorter
  or the clock gate's enable given more of the cycle.
- Flat timing fails in `gen2` at slow on the same paths (-0.366 ns);
  `gen1`, `shift`, hold, the credit-gating path and both clocks' insertion
  and skew pass on T31.
- Release 1.0 waits for one `make signoff` with both levels passing.
  `make handoff` wrote the views from T31 and P13, which are not signed off.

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
--early` on both levels. It passed on a clean clone of 60273ba in about 19
minutes with 8 threads at low priority and an empty HOME (run F25).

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
