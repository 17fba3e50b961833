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

![Routed top, run T12: four partitions along the south edge, the spine above them](runs/t12_psw_top_route.png)

**The design is not signed off.** The partition was rebuilt from RTL by
`make` (run P09), and its whole `signoff` run S10 ends SIGNOFF PASS: setup
and hold pass in all three modes at every corner, and DRC, LVS, antennas, IR
drop, electrical limits, crossings, equivalence, gatesim, coverage and
mutants pass. The top is placed, its clock tree built and detail-routed with
no router violation (run T12), but its ECO stage did not finish. The
detailed route of the 2,490 nets that the ECO changed stood at 749
violations after 15 passes and was stopped. The whole check list of
`signoff` was run on the routed top without the ECO (S11, a copy of
`signoff/psw_top.toml` that names that database). It ends SIGNOFF FAIL
with 27 checks passing, among them DRC, LVS, IR drop, hold in every mode,
clocks, crossings, equivalence, gatesim, coverage and mutants. It fails setup
(-3.51 ns in `gen2` and -0.86 ns in `gen1`, worst in the route lookup), slew
and capacitance on long spine wires and 166 antenna nets, which are the
ECO stage's work. Flat timing of the whole hierarchy, the flat clock-tree
figures, the IR sum, the scan flush, the four-state reset and the
switch-over test ran on that layout. Every miss stands in `signoff/pending`
(record r10).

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
| Setup, partition, `gen2` and `gen1` | WNS >= 0 | no negative slack at any corner | S10, layout of P09 (9fb35b1) | met |
| Setup, partition, `shift` | WNS >= 0 | +2.255 ns | S10 | met |
| Hold, partition, every mode at slow, typical and fast | slack >= 0 | +0.037 ns (fast) | S10 | met |
| Slew, capacitance, fanout, partition | Liberty limits | no violation | S10 | met |
| DRC, LVS, antennas, routing, partition | no violation | none (DRC in 3,575 s) | S10 | met |
| Static IR drop, partition | 2% (share of 3%) | 0.098% (1.18 mV) | S10 | met |
| Power, partition, sustained workload | (no limit) | 71.5 mW | S10 | recorded |
| Top global routing | no overflow | 31 edges (Metal3 12, Metal4 1, Metal5 18) | T12, 9fb35b1 | open |
| DRC, LVS, routing, antennas, top | no violation | DRC 0 (main deck), LVS and `routing` pass; 166 antenna nets | T12, S11 | open for antennas |
| Setup, top, routed, without the ECO stage | WNS >= 0 | -3.506 ns `gen2` (1,773 endpoints), -0.860 ns `gen1`, `shift` +0.448 ns | S11, layout of T12 | open |
| Hold, top, every mode at slow, typical and fast | slack >= 0 | +0.0015 ns (fast, `gen1`) | S11 | met |
| Slew, capacitance, top | Liberty limits | 166 pins over the slew limit (worst 4.785 ns), 3 over capacitance (worst 364.1 fF) | S11 | open |
| Flat timing, both levels in one session | WNS >= 0 | setup -3.613 ns `gen2`, -0.967 ns `gen1`, `shift` +0.143 ns; hold +0.013 ns (fast) | `make flat-timing` on S10 and S11 | open |
| Static IR drop, both levels added | <= 3% | 0.26% (partition 0.10%, top 0.16%) | `make ir-sum` on S10 and S11 | met |
| Power, top with four partitions, sustained workload | (no limit) | 342.6 mW | S11 | recorded |
| Clock slew, top | <= 150 ps at typical | `clocks` passes (clock slew figure 134.5 ps) | S11 | met |
| Core clock insertion, block pin to every register, both modes | <= 5.1 ns | 5.671 ns `gen2`, 5.660 ns `gen1` (latest `u_sched.grant_idle[3]`, behind a clock gate) | `make clock-tree-check` on S10 and S11 | open |
| Core clock skew across top and partitions | <= 0.6 ns | 1.415 ns over 18,556 sinks in both modes | `make clock-tree-check` on S10 and S11 | open |
| PCLK insertion and skew within a partition | <= 2.7 ns, <= 0.5 ns | 1.645 ns and 0.205 ns, from the top's PCLK ports | `make clock-tree-check` on S10 and S11 | met |
| Credit gating, one core cycle (R10) | slack >= 0 | -1.557 ns flat at `u_sched.grant_dest[1]`, routed without the ECO stage | `make flat-timing` on S11 | open |
| Sustained egress rate, least of four ports | >= 490 MB/s | 499.3 MB/s | S10 and F16 | met |
| Gen1 and mixed peer-to-peer rates (no limit) | -- | 248 and 362.7 MB/s | F12, 4a35047 | recorded |
| Grant to egress FIFO write | <= 9 core cycles | 7 cycles on each of 13,605 lines, all twelve bench runs | F16, RTL of 9fb35b1 (`make grant-latency`) | met |
| Starting utilization, partition | 56% | 55.8% | `check-floorplan` in CI (F17), `check-outline` on T12 | met |
| Channels between partitions | <= 40 um | 39.84 um each, partitions 18.90 um above the core edge over the port-buffer rows | T12 (`check-outline`, and its planted fault caught) | met |
| Partition outline | about twice as wide as tall | 1,865.76 by 948.78 um die | P09, S10 | met |
| Partition cells (estimate 17,000) | size check 1.5 x 34,000 | 27,611 logic cells in the netlist | S10 | within the size check |
| Scan flush through every chain | every chain shifts | 2 partition chains (3,742 and 2,158 flops) and 8 top chains (4,597 and 2,158) pass | final netlists of P09 and T12 (without the ECO stage) | met |
| Four-state reset (Icarus) | no control output unknown | 19 partition and 88 top outputs known | same netlists | met |
| Switch-over, netlist | no loss, no phase under 3.636 ns | testbench passes, shortest phase 3.636 ns | same netlists | met |
| Mutants, partition (all / control) | 85% / 70% | 86.7% / 90% | S10 | met |
| Mutants, top (all / control) | 85% / 70% | 93.3% / 70% | S11 | met |
| Coverage, lines / branches | 90% / 90% | partition 98.99% / 98.56% (S10), top 99.05% / 98.09% (S11) | S10, S11 | met |
| Murphi models | no error, under 5 min each | both pass (193 s and 97 s) | `make model` at 600aea0 | met |

