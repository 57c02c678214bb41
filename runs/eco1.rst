ECO 1 runs
==========

ECO 1 (implementation plan, section ECO 1) is made on the released top's
final database by ``make eco1``. The runs below used the build base-1: a
fresh clone of 070a6f0 (release 1.0's RTL and flow) built with
``make -j2 top-gds`` on this machine, eight threads a stage, from 08:27 to
12:27 UTC. Its partition signed off with release 1.0's figures
(sig-tributary-base-1). The SHA-256 of its final netlists and DEFs are kept
for the release run's comparison:

==========================  ==================================================================
file                        SHA-256
==========================  ==================================================================
tributary/final.v           e5e6855bb247d2007e942c16bafab0d04b3649b48ef4a34cc53b239802036580
tributary/final.def         36aad9c25984797ad34562f44e0b23b29a4c86d463e3ff75bfb8cf81fc3200a1
top/final.v                 9d5ed226bcefc8c1558df4c5a2d1cb00fe1a28505a0d598c7099bbcfc3d37724
top/final.def               84cae49edfc5adcbc77c302922b0fcb84efbf3d5e563a12022e593d275097c0c
==========================  ==================================================================

Cone comparison and netlist change
----------------------------------

``make eco1-cones`` (eco1-cones-1) compared 5,557 released and 5,589
patched endpoints. 4,569 cones have the same structure, and 460 were mapped
differently by ABC but proved equal in function (684 cones by exhaustive
simulation, 304 by SAT), so they are not copied. 528 changed: the 512 data
and 8 valid inputs of the output stations and ``ahb_rdata[31:24]``. 32 are
new, 0 removed and 0 undecided.

The netlist stage added 603 cells (528 AND2, 18 INV, 8 each of NAND2,
OA211 and OAI22, one AND3 and 32 SDFH) and removed 8: the NOR2 cells that
drove ``ahb_rdata[31:24]`` behind the port buffers, whose net the new read
multiplexer now drives. 520 station registers take an AND2 at their D pin
on the net that was there, so every repeater and hold buffer in front of
them keeps its load. Every new and changed endpoint is timed (560, none
unconstrained), and only the 32 new SI pins float until stitching.

eco1-1: gates at the centroid of their pins, stopped
----------------------------------------------------

The first placement seeded each new gate at the mean of the pins it
connects. The station's valid register stands in the east fence (the plan,
section ECO 1, Gating point), so its gate landed a third of the way back to
the station copy of ``fec_disable``, and the repair of the new nets put 14
buffers around it. On placement estimates the valid inputs of tributaries
4, 0, 5 and 1 missed setup by 702, 531, 239 and 215 ps::

    tributary[4].u_east_align.station_valid$_DFF_P_/D  1468.19  2170.02  -701.83 (VIOLATED)

The run was stopped in its detailed route. Fix (7ad360d): a new
gate whose output drives only placed released cells is seeded beside them.

eco1-2: gates beside their loads
--------------------------------

528 gates were seeded beside their released loads, the 32 flip-flops among
the registers of their clock leaves, and the other gates between their
pins. Repair on placement estimates inserted 144 buffers on 19 nets and
resized 7 cells, all of them new. Setup on placement estimates was -8.2 ps,
on a released capture register (``capture_data[510]``) that the
estimates time 8 ps short of the extracted figure, and hold +7.6 ps. 747
cells were placed and 1,421 nets sent to the router. The 32 flip-flops
were stitched behind the nearest register of their clock leaf:
the CONTROL copies behind ``control_forget[0]`` on chain 8, the transfer
copies behind ``u_config_cdc.transfer_clear_q[0]``, the DSP copies behind
``u_config_cdc.acknowledge_q`` and each station copy behind a register of
its own station.

The detailed route of eco1-2 converged to 0 violations in 20 iterations
(about 33 minutes), but the stage failed its own check::

    [WARNING ODB-0232] Net eco1_tributary\[5\].u_station_out.fec_disable is not routed.
    Error: eco_route.tcl, 54 the ECO route left nets unrouted

