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

![Final top, run T14: four partitions along the south edge, the spine above them](runs/t14_psw_top_final.png)

**The design is not signed off.** The partition's transaction-layer
inputs now get their hold margin inside the partition (record r15), and its
rebuild P13 (commit 81fe076) passes its whole `signoff` run S15: SIGNOFF
PASS, setup and hold in all three modes at every corner (hold +0.038 ns at
fast), and DRC, LVS, antennas, IR drop, electrical limits, crossings,
equivalence, gatesim, coverage and mutants pass.

The top's last whole sign-off is still S12 on run T14 (commit 708b668,
before the broadcast fix of 65cd557): SIGNOFF OPEN with 28 checks passing,
setup in `gen2` at slow -1.631 ns and electrical limits open (record r11).
Its flow has since been reworked from placement (records r12, r13): the
wire estimates read within about 0.3 ns of the extraction on the same
paths, placement is timing-driven, the clock balance works on the registers
behind the clock root only (commit bb1bde7), the top has its own
global-route layer figures (3aa5cba), and failing registers whose outputs
have room capture later within the clock window (useful skew, b879bd5).
Run T25 (commit 64fd533, `make` from a clean `build/`) reached global
routing at -0.535 ns (TNS -2.9, hold +0.051 ns), the same figures as T24;
its first route left no overflow, its repair's incremental route 68 edges
of one track. Its detailed route fell to one violation in 14
iterations but could not clear that last short above `u_port1`'s pins, where
the placement packs spine logic into the band that the partition's pin nets
cross, and was stopped after 3 hours 12 minutes (record r14). The same
global route, detail-routed with 15 iterations and taken to its final
database without the ECO (scratch run T28), reads -0.408 ns (TNS -3.7) at
slow on the flow's extraction, with that one short left, 4 slew pins and
142 antenna nets; no `signoff` run was made on it, and the project's flat
timing and clock-tree checks stopped at loading the partition's parasitics
(STA warning 1655 on the open `bus_out_vc` output), so they failed.
`make handoff` last wrote the views from T14 and P09.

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
| Die area, top | <= 10,780,000 um2 | 10,777,300 um2 (7,623.36 by 1,413.72 um) | S12 | met |
| Top global routing | no overflow | none after the first route; 68 edges of one track after the bounded repair's incremental route, above `u_port1`'s pins, where detailed routing does not converge (one Metal5 short from iteration 14 to 53) | T25, 64fd533 (record r14) | open |
| DRC, LVS, routing, antennas, top | no violation | DRC 0 (main deck, 1,946 s), LVS, `routing` and `antenna` pass (156 antenna nets repaired in two rounds) | S12, layout of T14 | met |
| Setup, top | WNS >= 0 | -1.631 ns `gen2` (821 of 7,909 endpoints, 259.6 ns in all), `gen1` +1.015 ns, `shift` +0.519 ns | S12, layout of T14 | open |
| Hold, top, every mode at slow, typical and fast | slack >= 0 | +0.053 ns (fast) | S12 | met |
| Slew, capacitance, fanout, top | Liberty limits | 17 pins over the slew limit (worst 3.526 ns at `wire1434/A`), 1 over capacitance (353 fF at `u_cfg.primary_q[11]_reg/Q`), 2 ECO buffers over the fanout limit (72 and 71 loads against 8) | S12 | open |
| Flat timing, both levels in one session | WNS >= 0 | setup -1.815 ns `gen2`, +0.538 ns `gen1`, +0.300 ns `shift` at slow; hold +0.013 ns (fast) | `make flat-timing` on S10 and S12 | open |
| Static IR drop, both levels added | <= 3% | 0.27% (partition 0.10%, top 0.17%) | `make ir-sum` on S10 and S12 | met |
| Power, top with four partitions, sustained workload | (no limit) | 345.2 mW | S12 | recorded |
| Clock slew, top | <= 150 ps at typical | `clocks` passes (clock slew figure 97.6 ps) | S12 | met |
| Core clock insertion, block pin to every register, both modes | <= 5.1 ns | 4.776 ns `gen2`, 4.794 ns `gen1` (latest `u_cfg.inband_requester_q[12]`) | `make clock-tree-check` on S10 and S12 | met |
| Core clock skew across top and partitions | <= 0.6 ns | 0.610 ns over 18,556 sinks in both modes (earliest `u_cfg.ur_count_q[32]`) | `make clock-tree-check` on S10 and S12 | open |
| PCLK insertion and skew within a partition | <= 2.7 ns, <= 0.5 ns | 1.644 ns and 0.205 ns, from the top's PCLK ports | `make clock-tree-check` on S10 and S12 | met |
| Credit gating, one core cycle (R10) | slack >= 0 | -0.734 ns flat at `u_sched.grant_dest[2]` in `gen2` at slow, +1.912 ns in `gen1` | `make flat-timing` on S10 and S12 | open |
| Sustained egress rate, least of four ports | >= 490 MB/s | 499.3 MB/s | S10 and F16 | met |
| Gen1 and mixed peer-to-peer rates (no limit) | -- | 248 and 362.7 MB/s | F12, 4a35047 | recorded |
| Grant to egress FIFO write | <= 9 core cycles | 7 cycles on each of 13,605 lines, all twelve bench runs | F16, RTL of 9fb35b1 (`make grant-latency`) | met |
| Starting utilization, partition | 56% | 55.8% | `check-floorplan` in CI (F17), `check-outline` on T12 | met |
| Channels between partitions | <= 40 um | 39.84 um each, partitions 18.90 um above the core edge over the port-buffer rows | placement of T12, which T14 keeps (`check-outline`, and its planted fault caught) | met |
| Partition outline | about twice as wide as tall | 1,865.76 by 948.78 um die | P09, S10 | met |
| Partition cells (estimate 17,000) | size check 1.5 x 34,000 | 27,611 logic cells in the netlist | S10 | within the size check |
| Scan flush through every chain | every chain shifts | 2 partition chains (3,742 and 2,158 flops) and 8 top chains (4,597 and 2,158) pass | sign-off netlists of S10 and S12 | met |
| Four-state reset (Icarus) | no control output unknown | 19 partition and 88 top outputs known | same netlists | met |
| Switch-over, netlist | no loss, no phase under 3.636 ns | testbench passes, shortest phase 3.636 ns | same netlists | met |
| Mutants, partition (all / control) | 85% / 70% | 86.7% / 90% | S10 | met |
| Mutants, top (all / control) | 85% / 70% | 93.3% / 70% | S12 | met |
| Coverage, lines / branches | 90% / 90% | partition 98.99% / 98.56% (S10), top 99.05% / 98.09% (S12) | S10, S12 | met |
| Murphi models | no error, under 5 min each | both pass (193 s and 97 s) | `make model` at 600aea0 | met |

