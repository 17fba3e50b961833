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

![Final top, run T49: four partitions along the south edge, the spine above them](runs/t49_psw_top_final.png)

**Release 1.1 is the current release. Its design files are those of commit
39a6dbf, on the RTL with the three defects of release 1.0 mended and the
partition's register gates. In `make signoff THREADS=13` at 39a6dbf (run
F57, record r29) the partition P27 and the top T49 ended SIGNOFF PASS in S46
and S47, and every project check passed, the core clock skew across both
levels among them at 0.539 ns against 0.6 ns. The release runs S48 and S49
(`signoff run --release`) ended SIGNOFF PASS at both levels.**

## Targets and results of release 1.1

Each figure names its run (`runs/runs.rst`). Timing is at the slow corner
(1.08 V, 125 C) with 5% derates and the specified uncertainty, from
`signoff` on the extracted layout unless the row says otherwise. S46 and S47
are the two sign-off runs of `make signoff THREADS=13` at 39a6dbf (run
F57, record r29), on the partition P27 and the top T49; the project's own
checks of the same run time the flow's extraction.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Setup, partition, `gen2` and `gen1` | WNS >= 0 | no negative slack at any corner (worst 0 ns at `scan_lockup_1`, which the scan input reaches at its bound) | S46 | met |
| Setup, partition, `shift` | WNS >= 0 | +2.300 ns | S46 | met |
| Hold, partition, every mode at slow, typical and fast | slack >= 0 | +0.009 ns (fast) | S46 | met |
| Slew, capacitance, fanout, partition | Liberty limits | no pin over (worst slew 0.404 ns against 0.595 ns, capacitance 45.0 fF against 64 fF, fanout 8 of 8) | S46 | met |
| DRC, LVS, antennas, routing, partition | no violation | DRC 0 (862 rules), LVS, `routing` and `antenna` pass | S46 | met |
| Static IR drop, partition | 2% (share of 3%) | 0.109% (1.31 mV, VSS) | S46 | met |
| Power, partition, sustained workload | (no limit) | 41.4 mW | S46 | recorded |
| Die area, partition | <= 1,771,000 um2 | 1,659,985 um2 (1,807.20 by 918.54 um) | S46 | met |
| Die area, top | <= 10,780,000 um2 | 10,223,364 um2 (7,389.60 by 1,383.48 um) | S47 | met |
| Top global routing | no overflow | none in the first global route or in the reroute after the ECO; the detailed reroute ends with no violation | T48 (logs `5_1_grt`, `5_3_reroute`), which T49 continues | met |
| DRC, LVS, routing, antennas, top | no violation | DRC 0 (main decks, 590 rules), LVS, `routing` and `antenna` pass | S47 | met |
| Setup, top | WNS >= 0 | +0.063 ns `gen2` (`u_sched.return_base_select_q[15]` to `u_sched.data_at_least_q[142]`), `gen1` +2.172 ns, `shift` +0.964 ns | S47 | met |
| Hold, top, every mode at slow, typical and fast | slack >= 0 | +0.028 ns (fast) | S47 | met |
| Slew, capacitance, fanout, top | Liberty limits | no pin over (worst slew 2.472 ns against 2.507 ns, capacitance 228 fF against 300 fF, fanout 8 of 8) | S47 | met |
| Flat timing, both levels in one session | WNS >= 0 | setup +0.327 ns `gen2`, +2.198 ns `gen1`, +0.749 ns `shift` at slow; hold +0.019 ns (fast), flow parasitics | `make flat-timing` (F57) | met |
| Static IR drop, both levels added | <= 3% | 0.30% (partition 0.11%, top 0.20%) | `make ir-sum` (F57) | met |
| Power, top with four partitions, sustained workload | (no limit) | 233.6 mW | S47 | recorded |
| Clock slew, top | <= 150 ps at typical | 137.6 ps (`u_sched.take_base_select_q[12]`) | S47 | met |
| Core clock insertion, block pin to every register, both modes | <= 5.1 ns | 4.969 ns `gen2`, 4.901 ns `gen1`, flow parasitics | `make clock-tree-check` (F57) | met |
| Core clock skew across top and partitions | <= 0.6 ns | 0.539 ns over 18,611 sinks in both modes, flow parasitics (latest `u_port3/u_egress.storage_q[1071]`, earliest `u_sched.take_hit_q[12]`) | `make clock-tree-check` (F57) | met |
| PCLK insertion and skew within a partition | <= 2.7 ns, <= 0.5 ns | 2.015 ns and 0.233 ns at most, from the top's PCLK ports | `make clock-tree-check` (F57) | met |
| Credit gating, one core cycle (R10) | slack >= 0 | +0.513 ns flat at `u_sched.grant_dest[0]` in `gen2` at slow, flow parasitics | `make flat-timing` (F57) | met |
| Hand-off SDC in a plain `sta` session | worst slacks equal sign-off's within 2% of the period | within 0.008% in every mode, corner and check of both levels | `make handoff-sdc-check` on S46 and S47 (F59) | met |
| Sustained egress rate, least of four ports | >= 490 MB/s | 499.3 MB/s | S46, S47 | met |
| Gen1 egress rate, least of four ports | >= 245 MB/s | 248.0 MB/s (the bench reports it without a check) | bench run `gen1` in S47 | met |
| Mixed peer-to-peer rate | (no limit) | 361.5 MB/s | bench run `mixed` in S47 | recorded |
| Grant to egress FIFO write | <= 9 core cycles | 7 cycles on each of 14,616 lines, all twelve bench runs | `make grant-latency` (F57) | met |
| Starting utilization, partition | 56% | 55.8% | `check-floorplan` and `check-outline` (F57) | met |
| Channels between partitions | <= 40 um | 39.84 um each | `check-outline` (F57) | met |
| Partition outline | about twice as wide as tall | 1,807.20 by 918.54 um die | S46 | met |
| Partition cells (estimate 17,000) | size check 1.5 x 34,000 | 20,505 logic cells in the netlist | S46 | within the size check |
| Scan flush through every chain | every chain shifts | 2 partition chains (3,745 and 2,161 flops) and 8 top chains pass | `make gate-checks` (F57) | met |
| Four-state reset (Icarus) | no control output unknown | 19 partition and 88 top outputs known | `make gate-checks` (F57) | met |
| Switch-over, netlist | no loss, no phase under 3.636 ns | testbench passes, shortest phase 3.636 ns; reversal sweep of 8,000 trials, none fails | `make gate-checks` (F57) | met |
| Mutants, partition (all / control) | 85% / 70% | 90% / 90% | S46 | met |
| Mutants, top (all / control) | 85% / 70% | 86.7% / 75% | S47 | met |
| Coverage, lines / branches | 90% / 90% | partition 99.01% / 98.57%, top 99.12% / 98.25% | S46, S47 | met |
| Murphi models | no error, under 5 min each | both pass (121 s each; the pipeline model with the `cfg_vc` check, 1,432,814 states) | `make model` at 414442a | met |