241 touched nets had no guide from the incremental global route: the
eight ``ahb_wdata[31:24]`` nets, which release 1.0 leaves unread and which
had a single pin when the router started, and nets of the netlist stage
within one routing cell, such as the gates' outputs into the station D
pins. Fix (84cfe61): each touched net left without guides gets the
box of its pins, widened by a micron, on M1 to M7.

eco1-3: guides for every touched net
------------------------------------

The same placement as eco1-2, with the 241 nets guided by the placement
stage. The detailed route took 28 minutes (13:21 to 13:49 UTC), ended with
0 violations in its first session, with no DRT-1231 stop, and left no net
unrouted.

The repair stage extracted the routed top and timed it at both corners.
The only new misses were the valid inputs of the column 0 stations, whose
registers stand in the east fence: the station copy of ``fec_disable``
reaches their gates across the spine, a 715 um path that the east fence's
earlier clock shortens further. Sizing eight of the ECO's own cells (three
load buffers, four wire buffers and the AND2 of tributary 0) mended them;
the miss left is on a released counter path that the flow's timing puts
0.4 ps short and that sign-off passed in release 1.0. No released cell was
touched.

========================================  ===============  ===============
figure (flow timing, extracted)           after the route  after repair
========================================  ===============  ===============
least setup, ``dsp_clk``                  -10.8 ps         -0.4 ps
``tributary[0]`` station valid D          -10.8 ps         met
``tributary[4]`` station valid D          -2.0 ps          met
least hold (released ``in_data`` inputs)  +4.5 ps          +4.5 ps
========================================  ===============  ===============

The eight resized cells sent 15 nets to a second detailed route, which
ended in a mess: 981,528 violations after its first iteration and broken
released nets::

    Error: checkConnectivity break, net dsp_clk

The repair stage had extracted the wires in the same session in which it
wrote its database, and extraction drops the router's patches (the
finishing script writes its database before extracting for this reason).
Fix (e5929b6): extraction runs in a
stage of its own that writes only the SPEF (flow/eco1/extract.tcl), and the
repair stage reads it. Repeated so (eco1-4), the repair gave the same
figures as above, and the second route started with 3 to 39 violations in
its first iteration, as a route of 15 nets should. It was stopped unfinished
at the end of this session.

A probe of the sign-off configuration on the routed database before fill
(``signoff run --only frozen,goals``, frozen-probe-2) passed the frozen
table with its exceptions: ports, pins, pin order and outline unchanged,
the 8 removed cells and the 32 new clock sinks allowed, 747 cells added
(bound 787), 8 removed (bound 8), 0 resized or moved and 1,519 nets
rerouted (bound 1,552). The probe without the exceptions (frozen-probe-1)
failed as it must::

    fail placement: 8 changes: _08040_ (removed), _08041_ (removed), ...
    fail clock_tree: 32 changes: control_fec_disable[0]$_SDFF_PN0_ (added), ...

eco1-5: the second route, fill and GDS
--------------------------------------

``make eco1-gds`` went on from eco1-4's repair database on 2026-12-26.
The second route of the 15 repaired nets ran in one session from 14:53 to
15:21 UTC (28 minutes, no DRT-1231 stop) and ended with 0 violations:
the router walks the whole die in its first iteration (11 minutes, 75
violations) however few nets it has to route. Fill, the final database and
the GDS followed by 15:23.

sig-top-eco1-1: two misses
--------------------------

``make signoff-eco1`` (``signoff run -j 10``) on eco1-5's top, 15:28 UTC
on, beside the hand-off views and the top's scan flush. The frozen table
passed (7 of 7 with its exceptions), and so did the bench, equivalence to
the patched RTL, routing, lvs, ir, power, clocks and the other checks that
had finished, but two failed::

    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 8 ports meet logic with no buffer or pad between: ahb_wdata[24], ahb_wdata[25], ...
    FAIL  slack        29 of 30 items passed
          fail setup/func/SS: -7e-05 ns (at least 0), dsp_reset_n$_DFF_P_/QN to count[17]$_SDFF_PP0_/D