## Open items

- The top is not closed. Its last whole sign-off, S12 on T14, misses setup
  in `gen2` at slow by 1.631 ns and has electrical misses (record r11). The
  best top since, T24 (commit b879bd5) and again T25 from a clean `make`
  (64fd533), reads -0.535 ns (TNS -2.9) at global routing, and has not
  been routed through its ECO (record r14).
- The top's detailed route does not converge above `u_port1`'s north pin
  window: the timing-driven placement puts 834 spine cells in the band
  x 2,400 to 3,000 um, y 979 to 1,100 um, which 511 of the partition's pin
  nets cross, and the router kept one Metal5 short there from iteration 14
  to 53 (T25). A global-route region adjustment there (T26) stalled the
  global router; an empty 100 um band over each pin window (T27) routed
  globally with no congestion but read -1.070 ns, 0.5 ns worse (record
  r14). The top's first detailed route, which only feeds the ECO's
  extraction, now stops after 15 iterations (a89b3d8); the reroute after
  the ECO still needs the congestion fixed.
- T24's worst endpoints are `u_sched.cfg_vc[0..3]`, a scheduler clock-gate
  enable and `grant_dest[0]`, then the take registers, whose outputs reach
  the take registers again, so that useful skew cannot serve them. The
  constraints' 5% derates cost about 0.33 ns on paths between the clock
  gates' tree and the register tree, which share only the path to the root
  buffer (record r13).
- The core clock skew across both levels was 0.610 ns against 0.6 ns on
  S12 (`make clock-tree-check` on S10 and S12). T24's balance and useful
  skew put the sinks within 0.40 ns at placement estimates (latest 4.5 ns,
  under the 5.1 ns insertion limit); no routed top has measured it.
- Flat timing, the project's clock-tree, IR-sum and gate-level checks and
  `make handoff` were last run on T14 with P09; they wait for a routed top.
  On T28 with P11's parasitics, `make flat-timing` and `make
  clock-tree-check` fail at loading: STA warns (1655) that the partition's
  `bus_out_vc`, which the top leaves open, is not connected (record r14).
- Release 1.0 waits for one `make signoff` with both levels passing.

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
--early` on both levels. It passed on a clean clone of 1aa1a8f in about 14
minutes with 8 threads and an empty HOME (run F23 on 1aa1a8f).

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
