Top power grid and bump plan
============================

These runs rebuilt the top's power grid after the sign-off of the routed
top (sig-top-1, sig-top-ir-1) failed DRC on V6 spacing and missed the drop
limit on both rails. The partition views are the ones of sig-tributary-2
(197.64 by 125.28 um); the partition's new outline is not in them yet.

V6 spacing
----------

The 57,964 V6 markers lay outside the partitions, for example at
(835.82, 174.69) um at the east end of the spine, 60 to 70 nm apart::

    fail rule/V6.S.1-2-3: 57964 of 'Min. spacing between V6 : 45nm' at (835.95, 174.69) in cpr_top, ...

They were the cuts of the rail stacks from M2 to M7, which had no cut
pitch. pdngen put their V6 cuts 66 nm apart (``via6_7_544_54_1_8_66_66``),
which leaves 34 nm of space against 45. The M6 to M7 connection over the
partitions already had a pitch of 78 nm. Every connection above M1 now has
a cut pitch (78 nm, and 114 nm on V8), and the stack's vias became
``via6_7_544_54_1_7_78_78``. The first grid-alone run (sig-pdn-drc-1, on
the grid of top-flow-6) found no marker beyond the stock blocks' rules
(510,441 stock markers in 18 rules, none of them V6 spacing), but its
``gds/cells`` item failed on the 11,185 unplaced cells of the database.
``make top-pdn-drc`` now judges a copy without them. On the committed grid
(sig-pdn-drc-2) every item of the check passes, with no marker beyond the
stock rules and none on V6. The run still failed, because the pending row for
the routed top's DRC had nothing to fail on in it (the row is now removed)::

    FAIL  drc          3 of 4 items passed, 5566 s
            fail pending/*: nothing fails under the pending row cpr_top:drc: remove the row
            note: 502217 markers lie in 18 rules that stock blocks break too, and are not judged

The routed top of top-flow-7 then went through the same check
(sig-top-drc-1, 3,923 s): its deck found no marker beyond the 18 stock rules
on the 527 windows drawn of 2,635, so the pending row for the top's DRC is
removed. The sample need not hold the three router violations of
top-flow-7, which the routing and LVS checks of a whole run would judge.

Drop
----

In sig-top-ir-1 the worst VDD pin was ``hold13270`` at (12.07, 183.87) um,
3.43%, and the worst VSS pin a partition, 2.72%. The drop map
(``runs/top_drop_before.png``, VDD above, VSS below, blue for no drop to red
at 2.4%, magenta above) shows three causes:

* The M8 and M9 straps were counted from the core's corner with VSS first,
  so VDD had no strap or bump in the first 26 um of the core and VSS none
  in the last 32 um.
* The rows beside the partitions in the end regions stop at the partitions'
  halo, and the one VDD strap of the west end region fed them from 9.2 um
  away. Two rows of hold buffers there draw about 0.16 mA from one rail,
  which read 16 mV from its feed to its end.
* The analysis feeds each partition's current into the centre and the two
  ends of its M6 pin straps, so most of it enters along the partition's
  middle column, and the M7 straps every 10.8 um carried it to M8.

The fix, derived in Kythnos-CPR implementation plan, section Power: M8 and M9
straps in VDD and VSS pairs fitted to the die, with the end pairs a quarter
pitch inside every edge; M7 straps at most 5.4 um apart over the partitions
in a grid of their own; and a pair at both ends of the end regions' rows.
The bumps are regenerated from the final DEF before every sign-off of the
top.

The ir check needs extracted signal wiring, so it could not judge a placed
database (``error run: extraction found no routed net``, sig-ir-place-0).
The grid variants were therefore measured on sig-top-1's routed database
with only the grid rebuilt (top-grid-est-1 to 4), and the chosen grid on
two full flows to GDS. The worst pins, in mV at 0.7 V:

=====================  ============================  ======  ======
run                    grid                          VDD     VSS
=====================  ============================  ======  ======
sig-top-ir-1           first grid                    24.0    19.0
top-grid-est-1         pairs, M7 10.8 everywhere     22.9    15.6
top-grid-est-2         pairs, M7 5.4 on partitions   22.9    14.7
top-grid-est-3         pairs, M7 2.7 on partitions   22.9    14.3
top-grid-est-4         as top-flow-6                 12.0    11.8
sig-top-ir-2           top-flow-6, routed            12.0    11.8
sig-top-ir-3           top-flow-7, routed            11.4    11.3
=====================  ============================  ======  ======

As a share of the 0.7 V supply, sig-top-ir-3 reads 1.63% (VDD) and 1.61%
(VSS) against 2.4%, and 1.95% and 1.93% with the partition's 0.32%
(``check_targets.py drop``, PASS). The partitions are now the worst pins on
both rails (``runs/top_drop.png``); the worst of the top's own cells is
10.5 mV on the west end region's rows, between its two pairs.

top-flow-6 had three pairs over each end region. It dropped 1.72% and
1.69%, but the router ended with 19 violations, 17 of them in the capture
fence at the new via stacks, and its setup read -66 ps on the scan inputs of
``u_tributary_s2``, whose spine straps had moved with a pitch fitted
between the partition columns. top-flow-7 keeps the spine's old strap
positions and puts two pairs in each end region:

==========================  ===========  ===========  ===========
figure (flow's own report)  top-flow-5   top-flow-6   top-flow-7
==========================  ===========  ===========  ===========
router violations           89           19           3
setup WNS at SS (ps)        -20.8        -66.2        -40.8
setup TNS at SS (ps)        -27.1        -340.3       -91.2
hold WNS at FF (ps)         -16.3        -17.3        -30.1
==========================  ===========  ===========  ===========

top-flow-5 ran on 8 threads and the other two on 4, so the timing of the
three also differs by the tools' own spread, which was not measured. The
setup misses of top-flow-7 are the scan inputs of ``u_tributary_s2``
(-40.8 ps), which flat timing already showed at -38.8 ps, and its hold
miss the outputs of ``u_tributary_s0`` into their stations at FF. Two of
the three router violations are M3 shorts at the via stacks of the west
end region's VSS straps (1.77, 163.89 um and 12.07, 178.47 um), and one is
M6 spacing at the west pins.

Runs
----

===============  ==========================================================
run              what
===============  ==========================================================
sig-ir-place-0   ``--only ir -D stage=4_place``, no routed net to extract
sig-pdn-drc-1    ``--only drc`` on 3_pdn of top-flow-6, 5,744 s
top-grid-est-1   ``--only ir``, grids rebuilt on sig-top-1's routed database
to 4
top-flow-6       ``make top-final``, 4 threads, end regions with three pairs
sig-top-ir-2     ``--only ir`` on top-flow-6's final database
top-flow-7       ``make top-final``, 4 threads, the committed grid
sig-top-ir-3     ``--only ir`` on top-flow-7's final database
sig-pdn-drc-2    ``make top-pdn-drc`` on the committed grid
sig-top-drc-1    ``--only drc`` on top-flow-7's final GDS
===============  ==========================================================

Not run: the whole sign-off of the top on the new grid, so its routing,
LVS and timing are open, and the timing of top-flow-7 is only the flow's
own report. Every figure rests on the partition's old
outline and its sig-tributary-2 power (72.0 mW per instance).
