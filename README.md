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

**The design is not signed off.** The partition is routed to GDS (run P06).
Its whole `signoff` run (S03) fails only on setup of one register path and
one output, by up to 0.092 ns, on one net 1% over its capacitance limit, and
on the figure record, which had not been written yet (S04 wrote it). DRC,
LVS, antennas, IR drop, crossings, equivalence, gatesim, coverage and
mutants pass. The top's global routing overflowed over the partitions in
runs T06 and T07, because its port buffers stood away from the south-edge
ports; with no buffer on ports wired straight to a partition, a global route
of the placed top (T08) leaves 177 edges of overflow (record r07).
The top has no GDS, so its `signoff` run, the flat timing, the flat
clock-tree figures and the IR sum have not been run. Every miss stands in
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
| Setup, partition, `gen2` | WNS >= 0 | -0.092 ns (1 endpoint), output -0.001 ns | S03, 0d7fdcf | open |
| Setup, partition, `gen1` | WNS >= 0 | -0.083 ns (output `bus_out_data[106]`) | S03, 0d7fdcf | open |
| Setup, partition, `shift` | WNS >= 0 | +2.258 ns | S03, 0d7fdcf | met |
| Hold, partition, every mode at slow, typical and fast | slack >= 0 | +0.038 ns (fast) | S03, 0d7fdcf | met |
| Slew, capacitance, fanout, partition | Liberty limits | one net at 302.3 fF against 300 | S03, 0d7fdcf | open |
| DRC, LVS, antennas, routing, partition | no violation | none | S03, 0d7fdcf | met |
| Static IR drop, partition | 2% (share of 3%) | 0.0975% (1.17 mV) | S03, 0d7fdcf | met |
| Power, partition, sustained workload | (no limit) | 71.4 mW | S03, 0d7fdcf | recorded |
| Setup, top, `gen2`, after the clock tree | WNS >= 0 | -0.193 ns (T06, 300 um spine), -2.177 ns (T07, rebuffer chain) | T06 0d7fdcf, T07 3654ca0 | open (not routed) |
| Top global routing | no overflow | 101,892 edges (T06), 101,943 (T07), 177 from placement (T08) | T06, T07, T08 348dcc7 | open (record r07) |
| Core clock insertion, block pin to every register, both modes | <= 5.1 ns | partition 1.61 ns in sign-off (S03); top and partition registers met at 4.4 ns (T06) and 4.7 ns (T07) after the top's tree, estimated | S03, T07 | not measured flat |
| Core clock skew across top and partitions | <= 0.6 ns | partition alone 0.439 ns (S03) | S03 | not measured flat |
| PCLK insertion and skew within a partition | <= 2.7 ns, <= 0.5 ns | 1.14 to 1.37 ns at the partition pin (view of P06) | P06 | met inside the partition; the top's wire to the pin is not added |
| Credit gating, one core cycle (R10) | slack >= 0 | +0.067 ns at placement | T05, 3df87ea | not measured after the tree |
| Sustained egress rate, least of four ports | >= 490 MB/s | 499.3 MB/s | S03 and F09 | met |
| Gen1 and mixed peer-to-peer rates (no limit) | -- | 248 and 362.7 MB/s | F09, b1e27f7 | recorded |
| Grant to egress FIFO write | <= 9 core cycles | 7 cycles by construction (`doc/spec.rst` section 5) | not measured by a run | open |
| Starting utilization, partition | 56% | 55.8% | P06 (`check-floorplan`, `check-outline`) | met |
| Channels between partitions | <= 40 um | 39.84 um each | T07 (`check-outline`) | met |
| Partition outline | about twice as wide as tall | 1,865.76 by 948.78 um die | P06 | met |
| Partition cells (estimate 17,000) | size check 1.5 x 34,000 | 27,611 logic cells in the netlist | S03 | within the size check |
| Scan flush through every chain | every chain shifts | 2 partition chains and 8 top chains pass | gate checks on the final partition and the placed top (T07) | met on those netlists |
| Four-state reset (Icarus) | no control output unknown | 19 partition and 88 top outputs known | same | met on those netlists |
| Switch-over, netlist | no loss, no phase under 3.636 ns | testbench passes, shortest phase 3.636 ns | same | met on those netlists |
| Mutants, partition (all / control) | 85% / 70% | 86.7% / 90% | S03 | met |
| Coverage, partition lines / branches | 90% / 90% | 98.99% / 98.56% | S03 | met |
| Murphi models | no error, under 5 min each | both pass (193 s and 97 s) | `make model` at 600aea0 | met |

## Open items

- The partition misses setup by up to 0.092 ns on two paths and one net is
  1% over its capacitance limit (S03). The flow's own extraction reads those
  paths about 0.1 ns better than sign-off, so the ECO stage needs more
  margin; a third round with 0.2 ns was run but not signed off (record r06).
- The top is not routed. T08's placement still needs its clock tree, with
  the rebuffer chains taken out at the top too, then detailed routing and
  the ECO stage (record r07).
  Its clock tree meets in the mean, but the top's
  insertion and the flat skew are not measured, and the top's `signoff` run,
  `make flat-timing`, `make clock-tree-check` and `make ir-sum` wait for a
  routed top.
- The partition's whole run S03 failed its record check because
  `runs/signoff.csv` had no row; the partial run S04 wrote it, and no whole
  run has compared against it yet.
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
`mutants` and the coverage of both levels), takes the partition through
placement, holds the placed partition to the placement gate
(`check-place-psw_port`) and to the floorplan and scan targets
(`check-floorplan`), checks that both fail on a planted fault, and runs
`signoff run --early` on both levels. It passed on a clean clone of ddb2095
in about 22 minutes with 4 threads (run F11).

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
| `tb/`, `model/`, `tests/cases/` | testbench, Python reference model and the case tables it generates; `tb/gate/` holds the netlist simulations |
| `model/murphi/` | Murphi models of the ordering, credit and scheduler protocol |
| `constraints/` | SDC by level and mode |
| `flow/`, `mk/`, `scripts/` | Yosys and OpenROAD scripts by stage, make fragments, Python and Tcl checks |
| `signoff/` | sign-off configurations, the specification's locked limits and the list of open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records and layout pictures |
