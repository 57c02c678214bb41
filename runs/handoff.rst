Hand-off views
==============

``make handoff`` used to copy the partition's GDS, LEF, netlist, SPEF and SDCs
and the top's GDS, netlist, SPEF and SDCs into one folder per level. The top
had no LEF or Liberty view, nothing checked the result, and the partition's
Liberty views were named through a variable that is empty until the
partition's database exists, so on a clean build they were left out without
an error.

The target now names every view explicitly and writes them into one folder,
``build/handoff``. The top's abstract comes from ``flow/top/abstract.tcl``
and its Liberty views from ``flow/top/timing_model.tcl``, one corner a session
over the partition's view of the same corner. Both scripts take the design's
name from the database now, and the partition's typical view written with the
changed script is identical to the one that sign-off read. At the end,
``scripts/check_handoff.py`` lists every view with its size, reads each
Liberty view's corner from its nominal voltage and temperature, marks the SS
and FF views of every level that holds the SRAM as estimates, and checks that
the top's GDS defines the partition's cell with its layout.

Run handoff-1
-------------

The views were written from the final databases of sig-tributary-2 and
sig-top-1 (the same files by hash), before the partition's new outline::

    make handoff HANDOFF_TRIBUTARY=<main build>/tributary HANDOFF_TOP=<main build>/top

It took 75 s, most of it in the top's three timing sessions::

    check_handoff: views in build/handoff
      view                          kind               bytes  corner  note
      cpr_tributary.gds             GDS          104,174,646          fakeram7_256x32 referenced, cell absent
      cpr_tributary.lef             LEF               42,511
      cpr_tributary.v               netlist       13,102,365
      cpr_tributary.spef            SPEF         118,644,552
      cpr_tributary_fast.lib        Liberty          167,784  FF      estimate: fakeram7_256x32 timed with its TT-only view
      cpr_tributary_slow.lib        Liberty          168,117  SS      estimate: fakeram7_256x32 timed with its TT-only view
      cpr_tributary_typical.lib     Liberty          167,887  TT
      cpr_tributary_func.sdc        SDC                1,902
      cpr_tributary_budgets.tcl     SDC budgets          352
      cpr_tributary_shift.sdc       SDC                1,941
      cpr_top.gds                   GDS          161,866,424          cpr_tributary merged
      cpr_top.lef                   LEF              277,489
      cpr_top.v                     netlist       11,868,270
      cpr_top.spef                  SPEF          39,248,828
      cpr_top_fast.lib              Liberty        1,235,275  FF      estimate: fakeram7_256x32 timed with its TT-only view
      cpr_top_slow.lib              Liberty        1,238,369  SS      estimate: fakeram7_256x32 timed with its TT-only view
      cpr_top_typical.lib           Liberty        1,236,208  TT
      cpr_top_func.sdc              SDC                3,962
      cpr_top_shift.sdc             SDC                4,178
    check_handoff: PASS 19 views of 2 levels, 4 of them estimates

=========================  ============  ==========
views                      before        handoff-1
=========================  ============  ==========
partition                  10            10
top                        5             9
Liberty corners per level  3 and none    3 and 3
listed and checked         no            yes
=========================  ============  ==========

The check was seen to fail on a folder of links to the same views with
``cpr_top.spef`` removed::

    check_handoff: FAIL cpr_top.spef is missing
    check_handoff: FAIL 1 missing, empty or faulty views in build/handoff_bad
    exit 1

and, with ``cpr_tributary.lef`` emptied and ``cpr_top_fast.lib`` removed as
well::

    check_handoff: FAIL cpr_tributary.lef is empty
    check_handoff: FAIL cpr_top.spef is missing
    check_handoff: FAIL cpr_top: no Liberty view at FF
    check_handoff: FAIL 3 missing, empty or faulty views in build/handoff_bad
    exit 1

A top GDS written with KLayout whose ``cpr_tributary`` cell is empty failed
as well::

    cpr_top.gds                   GDS                  262          cpr_tributary referenced, cell empty
    check_handoff: FAIL cpr_top.gds: cpr_tributary is empty, not merged

Notes
-----

* The SRAM's cell is referenced in the partition's GDS and not defined,
  because the kit's ``fakeram7_256x32`` has no layout. The listing says so.
* The top's Liberty views are pin-based. At SS they carry 332 to 748 ps of
  clock insertion and ask for up to 702 ps of hold on ``eq_data``, the open
  equalizer hold of the top (design review R2-3).
* The check reads only sizes, Liberty headers, netlist cell names and the GDS
  structure names. No tool has read the top's new LEF and Liberty views
  after they were written.
* Nothing was built from the new outline.