* ``ahb_wdata[31:24]`` are unread in release 1.0, so the released flow put
  no port buffer on them, and the netlist stage wired the new CONTROL
  field's cone straight to the ports. Fix: the netlist stage gives each
  such port a buffer of the released input buffers' master (``BUFx2``),
  which the placement stage puts at its port.
* The count[17] path is released logic that the ECO did not change, but
  two of its nets (``net4440`` behind ``load_slew4449`` and ``_04273_``
  behind ``_11633_``) came out of the ECO's route about 2 fF heavier: the
  router rips up and routes again released nets beside the new ones. The
  path lost 21 ps against release 1.0's sign-off (arrival 1.4235 ns
  against 1.4024 ns). The repair stage had timed it at -0.4 ps and left
  it, taking it for a released path; that was wrong. Fix: the repair stage
  swaps the cells of every path still within 5 ps of setup, released ones
  too, to their SLVT twins, as the released flow's VT stage does; the twins
  share footprint and pins, so no cell moves and no wire changes.

Both fixes change the ECO from its netlist stage on, so the goals were
derived again for the 8 buffers and their nets (plan, section ECO 1,
Sign-off): ``cells_added`` at most 795, ``nets_rerouted`` at most 1,560.

eco1-6: port buffers and SLVT twins
-----------------------------------

The ECO again from its netlist stage on (commit 6ecc1b6), in a second
folder so that sig-top-eco1-1 could finish on eco1-5's files, from 15:35
to 16:45 UTC beside that sign-off (ten cores) and the top's scan flush
(three), so its routes ran about a fifth slower than on a quiet machine:

* netlist: 611 cells added (the 603 of eco1-2 and 8 ``BUFx2`` port buffers
  on ``ahb_wdata[31:24]``), 8 removed; placement: the port buffers at their
  ports, 755 cells placed, 1,429 nets sent to the router; setup -8.2 ps
  and hold +7.6 ps on placement estimates, as in eco1-2.
* detailed route: one session, 34 minutes, 0 violations, no DRT-1231.
* repair on the extracted wires (flow timing): setup -10.2 ps before
  (``tributary[0]`` station valid; ``tributary[4]``'s at -1.1 ps; the
  released ``count[17]`` at +2.5 ps), +19.4 ps after. Eight ECO cells were
  resized as in eco1-3, and one round of SLVT twins took 23 cells of the
  seven paths within 5 ps, among them the ``count`` registers, ``dsp_reset_n``
  and the six wire buffers of the count path
  (``build/eco1/repair/reports/vt_swaps.txt``). Hold stayed +4.5 ps.
* second route of the 16 nets of the resized cells: one session, 30
  minutes, 0 violations; fill, final database and GDS at 16:45.

sig-top-eco1-2: one goal missed
-------------------------------

``signoff run signoff/cpr_top_eco1.toml -j 12 --record`` on eco1-6's top,
16:52 to 17:45 UTC (53 minutes; ``drc`` 3,196 s), beside the top's scan
flush. Every check passed but one goal::

    FAIL  goals        6 of 7 items passed, 0 s
            fail nets_rerouted: 1579 (at most 1560)
    SIGNOFF FAIL cpr_top_eco1 (not signed off): 29 passed; failed: goals

The frozen table passed with 755 cells added, 8 removed, 23 resized (the
SLVT twins), 0 moved. Setup is +19.8 ps at SS and hold +3.8 ps at FF; the
port buffers and the count path are mended. The slack items against the
released top's sign-off are in ``runs/eco1_slack.txt``.

The bound of ``nets_rerouted`` had been derived without the released nets
that the detailed router rips up and routes again beside the new ones. A
comparison of the start's DEF with the final DEFs counts them: besides the
new nets and the 584 released nets whose connections changed, the routes
of 246 (eco1-5) and 300 (eco1-6) released nets changed with the same
connections. The plan (section ECO 1, Sign-off) now carries that term,
measured at 17% and 21% of the nets sent to the router and bounded at 25%
(358): the bound is 1,918. The miss is kept here; the sign-off that follows
judges the same layout against the corrected bound.

