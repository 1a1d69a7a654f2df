# Sheki-EQ

Sheki-EQ is the pi/2-BPSK uplink widely linear MMSE equalizer of a 5G base-station baseband chip,
in ASAP7 at a 1.0 GHz core clock. Four receive ports stream DFT-s-OFDM bins and slot channel
estimates into four copies of one hardened port partition (`eq_port`). Each copy buffers its
port's block in twelve `fakeram7_128x64` macros, reads mirrored bin pairs `k` and `M/2 - k` and
forms the port's matched-filter and Gram terms. The spine in the top level (`sheki_eq`) sums the
ports, solves every pair, compensates the shaping filter from a `fakeram_256x64` table and sends one
equalized pair per cycle to the IDFT. Configuration, status and the filter table sit behind a
32-bit AHB-Lite slave on the 400 MHz fabric clock.

<img src="runs/sheki_eq_release.png" width="420" alt="sheki_eq of release run R1: four eq_port copies around the spine, the spine's cells coloured by unit, the filter table in its south-east and the notch at its north end">

## Release 1.0

Release 1.0 (tag `v1.0`) is the design as built by the release run R1: one `make signoff` from a
clean checkout of commit 87a0f60 with an empty build folder, which took 2 h 50 min on this machine
(its record is in `runs/`). The commits after 87a0f60 change only the project's own checks and the
documents; the flow, RTL and constraints are the same, and the own checks were run again on R1's build
at commit b5df3e7, whose checks the tagged commit keeps.

- `signoff` gives SIGNOFF PASS for both levels, each on its routed ECO result: `eq_port` (28
  checks) and `sheki_eq` (29 checks), and SIGNOFF PASS again for both with `--release`.
- The block is not signed off as a whole, since the project's own checks hold three items open:
  flat timing across both levels misses setup by 43.6 ps at SS on five scan inputs and core skew by
  15.5 ps, the partition clock pins lie 11 to 19 ps past that release's contract of 172 ps at SS, and the
  partition's utilization is 52.57% against 52%. Section "Open items" gives their causes.
- The hand-off views (`make views`) of R1 are listed in section "Hand-off views"; chip integration
  reads the Sheki-EQ integration notes.

The RTL is frozen at commit f5a4cbe: a later RTL change needs a reason from a report, a review or a
failing test. Two have been made since. The compensation's gain product and carry-propagate sum are
spread over its four output stages, with the latency unchanged, because each took a full period at
SS in run T5. The side flags and the sequencer's start decision each take one cycle less (commit
f8d3983), because the bench's spacing check in the `sets` run read 1-PRB blocks 8.0 cycles apart
on average and 2-PRB blocks of one set 12.455, where the interface gives 7 and 12; it reads 7.000
and 12.000 since.

## Targets and results