## Open items

- The top's ECO stage does not finish. Its detailed route of 2,490 changed
  nets fell from 23,051 violations to 749 in 15 passes (80 minutes on 12
  threads) and was stopped, so `make gds-psw_top` does not yet end and
  `signoff/psw_top.toml`, which names the flow's final database, has no run.
  A shortened repeat of the stage put 1,247 of its 1,952 remaining
  violations against `u_port1`'s obstructions below the spine's dense
  middle. No new cell lies inside the partition, so these are top wires run
  across it, and the incremental global route's guides are the next thing to
  inspect (record r10).
- The top misses setup on the routed database without the ECO stage (S11):
  -3.51 ns in `gen2` and -0.86 ns in `gen1`. The worst paths are the route
  lookup, whose compare logic and response registers lie up to 1.3 mm apart
  in the spine, the credit-gating path into `u_sched.grant_dest`, and the
  enables of the scheduler's clock gates, which the tree reaches 1.7 ns
  before their launching registers. The ECO's sizing reached -0.768 ns in
  the flow's own extraction, which reads about 0.7 ns better than sign-off
  on these paths.
- Slew and capacitance on 166 spine pins and 166 antenna nets (S11) wait for
  the ECO stage.
- `make handoff` has not run, since it needs the top's final database.
- Broadcast messages take one egress VC for every destination (design
  review F2) and a link partner may not hold 2048 data credits outstanding
  (F5). Both are open rows of `doc/design_review.rst`.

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
floorplan and scan targets (`check-floorplan`), checks that the latency
check and both gates fail on a planted fault, and runs `signoff run --early`
on both levels. It passed on a clean clone of 4918688 in about 19 minutes
with 8 threads and an empty HOME (run F18).

`make signoff` rebuilds both levels from RTL to GDS, writes the hand-off
views, runs `signoff` on each level and then the project's own checks. It
takes several hours and runs outside CI. Other targets are listed below.

| Target | What it does |
|---|---|
| `make place`, `cts`, `route`, `final`, `gds` | the flow of both levels up to that stage |
| `make eco-LEVEL` | timing, slew and capacitance repair on the routed database, with only the touched nets routed again |
| `make abstract-psw_port` | the partition's LEF and Liberty views, one corner per session |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and constraints of both levels in `build/handoff/` |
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
