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

The picture is the routed top of release 1.0 (commit 8787f9a, tag `v1.0`),
drawn from the GDS of the release run `release-2` with the eight
partitions' own layout merged in (M2 to M7). One `make signoff` from a
clean checkout of fec9b04 with an empty build folder (`release-3`) passed
as a whole: both levels ended SIGNOFF PASS (`cpr_tributary` 29 checks,
`cpr_top` 30), and `make handoff`, `make scan-flush`, `make flat-timing`
and `make targets` (8 of 8) passed in it. It made the same layout, byte
for byte in both levels' netlists and DEFs, as release-2, in which `make
targets` had failed only because it ran before the flat timing that one
target reads (fixed in 082fba9). The release note is
`runs/release_1_0.rst`, the runs' record `runs/release_run.rst`. The top's
clock tree is in `runs/top_clock.png`.

Release 1.1 (commit cab8ce7, tag `v1.1`) adds ECO 1 (a per-tributary FEC
output disable) to the released top. One `make signoff` from a clean
checkout of cab8ce7 (`release-4`, 6 h 42 min) passed as a whole: `cpr_tributary`
SIGNOFF PASS with 29 checks, the ECO top SIGNOFF PASS with 31 checks, its
`[frozen]` table and goals among them, and `make handoff`, `make
scan-flush`, `make flat-timing` and `make targets` (8 of 8) passed in it.
Both levels of release 1.0 came out byte for byte in their netlists and
DEFs, and so did the ECO top first built on base-1 (eco1-7). The release
note is `runs/release_1_1.rst`. The ECO's cells are highlighted in
`runs/eco1_cells.png`.

## Targets and results

Every figure comes from the run `release-3` (commit fec9b04, one `make
signoff` from a clean checkout that passed as a whole), unless a row names
another run; release-2 (8787f9a, release 1.0) gave the same layout and
the same figures; the runs are in `runs/table.csv` and their
records in `runs/`. Sign-off times each level on its own extracted layout
at SS, TT and FF with 5% OCV.

| target | specification | measured | run, commit |
|---|---|---|---|
| DSP clock | 1.125 GHz (0.888 ns) at SS | partition +6.2 ps; top +20.7 ps; flat: every instance met, +0.9 ps at least (u_tributary_n3's reset input) | release-3 (fec9b04): sig-tributary-rel-3, sig-top-rel-3, flat-rel-3 |
| hold, both modes | no negative slack at any corner | partition +6.9 ps; top +4.5 ps at FF; flat: every instance met, +6.9 ps inside and +11.6 ps on the interface at FF | release-3 |
| partition outline | 25,000 to 26,600 um2 at 53%, about 1.6:1 | 201.258 x 127.44 um = 25,648 um2, 53.0%, 1.58:1 | release-3 |
| lanes per partition | 6 to 8, nearest 30,000 cells | 6 (the choice: runs/first_synthesis.rst) | release-3 (bench_lanes = 6 in both sign-offs) |
| tributary rate | one symbol per lane and cycle | 6 symbols a cycle, occupancy 1.00 | release-3 |
| partition cells | about 30,000 (limit 60,000 at synthesis) | 71,655 at synthesis (see Size in the plan) | release-3 |
| top cells | about 12,000 (limit 24,000) | 11,186 at synthesis | release-3 |
| SLVT share | at most 35% at each level | partition 21.2%, top 7.5% of cells in the final databases | release-3 (targets-rel-3) |
| channels between partitions | at most 10 um | 9.99 um | release-3 (targets-rel-3) |
| static IR drop | 3% per rail (0.6% partition, 2.4% top) | partition 0.25% and 0.26%; top 2.10% and 2.09% (runs/top_drop.png); both 2.35% per rail | release-3 (targets-rel-3) |
| partition power | about 100 mW expected | 72.0 mW on the workload | release-3 |
| top power | no figure given | 601.5 mW on the workload at TT, the eight partitions included | release-3 |
| port register skew | 44.4 ps at the sign-off corners | partition 20.8 ps; top 38.4 ps at SS, 32.7 at TT, 30.2 at FF; flat 21.0 ps per instance | release-3 (targets-rel-3) |
| clock slew | at most 60 ps at TT | partition 46.9 ps; top 37.5 ps | release-3 |
| half latency | constant, equal in all instances | 269 edges at the top in all eight tributaries, all halves and both parities | release-3 (targets-rel-3) |
| coverage | 90% of lines and branches | partition 100% and 100%, top 99.6% and 99.5% | release-3 |
| mutants | 85% of 30 and 70% of 20 caught | partition 30 of 30 and 19 of 20; top 29 of 30 and 18 of 20 | release-3 |
| DRC, LVS, routing | clean | partition clean; top clean (the deck on 576 of 2,880 windows) | release-3 |
| scan | every chain shifts | 8 of 8 partition chains, 9 of 9 top chains | release-3 (scan-rel-3) |

The partition's cells go mostly to its six lanes (55,469 of 75,178 in a
synthesis with the hierarchy kept, 9,245 a lane), and the placed chip holds
632,493 cells against the estimated 252,000 (implementation plan, section
Size; release-2).

### Release 1.1: the ECO top

ECO 1 changes only the top. Its figures below come from the release run
`release-4` (commit cab8ce7): the ECO top's sign-off `sig-top-eco1-rel-4`,
`flat-rel-4`, `scan-rel-4` and `targets-rel-4`. The same ECO top, byte for
byte, was first built and signed off on base-1 (eco1-7 and sig-top-eco1-3
at ad28258, `runs/eco1.rst`), with the same figures. The partition's
figures are release 1.0's above, which `sig-tributary-rel-4` gave again.

| target | specification | measured | run |
|---|---|---|---|
| DSP clock | 1.125 GHz (0.888 ns) at SS | top +19.8 ps; flat: every instance met, +6.2 ps inside and +39.9 ps at least on the interface | sig-top-eco1-rel-4, flat-rel-4 |
| hold, both modes | no negative slack at any corner | top +3.8 ps at FF; flat: +6.9 ps inside and +13.2 ps on the interface at FF | sig-top-eco1-rel-4, flat-rel-4 |
| top cells | about 12,000 (limit 24,000) | 11,878 at synthesis | sig-top-eco1-rel-4 |
| frozen start | ports, pins, pin order, outline, placement and clock tree of release 1.0's top | kept (7 of 7), with the 8 removed cells and 32 new clock sinks as exceptions; 755 cells added (bound 795), 8 removed, 31 resized, 0 moved, 1,584 nets rerouted (bound 1,918) | sig-top-eco1-rel-4 |
| top power | no figure given | 601.6 mW on the workload at TT | sig-top-eco1-rel-4 |
| static IR drop | 2.4% per rail at the top, 3% combined | top 2.10% and 2.09%; combined 2.35% per rail | sig-top-eco1-rel-4, targets-rel-4 |
| port register skew | 44.4 ps at the sign-off corners | top 38.7 ps at SS, 33.0 at TT and 30.5 at FF; flat 21.0 ps per instance | sig-top-eco1-rel-4, targets-rel-4 |
| clock slew | at most 60 ps at TT | top 37.6 ps | sig-top-eco1-rel-4 |
| SLVT share | at most 35% at each level | top 7.6% (2,032 of 26,912 cells) | targets-rel-4 |
| coverage | 90% of lines and branches | top 99.6% and 99.5% on the patched RTL | sig-top-eco1-rel-4 |
| mutants | 85% of 30 and 70% of 20 caught | top 29 of 30 and 18 of 20 | sig-top-eco1-rel-4 |
| DRC, LVS, routing | clean | clean (the deck on 576 of 2,880 windows) | sig-top-eco1-rel-4 |
| scan | every chain shifts | 9 of 9 top chains, chain 8 with 126 flip-flops | scan-rel-4 |
| targets | the eight of `make targets` | 8 of 8 (port register skew at most 21.0 ps per instance, combined drop 2.35% per rail, SLVT share 7.6% at the top) | targets-rel-4 |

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
--only lock,design,bench,mutants,coverage` on each level and on ECO 1's
patched top (`make eco1-source` applies the patches of `eco/` to a copy
first); the partition
bench at six and seven lanes; the four-state Icarus run; the low-confidence
counter at all ones; the equal-latency check on the top's RTL; the partition
flow through global placement with the floorplan and scan target check; a
shift through every chain of the globally placed partition; and `signoff run
--early` on each level. The
partition flow and the two checks that follow it (about 23 minutes on
eight threads) run beside the function checks, each group's makes on
targets of their own, so that CI takes about 25 minutes (`ci-13`: 1,469 s
on a clean clone with an empty HOME). It prints a PASS or FAIL line for
each check and ends with `N passed, M failed`. The whole flow and the whole
sign-off take hours and are not part of it.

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
- `make eco1`: ECO 1 (FEC output disable) on the released top's final
  database, in `build/eco1` (implementation plan, section ECO 1): the
  patched copy of the sources, its synthesis, the endpoint cone comparison
  (`scripts/eco_cones.py`), the netlist change (with a port buffer on each
  newly read input), placement with every released cell locked, scan
  stitching and repair on placement estimates, the detailed route of the
  touched nets with the released restart, extraction in a session of its
  own, repair on the extracted wires (the ECO's cells sized, and the cells
  of paths still short, released ones too, swapped to their SLVT twins in
  place) with a second route of the nets it touched, fill and GDS
  (`flow/top_eco1.mk`, `flow/eco1/*.tcl`), and the released slack at the
  two candidate gating points (`make eco1-gating-point`). `make
  eco1-picture` draws `runs/eco1_cells.png`, and `make eco1-slack-table
  ECO1_SLACK_TITLE=...` writes `runs/eco1_slack.txt` from the two tops'
  sign-off reports.