The hand-off views (``make`` step handoff, 16:51 to 16:52, PASS, 19 views
of 2 levels, 4 of them estimates) and the top's scan flush (16:52 to
17:27, PASS, 9 of 9 chains, 2,072 s) ran on eco1-6's top. Chain 8
(``fab_clk``) holds 126 flip-flops, the 16 new CONTROL and transfer copies
among them; the 16 new DSP-side flip-flops sit in the DSP chains 0 to 7
(6,771 to 6,780 flip-flops each) behind their neighbors.

flat-eco1-1: the partitions' reset inputs
-----------------------------------------

``make flat-timing FLAT_TOP_RUN=build/signoff/cpr_top_eco1`` on
sig-tributary-base-1 and sig-top-eco1-2, 17:47 to 17:59 UTC, failed::

    flat_timing: miss: SS setup u_tributary_n3: -4.3 ps
    flat_timing: miss: SS setup u_tributary_s3: -0.2 ps

Both are the path from ``tributary[0].u_station_in.tributary_rst_n`` along
the spine's repeaters (``load_slew1955``, ``wire1954`` to ``wire1948``) into
the partition's ``dsp_rst_n`` and on to ``pin_reset_n``, release 1.0's
thinnest flat path (+0.9 ps in flat-rel-3). The top's own sign-off reads it
through the partition's Liberty view, about 40 ps more optimistic: +40.9 ps
in sig-top-base-1, +35.8 ps in sig-top-eco1-2 for ``u_tributary_n3``
(+43.6 and +38.4 ps for ``u_tributary_s3``). None of the path's nets was
routed again by the ECO (their DEF entries are unchanged). The same path
timed flat on release 1.0's top (flat-released-base-1, on
sig-top-base-1; +0.9 ps, as in flat-rel-3) shows where the 5.2 ps went:
the launching register's clock arrives 0.9 ps later, and ``net1943``
behind ``wire1952`` carries 1.4 fF more (16.6 to 18.0 fF), which costs
4.2 ps in ``wire1952`` and ``wire1951``. Its own wire is unchanged, so the
added capacitance is coupling to an ECO wire routed beside it.

The repair stage's SLVT step only looked at paths within 5 ps in the
flow's timing, which uses the same Liberty view. Fix (c85ff82, ad28258):
paths into the partitions' input pins are held to 45 ps there, the
Liberty view's optimism on this path and a few ps more. eco1-7 repeats
the repair stage and what follows it on eco1-6's routed database.

eco1-7 and sig-top-eco1-3: signed off
-------------------------------------

eco1-7 (ad28258) repeated the repair stage on eco1-6's routed database and
everything after it, 18:01 to 18:35 UTC: one SLVT round swapped 31 cells on
nine paths (the 23 of eco1-6, and on the reset path the launching register
``tributary[0].u_station_in.tributary_rst_n``, ``load_slew1955`` and
``wire1949`` to ``wire1954``); the same eight ECO cells were resized, and
the second route of their 16 nets took 30 minutes to 0 violations.

``signoff run signoff/cpr_top_eco1.toml -j 12 --record`` on it
(sig-top-eco1-3), 18:38 to 19:35 UTC beside the top's scan flush, gave::

    SIGNOFF PASS cpr_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

``record`` is not applicable in a ``--record`` run, which writes the run's
figures to ``runs/signoff.csv``; a later run compares itself with them.
The excerpt ``runs/signoff_top_eco1.txt`` now holds release-4's sign-off of the
same layout, with the same checks and figures (record now applicable).

The ECO in figures (sig-top-eco1-3 against release 1.0's final database):

============================  ==========================================
figure                        value
============================  ==========================================
cells added                   755 (bound 795): 528 AND2 at the station D
                              inputs, 43 other gates, 32 scan flip-flops,
                              8 port buffers, 144 repair buffers
cells removed                 8 (bound 8), the NOR2 cells that ended
                              ``ahb_rdata[31:24]``
cells resized                 31, each to its SLVT twin in place (23 on
                              the ``count`` path, 8 on the reset path)
cells moved                   0
nets rerouted                 1,584 (bound 1,918)
frozen table                  7 of 7 with its exceptions
gating point (eco1-2)         station D at least +94.0 ps, east alignment
                              D +25.3 to +28.8 ps at column 0
============================  ==========================================

Setup and hold at each corner, release 1.0's top (sig-top-base-1, the
figures of sig-top-rel-3) against the ECO top, from
``runs/eco1_slack.txt`` (``make eco1-slack-table``):

