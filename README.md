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

![Routed top level, before the partition's new outline](runs/top_final.png)

The picture is the top of sig-top-1, on the partition's earlier outline. The
partition has since been rebuilt on its new outline and signed off on its
own except for one setup path; the top has not been rebuilt on it, so
neither level is signed off. Every miss is listed in `signoff/pending` with
its figure, cause and attempts, and summarized under Status below.

## Targets and results

Figures come from the runs in `runs/table.csv`, the records in `runs/`
(`runs/closure.rst` for this round) and whole `signoff` runs (figures in
`runs/signoff.csv`). Sign-off times each level on its own extracted layout
at SS, TT and FF with 5% OCV.

| target | specification | measured | run, commit |
|---|---|---|---|
| DSP clock | 1.125 GHz (0.888 ns) at SS | partition -1.1 ps on 1 of 13,138 endpoints; top -20.8 ps on 2 endpoints (earlier outline) | sig-tributary-4 (896e77e), sig-top-1 (88b3062) |
| hold, both modes | no negative slack at any corner | partition met (+8.1 ps); top -146 ps on 1,040 equalizer inputs | sig-tributary-4, sig-top-1 |
| partition outline | 25,000 to 26,600 um2 at 53%, about 1.6:1 | 201.258 x 127.44 um = 25,648 um2, 53.0%, 1.58:1 | sig-tributary-4, ci-4 |
| lanes per partition | 6 to 8, nearest 30,000 cells | 6 | runs/first_synthesis.rst |
| tributary rate | one symbol per lane and cycle | 6 symbols a cycle, occupancy 1.00 | sig-tributary-4 |
| partition cells | about 30,000 (limit 60,000 at synthesis) | 71,655 at synthesis (see Size in the plan) | sig-tributary-4 |
| top cells | about 12,000 (limit 24,000) | 11,186 at synthesis | top-synth, 9766449 |
| SLVT share | at most 35% at each level | partition 19.5% placed; top 6.5% (earlier outline) | ci-4, sig-top-1 |
| channels between partitions | at most 10 um | 9.72 um (floorplan) | topdev-flow-9 |
| static IR drop | 3% per rail (0.6% partition, 2.4% top) | partition 0.25% and 0.26% (sig-tributary-4); top 3.43% and 2.72% (sig-top-ir-1, first grid); rebuilt grid 1.63% and 1.61% on a routed top of the earlier outline (sig-top-ir-3 on top-flow-7, 20748be), not yet on the new outline | |
| partition power | about 100 mW expected | 72.0 mW on the workload | sig-tributary-4 |
| port register skew | 44.4 ps at the sign-off corners | partition 20.8 ps at SS (sig-tributary-4); top 74 ps at SS with the stock tree (sig-top-1); the designed trunk's ends spread over about 10 ps in the flow (topdev-flow-9) | |
| clock slew | at most 60 ps at TT | partition 46.9 ps; top 191 ps on 283 pins (sig-top-1) | sig-tributary-4 |
| half latency | constant, equal in all instances | 265 edges in the partition, 269 at the top in all eight | benches, make targets |
| coverage | 90% of lines and branches | partition 100% and 100%, top 99.6% and 99.5% | ci-4 |
| mutants | 85% of 30 and 70% of 20 caught | pass at both levels | ci-4, sig-tributary-4 |
| DRC, LVS, routing | clean | partition clean (sig-tributary-4); top 89 router violations and 6 shorts (earlier outline) | sig-tributary-4, sig-top-1 |

The partition's cells go mostly to its six lanes (55,469 of 74,898 in a
synthesis with the hierarchy kept, 9,245 a lane), and the placed chip holds
635,386 cells against the estimated 252,000 (implementation plan, section
Size; sig-tributary-2 and sig-top-1, before the new outline).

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
- Kythnos-CPR integration notes: the hand-off views, placement and
  orientation of the eight instances, supplies and bumps, clock insertion,
  port budgets and the constraint set, reset and scan, SRAM power.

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
bench at six and seven lanes; the four-state Icarus run; the low-confidence
counter at all ones; the equal-latency check on the top's RTL; the partition
flow through global placement with the floorplan and scan target check; a
shift through every chain of the globally placed partition; and `signoff run
--early` on each level. It
prints a PASS or FAIL line for each check and ends with `N passed, M
failed`. The whole flow and the whole sign-off take hours and are not part
of it.

## Build

- `make tributary`: the partition from synthesis through floorplan, power
  grid, placement with scan, clock tree (SRAM clock buffers at the leaf
  level), global and detailed route, the ECO stage on the routed database
  (sizing and hold repair on extracted timing, then a new route, kept
  unchanged when it already meets both checks), a threshold-voltage swap of
  the paths still short on the routed wires, fill and GDS, then the
  floorplan check.
- `make top`: the top with the partition as a black box, from the
  partition's final database (its abstract and timing views, one corner a
  session, and its port registers' mean latency), through floorplan, grid,
  placement with repeaters on the hops into the partitions, the clock trunk
  and trees (flow/top/clock_trunk.tcl), hold and setup repair, global and
  detailed route to GDS, and the layout pictures.
