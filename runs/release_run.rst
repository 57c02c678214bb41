Release run from a clean checkout
=================================

Release 1.0 asks for one ``make signoff`` from a clean checkout at the
release commit, whose figures the README and the release note then give.
This record holds each attempt. The second, release-2 at 8787f9a, signed
off both levels from a clean checkout; its ``make signoff`` still ended
with an error, because it ran ``make targets`` before the flat timing that
one target reads. That commit is release 1.0 (the release note,
runs/release_1_0.rst). The third, release-3 at fec9b04 (the step order
fixed in 082fba9), passed as a whole: every step of ``make signoff``
passed, and its figures equal release-2's. The README's figures come from
release-3.

release-1: 794fe21, stopped at the top's ECO route
--------------------------------------------------

A fresh clone of 794fe21 with an empty build folder ran ``make signoff`` on
eight threads (the flow's fixed count). It started at 08:58:52 UTC and
stopped after 3 h 48 min, at 12:46:47, with make's error in the top's ECO
stage::

    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin in_data\[110\]$_DFF_P_/D does not have access point
    Error: eco.tcl, 176 DRT-1231
    make: *** [flow/top.mk:323: build/top/7_2_eco.odb] Error 1

``make signoff`` makes the hand-off views before its sign-off steps, so
neither level's sign-off, ``make targets``, ``make scan-flush`` nor
``make flat-timing`` ran in it. Verdict of the run: FAIL.

What the run showed:

* The partition reproduces exactly. Every stage report (placement, tree,
  global route, ECO, threshold-voltage swap, final) is identical to the
  stage-by-stage build's, and ``final.v`` and ``final.def`` are identical
  byte for byte to the database that ``sig-tributary-6`` signed off; the
  SPEF differs only in its date line. Its stages took 2 h 20 min, 1 h 40
  min of it in the two detailed routes.
* The top does not reproduce. Its floorplan from the same inputs (the same
  content stamp) differs from the stage-by-stage build's in the order of the
  two end fences' members, and placement, the tree and every later stage
  differ slightly from there on (the tree stage's group report by 0.1 ps,
  one placement endpoint by 0.5 ps). The floorplan collected the fences'
  cells with ``lsort -unique`` over database handles, whose names hold the
  objects' addresses, so their order changes from one session to the next.
  The clock-gate search of the tree stage and the swap stage's cell list
  were sorted the same way.
* The top reached the ECO stage in good shape: routed to 0 violations,
  setup +8.1 ps and hold +3.0 ps after the swap stage (87 cells), and the
  ECO's own estimate before its route was setup +21.1 ps and hold +5.0 ps,
  with the two port-group trims that top-eco-4 made as well (617 cells
  touched on 1,232 nets; top-eco-4: 624 on 1,247).
* The ECO route failed in its second optimization iteration (106
  violations after the first, 907 after the initial pass). The register
  ``in_data[110]`` sits at (16.794, 127.71) um in the west end, MX, and no
  cell within 2 um of it was added, moved or resized by the ECO (its
  surroundings are the same in the swap stage's database and in the ECO's
  database before routing, written by a copy of the stage that stops
  there). The cause inside the router is not known.

Partition sign-off with the release bars
----------------------------------------

While the top was being built, the command's whole run with the release
bars was made on the partition of release-1 (``sig-tributary-rel-1``)::

    signoff run signoff/cpr_tributary.toml --release -j 6 --out <own folder>
    ...
    SIGNOFF PASS cpr_tributary: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

It took 1,317 s, with setup +6.2 ps, hold +6.9 ps and 72.0 mW, the same
figures as sig-tributary-6. ``lock`` was not applicable in it, because that
clone did not stand beside the specification's lock; ``signoff lock`` in the
same clone once it did gave ``LOCK PASS`` (0 of 2 locked files missing or
changed).

Fixes and what they were judged on
----------------------------------

* The three handle sorts now sort by name (flow/top/floorplan.tcl
  ``by_name``, flow/top/clock_trunk.tcl ``gated_clock_nets``,
  flow/top/vt_swap.tcl; d809d06). Two sessions of the changed flow in two
  clones over release-1's partition wrote identical floorplan, grid,
  placement and tree-stage databases, and identical reports (``det-1``).
  That top differs from both earlier ones from placement on, so it is a
  new top, and none of its stages after the tree has been judged by
  sign-off.
* The ECO route's failure was probed on the ECO's database after its
  global route, written by a copy of the stage that stops there
  (``eco-probe-1``):

  - The same detailed route in a session of its own, on seven threads
    instead of eight, failed the same way: 907 violations after the initial
    pass, 106 after the first iteration, DRT-1231 on ``in_data[110]/D`` at
    the start of the second.
  - The router's pin access, run alone on that database, finds a preferred
    access point for every signal pin of the design, and for ``D`` the same
    one (on M2) as on the swap stage's database before the ECO.
  - The pin's net (``net12471``, from the hold buffer ``hold12480``) is not
    one that the ECO touched: its wire from the main route stands, and the
    second iteration fails when it rips that wire up near a violation.
  - The same route with only that net's wire removed beforehand, so that
    the router routed it from its guide with the ECO's own nets, ended with
    0 violations and every net routed (95 after the second iteration, 11
    after the third and fourth, 0 after the fifth).
  - The changed flow of d809d06, on the top of det-1, stopped the same way
    in its ECO route, on another untouched net's pin
    (``capture_data[234]/SE``, second iteration, 123 violations after the
    first). So the stop is a class of the ECO route, not one placement's
    accident; the stage-by-stage build's top-eco-4 simply did not meet it.

* The ECO's detailed route now runs in a session of its own
  (flow/top/eco_route.tcl) on the database that flow/top/eco.tcl writes
  after its incremental global route. When the router stops with DRT-1231,
  the makefile starts the session again with that pin's net routed afresh
  from its guide, at most four attempts; another error, the same pin twice
  or a fifth stop fails the stage. The loop was run with a stand-in for
  OpenROAD in each of its four outcomes (tests/README.rst, Top ECO route
  restarts), and the whole stage on det-1's top (``det-eco-1``, 750a078):
  the first route session stopped with DRT-1231 on
  ``capture_data[234]/SE`` as det-top-1 had, and the second, with that
  pin's net (``net12214``, 136 guides) routed afresh, ended with 0
  violations after its sixth iteration in 21 minutes. That top has not
  been finished, timed after its ECO or signed off. This works round the router's stop; it does not explain it,
  and the cause inside the router stays open. With the flow now
  repeatable, a stage-by-stage build and a clean build make the same top,
  so the ECO route can be judged on det-1's top before the next release run
  is started.

det-1's top finished and judged (sig-top-det-1)
-----------------------------------------------

The clone of det-1 was moved to 8787f9a, whose flow files are those of
750a078, and ``make build/top/final.gds bumps`` made only the final stage
(its content stamps held every earlier stage, the ECO's among them). The
sign-off command's whole run on that top, ``signoff run
signoff/cpr_top.toml -j 6`` with its own output folder, took 77 min
(the deck's 576 windows 63 min of it) and ended SIGNOFF FAIL with 28
checks passed and two failed:

* ``levels``: "no run of its own has judged this GDS". The clone had no
  partition sign-off of its own; the run that stood in its place
  (sig-tributary-6) judged the stage-by-stage build's partition, whose
  netlist and DEF are the same byte for byte but whose GDS is another file.
* ``record``: power 25.1 mW against 601.5 mW on record. With no partition
  run on the same GDS, the eight partitions' power is not counted; the drop
  (1.34% and 1.54%) leaves out their current for the same reason.

Both follow from how the run was set up, not from the top; a ``make
signoff`` signs off the partition first in the same build folder. Every
check of the top's own layout and timing passed, with figures close to
sig-top-5's:

======================  =====================  =====================
figure                  sig-top-5              sig-top-det-1
======================  =====================  =====================
setup, SS               +17.5 ps               +20.7 ps
hold, FF                +3.7 ps                +4.5 ps
port skew SS / TT / FF  38.8 / 33.1 / 30.3 ps  38.4 / 32.7 / 30.2 ps
clock slew, TT          37.9 ps                37.5 ps
drc, lvs, routing       pass                   pass
======================  =====================  =====================

So the top that the committed flow makes passes every check that does not
rest on the partition's own run, and the next release run was started at
8787f9a (release-2) before this one ended.

release-2: 8787f9a, both levels signed off, make targets out of order
---------------------------------------------------------------------

A fresh clone of 8787f9a beside the specification's lock, with an empty
build folder, ran ``make signoff`` on the flow's eight threads, the sign-off
command on its default of all 15 cores. It started at 15:29:59 UTC and ended
at 19:59:22, after 4 h 29 min, with make's exit status 2::

    make signoff: failed: targets

=========================  ==============  ========  ============================================
step                       ended (UTC)     verdict   figures
=========================  ==============  ========  ============================================
partition, sources to GDS  17:29:18        done      2 h 0 min; final.v and final.def identical
                                                     to release-1's and sig-tributary-6's
top, floorplan to GDS      18:50:53        done      1 h 21 min; the ECO route's first session
                                                     stopped with DRT-1231 on
                                                     ``capture_data[234]/SE``, the second routed
                                                     afresh that pin's net and ended with 0
                                                     violations; final.v and final.def identical
                                                     to det-1's (sig-top-det-1)
make handoff               18:52           PASS      19 views, 4 marked as estimates
signoff-tributary          19:00:37        PASS      29 checks, lock compared; setup +6.2 ps,
                                                     hold +6.9 ps, drop 0.25% and 0.26%,
                                                     72.0 mW
signoff-top                19:33:24        PASS      30 checks, levels and lock among them;
                                                     setup +20.7 ps, hold +4.5 ps, port skew
                                                     38.4 ps at SS, drop 2.10% and 2.09%,
                                                     601.5 mW
make targets               19:36           FAIL      7 of 8; port_registers NOT RUN: no flat
                                                     timing record yet
make scan-flush            19:54           PASS      8 of 8 partition chains, 9 of 9 top chains
make flat-timing           19:59           PASS      all eight contexts; least SS setup +0.9 ps
                                                     (u_tributary_n3's reset input), least FF
                                                     hold +6.9 ps inside, +11.6 ps on an output
=========================  ==============  ========  ============================================

The failure is the order of the steps, not the design. ``make signoff``
ran ``make targets`` before ``make flat-timing``, and the target
``port_registers`` reads the flat timing record that the later step
writes; in a clean build it is not there yet, so the target reported NOT
RUN and failed, as a check that cannot run must. The stage-by-stage builds
never met this, because their flat timing had always been run before.
Fixed in 082fba9: flat timing now runs before ``make targets``. Run on the
same build after the flat timing had written its record (``targets-rel-2``,
same clone, nothing rebuilt), ``make targets`` met 8 of 8::

    port_registers | skew at most 44.4 ps per instance, insertion within 44.4 ps
      across instances | skew at most 21.0 ps (u_tributary_s2 at SS); insertion
      SS 214.1 to 214.2, FF 148.2 to 148.2 ps | PASS
    check_targets: PASS 8 of 8 targets met

That rerun is not part of the ``make signoff`` run, whose verdict stays
FAIL. A clean ``make signoff`` of 082fba9 or later has not been run.

What the run showed:

* Both levels now reproduce from a clean checkout: the partition as in
  release-1, and the top byte for byte in its netlist and DEF as det-1's
  top of two sessions earlier, so the sign-off of sig-top-det-1 (every
  check of the top's own layout and timing) applied to it in advance.
* The ECO route's restart served as designed: one DRT-1231 stop, on the
  same pin as in det-eco-1, and a clean route in the second session.
* The thinnest margins of the released pair: flat SS setup +0.9 ps on
  ``u_tributary_n3``'s reset input (the station's ``tributary_rst_n``
  register across the spine, through eight repeaters and three hold
  buffers inside the partition), hold +4.5 ps at FF at the top
  (sign-off), and port register skew 38.4 ps at SS against 44.4 ps.

Committed excerpts: runs/signoff_tributary.txt and runs/signoff_top.txt
held the sign-off command's output in this run until release-3's, with
the same checks and figures, replaced them; runs/top_merged.png,
runs/top_clock.png and runs/top_drop.png (drawn from this run's GDS,
database and ``ir`` folder).

release-3: fec9b04, make signoff passes as a whole
--------------------------------------------------

A fresh clone of fec9b04 beside the specification's lock, with an empty
build folder (``build`` a link to a new folder under /var/cache), ran
``make signoff`` on the flow's eight threads, the sign-off command on its
default of all 15 cores, with nothing else running beside it. fec9b04
differs from 8787f9a in the order of the steps of ``make signoff``
(082fba9), in scripts/cell_breakdown.py, which the run does not call, and
in records. It started at 21:11:11 UTC on 2026-12-25 and ended at 01:24:19
on 2026-12-26, after 4 h 13 min, with exit status 0::

    check_targets: PASS 8 of 8 targets met
    make signoff: every step passed

=========================  ==============  ========  ============================================
step                       ended (UTC)     verdict   figures
=========================  ==============  ========  ============================================
partition, sources to GDS  22:54:02        done      1 h 43 min; final.v and final.def identical
                                                     to release-2's
top, floorplan to GDS      00:12:42        done      1 h 19 min; the ECO route's first session
                                                     stopped with DRT-1231 on
                                                     ``capture_data[234]/SE``, as in release-2,
                                                     and the second, with that pin's net routed
                                                     afresh, ended with 0 violations; final.v
                                                     and final.def identical to release-2's
make handoff               00:13:39        PASS      19 views, 4 marked as estimates
signoff-tributary          00:23:14        PASS      29 checks, lock compared; setup +6.2 ps,
                                                     hold +6.9 ps, drop 0.25% and 0.26%,
                                                     72.0 mW
signoff-top                00:56:34        PASS      30 checks, levels and lock among them;
                                                     setup +20.7 ps, hold +4.5 ps, port skew
                                                     38.4 ps at SS, drop 2.10% and 2.09%,
                                                     601.5 mW
make scan-flush            01:16:13        PASS      8 of 8 partition chains, 9 of 9 top chains
                                                     (1,163 s)
make flat-timing           01:23:57        PASS      all eight contexts; least SS setup +0.9 ps
                                                     (u_tributary_n3's reset input), least FF
                                                     hold +6.9 ps inside, +11.6 ps on an output
make targets               01:24:19        PASS      8 of 8; port_registers skew at most 21.0 ps
                                                     (u_tributary_s2 at SS), insertion SS 214.1
                                                     to 214.2 ps, FF 148.2 ps
=========================  ==============  ========  ============================================

What the run showed:

* ``make signoff`` passes as a whole from a clean checkout: both levels
  SIGNOFF PASS, and make handoff, scan-flush, flat-timing and targets in
  the one run. The step order of 082fba9 served: flat timing wrote its
  record before ``make targets`` read it.
* The third clean build of the partition and the second of the top gave
  the same netlists and DEFs, byte for byte, as release-2 (and as
  release-1 and det-1 before it). Both sign-off reports equal release-2's
  in every check and figure; only the RTL simulation times and the
  hashes of the GDS and database files, which hold their dates, differ.
  The flat timing table (build/flat/flat_timing.txt) is the same as
  flat-rel-2's.
* The ECO route's restart served again, on the same pin as in release-2
  and det-eco-1.
* Less time than release-2 (4 h 13 min against 4 h 29 min), mostly in the
  partition (1 h 43 min against 2 h 0 min), with nothing else running on
  the machine.
* The thinnest margins stay as in release-2: flat SS setup +0.9 ps on
  ``u_tributary_n3``'s reset input, hold +4.5 ps at FF at the top, port
  register skew 38.4 ps at SS against 44.4 ps.

Committed excerpts: runs/signoff_tributary.txt and runs/signoff_top.txt
(the sign-off command's output in this run). The pictures
(runs/top_merged.png, runs/top_clock.png, runs/top_drop.png) stay drawn
from release-2, whose layout this run repeated.

Schedule of release 1.1
-----------------------

``make signoff`` from release 1.1 on (flow/signoff_run.mk) adds ECO 1 and
its sign-off to the release run, and runs every step that does not depend
on another beside it, with make's own prerequisites. Each flow stage keeps
its thread count (eight), so the layouts cannot change with the schedule;
the sign-off runs and the project's scripts take fixed core counts, so that
at most 15 cores are busy:

==========================================  ============================================
phase                                       steps side by side (cores)
==========================================  ============================================
partition flow                              partition stages (8), top synthesis (1)
top flow                                    top stages (8), partition sign-off (4),
                                            partition scan flush (3)
ECO 1 flow                                  ECO stages (8), release 1.0's top to GDS
ECO top sign-off                            ECO sign-off (12), top scan flush (3),
                                            after the hand-off views (2)
end                                         flat timing (3), then targets (3)
==========================================  ============================================

The released top's own sign-off is left out of ``make signoff`` (release
1.0 signed it off, and release 1.1's top is the ECO top); ``make
signoff-top`` runs it on its own.

The whole schedule has not yet run from a clean checkout. Its steps were
timed on this machine in base-1 and the ECO runs (runs/eco1.rst), which
used the same thread counts:

====================================  ==============  ===============================
step                                  time            run
====================================  ==============  ===============================
partition, sources to final database  2 h 12 min      base-1 (global route 26 min,
                                                      detailed route 41 min, ECO 41)
top, floorplan to final database      1 h 45 min      base-1 (detailed route 41 min,
                                                      ECO route 44 min with one
                                                      DRT-1231 restart; 22 min less
                                                      with the known pin, below)
partition sign-off, beside the top    31 min (4)      sig-tributary-base-1
partition scan flush                  14 s            scan-tributary-base-1
ECO netlist and placement             1.5 min         eco1-6
ECO detailed route                    28 to 34 min    eco1-3, eco1-5 (quiet),
                                                      eco1-6 (beside a sign-off)
ECO extraction and repair             1.5 min         eco1-6
ECO second route (the repair resized  28 to 30 min    eco1-5, eco1-6
eight ECO cells in every run)
ECO fill, final database, GDS         1.5 min         eco1-6
hand-off views                        1.5 min (2)     steps of eco1-6
ECO top sign-off                      53 min (12)     sig-top-eco1-2 (drc 3,196 s)
top scan flush, beside the sign-off   35 min (3)      steps of eco1-6
flat timing, two corners in turn      12 min (3)      flat-eco1-1
flat timing, the corners side by      6.3 min (6)     flat-par-1 (below)
side
targets                               about 2 min     targets-rel-3
====================================  ==============  ===============================

Both sign-offs of base-1 gave release 1.0's figures exactly, so base-1 is
release 1.0 built on this machine. The top's sign-off spends most of its
time in ``drc``: 86 minutes on six cores beside the ECO's route for the
released top, 53 minutes on twelve for the ECO top. The ECO top's sign-off
therefore takes 12 cores in ``make signoff``, beside the top's scan flush
(3).

On the critical path (partition, top, ECO, ECO sign-off, flat timing and
targets) these add up to about 5 h 45 min on this machine: 2 h 12 min,
1 h 23 min, 1 h 5 min, 53 min, 12 min and 2 min. That is not the five
hours that are wanted. The partition and the top alone take 3 h 35 min, and
their routes' settings and thread counts fix the layouts; the ECO's two
detailed routes take an hour, because the router walks the whole die
however few nets it is given; the rest is sign-off. The schedule has not
run whole from a clean checkout yet.

Flat timing's corners side by side (flat-par-1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/flat_timing.py`` now starts the SS and the FF session at once,
each on its three threads, and reads their results in corner order.
flat-par-1 ran it on base-1's partition run and sig-top-eco1-3 (the inputs
of flat-eco1-2), on 2026-12-26 from 22:51 to 22:57 UTC beside the release run's
partition route, at a lower priority: 376 s in all, the sessions 6.3 and
5.8 minutes, against 12 minutes one after the other. Its table
(``flat_timing.txt``) is flat-eco1-2's line for line. Its figures in
``flat_timing.json`` equal flat-eco1-2's but for four FF hold slacks of
partition inputs, which differ by at most 0.0001 ps (123.312943 against
123.312836 ps on ``u_tributary_s1``'s ``in_data[22]``): the multi-threaded
timer does not sum in a fixed order, and the table rounds to 0.1 ps.

The top's known restart (seed-check-1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every build of release 1.0 on record (release-2, release-3, base-1) stopped
the first session of the top's ECO route with DRT-1231 on
``capture_data[234]/SE`` after 22 minutes, and routed in the second session
with that pin's net routed afresh. The session reads only the stage's
database and the fresh-pin file, so the second session's route follows from
the first session's inputs and that one line. Since release 1.1, the
stage starts with the file holding the pins in
``flow/top/eco_route_known_pins.txt`` (that one pin); a pin not in it still
restarts the session as before.

seed-check-1 ran that first session on base-1's ``build/top/7_2_eco_grt.odb``
with the file seeded, at eight threads beside the ECO's second route
(14:53 to 15:22 UTC): no DRT-1231, 0 violations, and a
``7_2_eco.odb`` equal byte for byte to base-1's, which came from base-1's
second session. The top's flow is therefore 22 minutes shorter with the
same layout.

release-4: cab8ce7, release 1.1
-------------------------------

A fresh clone of cab8ce7 beside the specification's lock, with an empty
build folder (``build`` a link to a new folder under /var/cache), ran
``make signoff`` from 21:00:43 UTC on 2026-12-26 to 03:42:21 on
2026-12-27, 6 h 42 min, with exit status 0::

    SIGNOFF PASS cpr_tributary: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cpr_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    check_targets: PASS 8 of 8 targets met
    make signoff: every step passed

Beside it ran, at a lower priority and only while the partition was being
built: CI of b748015 (ci-13, 21:02 to 21:27), the two probes of the ECO's
placement margin (eco-margin-1 and eco-margin-2, eight threads each, 21:27
to 22:41, runs/eco1.rst) and flat-par-1 (six threads, 22:51 to 22:57).
From 22:57 on nothing else ran. The run's names for its steps are
sig-tributary-rel-4, sig-top-eco1-rel-4, scan-rel-4, flat-rel-4 and
targets-rel-4.

==============================  ===========  ========  ==========================================
step                            ended (UTC)  verdict   figures
==============================  ===========  ========  ==========================================
partition, sources to GDS       23:57:45     done      2 h 57 min (global route 32 min, detailed
                                                       route 52 min, ECO stage 58 min); final.v
                                                       and final.def identical to base-1's
partition scan flush            23:57:55     PASS      8 of 8 chains (24 s)
partition sign-off (4 cores)    00:32:14     PASS      29 checks, lock and record among them;
                                                       every figure equal to
                                                       sig-tributary-base-1's but the RTL
                                                       simulation time
top, floorplan to GDS           01:34:23     done      1 h 37 min (detailed route 42 min; ECO
                                                       route in one session of 28 min,
                                                       started with ``capture_data[234]/SE``'s
                                                       net afresh, no DRT-1231); final.v and
                                                       final.def identical to base-1's
bumps on the released top       01:34:30     PASS
ECO 1, netlist to GDS           02:33:34     done      59 min (first route 30 min, repair as in
                                                       eco1-7: 8 cells resized and 31 SLVT
                                                       twins, second route 25 min, both one
                                                       session with 0 violations); final.v and
                                                       final.def identical to eco1-7's, and the
                                                       SPEF but for its date line
make handoff                    02:34:04     PASS      19 views, 4 marked as estimates
top scan flush (3 cores)        03:12:46     PASS      9 of 9 chains, chain 8 126 flip-flops
                                                       (2,376 s)
ECO top sign-off (12 cores)     03:30:23     PASS      31 checks, frozen, goals, levels and
                                                       record among them (drc 3,371 s); every
                                                       figure equal to sig-top-eco1-3's but the
                                                       RTL simulation time
make flat-timing                03:41:43     PASS      all eight contexts, the table equal to
                                                       flat-eco1-2's line for line (the two
                                                       corners one after the other, as at
                                                       cab8ce7)
make targets                    03:42:21     PASS      8 of 8 (runs/targets.txt)
==============================  ===========  ========  ==========================================

What the run showed:

* Release 1.1 builds and signs off from a clean checkout in one ``make
  signoff``: the partition and the ECO top SIGNOFF PASS, and the project's
  hand-off, scan, flat timing and target checks pass in the same run.
* Both levels of release 1.0 came out byte for byte in their netlists and
  DEFs (the SHA-256 in runs/eco1.rst), so release 1.0 still builds from the
  same sources, and the ECO top is eco1-7's byte for byte. The top's ECO
  route, started with the known pin's net afresh, gave release 1.0's top
  in one session, as seed-check-1 had shown.
* The run took 6 h 42 min, not the five hours wanted nor the 5 h 45 min
  that base-1's step times added up to. The partition took 2 h 57 min
  against base-1's 2 h 12 min and release-3's 1 h 43 min, with the same
  work: its ECO route's second and third iterations, when nothing else
  ran, took 34% and 44% more CPU time than in base-1, and its placement
  and detailed route shared the machine with the probes for 70 minutes.
  The top took 1 h 37 min (6% more CPU time in its detailed route than in
  base-1), the ECO 59 min, its sign-off 56 min, flat timing and targets
  12 min.
* The critical path is the partition, the top, the ECO, the ECO's sign-off
  and flat timing, one after the other; the steps beside them (partition
  sign-off and scan flush, the top's scan flush, the hand-off views) ended
  before the step they ran beside. What is left to cut without changing a
  layout of release 1.0: flat timing's corners side by side (about 6
  minutes, since f55b1f8) and the ECO's second route (about 30 minutes,
  eco-margin-2, which needs a new ECO top and its own sign-off first).

Committed excerpts from this run: runs/signoff_tributary.txt,
runs/signoff_top_eco1.txt and runs/targets.txt. runs/signoff_tributary.txt
held release-3's partition sign-off until this run; its checks and figures
are the same.
