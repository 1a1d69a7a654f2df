# Sheki-EQ

Sheki-EQ is the pi/2-BPSK uplink widely linear MMSE equalizer of a 5G base-station baseband chip,
in ASAP7 at a 1.0 GHz core clock. Four receive ports stream DFT-s-OFDM bins and slot channel
estimates into four copies of one hardened port partition (`eq_port`). Each copy buffers its
port's block in twelve `fakeram7_128x64` macros, reads mirrored bin pairs `k` and `M/2 - k` and
forms the port's matched-filter and Gram terms. The spine in the top level (`sheki_eq`) sums the
ports, solves every pair, compensates the shaping filter from a `fakeram_256x64` table and sends one
equalized pair per cycle to the IDFT. Configuration, status and the filter table sit behind a
32-bit AHB-Lite slave on the 400 MHz fabric clock.

![sheki_eq (run T13 with its ECO E5): four eq_port copies around the spine, the spine's cells coloured by unit, the filter table in its south-east and the notch at its north end](runs/sheki_eq_routed.png)

Both levels sign off: `signoff run` gives SIGNOFF PASS for the partition (run P9 with its routed
ECO E3) and for the top (run T13 with its routed ECO E5), each on its own routed database, GDS and
views. Each level's flow ends in a routed ECO stage that swaps cells to their SLVT twins on paths
short of setup, grows drivers for slew, moves the clock pins of port registers that arrive far
from the mean and adds delay cells for hold, then routes what moved (`flow/eco.mk`). The project's
own checks still hold two items open: flat timing across both levels and the partition's
utilization (52.57% against 52%); they stand in `signoff/pending` with their figures and causes.
These results come from stage-by-stage runs of the make targets; the release run, one clean
`make signoff` from an empty build folder, has not been made yet.

The RTL is frozen at commit f5a4cbe: a later RTL change needs a reason from a report, a review or a
failing test. One has been made since: the compensation's gain product and carry-propagate sum are
spread over its four output stages, with the latency unchanged, because each took a full period at
SS in run T5.

## Targets and results

Figures come from the runs named in the last column; each run's record in `runs/` names the
files that built it (partition run P9 with its ECO E3, top run T13 with its ECO E5 on them, flow of
commit 7e2d2de). Sign-off figures come from `signoff run` with
extracted parasitics; flat figures from `flow/checks/flat_timing.sh` on the sign-off runs'
netlists and parasitics (both levels, SPEF per copy). Paths through the SRAMs rest on their
typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, 960-bin blocks | 480 cycles a block | 480 (`FIGURE block_cycles`) | E5 sign-off bench |
| Bench, gate-level runs, coverage, mutants | pass; 90% lines and branches | pass; top 30 of 30 and 19 of 20 mutants; partition 98.27% and 98.24%, 28 of 30 and 18 of 20 | E5, E3 sign-off runs |
| Partition sign-off | PASS | PASS, 28 checks | P9 with E3 |
| Top sign-off | PASS | PASS, 29 checks | T13 with E5 |
| Partition setup / hold, sign-off | 0 | +6.2 ps SS / +0.55 ps FF; top +1.9 ps SS / +5.2 ps FF | E3, E5 |
| Setup WNS, flat, SS func / shift | 0 | -43.6 ps at SS func (5 endpoints, scan inputs into the partitions; open) | E5 on E3 |
| Hold WNS, flat, SS / FF | 0 | +24.1 ps / +2.7 ps | E5 on E3 |
| Core insertion delay, flat, every flop and SRAM clock pin | at most 595 ps | 525.6 ps at SS, 350.1 ps at FF | E5 on E3 |
| Core skew, flat | at most 100 ps | 115.5 ps at SS and 106.3 ps at FF (open) | E5 on E3 |
| Hold buffers | under 10% of cell area | partition 6.57%; top 1.67% | E3, E5 |
| SLVT share of cells | at most 25% | partition 11.44%; top 6.71%; whole design 10.35% | E3, E5 |
| Partition utilization | 52% | 52.57% (open) | E3 |
| Plain channels | at most 12 um | partition 5.67 um; top 5.13 um | E3, E5 |
| Static IR drop, 3 mW a 128x64 SRAM, 4 mW the table | 3% in total: 0.75% partition, 2.25% top | 0.557% partition (49.0 mW); 1.33% top at the bumps | P9, E5 |
| Routing and DRC | clean | clean at both levels, LVS without shorts or opens | E3, E5 |
| Scan shift through every chain | pass | 4 of 4 partition chains, 20 of 20 top chains (16 through the partitions, 17,547 flops) | E3, E5 |
| No control output unknown after each reset | none | none, 132 checks | `tests/fourstate/run.sh` |
| Cell count | about 116,000 | partition 36,496; top 43,394; whole design 189,378 | E3, E5 |
| Die / partition outline | at most 87,000 um2 / 17,500 um2 | partition 134.784 x 129.6 um (17,468 um2); top 335.232 x 259.2 um (86,892 um2) | E3, E5 |

## Open items

Every miss of a sign-off check and of the project's own checks stands in `signoff/pending` with
its figure and cause. In short:

- Flat timing (run E5 on E3) meets hold at both corners but misses setup by 43.6 ps at SS on five
  scan inputs into the partitions, which each level meets alone, and core skew by 15.5 ps at SS
  (115.5 ps: spine flops 416.8 to 525.6 ps, and 86.5 ps inside each partition, where the
  free register tree spreads wider than the gated branch).
- Partition utilization is 52.57% against 52% (run E3).
- The release run (one clean `make signoff` from an empty build folder) has not been made: the
  figures here come from stage-by-stage runs of its targets in one build folder. The partition's
  ECO was not run again after the last changes of `eco.tcl`, which touch no step that it takes.
- The design is larger than the requirements' estimate (189,378 cells against about 116,000, runs
  E3 and E5); the plan gives the size per unit.
