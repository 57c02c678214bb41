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

![Placed top level](runs/top_place.png)

The design is not signed off. It has reached placement at both levels; the
clock trees, routing, GDS and the full sign-off are still to be done.

## Targets and results

Figures come from the runs in `runs/table.csv` (run name and commit given)
and from `signoff` runs of the function groups. Timing at placement is at the
SS corner with scan flip-flops, clock gates, 5% OCV and 27 ps of setup
uncertainty, with ideal clocks, and rests on the SRAM's typical-only view
derated by 10%, so it is an estimate.

| target | specification | measured | run, commit |
|---|---|---|---|
| DSP clock | 1.125 GHz (0.888 ns) at SS | constrained at 0.888 ns | constraints/cpr_tributary_func.sdc |
| lanes per partition | 6 to 8, nearest 30,000 cells | 6 | runs/first_synthesis.rst, 5ce8150 |
| tributary rate | one symbol per lane and cycle (occupancy at least 0.99) | 6 symbols a cycle, occupancy 1.00 | signoff bench, partition and top, 68db9ce |
| partition cells | about 30,000 (limit 60,000) | 71,232 at synthesis | tributary-place-4, 1b57be5 |
| top cells | about 12,000 (limit 24,000) | 11,069 at synthesis, 17,312 placed | top-place-3, 10002ea |
| partition placed WNS | no worse than -0.044 ns | -0.039 ns (TNS -0.802 ns) | tributary-place-4, 1b57be5 |
| top placed WNS | reported | -0.585 ns (TNS -14.7 ns), partitions untimed | top-place-3, 10002ea |
| partition outline | about 1.6:1, long edge on the spine | 197.64 x 125.28 um, 1.58:1 | tributary-place-3 |
| starting utilization | 53% | 54.7% | tributary-place-4, 1b57be5 |
| SLVT share | at most 35% at each level | partition 18.8% | tributary-place-3 |
| channels between partitions | at most 10 um | 9.72 um | top-place-3 |
| partition routing layers | M1 to M6 | nothing above M6 at placement | CI floorplan check |
| partition half latency | constant, equal in all instances | 265 edges, checked every half | partition bench, 68db9ce |
| top half latency | equal in all eight tributaries | 269 edges, all eight aligned | top bench, 68db9ce |
| mutants | 26 of 30 and 14 of 20 caught | passed at both levels | signoff mutants, 4546e66 and d7b9952 |
| static IR drop | 3% per rail (1% partition, 2% top) | not measured | needs routing |
| hold, DRC, LVS, clock skew | sign-off clean | not measured | needs clock trees and routing |

## Documents

The documents are in `doc/`, in reStructuredText:

- Kythnos-CPR implementation plan: the specification (function,
  microarchitecture with the corner-turn schedules and margins, floorplan,
  clocking and budgets).
- Kythnos-CPR interface: every port and register of both levels, resets and
  crossings.
- Design review table: the review findings and the test or run that covers
  each.

The run table and the records of the runs that decided something are in
`runs/`, and the test plan is in `tests/`.

## Tools

The project needs the machine's ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, Python 3, GNU make, and `signoff`, the sign-off
command, which is a required tool: only its SIGNOFF PASS counts as signed
off.

## Test command

```
scripts/run_tests.sh
```

This is what `.ci/run` calls. It runs the model's self-test; `signoff run
--only lock,design,bench,mutants` on the partition and `--only
lock,design,bench` on the top; the partition bench at six and seven lanes;
the four-state Icarus run; the partition flow through global placement with
the floorplan and scan target check; and `signoff run --early` on each level.
It prints a PASS or FAIL line for each check and ends with `N passed, M
failed`.

## Build

- `make tributary`: partition synthesis, floorplan, power grid and placement
  with scan flip-flops, then the floorplan check.
- `make top`: top synthesis with the partition as a black box, floorplan of
  the eight instances from the partition's abstract, power grid and
  placement, and the layout picture.

Every stage writes a checkpoint under `build/` and is redone only when the
content of its inputs changes.

## Status

Closed:

- The specification (the implementation plan) with the corner-turn schedules and
  their margins, the widths, both latencies, the floorplan of both levels
  and the clocking, power and budget plans.
- The reference model and its self-test, the cases generated from it, and
  both testbenches (11 runs each). `signoff run --only lock,design,bench`
  passes at both levels, and `mutants` passes at both levels.
- Full-size RTL of both levels at six lanes, which the benches also run at
  seven and eight lanes.
- Both levels placed at 1.125 GHz on designed floorplans. The partition's
  placed WNS (-39 ps, tributary-place-4) is within 5% of the period. Its worst
  paths start at the seed select `first0` of lane stage 1.

Open:

- The top's placed WNS is -585 ps. The worst paths run from `scan_en` into
  the crossings' clock gates through the flow's free scan enable, and 40
  counter paths and 59 reset paths at the east end, which the RTL now
  registers locally (commit 841b3f2) but which have not been placed again.
  The partition is still untimed at the top, because no timing view of a
  placed partition has been written into the top's run.
- Clock trees, routing, GDS, the full sign-off in both modes, flat timing
  across both levels and the rebudget, coverage, and the drop analysis with
  bumps (DR5, R2-3): none of these has been run.
- Mutant survivors are listed in `tests/README.rst`; the bars were met.
- RTL freeze has not been declared.
