# Sheki-EQ

Sheki-EQ is the pi/2-BPSK uplink widely linear MMSE equalizer of a 5G base-station baseband chip,
in ASAP7 at a 1.0 GHz core clock. Four receive ports stream DFT-s-OFDM bins and slot channel
estimates into four copies of one hardened port partition (`eq_port`). Each copy buffers its
port's block in twelve `fakeram7_128x64` macros, reads mirrored bin pairs `k` and `M/2 - k` and
forms the port's matched-filter and Gram terms. The spine in the top level (`sheki_eq`) sums the
ports, solves every pair, compensates the shaping filter from a `fakeram_256x64` table and sends one
equalized pair per cycle to the IDFT. Configuration, status and the filter table sit behind a
32-bit AHB-Lite slave on the 400 MHz fabric clock.

![sheki_eq (run T5): four eq_port copies around the spine, the spine's cells coloured by unit, the filter table in its south-east and the notch at its north end](runs/sheki_eq_routed.png)

The design is not signed off. Both levels have been taken to GDS and through a full `signoff run`.
The partition's last full run (P7) misses hold by 9.2 ps at FF on nine input paths and the
utilization target by 0.39%; everything else of its sign-off passes. The top's last sign-off run
(T5) failed on routing, DRC, LVS, slew, setup and hold. The five runs since (T6 to T10) tried
floorplan changes around the filter table, and run T9's detailed route, which cleared the table's
north edge, came down to 6 markers at iteration 45 and was stopped there for time, so the top
figures below are still those of run T5. Every open item stands in `signoff/pending` with its figure and cause.

The RTL is frozen at commit f5a4cbe: a later RTL change needs a reason from a report, a review or a
failing test. One has been made since: the compensation's gain product and carry-propagate sum are
spread over its four output stages, with the latency unchanged, because each took a full period at
SS in run T5.

## Targets and results

Figures come from the runs named in the last column; each run's record in `runs/` names the
files that built it (partition run P7 from the configuration of commit 11d4e7d, top run T5 from
commit 7a6be56 on partition run P5). Sign-off figures come from `signoff run` with extracted parasitics; flat
figures from `flow/checks/flat_timing.sh` on the sign-off runs' netlists and parasitics (both
levels, SPEF per copy). Paths through the SRAMs rest on their typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, 960-bin blocks | 480 cycles a block | 480 (`FIGURE block_cycles`) | sign-off bench |
| Bench, gate-level runs, coverage, mutants | pass; 90% lines and branches | pass; 98.8% and 98.2%; 30 of 30 and 19 of 20 mutants | bench at commit 68cec0c |
| Partition sign-off | PASS | FAIL on a stale pending row (removed since), hold open | P7 |
| Top sign-off | PASS | not signed off: `routing`, `drc`, `lvs`, `electrical`, `slack` open or failed | T5 |
| Partition setup / hold, sign-off | 0 | +21.7 ps SS / -9.2 ps FF (9 input paths) | P7 |
| Setup WNS, flat, SS func / shift | 0 | -81.8 ps (42 endpoints, `eq_comp`) / +81.7 ps | T5 on P5 |
| Hold WNS, flat, SS / FF | 0 | +10.6 ps / -5.8 ps (26 scan endpoints in the partitions) | T5 on P5 |
| Core insertion delay, flat, every flop and SRAM clock pin | at most 595 ps | 486.2 ps at SS, 327.9 ps at FF | T5 on P5 |
| Core skew, flat | at most 100 ps | 78.0 ps at SS, 84.5 ps at FF | T5 on P5 |
| Hold buffers | under 10% of cell area | partition 6.01%; top 1.55% | P7, T5 |
| SLVT share of cells | at most 25% | partition 11.64%; top 7.48% | P7, T5 |
| Partition utilization | 52% | 52.39% (open) | P7 |
| Plain channels | at most 12 um | partition 5.67 um; top 5.13 um | P7, T5 |
| Static IR drop, 3 mW a 128x64 SRAM, 4 mW the table | 3% in total: 0.75% partition, 2.25% top | 0.55% partition (49.0 mW); 1.31% top at the bumps | P7, T5 |
| Routing and DRC | clean | partition clean; top 784 router markers, 54 shorts (open) | P7, T5 |
| Scan shift through every chain | pass | 4 of 4 partition chains, 20 of 20 top chains (16 through the partitions) | P7, T5 |
| No control output unknown after each reset | none | none, 132 checks | `tests/fourstate/run.sh` |
| Cell count | about 116,000 | partition 36,186; top 183,434 with the P5 partition | P7, T5 |
| Die / partition outline | at most 87,000 um2 / 17,500 um2 | partition 134.784 x 129.6 um (17,468 um2); top 335.232 x 259.2 um (86,892 um2), not routed yet | P7, T8 |