- Mutants: the top's draw catches 30 of 30 and 19 of 20 (control), the partition's 28 of 30 and 18
  of 20. The survivors change no specified behaviour that the bench can reach: the top's 96 and the
  partition's 31 and 101 change the outputs only while they carry nothing (`idft_tdata` between
  close pairs and after a core reset, the term outputs while `sp_term_valid` is low, which the
  interface now leaves unspecified), 92 needs one bank read in five slots in a row where the slot
  order has at most three, and 30 shows only when the pair assembly's `quarter` register powers up
  at 0, which no input can load, so the first block after power-up from a zero state is untested.
  Mutant 15 of the partition's draw is caught by the errors run's surplus estimate beats.
- The flow's own drop analysis is off at both levels; `signoff`'s grid and ir checks judge the grid.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model's tests, `signoff run` on the bench with coverage and mutants, the four-state
reset simulation, the partition's flow through placement with the floorplan check, and
`signoff run --early` on both levels. Its independent steps run three at a time with 4 threads
each; it took 15 minutes 18 seconds on a clean checkout here (commit 7e2d2de), beside a
routed ECO run of the top.

| Target | What it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model in `model/` |
| `make bench`, `make mutants` | `signoff run` on the bench, coverage and mutants |
| `make fourstate` | four-state Icarus run: no control output unknown after each reset |
| `make eq_port-place`, `make sheki_eq-place` | each level through placement (also `-synth`, `-floorplan`, `-cts`, `-route`, `-final`) |
| `make eq_port-check` | holds the placed partition to the floorplan and scan targets |
| `make early` | `signoff run --early` on both levels |
| `make bumps` | regenerates the top's bump feed points (`signoff/sheki_eq.power.toml`) from its floorplan |
| `make eq_port-eco`, `make sheki_eq-eco` | a level's routed ECO, into `build/NAME/results/asap7/NAME/eco`; `make eq_port-eco-abstract` writes the partition's views from it |
| `make signoff` | both levels to GDS, views and their routed ECO, `signoff run` in full on each ECO result, partition first, then the project's own checks |
| `make checks` | the project's own checks alone, on what is built |

The project's own checks (`flow/checks/own_checks.sh`) cover what `signoff` doesn't measure: the scan
shift simulation of both levels (`tests/scan/run.sh`), flat timing with insertion delay and skew
per partition, spine and macro group (`flow/checks/flat_timing.sh`), hold-buffer area, SLVT share,
utilization, plain channels and macro power (`flow/checks/db_checks.sh`), and the four-state reset
check. Each has a negative test (`--self-test`) that it must fail on a bad input. A failing check
counts as open, not failed, while `signoff/pending` holds a row with its `own:` key.

Builds go to `build/`, which may be a link to a cache folder. Every result rebuilds from the
committed files. The partition's runs used 8 threads, run T13 used 12 for every stage of the top and
its ECO E5 12 as well; the make targets default to 4 (`FLOW_CORES`). Run T11's two routes on 12 threads gave the
same markers at every iteration; runs at other counts were not compared.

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
and another output folder, and `HANDOFF_CORES` (default 2) the threads of each session. From runs
P5 and T5 the views took 7 minutes here.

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