======================  ============  ============
item (mode func)        release 1.0   ECO top     
======================  ============  ============
setup SS                +20.7 ps      +19.8 ps    
setup TT                +151.7 ps     +150.9 ps   
setup FF                +191.0 ps     +194.8 ps   
hold SS                 +22.7 ps      +23.8 ps    
hold TT                 +12.3 ps      +12.3 ps    
hold FF                 +4.5 ps       +3.8 ps     
======================  ============  ============

The other checks on the ECO top: flat timing (flat-eco1-2, run beside the
sign-off from its parasitics) PASS in all eight contexts, SS setup +6.2 ps
inside the partitions and +39.9 ps at least on the interface, the reset
inputs now +138.3 ps, FF hold +6.9 ps inside and +13.2 ps on the
interface; the top's scan flush PASS, 9 of 9 chains (2,374 s); the hand-off
views PASS, 19 views; ``make targets`` (targets-eco1-1) 8 of 8. Its first
try, a minute before, read the ECO's report under the released top's name
and left ``combined_drop`` NOT RUN; the name is now a setting that
``make signoff`` passes (9558288).

``runs/eco1_cells.png`` (``make eco1-picture``) shows the ECO top with the
ECO's cells: the AND2 gates in green along the stations at the partitions'
edges and in the east fence, the new flip-flops in red, other gates in
orange, buffers in cyan, the cells swapped to SLVT in yellow, and the
removed cells as white crosses by the register slave.

eco-margin-1 and eco-margin-2: one detailed route instead of two
-----------------------------------------------------------------

Every ECO run above needed the repair's second detailed route (28 to 30
minutes for the 15 or 16 nets of eight resized ECO cells), because the
placement stage's repair on estimates, held to 10 ps, does not foresee
the column 0 station valid paths: 715 um across the spine through about
twenty wire buffers, which came out of the route at -10.2 ps (eco1-6). Two
probes on 2026-12-26, in a scratch worktree of b748015 on base-1's
released top (the ECO's netlist stage as in eco1-7), changed only the
placement stage's setup margin (``ECO_SETUP_MARGIN`` of ``ECO1_PLACE``)
and stopped after the repair stage. Both ran beside the release run's
partition stages at a lower priority, so their routes took longer than on
a quiet machine.

* eco-margin-1, 30 ps: the placement stage sized 63 ECO cells (eco1-7:
  55), among them five of the eight that the repair had sized after the
  route. The route took one session to 0 violations (21:36 to 22:00 UTC).
  On the extracted wires ``tributary[0]``'s station valid path was +6.9 ps
  (eco1-6: -10.2 ps), so the placement estimate reads this path about
  23 ps too short. The repair, held to 10 ps, still sized one wire buffer
  on it (``wire14233``, BUFx4f to BUFx6f), which would have cost the second
  route.
* eco-margin-2, 40 ps (the 10 ps that the repair holds, the 23 ps of the
  estimate and some ps more): the placement stage sized 66 ECO cells, the
  route took one session to 0 violations (22:05 to 22:40 UTC, 34 minutes
  beside the release run), and the repair sized no cell. It swapped the
  same 31 cells to their SLVT twins in place, which needs no new wire, so
  the stage keeps the repair's database without a second route. Setup in
  the flow's timing was +17.0 ps after the swaps (eco1-7: +19.4 ps), hold
  +4.5 ps.

A 40 ps margin would thus take about 30 minutes off the ECO and off
``make signoff``. It gives an ECO top other than release 1.1's, so it is
not in the flow: the change needs its own sign-off with ``--record``
(the ``record`` check compares a run's main figures with
``runs/signoff.csv`` within 2%), flat timing and targets before a release
run can use it. Neither probe was taken to fill, GDS or sign-off.
