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

![Routed top level with its eight partitions merged](runs/top_merged.png)

The picture is the routed top of `sig-top-5` (commit 8df11a9) drawn from
its GDS with the eight partitions' own layout merged in (M2 to M7). Both
levels are signed off: the partition's `sig-tributary-6` and the top's
`sig-top-5` each end SIGNOFF PASS, and `make flat-timing` on that pair
passes in all eight contexts (`flat-final-3`). The top's clock tree is in
`runs/top_clock.png`. These are stage-by-stage builds: the first `make
signoff` from a clean checkout (`release-1`) rebuilt the same partition but
stopped in the top's ECO route, and the top that the committed flow makes
now differs from the one signed off (Status below). So there is no release
1.0 yet.

## Targets and results

Figures come from the runs in `runs/table.csv`, the records in `runs/`
(`runs/closure.rst` for this round) and whole `signoff` runs (figures in
`runs/signoff.csv`). Sign-off times each level on its own extracted layout
at SS, TT and FF with 5% OCV.

| target | specification | measured | run, commit |
|---|---|---|---|
| DSP clock | 1.125 GHz (0.888 ns) at SS | partition +6.2 ps; top +17.5 ps; flat: every instance met, +26.7 ps at least on the interface | sig-tributary-6 (ca14671), sig-top-5 (8df11a9), flat-final-3 |
| hold, both modes | no negative slack at any corner | partition +6.9 ps; top +3.7 ps; flat: every instance met, +9.8 ps at least on the interface at FF | sig-tributary-6, sig-top-5, flat-final-3 |
| partition outline | 25,000 to 26,600 um2 at 53%, about 1.6:1 | 201.258 x 127.44 um = 25,648 um2, 53.0%, 1.58:1 | sig-tributary-6 |
| lanes per partition | 6 to 8, nearest 30,000 cells | 6 | runs/first_synthesis.rst |
| tributary rate | one symbol per lane and cycle | 6 symbols a cycle, occupancy 1.00 | sig-tributary-6 |
| partition cells | about 30,000 (limit 60,000 at synthesis) | 71,655 at synthesis (see Size in the plan) | sig-tributary-6 |
| top cells | about 12,000 (limit 24,000) | 11,186 at synthesis | sig-top-5 |
| SLVT share | at most 35% at each level | partition 21.2%, top 7.5% of cells in the final databases | make targets (targets-6) |
| channels between partitions | at most 10 um | 9.99 um | make targets (targets-6) |
| static IR drop | 3% per rail (0.6% partition, 2.4% top) | partition 0.25% and 0.26%; top 2.10% and 2.09% (runs/top_drop.png); both 2.35% per rail | sig-tributary-6, sig-top-5, make targets (targets-6) |
| partition power | about 100 mW expected | 72.0 mW on the workload | sig-tributary-6 |
| top power | no figure given | 601.5 mW on the workload at TT, the eight partitions included | sig-top-5 |
| port register skew | 44.4 ps at the sign-off corners | partition 20.8 ps; top 38.8 ps at SS, 33.1 at TT, 30.3 at FF | sig-tributary-6, sig-top-5 |
| clock slew | at most 60 ps at TT | partition 46.9 ps; top 37.9 ps | sig-tributary-6, sig-top-5 |
| half latency | constant, equal in all instances | 265 edges in the partition, 269 at the top in all eight | benches, make targets |
| coverage | 90% of lines and branches | partition 100% and 100%, top 99.6% and 99.5% | ci-5 |
| mutants | 85% of 30 and 70% of 20 caught | pass at both levels | sig-tributary-6, sig-top-5 |
| DRC, LVS, routing | clean | partition clean; top clean (the deck on 576 of 2,880 windows) | sig-tributary-6, sig-top-5 |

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
  detailed route, a threshold-voltage swap of the paths still short on the
  routed wires (flow/top/vt_swap.tcl), an ECO on the extracted wires that
  trims the port groups' clock against the mean arrival, resizes slew
  drivers and setup paths, adds hold buffers against sign-off's reference
  register, and routes only the touched nets again, in a session that
  starts again when the router stops on an untouched pin
  (flow/top/eco.tcl, flow/top/eco_route.tcl), fill
  and GDS, and the layout pictures.
- `make pictures`: the routed pictures of both levels, the top with its
  partitions merged from the GDS (`runs/top_merged.png`,
  scripts/gds_picture.py) and the top's clock tree (`runs/top_clock.png`,
  flow/top/clock_picture.tcl and scripts/clock_picture.py).
- `make top-hold-classes HOLD_DB=...`: the top's hold need by class of path
  on a tree-stage database, before any repair (flow/top/hold_classes.tcl).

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
- `make signoff`: both levels from a clean checkout to GDS, the hand-off
  views, the sign-off command on each, `make scan-flush`, `make flat-timing`
  and `make targets` (the targets that the command does not measure, one of
  which reads the flat timing record). It fails if any step failed.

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