## Changes since release 1.0

Release 1.0 (commit 8473168, records r17 and r18) carries three defects on
legal input, mended as listed below. Each has a test that fails on e15302d,
the last commit with the old RTL, and passes now (record r20).

| Defect | Effect on release 1.0 | Mend | Test, result on e15302d / now |
|---|---|---|---|
| `line_advance` subtracted a region's size once, so the line after a two-line non-posted TLP's UR line (4 lines on, in a 3-line region) fell in the next region | a non-posted TLP that wraps region NP0 or NP1 leaves with the previous TLP's header and data, and a completion waiting in C0 or C1 is overwritten | every wrap that a 4-bit count can reach is compared (d59f04e, 2d9f081) | `port_reset` cases from port 1 through NP0 and NP1: fails / passes (F32, F34) |
| each side of the glitch-free mux asked for its clock while the other side's request could still sit in its first synchroniser stage | a reversal of `clk_sel_ref` during a switch opened both gates; a 4 ps low phase in the sweep | `clk_sel_ref` passes a REFCLK synchroniser into a select in force that changes only once the last switch has completed (d59f04e) | `make switch-over` reversal sweep, 8,000 trials: 259 trials fail, shortest phase 0.004 ns / none fails, 3.636 ns |
| malformed TLPs were reported to the core with a toggle | two moves of the toggle cancel while the core clock pauses for a switch, so `ERR_MALFORMED` lost counts | a 4-bit Gray count that the core follows one TLP a cycle (d59f04e) | `switchover` bursts around 32 switches: 11 reads short / all exact (F32, F34) |

