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

![Routed partition, run P06: four SRAMs in the corners, logic between them](runs/p06_psw_port_final.png)

**The design is not signed off.** The partition is routed to GDS (run P07)
and its whole `signoff` run S06 ends SIGNOFF OPEN: every check passes except
one pin 0.7% over its capacitance limit, which stands in `signoff/pending`.
Setup and hold pass in all three modes at every corner, and DRC, LVS,
antennas, IR drop, crossings, equivalence, gatesim, coverage and mutants pass.
The top is placed, clock-tree built and detail-routed with no router
violation (run T10), but not closed: a partial `signoff` run on the routed
database before its ECO stage (S07) read -3.15 ns of setup in `gen2`, 139
antenna violations, capacitance and slew misses on long spine wires, and a
gen1 hold miss at the REFCLK enable's synchroniser, while routing, grid,
placement, macros, structure, crossings and equivalence passed (record r08).
The spine's global routes overflow around its dense middle, and the detours
cost the timing. The top's ECO stage sized the top to -0.615 ns in the flow's
own extraction, then stalled in the incremental global route of 4,824 nets
and was stopped. The top's GDS, its whole `signoff` run, the flat timing and
clock-tree figures and the IR sum have not been made. Every miss stands in
`signoff/pending`.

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
| Setup, top, `gen2`, after the clock tree | WNS >= 0 | -0.400 ns (TNS -7.75 ns), flow estimate | T10, bac5782 | open |
| Hold, top, after the clock tree | slack >= 0 | +0.056 ns slow, +0.045 ns fast, flow estimate | T10 | met before routing |
| Top global routing | no overflow | 673 edges, in the spine's Metal3 and Metal5 | T10 | open |
| Top detailed routing | no violation | 0 router violations after 7 passes, `routing` passes; 139 antenna nets | T10, S07 | met for routing, open for antennas |
| Setup, top, routed, before the ECO stage | WNS >= 0 | -3.151 ns `gen2` (1,953 endpoints), -0.505 ns `gen1` | S07 (partial) | open |
| Hold, top, routed, before the ECO stage | slack >= 0 | -3.951 ns `gen1` at one synchroniser input | S07 (partial) | open |
| Clock slew, top, typical corner | <= 150 ps | 291 ps at 14 clock pins behind a clock gate | S07 (partial) | open |
| Core clock insertion, block pin to every register, both modes | <= 5.1 ns | partition 1.61 ns alone (S06); the top's registers 4.52 ns mean on the routed top (S07, partial); the top's tree met the partitions' mean at 4.37 ns before routing (T10) | S06, S07, T10 | not measured flat |
| Core clock skew across top and partitions | <= 0.6 ns | partition alone 0.440 ns (S06) | S06 | not measured flat |
| PCLK insertion and skew within a partition | <= 2.7 ns, <= 0.5 ns | 1.48 ns mean arrival at the slow corner (S06) | S06 | met inside the partition; the top's wire to the pin is not added |
| Credit gating, one core cycle (R10) | slack >= 0 | +0.067 ns at placement | T05, 3df87ea | not measured after the tree |
| Sustained egress rate, least of four ports | >= 490 MB/s | 499.3 MB/s | S10 and F16 | met |
| Gen1 and mixed peer-to-peer rates (no limit) | -- | 248 and 362.7 MB/s | F12, 4a35047 | recorded |
| Grant to egress FIFO write | <= 9 core cycles | 7 cycles on each of 13,605 lines, all twelve bench runs | F16, RTL of 9fb35b1 (`make grant-latency`) | met |
| Starting utilization, partition | 56% | 55.8% | P06 floorplan (`check-floorplan`), F13 | met |
| Channels between partitions | <= 40 um | 39.84 um each, partitions 18.90 um above the core edge over the port-buffer rows | T10 (`check-outline`, and its planted fault caught) | met |
| Partition outline | about twice as wide as tall | 1,865.76 by 948.78 um die | P09, S10 | met |
| Partition cells (estimate 17,000) | size check 1.5 x 34,000 | 27,611 logic cells in the netlist | S10 | within the size check |
| Scan flush through every chain | every chain shifts | 2 partition chains and 8 top chains pass (4,597 and 2,158 flops) | final partition netlist of P07 with the placed top of T10 | met on those netlists |
| Four-state reset (Icarus) | no control output unknown | 19 partition and 88 top outputs known | final partition of P06 with the placed top of T07 | met on those netlists |
| Switch-over, netlist | no loss, no phase under 3.636 ns | testbench passes, shortest phase 3.636 ns | same | met on those netlists |
| Mutants, partition (all / control) | 85% / 70% | 86.7% / 90% | S10 | met |
| Mutants, top (all / control) | 85% / 70% | 93.3% / 70% | F12 | met |
| Coverage, lines / branches | 90% / 90% | partition 98.99% / 98.56% (S10), top 99.05% / 98.09% (F16) | S10, F16 | met |
| Murphi models | no error, under 5 min each | both pass (193 s and 97 s) | `make model` at 600aea0 | met |

## Open items

- The top misses timing after routing (S07): the spine's global routes
  overflow by 673 edges around its dense middle (x = 2,500 to 5,500 um),
  the detailed router's detours put long wires behind weak gates, and
  `gen2` reads -3.15 ns. The next floorplan should try a taller spine with
  a lower placement density and be judged at global routing (record r08).
- In `gen1` the core tree runs on REFCLK, so the path from the clock root's
  REFCLK enable synchroniser into `u_cfg`'s two-flop synchroniser is timed
  as one clock and misses hold by 3.95 ns; it needs its crossing treated in
  that mode's constraints.
- The top's ECO stage, fill, GDS, whole `signoff` run, `make flat-timing`,
  `make clock-tree-check`, `make ir-sum` and `make handoff` have not run on a
  final top.
- One partition pin is 0.7% over its capacitance limit (S06); mending it
  changes the partition's views and so waits for the next top run.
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
on both levels. It passed on a clean clone of be93360 in about 30 minutes
with 4 threads (run F14), before the grant latency check was added.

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
