Kythnos-CPR release 1.1
=======================

Release 1.1 is commit cab8ce7, tagged ``v1.1``. It is release 1.0 with
ECO 1, a per-tributary FEC output disable, made on release 1.0's routed
top. Every figure below comes from one ``make signoff`` of that commit from
a clean checkout with an empty build folder (run ``release-4``, recorded in
runs/release_run.rst), unless it names another run. The commits after
cab8ce7 add this note and the run's records, and change the CI script and
the flat timing script's schedule; none of them changes the design, the
flow stages or a sign-off configuration.

What changed against release 1.0
--------------------------------

* Function: ``CONTROL[31:24]`` is ``fec_disable``, read and write, reset
  value 0. Bit ``t`` holds tributary ``t``'s output station at zero, so
  ``fec_valid[t]`` stays low, ``fec_data[t]`` zero and its counter still.
  The field travels in the existing configuration transfer, holds through a
  DSP reset alone and is cleared by a fabric reset (Kythnos-CPR interface,
  sections Register map, Configuration transfer and Resets). Software
  written for release 1.0 writes those bits as 0 and sees release 1.0's
  behavior.
* The partition is not touched: its RTL, flow, database, views, sign-off
  configuration and the constraint set are release 1.0's, and its netlist
  and DEF in this run are release 1.0's byte for byte.
* The top: ``make`` still builds release 1.0's top from release 1.0's RTL
  and scripts (byte for byte in this run), and ``make eco1`` makes ECO 1 on
  its final database from the patches in ``eco/`` (implementation plan,
  section ECO 1; runs/eco1.rst). The ECO top is release 1.1's top.
* Sign-off: ``signoff/cpr_top_eco1.toml`` signs off the ECO top with the
  same locked limits and bump sources, a ``[frozen]`` table against release
  1.0's final database (ports, pins, pin order, outline, placement and
  clock tree, with the 8 removed cells and the 32 new clock sinks named as
  exceptions) and goals on the cells added and removed and the nets routed
  again (plan, section ECO 1, Sign-off).
* Tests: the reference model and the top's bench gain the field (the bench
  as a patch in ``eco/``); the design review's rows E1 to E5; CI runs the
  patched top's function, mutants and coverage.
* ``make signoff`` runs its independent steps side by side
  (flow/signoff_run.mk), signs off the partition and the ECO top, and
  leaves release 1.0's own top sign-off to ``make signoff-top``. The
  released top's ECO route starts with the pin that stopped the first
  session of every release 1.0 build (flow/top/eco_route_known_pins.txt),
  which gives the same layout a session sooner.

The release run
---------------

``make signoff`` ran on the flow's eight threads, the sign-off command on
4 cores for the partition and 12 for the ECO top, from 21:00:43 UTC on
2026-12-26 to 03:42:21 on 2026-12-27 (6 h 42 min), and ended with exit
status 0::

    SIGNOFF PASS cpr_tributary: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cpr_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    check_targets: PASS 8 of 8 targets met
    make signoff: every step passed

==============================  =========  ====================================================
step                            verdict    figures
==============================  =========  ====================================================
partition to GDS                done       2 h 57 min; netlist and DEF release 1.0's
top (release 1.0) to GDS        done       1 h 37 min; netlist and DEF release 1.0's; the ECO
                                           route in one session (its known pin routed afresh)
ECO 1 to GDS                    done       59 min; 755 cells added, 8 removed, 31 resized
                                           to their SLVT twins in place, 0 moved; two detailed
                                           routes, each one session with 0 violations
``make handoff``                PASS       19 views, 4 marked as estimates
``cpr_tributary`` sign-off      PASS       29 checks
ECO top sign-off                PASS       31 checks, ``frozen``, ``goals``, ``levels`` and
                                           ``record`` among them
``make scan-flush``             PASS       8 of 8 partition chains, 9 of 9 top chains
``make flat-timing``            PASS       all eight contexts
``make targets``                PASS       8 of 8
==============================  =========  ====================================================

The netlists and DEFs that the run made, against those of base-1 (release
1.0's sources built on this machine, whose sign-offs gave release 1.0's
figures) and of eco1-7 (the ECO top first signed off, sig-top-eco1-3):

