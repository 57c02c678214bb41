# Kythnos-CPR

Kythnos-CPR is the multi-symbol differential phase estimator of a 144 Gb/s
DQPSK coherent transponder DSP, built in ASAP7 at 1.125 GHz. Eight
instances of the hardened partition `cpr_tributary` (one per tributary:
four subcarriers on two polarizations) sit in two rows of four along a
central spine in the top level `cpr_top`. Each partition cuts its
tributary's samples into 64-symbol blocks, detects each block in one of
`LANES` four-stage reference loops, and returns two 4-bit soft bits per
symbol in input order. The top adds the spine registers, per-tributary
low-confidence counters and an AHB-Lite register slave on a 500 MHz fabric
clock.

![Routed top level](runs/top_final.png)

Both levels have been taken through clock trees, routing, fill and GDS,
and each has had a whole run of the sign-off command in both modes. Neither
level is signed off: the partition ends SIGNOFF OPEN with three checks on
its pending list, and the top ends SIGNOFF FAIL. Every miss is listed in
`signoff/pending` with its figure and cause, and summarized under Status
below.

## Targets and results

Figures come from the runs in `runs/table.csv` and from whole `signoff`
runs (`runs/signoff_tributary.txt`, `runs/signoff_top.txt`, figures in
`runs/signoff.csv`). Sign-off times each level on its own extracted layout
at SS, TT and FF with 5% OCV; the top reads the partition through its
Liberty views, and `make flat-timing` times both levels together.

| target | specification | measured | run, commit |
|---|---|---|---|
| DSP clock | 1.125 GHz (0.888 ns) at SS | partition setup -4.8 ps on 4 endpoints; top -20.8 ps on 2 endpoints; flat -38.8 ps (scan inputs into u_tributary_s2) | sig-tributary-2, sig-top-1, flat-after |
| hold, both modes | no negative slack at any corner | partition -19.5 ps on 5 SRAM write-data endpoints at FF; top -146 ps on 1,040 equalizer inputs (R2-3) | sig-tributary-2, sig-top-1 |
| lanes per partition | 6 to 8, nearest 30,000 cells | 6 | runs/first_synthesis.rst, 5ce8150 |
| tributary rate | one symbol per lane and cycle (occupancy at least 0.99) | 6 symbols a cycle, occupancy 1.00 | sig-tributary-2 |
| partition cells | about 30,000 (limit 60,000 at synthesis) | 72,005 at synthesis | sig-tributary-2 |
| top cells | about 12,000 (limit 24,000) | 11,185 at synthesis, 24,938 routed | sig-top-1, make targets |
| partition outline | about 1.6:1, long edge on the spine | 197.64 x 125.28 um, 1.58:1 | make targets |
| starting utilization | 53% | 55.2% (miss, listed) | make targets |
| SLVT share | at most 35% at each level | partition 19.9%, top 6.5% | make targets |
| channels between partitions | at most 10 um | 9.72 um | make targets |
| static IR drop | 3% per rail (0.6% partition, 2.4% top) | partition 0.32% and 0.31%; top 1.63% (VDD) and 1.61% (VSS), together 1.95% and 1.93% (was 3.43% and 2.72% at the top) | sig-tributary-2, sig-top-ir-3 on top-flow-7 |
| partition power | about 100 mW expected | 72.0 mW on the workload | sig-tributary-2 |
| port register skew | 5% of the period (44.4 ps) at the sign-off corners | partition met; top 74 ps at SS (17 of 1,560 registers over); flat 42.1 ps at most in every instance | sig-tributary-2, sig-top-1, make targets |
| clock slew | at most 60 ps at TT | partition 88 ps on 2 pins; top 191 ps on 283 pins | sig-tributary-2, sig-top-1 |
| partition half latency | constant, equal in all instances | 265 edges, checked every half | partition bench |
| top half latency | equal in all eight tributaries | 269 edges in all eight, 8 halves each | make targets |
| coverage | 90% of lines and branches | partition 100% and 100%, top 99.6% and 99.5% | signoff coverage |
| mutants | 85% of 30 and 70% of 20 caught | pass at both levels | sig-tributary-2, sig-top-1 |
| scan | every chain shifts on the final netlists | partition 8 of 8, top 9 of 9 chains | make scan-flush (scan-final-1) |
| DRC, LVS, routing | clean | partition clean; top 89 router violations and 6 shorts at the east alignment fence (sig-top-1); on the new grid the deck finds nothing beyond the stock rules on 527 of 2,635 windows, and the router ends with 3 violations | sig-tributary-2, sig-top-1, sig-top-drc-1 on top-flow-7 |

## Documents

The documents are in `doc/`, in reStructuredText:

- Kythnos-CPR implementation plan: the specification (function,
  microarchitecture with the corner-turn schedules and margins, floorplan,
  clocking and budgets).
- Kythnos-CPR interface: every port and register of both levels, resets and
  crossings.
- Design review table: the review findings and the test or run that covers
  each.
- Kythnos-CPR flat timing: how both levels are timed together and how the
  partition's ports are rebudgeted from it.

The run table and the records of the runs that decided something are in
`runs/`, and the test plan, with every check of the project's own and each
bad input it was seen to fail on, is in `tests/README.rst`.

## Tools

The project needs the machine's ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`), Yosys with `read_slang`, OpenROAD and its
`sta`, KLayout, Verilator, Icarus Verilog, Python 3, GNU make, and
`signoff`, the sign-off command, which is a required tool: only its SIGNOFF
PASS counts as signed off.

## Test command

