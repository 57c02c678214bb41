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

FIGURES_TABLE

## Documents

- `doc/plan.rst`: the specification (function, microarchitecture with the
  corner-turn schedules and margins, floorplan, clocking and budgets).
- `doc/interface.rst`: every port and register of both levels, resets and
  crossings.
- `doc/design_review.rst`: the review findings and the test or run that
  covers each.
- `runs/`: the run table (`runs/table.csv`) and a record of each run that
  decided something.
- `tests/README.rst`: the test plan.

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

OPEN_ITEMS
