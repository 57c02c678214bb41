Top level through placement
===========================

These runs took ``cpr_top`` from synthesis to a placed database with the
eight partitions as abstracts (``make top-place top-picture``). The partition
abstract was written from the partition's power grid database
(build/tributary/3_pdn.odb) before the partition was placed, so it has no
timing view yet. Every path into or out of a partition is therefore untimed,
and all the figures below are estimates on ideal clocks at the slow corner.

Synthesis
---------

Yosys kept the partitions as black boxes and mapped the rest at the slow
corner (build/top/reports/1_synth_cells.txt)::

    top: 11069 cells of its own and 8 partitions (estimate 12000)

That is 92% of the estimate. Synthesis merges equal registers, so the
per-column copies of the reset and configuration stations (``tributary_rst_n``,
``cfg_forget``, ``cfg_soft_shift``) became one flip-flop each that drives all
eight partitions. Placement added 1,625 port buffers and 4,618 repair buffers,
for 17,312 cells and 3,188 um2 without taps.

Outline
-------

The spine height comes from ``scripts/spine_tracks.py``. The west end carries
the most wires, because every input bus starts there::

    boundary  inputs  outputs  shared  scan  total
           0    1040        0      12     0   1052
    spine_tracks: 1052 bits / 18.23 tracks/um = 57.71 um
    spine_tracks: spine height 57.780 um (214 rows, whole row pairs)

Only M4 and M6 are counted, at half their tracks. M2 is left to the stations'
own pin access and is too resistive for 600 um hops. The other half of M4 and
M6 is left to local nets and to the via stacks that take the M7 straps down
to the rails.

The partition's own floorplan had grown to 197.64 by 125.28 um, against the
plan's 174 by 110 um, so the top is larger than the plan's 760 by 280 um:

===========================  ===================
item                         value (um)
===========================  ===================
die                          841.32 x 309.42
partition                    197.64 x 125.28
spine                        57.78, from y = 125.82
channels                     9.72
each end                     10.368
core margin                  0.432 in x, 0.54 in y
===========================  ===================

The end width holds the west capture flip-flops (299 um2) at 50% over the
spine's height. The partition columns are on a 0.432 um grid (sites and the
M5 pitch of the partition pins), and the channel is the widest such step
within 10 um.

Failures and fixes
------------------

The first power grid, with the core equal to the die, lost the vias of the
rails on the die edge, and the grid check stopped::

    [WARNING PDN-0195] Removing 43 via(s) between M2 and M7 at (2.7000 um, 0.0010 um) for VSS
    [ERROR PSM-0069] Check connectivity failed on VSS.

The core now sits a row pair and one column grid step inside the die.

The first placement on the real abstract stopped in legalization::

    [INFO DPL-0035]  wire1706
    [ERROR DPL-0036] Detailed placement failed.

``repair_design`` had put a repeater over a partition, more than the default
displacement away from a row. Legalization now allows 200 um across and
100 um up or down, which covers half a partition's height.

The next placement left 558 setup violations, 255 of them from ``eq_data``
ports. The placer drew the west capture flip-flops towards the stations, so
the 488 ps left after the 400 ps input delay did not reach them. The
flip-flops at the ``eq_`` and ``fec_`` ports are now fenced into the spine's
ends.

===========================  ==============  ==============
placed, slow corner (ps)     without fences  with fences
===========================  ==============  ==============
setup WNS, dsp_clk           -611.6          -584.9
setup TNS                    -79,928         -14,685
violating endpoints          558             101
setup WNS, fab_clk           288.2           227.3
hold WNS, slow / fast        6.9 / -5.0      5.8 / -3.8
===========================  ==============  ==============

What fails
----------

The 101 remaining violations start at three places:

* ``scan_en`` to the two clock gates of the crossings (-584.9 ps). The flow
  frees ``scan_en`` from case analysis, and its 1,000 ps input delay on
  ``fab_clk`` then meets the 888 ps ``set_max_delay`` between the clocks. In
  sign-off ``scan_en`` is held at 0 in the functional mode, so this path
  exists only in the flow.
* ``threshold_q`` to the low-confidence counters' increments (40 endpoints,
  worst -361 ps). One threshold register drives the comparators of all eight
  counters, through ten levels of fan-out buffers from synthesis and
  long-wire repeaters at both ends.
* ``dsp_reset_n`` to the counters' synchronous resets (59 endpoints). The
  reset synchronizer at the west end drives the counters at the east end
  in the same cycle.

The electrical report keeps 18 slew violations after ``repair_design``, the
worst on ``scan_mode`` (548 ps against 320 ps). That net reaches only the
partition pins, which have no timing view yet.

An early sign-off run on the placed database
(``signoff run signoff/cpr_top.toml --early build/top/4_place.odb``) passed
lock, placement (taps), constrained and exceptions. It failed ``sdc``,
because the sign-off configuration gives no port budget for ``scan_in`` and
``scan_out`` in the functional mode, or for any port in the shift mode.

Not checked: timing through the partitions, clock tree, routing, congestion
and IR drop. The grid's M6 to M7 and M8 to M9 vias use cut pitches of 78 nm
and 114 nm to meet the deck's spacing, which only a DRC run on the GDS can
confirm.