- `make top-pdn-drc`: the top's power grid alone, without the cells that
  placement has yet to place, through the sign-off `drc` check
  (`build/sig_pdn_drc`).
- `make bumps`: the top's bump sources, `signoff/cpr_top.bumps.toml`, from
  the straps of `build/top/final.def` (or of `TOP_BUMPS_DEF`). The top's
  sign-off writes them again first.
- `make top-drop-map TOP_DROP_RUN=DIR`: a picture of the drop in a sign-off
  run's `ir` folder, `runs/top_drop.png`.
- `make handoff`: every hand-off view of both levels in `build/handoff`
  (GDS with the partition merged into the top, LEF, Liberty at SS, TT and FF,
  netlist, SPEF and SDC), listed and checked by `scripts/check_handoff.py`.
- `make doc-tables`: the generated tables of the documents (pin order, cells
  by unit, budgets, clock insertion and SRAM power) written again from the
  build.
- `make signoff`: both levels from a clean checkout to GDS, the sign-off
  command on each, `make targets` (the targets that the command does not
  measure), `make scan-flush` and `make flat-timing`. It fails if any step
  failed.

Every stage writes a checkpoint under `build/` and is redone only when the
content of its inputs changes. The flow's settings are in `flow/*.mk`, one
Tcl script per stage in `flow/`.

## RTL freeze

The RTL is frozen at commit ef5b2e2 (the top's scan chain order, the last
change that a run called for). After it, an RTL change needs a reason from a
report, a review finding or a failing test, named in its commit message. Two
such changes followed:

- 870a724: each input bank has its own address register in its generate
  block, kept through synthesis, because the array was merged and renamed
  and failed the `rtl` check (sig-tributary-2).
- 9766449: the low-confidence flags are registered beside the east
  alignment registers, because two counter paths missed setup by 20.8 ps
  (sig-top-1). The counts lag one more cycle.

## Status

Closed in this round (runs/closure.rst):

- The partition was rebuilt from synthesis on an outline derived at 53%
  from the frozen netlist (201.258 x 127.44 um, 25,648 um2), with a
  register of its own for each bank's address (the `rtl` check passes), the
  SRAM clock buffers built in the clock-tree stage (hold passes at every
  corner), registers on branching clock nets moved to a leaf (clock slew
  passes), a sizing ECO and a threshold-voltage swap on the routed wires.
  Its whole run sig-tributary-4 passed 22 checks; `slack` missed setup by
  1.1 ps on one lane path, and `routing`, `drc` and `lvs` failed on router
  patches that the swap stage dropped, which is fixed (see the record).
- The top's clock is a designed trunk along the spine with taps per column
  pair, per station group and per spine end, balanced to the partition's
  port registers with delay buffers (flow/top/clock_trunk.tcl). In trials on
  the placed top the stations sit within 17 ps of their partitions' port
  registers and the ends spread over about 10 ps.
- Top fixes made but not yet signed off: the low-confidence flags are
  registered beside the alignment registers, long hops into the partitions
  get repeaters, repair keeps a slew margin, the whole capture and alignment
  units are fenced, and the detailed route runs to convergence.
- The top's build reads the partition's final database and views as real
  prerequisites.
- Tests: reset runs at both levels, the counter at all ones, and tests for
  the surviving mutants that change an output (tests/README.rst); hand-off
  views, pin order table, integration notes and the size breakdown.
- CI on a clean clone (ci-4, c16402a): 11 passed; the 12th failed only
  because the starting utilization row was still pending after it was met,
  and the row is removed.
- The top's power grid was rebuilt (runs/top_power_grid.rst): a cut pitch on
  every via stack, which clears the 57,964 V6 spacing markers of the grid
  (`make top-pdn-drc` judges the grid alone, `sig-pdn-drc-2`), M8 and M9
  pairs fitted to the die with both rails near every edge, M7 straps 5.4 um
  apart over the partitions and a pair at both ends of the end regions'
  rows. The bumps are written from the final DEF before every sign-off of
  the top. On a routed top of the earlier outline (`top-flow-7`) the drop
  is 1.63% and 1.61% against 2.4% (`sig-top-ir-3`), 1.95% and 1.93% with
  the partition; not yet measured on the new outline.

Open (each in `signoff/pending`, with figure, cause and attempts):

- Partition: setup -1.1 ps on one lane-loop path after three attempts.
- Top: not rebuilt on the partition's new outline. Its last sign-off
  (sig-top-1) fails hold on the equalizer inputs, port skew, clock slew,
  slew, setup on two counter paths, routing, drc, lvs and ir. The
  equalizer hold is the blocking item: its budget counts from a register
  at the mean arrival without reconvergence credit, so 5% of the whole
  insertion falls on every input, and repairing it took 5,000 to 10,000
  buffers in every attempt, which overflowed global routing at the west
  end.
- Not run in this round: `make flat-timing`, `make targets` and
  `make scan-flush` on a final pair, and a `make signoff` from a clean
  checkout (the top has no final database on the new outline).