- `make signoff`: both levels from a clean checkout to GDS, ECO 1 on the
  released top, the hand-off views of the partition and the ECO top, the
  sign-off command on the partition and on the ECO top
  (`signoff/cpr_top_eco1.toml`), both levels' scan shift, flat timing and
  `make targets` (the targets that the command does not measure, one of
  which reads the flat timing record). Independent steps run side by side
  with make's own prerequisites (`flow/signoff_run.mk` gives the schedule
  and the cores of each step), and each step's log is in
  `build/steps/logs`. It fails if any step failed or could not run. It
  took 6 h 42 min from a clean checkout in release-4 on this machine
  (runs/release_run.rst, sections Schedule of release 1.1 and release-4),
  more than the five hours wanted: start it at the very beginning of a
  session, with nothing else running.
  `make signoff-top` signs off release 1.0's top on its own.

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

Release 1.0 is 8787f9a (`runs/release_1_0.rst`). Closed:

- One `make signoff` from a clean checkout of fec9b04 (`release-3`, 4 h 13
  min, 2026-12-25 21:11 to 2026-12-26 01:24 UTC) passed as a whole, with
  exit status 0: both levels SIGNOFF PASS with the figures of the table above, `make
  handoff` (19 views), `make scan-flush` (8 of 8 and 9 of 9 chains), `make
  flat-timing` (all eight contexts) and `make targets` (8 of 8). Both
  levels' netlists and DEFs are byte for byte release-2's, and so are
  both sign-off reports' checks and figures (`runs/release_run.rst`).
