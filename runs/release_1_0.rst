Kythnos-CPR release 1.0
=======================

Release 1.0 is commit 8787f9a, tagged ``v1.0``. Every figure below comes
from one ``make signoff`` of that commit from a clean checkout with an empty
build folder (run ``release-2``, the run record of the release run), unless
it names another run.

What the release run built
--------------------------

``make signoff`` on eight flow threads built the partition ``cpr_tributary``
and the top ``cpr_top`` from the RTL to GDS, wrote and checked the hand-off
views, ran the sign-off command on each level, then ``make targets``,
``make scan-flush`` and ``make flat-timing``. It started at 15:29:59 UTC and
ended at 19:59:22 (4 h 29 min), with this verdict:

==========================  ==========================================
step                        verdict
==========================  ==========================================
partition to GDS            done in 2 h 0 min
top to GDS                  done in 1 h 21 min (the ECO route started
                            again once, on a DRT-1231 stop)
``make handoff``            PASS, 19 views
``cpr_tributary`` sign-off  SIGNOFF PASS, 29 checks
``cpr_top`` sign-off        SIGNOFF PASS, 30 checks
``make targets``            FAIL, 7 of 8: ``port_registers`` not run
``make scan-flush``         PASS, 8 of 8 and 9 of 9 chains
``make flat-timing``        PASS, all eight contexts
``make signoff``            FAIL (exit 2), on ``make targets``
==========================  ==========================================

Erratum: ``make signoff`` of this commit runs ``make targets`` before
``make flat-timing``, and the ``port_registers`` target reads the flat
timing record. In a clean build the record is not there yet, so the target
reports NOT RUN and ``make signoff`` fails. The design is not at fault: on
the same build, after its flat timing, ``make targets`` meets 8 of 8
(``targets-rel-2``, port register skew at most 21.0 ps per instance). The
order is fixed after the release, in 082fba9. To repeat this release's run
in full, run ``make targets`` again after ``make signoff``.

Erratum closed: one ``make signoff`` from a clean checkout of fec9b04 (run
``release-3``, 4 h 13 min), which differs from this release only in that
order, in scripts/cell_breakdown.py (which ``make signoff`` does not call)
and in records, passed as a whole with exit status 0: both
levels SIGNOFF PASS, and ``make handoff``, ``make scan-flush``, ``make
flat-timing`` and ``make targets`` (8 of 8) passed. Both levels' netlists
and DEFs are the same byte for byte as this release's, and so is every
check and figure of both sign-off reports (runs/release_run.rst).

Hand-off views
--------------

``make handoff`` wrote 19 views of the two levels into ``build/handoff``, and
``scripts/check_handoff.py`` passed on them (4 marked as estimates):

=============================  ===========  ===========  ======  ================================================
view                           kind         bytes        corner  note
=============================  ===========  ===========  ======  ================================================
cpr_tributary.gds              GDS          103,306,988          fakeram7_256x32 referenced, cell absent
cpr_tributary.lef              LEF          42,556
cpr_tributary.v                netlist      13,199,495
cpr_tributary.spef             SPEF         115,819,482
cpr_tributary_fast.lib         Liberty      167,880      FF      estimate: fakeram7_256x32 timed with its TT view
cpr_tributary_slow.lib         Liberty      168,262      SS      estimate: fakeram7_256x32 timed with its TT view
cpr_tributary_typical.lib      Liberty      168,011      TT
cpr_tributary_func.sdc         SDC          1,902
cpr_tributary_budgets.tcl      SDC budgets  352
cpr_tributary_shift.sdc        SDC          1,941
cpr_top.gds                    GDS          167,499,580          cpr_tributary merged
cpr_top.lef                    LEF          266,599
cpr_top.v                      netlist      13,915,584
cpr_top.spef                   SPEF         41,755,996
cpr_top_fast.lib               Liberty      1,235,124    FF      estimate: fakeram7_256x32 timed with its TT view
cpr_top_slow.lib               Liberty      1,236,918    SS      estimate: fakeram7_256x32 timed with its TT view
cpr_top_typical.lib            Liberty      1,236,011    TT
cpr_top_func.sdc               SDC          3,962
cpr_top_shift.sdc              SDC          4,178
=============================  ===========  ===========  ======  ================================================

The kit's SRAM has a typical-only timing view and no layout: both GDS files
reference its cell without defining it, and the SS and FF views time it with
its typical view derated by 10%. How the views are used is in the
Kythnos-CPR integration notes.

Sign-off state
--------------

Both levels are signed off by the sign-off command in the release run: only
its SIGNOFF PASS counts as signed off.

==============================  ======================  ======================
figure                          ``cpr_tributary``       ``cpr_top``
==============================  ======================  ======================
verdict                         SIGNOFF PASS, 29        SIGNOFF PASS, 30
setup at SS, 0.888 ns           +6.2 ps                 +20.7 ps
hold, least over the corners    +6.9 ps                 +4.5 ps (FF)
port register skew (44.4 ps)    20.8 ps                 38.4 / 32.7 / 30.2 ps
                                                        at SS / TT / FF
clock slew at TT (60 ps)        46.9 ps                 37.5 ps
static drop, VDD and VSS        0.25% and 0.26%         2.10% and 2.09%
                                (limit 0.6%)            (limit 2.4%)
power, workload at TT           72.0 mW                 601.5 mW, the eight
                                                        partitions included
outline                         201.258 x 127.44 um     280,406 um2
                                (25,648 um2)
drc, lvs, routing               pass                    pass (deck on 576 of
                                                        2,880 windows)
==============================  ======================  ======================

The project's own checks on the released pair: ``make flat-timing`` passes
in all eight contexts, with SS setup +0.9 ps at least (``u_tributary_n3``'s
reset input) and FF hold +6.9 ps; ``make scan-flush`` shifts every chain of
both levels; ``make targets`` meets 8 of 8 when run after the flat timing
(combined drop 2.35% per rail against 3.0%, SLVT 21.2% and 7.5%, channels
9.99 um, equal latency of 269 edges in all eight tributaries). CI
(``.ci/run``) on a clean clone of the release commit with an empty HOME
passed 12 of 12 checks in 1,249 s (``ci-8``).

Pending items and known weaknesses
----------------------------------

``signoff/pending`` is empty: no item of either level is waived or left
open in the sign-off command. Known weaknesses, each listed in the README:

* ``make signoff`` at this commit fails on the step order described above
  (fixed in 082fba9; release-3 of fec9b04 passed as a whole).
* Thin margins: flat SS setup +0.9 ps on ``u_tributary_n3``'s reset input,
  top hold +4.5 ps at FF, top port register skew 5.9 ps under its limit at
  SS.
* The top's ECO route starts again when the router stops with DRT-1231 on
  a net that the ECO did not touch (once in this run). The cause inside the
  router is not known; the restart works round it, at most four times.
* Only the top's ECO stage judges input hold against the register that
  sign-off takes as the budgets' reference at FF; the tree stage and global
  route use a register 22 to 26 ps later.
* The SS and FF views of both levels rest on the SRAM's typical view, and
  no SRAM layout is merged into either GDS.

The implementation plan's size table (cells by unit) was written again from
this run's partition and sign-off reports after the release run
(scripts/cell_breakdown.py, whose handling of the flow's two-step flatten
was mended for it): 75,178 cells with the hierarchy kept, 632,493 placed in
the chip against the estimated 252,000.