```
scripts/run_tests.sh
```

This is what `.ci/run` calls. It runs the model's self-test; `signoff run
--only lock,design,bench,mutants,coverage` on each level; the partition
bench at six and seven lanes; the four-state Icarus run; the equal-latency
check on the top's RTL; the partition flow through global placement with
the floorplan and scan target check; a shift through every chain of the
globally placed partition; and `signoff run --early` on each level. It
prints a PASS or FAIL line for each check and ends with `N passed, M
failed`. The whole flow and the whole sign-off take hours and are not part
of it.

## Build

- `make tributary`: the partition from synthesis through floorplan, power
  grid, placement with scan, clock tree, global and detailed route, the
  ECO stage on the routed database (SRAM clock buffers, sizing and hold
  repair on extracted timing, then a new route), fill and GDS, then the
  floorplan check.
- `make top`: the top with the partition as a black box, from its abstract
  and timing views (one corner a session), through the same stages to GDS,
  and the layout pictures.
- `make top-pdn-drc`: the top's power grid alone, without the cells that
  placement has yet to place, through the sign-off `drc` check
  (`build/sig_pdn_drc`).
- `make bumps`: the top's bump sources, `signoff/cpr_top.bumps.toml`, from
  the straps of `build/top/final.def` (or of `TOP_BUMPS_DEF`). The top's
  sign-off writes them again first.
- `make top-drop-map TOP_DROP_RUN=DIR`: a picture of the drop in a sign-off
  run's `ir` folder, `runs/top_drop.png`.
- `make handoff`: every hand-off view of both levels under `build/handoff`:
  GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF and SDC.
- `make signoff`: both levels from a clean checkout to GDS, the sign-off
  command on each, `make targets` (the targets that the command does not
  measure), `make scan-flush` and `make flat-timing`. It fails if any step
  failed.

Every stage writes a checkpoint under `build/` and is redone only when the
content of its inputs changes. The flow's settings are in `flow/*.mk`, one
Tcl script per stage in `flow/`.

## RTL freeze

The RTL is frozen at commit ef5b2e2 (the top's scan chain order, the last change that a run called for). After it, an RTL change needs a
reason from a report, a review finding or a failing test, named in its
commit message.

## Status

Closed:

- Both levels go from RTL to GDS with the project's own flow, one script a
  stage, and each has had a whole sign-off run in both modes:
  `sig-tributary-2` (SIGNOFF OPEN, 25 checks pass, among them drc, lvs,
  routing, ir, power, equiv, gatesim, crossings, coverage and mutants) and
  `sig-top-1` (SIGNOFF FAIL; the checks that fail are listed below and in
  `signoff/pending`). Its `structure` check failed only on a pending row
  for the scan-out drivers that the run found fixed; the row is removed. The top's drop was run again with bumps on its
  routed straps (`sig-top-ir-1`), because the first bump plan missed them.
- The top's power grid was rebuilt (runs/top_power_grid.rst): a cut pitch on
  every via stack, which clears the 57,964 V6 spacing markers of the grid
  (`make top-pdn-drc` judges the grid alone, `sig-pdn-drc-2`), M8 and M9
  pairs fitted to the die with both rails near every edge, M7 straps 5.4 um
  apart over the partitions and a pair at both ends of the end regions'
  rows. The bumps are written from the final DEF before every sign-off of
  the top. On a new routed top (`top-flow-7`) the drop is 1.63% and 1.61%
  against 2.4% (`sig-top-ir-3`), 1.95% and 1.93% with the partition.
- Flat timing of all eight contexts, before and after, and the one
  rebudget of the partition's ports (runs/flat_timing.rst,
  constraints/budgets_flat.json). The partition's final stage and sign-off
  use the new budgets.
- The project's own checks: `make targets` (6 of 8 met, runs/targets.txt),
  `make scan-flush` on both final netlists (8 and 9 chains shift), and
  `make flat-timing`, each seen to fail on a bad input (tests/README.rst).
- Coverage at both levels is in CI, mutants pass at both levels, and every
  review finding has its test or run (doc/design_review.rst).
- CI on a clean clone: 11 passed, 0 failed (ci-3, 88b3062).

Open (each in `signoff/pending`, with figure, cause and run):

- Partition: setup -4.8 ps on 4 lane endpoints, hold -19.5 ps at FF on
  bank 0's SRAM write data, clock slew 88 ps on 2 pins, and the `rtl`
  check's pairing of a register that synthesis merged and renamed.
- Starting utilization 55.2% against 53%.
- Top: the equalizer inputs miss hold by up to 146 ps (R2-3). The top's
  tree spreads its port registers (74 ps of port skew, 191 ps of clock
  slew at TT on 283 pins), and repairing the equalizer hold in the flow
  overflowed global routing at the west end.
- Top: 89 router violations and 6 shorts in the east alignment fence after
  the eight-iteration route limit; setup -20.8 ps on two counter paths;
  20 pins over the slew limit (all in `sig-top-1`). The top rebuilt on the
  new grid (`top-flow-7`) ends with 3 router violations, two of them M3
  shorts at the west end region's via stacks, and its own report reads
  setup -40.8 ps on the scan inputs of `u_tributary_s2` and hold -30.1 ps
  at FF; no whole sign-off has judged it yet.
- The top was placed and routed against the partition's views from before
  its ECO stage, and signed off with the views after it; a clean `make`
  builds the top against the later views. The partition's stages up to
  detailed routing were built with the starting budgets, and its ECO stage
  too; `make` now builds them with the flat budgets.