- One `make signoff` from a clean checkout of 8787f9a (`release-2`, 4 h 29
  min) built both levels, wrote and checked the 19 hand-off views, and
  signed off both levels: `cpr_tributary` SIGNOFF PASS with 29 checks
  (setup +6.2 ps, hold +6.9 ps, drop 0.25% and 0.26%, 72.0 mW), `cpr_top`
  SIGNOFF PASS with 30 checks (setup +20.7 ps, hold +4.5 ps, port register
  skew 38.4 ps at SS against 44.4 ps, clock slew 37.5 ps at TT, drop 2.10%
  and 2.09%, 601.5 mW, `levels` on the partition's run of the same build).
  `make scan-flush` and `make flat-timing` passed in it. `signoff/pending`
  is empty.
- Both levels reproduce from a clean checkout: the partition's netlist and
  DEF are the same byte for byte in release-1, release-2, release-3 and the
  stage-by-stage build, and the top's in det-1, release-2 and release-3, since the top
  flow sorts by name where it sorted database handles (d809d06).
- The top's ECO route runs in sessions of its own that start again, with
  the net of a DRT-1231 pin routed afresh, at most four times
  (flow/top/eco_route.tcl, 750a078). In release-2 and release-3 it stopped
  once, on `capture_data[234]/SE`, and the second session routed to 0
  violations.
- The top that the committed flow makes was judged before the release run
  on its own as well (`sig-top-det-1`), with the same figures.
- Pictures of the released top: `runs/top_merged.png`, `runs/top_clock.png`
  and the drop map `runs/top_drop.png`, all from release-2, whose layout
  release-3 repeated.
- CI on a clean clone of the release commit 8787f9a (`ci-8`): 12 passed, 0
  failed in 1,249 s. On 3018046, after the release records and the step order's
  fix (`ci-9`): 12 passed, 0 failed in 1,280 s. On c33951c, after the
  release-3 records (`ci-10`): 12 passed, 0 failed in 1,330 s.

Release 1.1 (ECO 1, FEC output disable) is cab8ce7, tag `v1.1`
(`runs/release_1_1.rst`). Closed:

- One `make signoff` from a clean checkout of cab8ce7 (`release-4`,
  2026-12-26 21:00:43 to 2026-12-27 03:42:21 UTC, 6 h 42 min) passed as a whole with exit
  status 0: `cpr_tributary` SIGNOFF PASS (29 checks), the ECO top SIGNOFF
  PASS (31 checks, `frozen`, `goals`, `levels` and `record` among them),
  `make handoff` (19 views), `make scan-flush` (8 of 8 and 9 of 9 chains),
  `make flat-timing` (all eight contexts) and `make targets` (8 of 8).
  Both levels of release 1.0 came out byte for byte in their netlists and
  DEFs (the SHA-256 in `runs/eco1.rst`), and so did the ECO top of eco1-7;
  every sign-off figure equals base-1's and sig-top-eco1-3's but the RTL
  simulation times (`runs/release_run.rst`, section release-4).

The ECO was first made on base-1, a build of release 1.0's sources on this
machine whose two sign-offs gave release 1.0's figures exactly
(sig-tributary-base-1, sig-top-base-1), by `make eco1` at ad28258
(`runs/eco1.rst`, the picture `runs/eco1_cells.png`):

- Specification and tests: the field `CONTROL[31:24]` `fec_disable` in the
  interface, the plan's section ECO 1 (logic, gating point, method, frozen
  table and goals), the design review's rows E1 to E5, the reference
  model, the RTL and bench patches in `eco/`. On the patched copy the bench
  passes 12 of 12 runs, coverage is 99.6% and 99.5%, mutants 29 of 30 and
  18 of 20 (the released top's survivors), and CI runs these checks. Six
  faulty copies of the patched RTL each fail the new runs
  (tests/README.rst).
- Gating point (eco1-2, `make eco1-gating-point`): station D inputs at
  least +94.0 ps against +25.3 ps at the east alignment registers of column
  0, so the gates sit at the station D inputs.
- The ECO (eco1-6, eco1-7): 755 cells added (603 of the cone copy, 8 port
  buffers on `ahb_wdata[31:24]`, 144 repair buffers), 8 removed, 31
  released and ECO cells resized to their SLVT twins in place, 0 moved;
  every detailed route in one session with 0 violations and no DRT-1231.
- ECO top sign-off, sig-top-eco1-3 (ad28258, `signoff run -j 12
  --record`, 18:38 to 19:35 UTC, 57 min): SIGNOFF PASS, 30 checks passed with lock, frozen, goals and levels (record: its figures written to runs/signoff.csv, as a `--record` run does). Setup +19.8 ps at SS, hold
  +3.8 ps at FF (release 1.0: +20.7 and +4.5), port register skew
  38.7 ps at SS (33.0 at TT, 30.5 at FF), drop 2.10% and 2.09%, 601.6 mW; frozen 7 of 7 and
  1,584 nets rerouted (bound 1,918). The slack items against release
  1.0's sign-off are in `runs/eco1_slack.txt`, the excerpt in
  `runs/signoff_top_eco1.txt` (since release-4 that run's output, with the same checks and figures).
- Two sign-offs before it failed and were mended (`runs/eco1.rst`):
  sig-top-eco1-1 on eco1-5 (no port buffer on the newly read
  `ahb_wdata[31:24]`; a released counter path 0.07 ps short after the ECO's
  route made two of its nets heavier), and sig-top-eco1-2 on eco1-6, which
  passed every check but the goal `nets_rerouted` (1,579 against 1,560).
  That bound's derivation had left out the released nets that the detailed
  router rips up and routes again beside the new ones (246 and 300 in the
  two routes); the plan now carries that term, measured, not derived.
- Flat timing, flat-eco1-2: PASS in all eight contexts: SS setup +6.2 ps inside the partitions and +39.9 ps at least on the interface (`u_tributary_s2`'s `scan_in[3]`), FF hold +6.9 ps inside and +13.2 ps on the interface; `u_tributary_n3`'s reset input now +138.3 ps. Before the last repair, flat-eco1-1
  found u_tributary_n3's reset input at -4.3 ps (coupling to an ECO wire
  and a later launch clock took 5.2 ps from release 1.0's +0.9 ps), and
  the repair stage now holds paths into the partitions' inputs to 45 ps.
- Hand-off views (19, 4 estimates) and the top's scan flush (9 of 9
  chains, chain 8 now 126 flip-flops) passed on the ECO top;
  `make targets` (targets-eco1-1): 8 of 8 (port register skew at most 21.0 ps per instance, combined drop 2.35% per rail, SLVT share 7.6% at the top); its first try read the ECO report under the released top's name and left `combined_drop` NOT RUN, so the name is now a setting (9558288).
- `make signoff` now runs as steps side by side with make's own
  prerequisites (`flow/signoff_run.mk`), and the top's ECO route starts
  with the pin that stopped the first session of every release 1.0 build,
  which gives the same layout byte for byte 22 minutes sooner
  (seed-check-1). The flat timing's two corners run side by side since
  f55b1f8 (376 s against about 12 minutes, flat-par-1).

Open in release 1.1:

- `make signoff` took 6 h 42 min in release-4, not the five hours wanted:
  partition 2 h 57 min, top 1 h 37 min, ECO 59 min, ECO sign-off 56 min, flat
  timing and targets 12 min. The same work took more CPU time than in
  base-1: 34% and 44% more in the second and third iterations of the
  partition's ECO route, when nothing else ran, 6% more in the top's
  detailed route. Part of the partition's time also went to the probes
  run beside it at a lower priority. The ECO's second route (about 30
  minutes) falls away with a placement margin of 40 ps (eco-margin-2), but
  that gives another ECO top, which needs its own sign-off first
  (`runs/eco1.rst`).
- Thin margins on the ECO top: hold +3.8 ps at FF (release 1.0: +4.5 ps),
  port register skew 5.7 ps under its limit at SS.
- The `nets_rerouted` bound's term for the router's rip-ups is measured
  from two routes, not derived from the patch.
- Every ECO run of the flow needs the repair's second detailed route (30
  minutes for the 16 nets of eight resized ECO cells): after the first
  route the column 0 station valid paths come out about 10 ps short
  (-10.2 ps in eco1-6), because the placement stage's estimates read them
  about 23 ps too short (eco-margin-1).