Closed in this round (runs/closure.rst, runs/flat_timing.rst):

- Both levels are signed off. The partition: `sig-tributary-6` (commit
  ca14671), SIGNOFF PASS with 28 checks, setup +6.2 ps and hold +6.9 ps.
  The top: `sig-top-5` (commit 8df11a9), SIGNOFF PASS with 29 checks,
  setup +17.5 ps, hold +3.7 ps, port register skew 38.8 ps at SS (33.1 TT,
  30.3 FF) against 44.4 ps, clock slew 37.9 ps at TT, `ir` 2.10% and 2.09%
  against 2.4%, `drc` on 576 of 2,880 windows, `lvs`, `routing` and
  `levels`. `signoff/pending` is empty.
- The top's clock tree now holds every port register near the mean arrival
  of all registers, as sign-off measures it: the ends lead the stations by
  26 and 22 ps at FF (they led by 81 and 47), the chain tails and the
  configuration registers behind their clock gate have a tap of their own,
  clock wires are estimated from the routed trunk's extraction (the
  platform's wire figures had put the far taps up to 88 ps early once
  routed), and the ECO stage trims a port group's tap on the extracted
  wires. The equalizer hold is carried by hold buffers in the west fence
  (1,526 after the tree), and the ECO stage repairs input hold against the
  register that sign-off takes as the budgets' reference at FF, which
  arrives 22 to 26 ps before the flow's (flow/top/reference.tcl).
- `make flat-timing` on the final pair passes in all eight contexts
  (`flat-final-3`): the partitions' clock pins lie within 14.4 ps at SS
  (47 ps in flat-final-2).
- `make targets` on the final pair: 8 of 8 met (`targets-6`).
- `make scan-flush` on the final pair: 8 of 8 partition chains and 9 of 9
  top chains shift (`scan-final-4`).
- `make handoff` builds the 19 views of both levels from the final
  databases (`handoff-3`, check_handoff PASS, 4 views marked as estimates).
- The rebudget record gives each instance the split of its worst flat
  path, whose two sides add up to its flat slack (review R3-4).
- CI on a clean clone of 753832f (`ci-7`): 12 passed, 0 failed in 22m55.862s.
- Pictures: the routed top with its partitions merged
  (`runs/top_merged.png`), its clock tree (`runs/top_clock.png`) and the
  drop map of sig-top-5 (`runs/top_drop.png`).

Open:

- The release run failed (runs/release_run.rst). A `make signoff` from a
  clean clone of 794fe21 (`release-1`) stopped after 3 h 48 min in the
  top's ECO route, with the router's error DRT-1231 (no access point for
  the D pin of `in_data[110]`, a register that the ECO did not touch), so
  neither level's sign-off nor `make targets`, `scan-flush` or
  `flat-timing` ran in it. The release 1.0 note and tag wait for a run that
  passes. The stop is a class of the ECO route: the flow of d809d06 met it
  too, on another untouched net (`det-top-1`), and the same route with the
  failing pin's net routed afresh from its guide ended with 0 violations
  (`eco-probe-2`). The ECO's route now runs in a session of its own that
  the makefile starts again, with each such pin's net routed afresh, at
  most four times (flow/top/eco_route.tcl). On det-1's top the second
  session routed to 0 violations (`det-eco-1`); that top is not yet
  finished or signed off, and the cause inside the router is not known.
- The partition reproduces exactly from a clean checkout: every stage
  report of `release-1` is identical to the stage-by-stage build's, and its
  netlist and DEF are those that `sig-tributary-6` signed off. The command's
  whole run with the release bars on that partition passed
  (`sig-tributary-rel-1`, 28 checks).
- The top did not reproduce: the floorplan sorted the end fences' cells by
  database handle, whose name holds an address, so the order changed
  between sessions and placement followed. The floorplan, the tree stage's
  clock-gate search and the swap stage now sort by name, and two sessions
  then write identical floorplan, grid, placement and tree-stage databases
  (`det-1`, d809d06).
  So the database that `sig-top-5` signed off is one that the committed
  flow no longer makes; the top that it makes now has not been signed off.
- Thin margins and known weaknesses of the top's flow: the port register
  skew is 5.6 ps under its limit at SS and hold 3.7 ps over at FF. Only the
  ECO stage judges input hold against sign-off's reference register; the
  tree stage and global route still use the register that a session with
  both corners picks, 22 to 26 ps later at FF. The ECO's port-group trim
  and its 41 ps window rest on the flow's derated figures, which run about
  5% above sign-off's. On the final database the flow's own report and
  sign-off agree (setup +17.5 ps, hold +3.7 ps), but on sig-top-4's they
  did not (eq_valid[0] held by +15 ps in the flow, -6.7 ps in sign-off).