The mended RTL moves a switch's start to the third REFCLK edge after
`clk_sel_ref` changes (specification, section 11); the pause between the
two clocks is unchanged.

Release 1.0 clocked all 5,968 flops of each partition in every cycle.
Under the workload bench, 3,987 of them in 47 groups load in at most a
quarter of their cycles (`scripts/power/register_activity.py`, record
r19), and each such group now takes its clock through `psw_register_gate`
(the kit's `sg13g2_slgcp_1`, test enable `scan_en`, also open while its
registers' asynchronous reset is asserted, record r24). The flow gives each
cluster of a gate's registers its own copy of the gate (194 gates). The top
keeps the clock gates that synthesis infers for its own enables
(`flow/psw_top/register_gate.v`). The partition's workload power fell from
71.5 mW (S29) to 41.4 mW (S46), and the top's from 350.0 mW (S30) to
233.6 mW (S47).

The gated branches widen the partition's own core clock tree from 0.21 ns
(P15) to 0.43 ns (P27), so the top is balanced once more after routing, on
its own extraction (`flow/psw_top/eco_clock.tcl`, specification section 4,
record r29).

The partition is 1,807.20 by 918.54 um and the top 7,389.60 by 1,383.48 um
(release 1.0: 1,865.76 by 948.78 um and 7,623.36 by 1,413.72 um).

![Partition P27, final layout](runs/p27_psw_port_final.png)

## Open items

None of these is a failing check; each is a margin, a limit of what was
run, or work left.

- The layouts do not repeat across machines. The same commit gave P26 and
  T47 on one machine and P27 and T48 on another. On one machine a second
  build repeats every database exactly, also with the processor's vector
  extensions masked and on 8 of its 15 processors (record r29), so what
  differs between machines is the tools and kit installed on them. `make
  tools` writes their hashes to `build/tools.txt`, which can be compared with
  `runs/tools_t49.txt`. Where they differ, a clean `make signoff` may give
  other figures for everything that comes from a layout: slack, clock
  insertion and skew, IR drop, power, cell and wire counts and the pictures,
  and a layout that misses a limit. The RTL and bench figures (egress rates,
  grant latency, coverage, mutants, the Murphi models) do not depend on the
  layout.
- The core clock skew across both levels is 0.539 ns against 0.6 ns. Its
  earliest sinks are the scheduler's take and return selection registers,
  which the clock balance leaves early because the paths that they start
  have too little setup slack for another stage (record r29).
- With sign-off's slow parasitics in place of the flow's, `make
  clock-tree-check` reads insertion 5.097 ns in `gen2` against 5.1 ns, 3 ps
  of margin, and skew 0.564 ns (run F61). The latest sink is
  `u_port3/u_egress.storage_q[1071]`, whose feed the clock balance delayed
  by two stages. Sign-off's slow capacitance is 1.12 times the extraction,
  which the check reads as written. The partition's own tree spans 0.43 ns
  of the 0.6 ns window, so more margin on both limits needs a faster root
  and faster feeds.
- The partition's hold margin is 9 ps at fast (S46), at `scan_in[1]` to
  `scan_lockup_1`.
- The top's control mutants score 75% against the 70% bar (S47).
- The kit's extra DRC rules (`sg13g2_maximal.drc`) ran on the partition in
  S46 but not on the top, whose sign-off configuration leaves them out, nor
  in the release runs.
- The top's clock slew is 137.6 ps against 150 ps at typical (S47, at
  `u_sched.take_base_select_q[12]`, behind a delay chain of the clock
  balance; 65.5 ps on T48). Its setup margin is 63 ps in `gen2` and its
  hold margin 28 ps at fast.