===================  ================================================================  =========
file                 SHA-256                                                           equal to
===================  ================================================================  =========
tributary/final.v    e5e6855bb247d2007e942c16bafab0d04b3649b48ef4a34cc53b239802036580  base-1
tributary/final.def  36aad9c25984797ad34562f44e0b23b29a4c86d463e3ff75bfb8cf81fc3200a1  base-1
top/final.v          9d5ed226bcefc8c1558df4c5a2d1cb00fe1a28505a0d598c7099bbcfc3d37724  base-1
top/final.def        84cae49edfc5adcbc77c302922b0fcb84efbf3d5e563a12022e593d275097c0c  base-1
eco1/final.v         dd6cde053b0e354a0403769497c1a8adcd2307f6cd9c4f42b7fe554b2a105c7e  eco1-7
eco1/final.def       faa9644ffae134b1eccc08401988073af74a712b64a8573f1a26c67560f5b80d  eco1-7
===================  ================================================================  =========

Sign-off state of each configuration
------------------------------------

Only the sign-off command's SIGNOFF PASS counts as signed off.
``signoff/pending`` is empty.

==============================  ======================  ======================
figure                          ``cpr_tributary``       ECO top
                                                        (``cpr_top_eco1``)
==============================  ======================  ======================
verdict                         SIGNOFF PASS, 29        SIGNOFF PASS, 31
setup at SS, 0.888 ns           +6.2 ps                 +19.8 ps
hold, least over the corners    +6.9 ps                 +3.8 ps (FF)
port register skew (44.4 ps)    20.8 ps                 38.7 / 33.0 / 30.5 ps
                                                        at SS / TT / FF
clock slew at TT (60 ps)        46.9 ps                 37.6 ps
static drop, VDD and VSS        0.25% and 0.26%         2.10% and 2.09%
                                (limit 0.6%)            (limit 2.4%)
power, workload at TT           72.0 mW                 601.6 mW, the eight
                                                        partitions included
frozen table and goals          none                    7 of 7; 755 added (bound
                                                        795), 8 removed (8), 31
                                                        resized, 0 moved, 1,584
                                                        nets rerouted (1,918)
coverage, lines and branches    100% and 100%           99.6% and 99.5%
mutants                         30 of 30, 19 of 20      29 of 30, 18 of 20
drc, lvs, routing               pass                    pass (deck on 576 of
                                                        2,880 windows)
==============================  ======================  ======================

Release 1.0's top (``signoff/cpr_top.toml``) is not signed off again in
this run: ``make signoff`` leaves it to ``make signoff-top``, since release
1.1's top is the ECO top. Its netlist and DEF in this run are release 1.0's
byte for byte, so release 1.0's sign-off of it (release-3: SIGNOFF PASS,
30 checks) describes it; sig-top-base-1 signed it off again on base-1 with
the same figures.

The project's own checks in the run: ``make flat-timing`` passes in all
eight contexts, SS setup +6.2 ps inside the partitions and +39.9 ps at least on the interface (``u_tributary_s2``'s inputs), the reset inputs +138.3 ps at least, FF hold +6.9 ps inside and +13.2 ps on the interface; ``make scan-flush`` shifts
every chain of both levels (chain 8 of the top, on ``fab_clk``, now holds
126 flip-flops); ``make targets`` meets 8 of 8 (port register skew at most 21.0 ps per instance, combined drop 2.35% per rail, SLVT share 21.2% and 7.6%, channels 9.99 um, equal latency of 269 edges; runs/targets.txt). The ECO's
slack against release 1.0's top at each corner is in runs/eco1_slack.txt.

CI (``.ci/run``) on a clean clone with an empty HOME: 13 passed, 0 failed
in 2,472 s on 9558288 (ci-12), whose checks are those of the tagged commit;
since b748015 the partition flow's checks run beside the function checks,
13 passed in 1,469 s (ci-13).

Pending items and known weaknesses
----------------------------------

No item is waived or open in the sign-off command. Known weaknesses, each
listed in the README:

* ``make signoff`` took 6 h 42 min, more than the five hours wanted; it must
  start at the very beginning of a session. The ECO's second route (about
  30 minutes) falls away with a placement margin of 40 ps (eco-margin-2,
  runs/eco1.rst), which gives another ECO top and needs its own sign-off.
* Thin margins on the ECO top: hold +3.8 ps at FF (release 1.0: +4.5 ps),
  port register skew 5.7 ps under its limit at SS; flat SS setup is no
  longer the thinnest (the partitions' reset inputs at +138.3 ps, against
  +0.9 ps in release 1.0).
* The goal ``nets_rerouted`` carries a term for the released nets that the
  router rips up and routes again, measured from two routes (17% and 21% of
  the nets sent to it) and bounded at 25%, not derived from the patch.
* From release 1.0, still open: the cause of the router's DRT-1231 stop in
  the released top's ECO route is not known (the known pin is now routed
  afresh from the start, and the restart stays); the SS and FF views of
  both levels rest on the SRAM's typical view, and no SRAM layout is merged
  into either GDS.