## Open items

Every miss of a sign-off check and of the project's own checks stands in `signoff/pending` with
its figure and cause. In short:

- Top routing has not converged yet: run T5 stopped after eight iterations with 784 markers and
  54 shorts; runs T7 and T8 stalled near 6,000 markers, most of them on the filter table's north
  edge. Run T9 keeps that edge and the gap to the partition free of cells and came down to 8
  markers at iteration 42 and 6 at iteration 45 of 64 (spacings to the grid's via stacks in the
  spine's north-west corner, two spine pins on the last tracks beside a partition, one partition
  pin access), where it was stopped for time. The route stage's repair of leftover markers
  (`flow/sheki_eq/route_repair.tcl`) has no result on the top yet. Run T10, an apron south of the
  notch, emptied that corner at global routing but cost 9% wire and its hold margin, and was not
  routed.
- Top setup missed by 81.8 ps at SS on the compensation's gain product in run T5 (re-pipelined
  since); top hold by 4.3 ps at FF on five scan paths; 36 pins over the slew limit (run T5).
- The partition misses hold by 9.2 ps at FF on nine input paths whose capture leaf arrives late
  (run P7). The routed ECO stage (`flow/eco.mk`, not yet in the Makefile) picks its delay cells on
  timing that equals sign-off's (10 cells in run E2), but neither of its two runs routed clean.
- Partition utilization is 52.39% against 52% (run P7).
- Flat timing showed the partition's scan hold 5 ps worse than alone (-5.8 ps, run T5 on P5).
- The design is larger than the requirements' estimate (183,434 cells against about 116,000); the
  plan gives the size per unit.
- One control mutant survives (19 of 20 caught): `address_valid` stuck at 1 in the estimate
  zero-fill of `eq_port_pair`. The zero-fill blanks the missing words of short blocks and
  estimate sets on valid pairs, which the `errors` run checks, and the mutant leaves every valid
  pair unchanged. A cycle-by-cycle comparison of the twelve bench runs on the mutant and the
  unmutated design (a scratch run on commit 1851bd5, not kept) found it changing
  `idft_tdata` only between pairs fewer than 16 cycles apart and after a core reset before the first
  pair, where the interface leaves the value unspecified. There the unmutated design's own value
  changes with the X fill and with the SRAM's idle output, so no check of those cycles follows from
  the interface.
- The flow's own drop analysis is off at both levels; `signoff`'s grid and ir checks judge the grid.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model's tests, `signoff run` on the bench with coverage and mutants, the four-state
reset simulation, the partition's flow through placement with the floorplan check, and
`signoff run --early` on both levels. Its independent steps run three at a time with 4 threads
each; it took 17 minutes 28 seconds on a clean checkout here (commit 9d8bee9), beside a
detailed route on 12 threads.

| Target | What it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model in `model/` |
| `make bench`, `make mutants` | `signoff run` on the bench, coverage and mutants |
| `make fourstate` | four-state Icarus run: no control output unknown after each reset |
| `make eq_port-place`, `make sheki_eq-place` | each level through placement (also `-synth`, `-floorplan`, `-cts`, `-route`, `-final`) |
| `make eq_port-check` | holds the placed partition to the floorplan and scan targets |
| `make early` | `signoff run --early` on both levels |
| `make bumps` | regenerates the top's bump feed points (`signoff/sheki_eq.power.toml`) from its floorplan |
| `make signoff` | both levels to GDS and views, `signoff run` in full on each, partition first, then the project's own checks |
| `make checks` | the project's own checks alone, on what is built |

The project's own checks (`flow/checks/own_checks.sh`) cover what `signoff` doesn't measure: the scan
shift simulation of both levels (`tests/scan/run.sh`), flat timing with insertion delay and skew
per partition, spine and macro group (`flow/checks/flat_timing.sh`), hold-buffer area, SLVT share,
utilization, plain channels and macro power (`flow/checks/db_checks.sh`), and the four-state reset
check. Each has a negative test (`--self-test`) that it must fail on a bad input. A failing check
counts as open, not failed, while `signoff/pending` holds a row with its `own:` key.

Builds go to `build/`, which may be a link to a cache folder. Every result rebuilds from the
committed files. The runs recorded here used 8 threads for the partition and 12 for the top's
routing; the make targets default to 4 (`FLOW_CORES`).

## Hand-off views

    make views

writes what chip integration receives for each level to `build/handoff/eq_port/` and
`build/handoff/sheki_eq/`, from the routed results of both flows and the partition's views of
`make eq_port-abstract`. None of it is committed.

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