- Groups of 16 to 32 TLP fields in the ingress write and receive check units
  (313 flops, at most 2.3% load share) are not gated (record r19).

## Release 1.1

Release 1.1 has the design files (RTL, constraints, flow, make files and
`signoff/`) of commit 39a6dbf. The commits after it change only `runs/`,
`doc/` and this README.

- **Figures.** The build began empty at 866d21c, where `make gds-psw_top`
  built the partition P27 and the top T48 (record r28). At 39a6dbf,
  `make gds-psw_top` redid the top from its new clock stage on (T49), as
  the stages' input hashes asked, and `make signoff THREADS=13` followed on
  that build with no flow stage left to redo (run F57, record r29). No stage
  ran outside make, and every flow stage ran with 13 threads. One
  uninterrupted `make signoff` from an empty build at the release commit
  has not been run; on this machine it takes about four and a half hours.
- **Release runs.** `signoff run signoff/psw_port.toml --release -j 6`
  (S48): SIGNOFF PASS psw_port, 30 passed. `signoff run
  signoff/psw_top.toml --release -j 6` (S49): SIGNOFF PASS psw_top, 31
  passed. Both ran on F57's build after `make signoff`, and their `record`
  checks found the figures that S46 and S47 wrote to `runs/signoff.csv`
  (20 and 22 figures). Both note that the kit's extra DRC rules were not
  run, as a release of over 10,000 cells leaves them out, so each ran the
  main decks' 590 rules; S46 ran all 862 on the partition.
- **ECO stages.** Every ECO of the top (repair on the first route, reroute,
  antenna rounds, the core clock balance, four sizing rounds, two fix
  passes and the shift pass) is a stage of `make gds-psw_top` and decides
  from its input's own timing, so a rebuild redoes it on its own layout. No
  ECO script or metal change exists outside make.
- **Hand-off views.** `make handoff` writes them to `build/handoff/psw_port/`
  and `build/handoff/psw_top/`: GDS, LEF abstract, Liberty at slow, typical
  and fast (one corner per session), final netlist, SPEF by corner,
  standalone SDC for `gen2`, `gen1` and `shift`, and the pin order file.
  `make handoff-sdc-check` reads each SDC into a plain `sta` session with
  the hand-off netlist and parasitics. `doc/integration.rst` tells a chip
  team how to connect, clock, reset, power and test the block. The views
  are built, not committed: `make signoff` (or `make handoff` after the
  flow) rebuilds them from the committed files.
- **Tools.** `runs/tools_t49.txt` gives the hashes of the tools and kit files
  that built P27 and T49 (`make tools`).

## Release 1.0

Release 1.0 is commit 8473168, signed off in S29 to S32 on the partition
P15 and the top T38 (records r17 and r18). It carries the three defects
above: on it a non-posted TLP that wraps its region can be corrupted,
`clk_sel_ref` must not change again before a switch has completed, and
`ERR_MALFORMED` can miss TLPs that arrive during a switch.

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
(runs F40, F41 and F43), on 9d9912b (F51), on e616f26 (F53), on 4f567b4 (F54), on bfc0e72 (F56) and on 51d5507 (F60), which has release 1.1's design files; F50 on de9e04f failed its pin order before the partition pin file was written again.

`make signoff` rebuilds both levels from RTL to GDS, writes the hand-off
views, runs `signoff` on each level and then the project's own checks. Each
of these steps runs even when one before it failed, its last lines give
each step's result, and it fails when any step failed. It takes several
hours and runs outside CI. Other targets are listed below.

| Target | What it does |
|---|---|
| `make place`, `cts`, `route`, `final`, `gds` | the flow of both levels up to that stage |
| `make eco-LEVEL` | timing, slew and capacitance repair on the routed database; the partition routes only the touched nets again, while the top is routed again from scratch (`reroute-psw_top`), gets its antenna diodes, the core clock balance across both levels, four sizing rounds, two fix passes and a shift-mode pass on the scan inputs' wire buffers |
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
| `make tools` | hashes of the tools and kit files behind a build, in `build/tools.txt` |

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