The third column comes from the release run R1 (commit 87a0f60), whose partition and top
reproduce runs P9 with its ECO E3 and T13 with its ECO E5 exactly: their netlists, views and
sign-off figures are equal. The fourth comes from the current design: run R3's partition (its
flow in R3's `make signoff` at commit f8d3983, its routed ECO at c4f05e8) and run R4's top (commits
a93d059 and f3fdeb0, on R3's partition; section "Since release 1.0"). Sign-off figures come from
`signoff run` with extracted parasitics; flat figures from `flow/checks/flat_timing.sh` on the
sign-off runs' netlists and parasitics (both levels, SPEF per copy). Paths through the SRAMs rest
on their typical-only views and are estimates.

| Target | Specification | Measured in R1 (v1.0) | Current design: R3 partition, R4 top |
|---|---|---|---|
| Throughput, 960-bin blocks | 480 cycles a block | 480 (`FIGURE block_cycles`, top sign-off bench) | 480; 1-PRB blocks 7 cycles apart, 2-PRB blocks 12 (`FIGURE`s of the top's sign-off bench) |
| Bench, gate-level runs, coverage, mutants | pass; 90% lines and branches | pass; top 30 of 30 and 19 of 20 mutants; partition 98.27% and 98.24%, 28 of 30 and 18 of 20 | pass; top 30 of 30 and 19 of 20 mutants, 98.82% and 98.17%; partition 98.27% and 98.24%, 29 of 30 and 18 of 20 |
| Partition sign-off | PASS | PASS, 28 checks | PASS, 27 checks (R3) |
| Top sign-off | PASS | PASS, 29 checks | PASS, 28 checks (R4) |
| Setup / hold at sign-off | 0 | partition +6.2 ps SS / +0.55 ps FF; top +1.9 ps SS / +5.2 ps FF | partition +8.0 ps SS / +0.34 ps FF; top +6.2 ps SS / +5.8 ps FF |
| Setup WNS, flat, SS func / shift | 0 | -43.6 ps at SS func (5 endpoints, scan inputs into `u_port1` and `u_port3`; open) / +68.0 ps | +0.8 ps / +53.0 ps |
| Hold WNS, flat, SS / FF | 0 | +24.1 ps / +2.7 ps | +23.6 ps / -7.0 ps (19 receive inputs into the partitions; open) |
| Core insertion delay, flat, every flop and SRAM clock pin | at most 595 ps | 525.6 ps at SS, 350.1 ps at FF | 513.9 ps at SS, 350.0 ps at FF |
| Core skew, flat | at most 100 ps | 115.5 ps at SS and 106.3 ps at FF (open) | 106.7 ps at SS and 110.7 ps at FF (open) |
| Partition clock pin latency, flat | the contract, each within 10 ps: 172 / 118 ps (SS / FF) in R1, 187 / 127 ps since | 183.0 to 190.8 ps at SS, 122.5 to 130.9 ps at FF (open against 172 / 118 ps, inside 187 / 127 ps) | 171.6 to 178.2 ps at SS, 114.5 to 121.2 ps at FF (`u_port0` and `u_port1` outside 187 / 127 ps +/- 10; open) |
| Hold cells | under 10% of cell area | partition 6.57%; top 2.59% | partition 5.99%; top 2.72% |
| SLVT share of cells | at most 25% | partition 11.44%; top 6.71%; whole design 10.35% | partition 12.30%; top 6.66%; whole design 10.99% |
| Partition utilization | 52% | 52.57% (open) | 52.06% (open) |
| Plain channels | at most 12 um | partition 5.67 um; top 5.13 um | partition 6.75 um; top 5.13 um |
| Static IR drop, 3 mW a 128x64 SRAM, 4 mW the table | 3% in total: 0.75% partition, 2.25% top | 0.557% partition (49.0 mW); 1.33% top at the bumps (222.0 mW) | 0.533% partition (48.9 mW); 1.33% top at the bumps (221.4 mW) |
| Routing, DRC and LVS | clean | clean at both levels, LVS without shorts or opens | clean at both levels, LVS without shorts or opens |
| Scan shift through every chain | pass | 4 of 4 partition chains, 20 of 20 top chains (16 through the partitions, 17,547 flops) | 4 of 4 partition chains, 20 of 20 top chains (17,547 flops) |
| No control output unknown after each reset | none | none, 132 checks | none, 132 checks |
| Cell count | about 116,000 | partition 36,496; top 43,394; whole design 189,378 | partition 35,670; top 43,104; whole design 185,784 |
| Die / partition outline | at most 87,000 um2 / 17,500 um2 | partition 134.784 x 129.6 um (17,468 um2); top 335.232 x 259.2 um (86,892 um2) | unchanged |

## Since release 1.0

Changes since the tag answer findings C16, C18, C19 and C20 of the design review and faults
found since:

- The partition clock pin contract is 187 ps at SS and 127 ps at FF, the middle of what R1's
  routed top delivered. The partition's FF hold budget on its spine interface follows its own
  recipe for a spine register 45 ps from the copy's mean: inputs may change 25 ps ahead of the
  mean and outputs must hold 51 ps past it (constraints/eq_port.sdc, the plan's section
  "Budgets").
- The top's routed ECO makes the HB port buffers of the scan inputs that drive partition pins
  BUFx4 cells (`sheki_eq_ECO_PLAIN_PORTS` in `flow/eco.mk`).
- The routed ECO of each level holds its registers of `clk` inside a sink window: early leaf nets
  take a smaller driver and registers outside move to a leaf net inside (`flow/common/eco.tcl`,
  the clock plan page).
- The side flags and the sequencer's start decision each take one cycle less (commit f8d3983), so
  1-PRB blocks start 7 cycles apart on average and 2-PRB blocks of one set run back to back, as the
  interface's stream rules give (the bench's `sets` run measures both).
- The top's route repair has a second round, which moves the cells beside a marker that the
  reroute keeps, and the routed ECO reroutes clock nets that its markers name and takes the tree's
  non-default rules off the clock nets before it routes.
- The top's router keeps off M7 along the partitions' west and east edges
  (`flow/sheki_eq/edge_keepout.tcl`): a partition pin reached from an M7 track just inside the edge
  could come down to M6 again only on the end of a supply strap, which is where run R3's route
  stopped (two of run R2's five markers lay at a partition's east edge too, but were not read so).
- Where the routed ECO's result misses hold at FF, a routed pass runs its hold repair once more on
  that result and its own extraction (`flow/eco.mk`), since the first pass chooses its delay cells
  on estimates from before its route.

Run E7 (commit 0e56faf, on R1's top and partition) tried the ECO changes of the top: flat setup on
the scan inputs went from -43.6 ps to +60.5 ps and better, the spine's spread from 108.8 to 98.9 ps
at SS, and every clock pin lies within the new contract. Run R2 (commit 0e56faf) gave SIGNOFF PASS
for a partition on the new contract, but its top's route kept five markers.

Run R3 (`make signoff` on a clean clone at commit f8d3983) and run R4 (its top again) lay out the
current RTL and budgets; their records are in `runs/`. R3's partition flow routed clean. Its
routed ECO failed twice in ways that commits ead4a9a (the clock tree's non-default rules come off
before the ECO's route) and c4f05e8 (the partition's sink window moves registers only within
15 um) answer; run by hand at c4f05e8, the ECO and the partition's `signoff run` gave SIGNOFF PASS
(27 checks; setup +8.0 ps at SS, hold +0.34 ps at FF). R3's top stopped in its route on a short
where a via from an M7 track just inside `u_port1`'s east edge landed on a partition supply strap.
R4 ran the top again on R3's partition in R3's clone: its flow from global routing with the M7
keep-out (commit a93d059), whose route ended clean at its 13th iteration; its routed ECO, whose
first pass missed hold at FF by 9.19 ps behind a register that the sink window had moved and whose
routed pass (commit f3fdeb0, run by hand from the make rule's shell line) put 8 delay cells in and
met hold by 5.80 ps; and its `signoff run`: SIGNOFF PASS (28 checks; setup +6.2 ps at SS, hold
+5.8 ps at FF). Both levels of the current design are therefore signed off, but not by one `make
signoff` at one commit. The project's own checks on R3 and R4 leave two items open: flat timing
(hold -7.0 ps at FF on receive inputs into the partitions, core skew, and two partition clock pins
early against their contract) and the partition's utilization (52.06%). Flat timing reads the
`sp_*` outputs at FF at +3.8 ps of hold and better.

The tag `v1.0` remains on R1.

## Open items

Every miss of a sign-off check and of the project's own checks stands in `signoff/pending` with
its figure and cause. In short, for the current design (R3's partition, R4's top):

- Flat hold misses by 7.0 ps at FF on 19 receive inputs into the partitions (worst
  `rx3_est_tvalid` into `u_port3`'s estimate input register; the rx inputs read -1.9 ps at
  `u_port1`, -0.7 ps at `u_port2` and +1.2 ps at `u_port0`). Each level meets hold alone: the
  partition's sign-off reads +0.34 ps at FF, since its ECO repairs hold with no margin, and flat
  timing reads these paths inside the copies a few ps worse. No fix has been made yet. Flat setup
  meets (+0.8 ps at SS); R1 missed it by 43.6 ps on scan inputs behind HB port buffers, which the
  top's ECO now makes BUFx4 cells.
- Core skew is 106.7 ps at SS and 110.7 ps at FF against 100 ps (R1: 115.5 and 106.3 ps). The
  partitions' flops span 69.9 ps; the spine's span 106.7 ps at SS, since the top's sink window
  moved 32 of the 151 spine registers outside its window and found no leaf net within reach for
  the rest.
- The clock pins of `u_port0` and `u_port1` arrive 13.6 to 15.4 ps early at SS and 10.3 to 12.5 ps
  early at FF against the contract of 187 and 127 ps +/- 10 ps (`u_port2` and `u_port3` lie
  within). The top's balance step judges the pins on placement estimates only and never at FF
  (finding C17).
- Partition utilization is 52.06% against 52% (R1 52.57%).
- Both levels are signed off, but not by one `make signoff`: R4 ran the top step by step on R3's
  partition, and a fresh `make signoff` at the current commit has not run.
- The design is larger than the requirements' estimate (185,784 cells against about 116,000; R1
  189,378); the plan gives the size per unit.
- Mutants, on the RTL since commit f8d3983 (`make mutants` and the partition's `signoff run
  --only mutants`): the top's draw catches 30 of 30 and 19 of 20 (control), the partition's 29 of
  30 and 18 of 20. The survivors change no specified behaviour that the bench can reach: the top's
  96 and the partition's 101 change the outputs only while they carry nothing (`idft_tdata` between
  close pairs and after a core reset, the term outputs while `sp_term_valid` is low, which the interface leaves
  unspecified), 92 needs one bank read in five slots in a row where the slot order has at most
  three, and 25 lets side 0's flags rise while one of its writes is still held, which by reasoning
  (not a proof) no input can show: no write of a side is held before its first flag rises, since
  the side is not read while it fills, and a held write drains within four cycles, while the first
  read that a full flag releases reaches the SRAM six cycles after the flag.
- The flow's own drop analysis is off at both levels; `signoff`'s grid and ir checks judge the grid.
- The design review's findings C16 to C20 (pin contract, balance step, boundary hold at FF, skew,
  scan-input slew) have no fix in release 1.0; C16, C18, C19 and C20 have changes since (section
  "Since release 1.0"), C17 has none.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model's tests, `signoff run` on the bench with coverage and mutants, the four-state
reset simulation, the partition's flow through placement with the floorplan check, and
`signoff run --early` on both levels. Its independent steps run three at a time with 4 threads
each; it took 16 minutes 15 seconds on a clean checkout here (commit 68f2154) on an otherwise
idle machine.

| Target | What it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model in `model/` |
| `make bench`, `make mutants` | `signoff run` on the bench, coverage and mutants |
| `make fourstate` | four-state Icarus run: no control output unknown after each reset |
| `make eq_port-place`, `make sheki_eq-place` | each level through placement (also `-synth`, `-floorplan`, `-cts`, `-route`, `-final`) |
| `make eq_port-check` | holds the placed partition to the floorplan and scan targets |
| `make early` | `signoff run --early` on both levels |
| `make bumps` | regenerates the top's bump feed points (`signoff/sheki_eq.power.toml`) from its floorplan |
| `make eq_port-eco`, `make sheki_eq-eco` | a level's routed ECO, into `build/NAME/results/asap7/NAME/eco`, with a routed pass where its first routed result misses hold at FF; `make eq_port-eco-abstract` writes the partition's views from it |
| `make signoff` | both levels to GDS, views and their routed ECO, `signoff run` in full on each ECO result, then the project's own checks (`flow/signoff.sh`); the partition's ECO and sign-off run beside the top's flow, and each step's log goes to `build/signoff-logs/` |
| `make checks` | the project's own checks alone, on what is built |

The project's own checks (`flow/checks/own_checks.sh`) cover what `signoff` doesn't measure: the scan
shift simulation of both levels (`tests/scan/run.sh`), flat timing with insertion delay and skew
per partition, spine and macro group, the partition clock pins against their latency contract and
the worst slack through each partition's interfaces (`flow/checks/flat_timing.sh`), hold-buffer area, SLVT share,
utilization, plain channels and macro power (`flow/checks/db_checks.sh`), and the four-state reset
check. Each has a negative test (`--self-test`) that it must fail on a bad input. A failing check
counts as open, not failed, while `signoff/pending` holds a row with its `own:` key.

Builds go to `build/`, which may be a link to a cache folder. Every result rebuilds from the
committed files. A run repeats exactly only at the same thread count, so `make signoff` pins the
counts of the signed-off runs: 8 threads for the partition's flow and ECO, 12 for the top's
(`EQ_PORT_CORES`, `SHEKI_EQ_CORES`); the other make targets default to 4 (`FLOW_CORES`). At those
counts the release run R1 gave the same netlists and views as the stage-by-stage runs P9, E3, T13
and E5.

## Hand-off views

    make views

writes what chip integration receives for each level to `build/handoff/eq_port/` and
`build/handoff/sheki_eq/`, from the routed ECO results of both levels and the partition's views of
`make eq_port-eco-abstract`. None of it is committed.

| File | Content |
|---|---|
| `NAME.gds` | the layout; the top's holds its four partition copies |
| `NAME.lef` | the abstract: outline, pins and obstructions, which leave the top's notch free on every layer |
| `NAME_SS.lib`, `NAME_TT.lib`, `NAME_FF.lib` | timing models, each written in a session with that corner alone and no driver on the clock pins |
| `NAME.v`, `NAME_pg.v` | the gate-level netlist, and one with supply pins for physical verification |
| `NAME_SS.spef`, `NAME_FF.spef` | extracted parasitics |
| `NAME_func.sdc`, `NAME_shift.sdc` | the effective constraints of each mode at the slow role, with no `source` or environment variable |
| `manifest.tsv` | each file with its corner or mode, the results folder and the commit that made it |

The target fails when a view is missing or empty, or when a check on it fails. The partition's LEF
and Liberty must equal those written again from its database, the top's GDS must hold four copies
equal to the partition's GDS and nothing drawn in the notch, and each SDC must read back in `sta`
on the netlist without a message. ASAP7 has one set of extraction rules, so the SS and FF
parasitics are the same extraction. The SRAM cells are empty in the GDS, since the platform has no
layout for them. `HANDOFF_PORT_RUN`, `HANDOFF_TOP_RUN` and `HANDOFF_DIR` name other results folders
and another output folder, and `HANDOFF_CORES` (default 2) the threads of each session. From run R1
the views took about 10 minutes here.

## Tools

The project needs the `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it counts
as signed off. It also needs OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`, default
`/opt/orfs/flow`), OpenROAD, Yosys with `read_slang`, OpenSTA (`sta`), Verilator 5, Icarus Verilog
13, KLayout's Python module (`$PYTHON_EXE`) for the layout pictures and Python 3 with numpy and
pytest. `.ci/run` installs the Python packages and checks that the tools are there.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `eq_pkg.sv` first |
| `tb/` | the top-level bench and the macro models (`tb/models/`) |
| `model/`, `tests/` | bit-exact reference model, case generator, generated cases, model tests, four-state check, scan shift simulation |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | ORFS configuration and hooks of both levels, scan insertion, clock trunk and balance, floorplan checks, the project's own checks (`flow/checks/`) |
| `signoff/` | locked limits, sign-off configurations, bump feed points and the pending list |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | plan, interface, clock plan and design review |
| `runs/` | run table, run records and `signoff.csv` |