- CI took longer than the half hour wanted, 2,472 s in ci-12. Since
  b748015 the partition flow's three checks run beside the function
  checks, and CI on a clean clone of b748015 with an empty HOME (ci-13,
  beside the partition stages of the release run at a lower priority)
  passed 13 of 13 in 1,469 s; on 4316b96 with nothing beside it
  (ci-14), 13 of 13 in 1,480 s, and on cdbd076 (ci-15), 13 of 13 in
  1,336 s. No check was moved out of CI. CI of the
  tagged commit itself runs them one after the other (about 41 minutes).


Open in release 1.0:

- `make signoff` of the release commit 8787f9a itself fails: it runs `make
  targets` before `make flat-timing`, and the `port_registers` target reads
  the flat timing record, so in a clean build it is not run and fails (the
  release note's erratum). Fixed in 082fba9; release-3 ran the fixed order.
- Thin margins: flat SS setup +0.9 ps on `u_tributary_n3`'s reset input
  (the station's `tributary_rst_n` register across the spine into the
  partition's `pin_reset_n`), top hold +4.5 ps at FF, top port register
  skew 5.9 ps under its limit at SS.
- The cause of the router's DRT-1231 stop in the ECO route is not known;
  the restart works round it.
- Only the top's ECO stage judges input hold against sign-off's reference
  register; the tree stage and global route use the register that a
  session with both corners picks, 22 to 26 ps later at FF. The ECO's
  port-group trim and its 41 ps window rest on the flow's derated figures,
  which run about 5% above sign-off's.
