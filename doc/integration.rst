Kythnos-CPR integration notes
=============================

Kythnos-CPR is handed to chip integration as two levels. The partition
``cpr_tributary`` is hardened once and placed eight times, in two rows of four
along a central spine, inside the top level ``cpr_top``. The top holds the
spine's registers, the low-confidence counters and the AHB-Lite register
slave. Every partition instance runs the same netlist and layout under one
constraint set, so you integrate one partition and check its eight contexts.

This document describes release 1.0 (commit 8787f9a). Both levels are
signed off in its release run, release-2: one ``make signoff`` from a clean
checkout, in which each level's sign-off ended SIGNOFF PASS (the release
note, section Sign-off state). ``signoff/pending`` is empty. Figures in this
document that come from the build before the partition's new outline
(die 201.636 by 127.98 um) are marked with the run that measured them.

Hand-off views
--------------

``make handoff`` writes every view of both levels into ``build/handoff`` and
lists them with ``scripts/check_handoff.py``. The target fails when a view is
missing or empty, when a level lacks a Liberty view at SS, TT or FF, or when
the top's GDS does not hold the partition's layout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``cpr_tributary.gds``, ``cpr_top.gds``
     - layout after fill. The top's GDS holds the partition's layout, and neither holds the SRAM's (see below).
   * - ``cpr_tributary.lef``, ``cpr_top.lef``
     - abstracts written from the final databases, with every used layer blocked
   * - ``cpr_tributary_slow.lib``, ``_typical.lib``, ``_fast.lib``, and the same for ``cpr_top``
     - timing views at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), written by OpenSTA from the routed database and its SPEF in the functional mode
   * - ``cpr_tributary.v``, ``cpr_top.v``
     - final netlists, without supply pins
   * - ``cpr_tributary.spef``, ``cpr_top.spef``
     - extracted parasitics of each level alone (one set, used at every corner)
   * - ``cpr_tributary_func.sdc``, ``_shift.sdc``, ``cpr_tributary_budgets.tcl``
     - the partition's constraint set (see `Constraint set`_)
   * - ``cpr_top_func.sdc``, ``cpr_top_shift.sdc``
     - the top's constraints by mode

To write the views of a build that another checkout has finished, name its
folders::

    make handoff HANDOFF_TRIBUTARY=/path/to/build/tributary HANDOFF_TOP=/path/to/build/top

Keep the following in mind when you use the views:

* The kit's SRAM ``fakeram7_256x32`` has a typical-only Liberty view and no
  layout. Both GDS files reference its cell without defining it, so you must
  merge the SRAM's layout. The SS and FF views of both levels time the SRAMs
  with their typical view, derated by 10%, and are therefore estimates. The
  listing marks them.
* The top's Liberty views count from its ``dsp_clk`` pin and carry its
  tree's insertion, 332 to 748 ps at SS. The views therefore ask for up to
  702 ps of hold on ``eq_data`` at SS (511 ps at FF), because the top's tree
  clocks the west capture registers that late (sig-top-1 database, design
  review R2-3).
* The views of both levels were last written from the databases of the
  sign-off runs sig-tributary-2 and sig-top-1, before the new outline.

Placement and orientation
-------------------------

The eight instances stand in two rows of four. The south row
(``u_tributary_s0`` to ``u_tributary_s3``, tributaries 0 to 3) is placed R0
with its pin edge on top, facing the spine. The north row (``u_tributary_n0``
to ``u_tributary_n3``, tributaries 4 to 7) is placed MX directly above the
spine, which turns its pin edge down towards the spine and keeps every pin at
the same x. DEF writes this orientation as ``FS``. Column ``c`` is the same in
both rows, so ``u_tributary_sc`` and ``u_tributary_nc`` face each other
across the spine, each with its own input and output stations beside its
pins.

The column pitch is the widest multiple of 0.432 um (the common grid of the
sites and of the M5 pin pitch) that keeps the channel between neighbours
within the specification's 10 um. The partition's height is a whole number of
row pairs, so the mirrored row stays on the row grid. The top floorplan
script checks both and stops otherwise. In the build before the new outline
(top-flow-5) the figures were:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure (top-flow-5)
     - Value
   * - die of the top
     - 846.504 by 309.42 um
   * - partition
     - 197.64 by 125.28 um
   * - column pitch and channel
     - 207.36 um and 9.72 um
   * - x of columns 0 to 3
     - 13.392, 220.752, 428.112 and 635.472 um
   * - y of the south and north rows
     - 0.54 um (R0) and 183.6 um (MX)
   * - spine
     - 57.78 um high, from y = 125.82 um

Supply and bumps
----------------

The partition has M1 and M2 rails and M5 and M6 straps. Its supply pins are
its M6 straps alone (``VDD`` and ``VSS``, 0.288 um wide, one pair every
4.32 um), so nothing of the partition's grid reaches the edges on another
layer. No partition signal is routed above M6.

The top adds M7 straps (0.544 um wide, every 10.8 um) that connect to each
partition's M6 straps through vias over the whole instance, and an M8 and M9
mesh (1.6 um wide straps, 35 um pitch per rail) for the bumps. The drop
analysis feeds one bump of each rail at every crossing of that rail's M8 and
M9 straps, 216 per rail (``signoff/cpr_top.bumps.toml``, written by
``make bumps`` from the routed top's DEF). Your bump plan must supply at
least that density over the partitions, because the drop figures below rest
on it.

The static drop limit of 3% per rail is shared as 1% inside the partition and
2% in the top. The partition meets its share, and the top does not yet
(VDD 3.43% and VSS 2.72% in sig-top-ir-1, so 3.75% and 3.03% for both levels
together).

Clocks
------

``dsp_clk`` enters each partition at one pin of its spine edge, between the
input and the output pins.
The partition's tree is built and balanced inside it, and its Liberty views
carry the insertion from that pin to the registers as the minimum and maximum
clock tree path (rise and fall in the table). The partition's port budgets
count from the mean clock arrival over its registers, and the sign-off
``clocks`` check holds every port register within 44.4 ps (5% of the period)
of that mean.

.. begin clocks: generated by scripts/integration_tables.py (make integration-tables) from the partition's Liberty views and its sign-off report (release-2 (SIGNOFF PASS)); do not edit

These figures come from release-2 (SIGNOFF PASS).

.. list-table::
   :header-rows: 1
   :widths: 10 20 20 25 25

   * - Corner
     - View, min clock tree path (ps)
     - View, max clock tree path (ps)
     - Mean register arrival (ps)
     - Farthest port register from the mean (ps)
   * - SS
     - 182.8 / 195.0
     - 251.3 / 267.7
     - 236.2
     - 20.8
   * - TT
     - 145.2 / 151.5
     - 208.5 / 216.8
     - 181.4
     - 18.7
   * - FF
     - 124.8 / 128.6
     - 186.6 / 191.5
     - 153.3
     - 17.8

.. end clocks

The top's tree is balanced to each partition's clock pin plus that
insertion, so the top's stations see the same edge as the port registers
inside every instance. Measured at the top over all eight instances
(flat-final-3, the final pair of this round), the port registers' mean
arrival lies 214.1 to 214.2 ps after the instance's clock pin at SS and
148.2 ps at FF, and their skew within an instance is at most 21.0 ps. The
eight clock pins lie within 14.4 ps of each other at SS (364.3 to
378.7 ps). If you rebuild the top's tree, balance
it to these figures. ``fab_clk`` does not enter the partitions.

Port budgets
------------

Every partition input is sampled by a register at the pin, and every output
is driven from a register, so each port path has one register on each side
of the pin. The budgets give the top's side of each path as input and output
delays, counted from the partition's mean register arrival (see `Clocks`_).
Each group of ports has one budget:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Group
     - Ports
   * - data inputs
     - ``dsp_rst_n``, ``in_valid``, ``in_data``, ``cfg_forget``, ``cfg_soft_shift``, ``cfg_overflow_clear``, ``scan_in``
   * - test inputs
     - ``scan_en``, ``scan_mode``
   * - outputs
     - ``out_valid``, ``out_data``, ``out_overflow``, ``scan_out``

For an input, the station's clock-to-output and the wire to the pin must
take at most the maximum delay and at least the minimum. For an output, the
wire from the pin, the station's setup time and the top's uncertainty must
take at most the maximum delay. The partition's side is checked by its own
sign-off with a ``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on each
output. The budget file holds each maximum as a share of the period, so the
shift mode applies the same shares to its 10 ns period.

The budgets were set from estimates first and then moved once from flat
timing of both levels (Kythnos-CPR flat timing, section Rebudget). The table
below gives, for each group, the budget before and after that rebudget; the
worst slack on each side of the pin over all eight instances (the two
worst sides of a group may come from different paths); and for each
instance the split of its worst flat path, whose two sides add up to that
path's flat slack. "Inside" is the partition's side and "outside" the
top's, in ps, setup at SS and hold at SS and FF. The budget columns give
the maximum delay (with its share of the period) in the setup rows and the
minimum delay in the hold rows. The outside side is the budget's distance
from the time at the pin, so the inside side keeps the flat path's clock
reconvergence credit and uncertainty, as sign-off counts them; a negative
figure on one side alone is no failing path.

.. begin budgets: generated by scripts/integration_tables.py (make integration-tables) from constraints/budgets_flat.json; do not edit

Every slack here splits the flat slack of run flat-before, once at the budgets
before the rebudget and once at those after it.

.. list-table::
   :header-rows: 1
   :widths: 11 6 16 11 11 9 9 9 9

   * - Group
     - Check
     - Instance
     - Budget before (ps)
     - Budget after (ps)
     - Inside before
     - Outside before
     - Inside after
     - Outside after
   * - data inputs
     - setup
     - worst of all
     - 635.8 (0.716)
     - 592.3 (0.667)
     - -79.4
     - 7.2
     - -35.9
     - -36.3
   * -
     -
     - ``u_tributary_s0``
     -
     -
     - 32.2
     - 18.1
     - 75.7
     - -25.4
   * -
     -
     - ``u_tributary_s1``
     -
     -
     - -10.6
     - 305.5
     - 32.9
     - 262.0
   * -
     -
     - ``u_tributary_s2``
     -
     -
     - -53.2
     - 13.2
     - -9.7
     - -30.3
   * -
     -
     - ``u_tributary_s3``
     -
     -
     - 4.7
     - 52.5
     - 48.2
     - 9.0
   * -
     -
     - ``u_tributary_n0``
     -
     -
     - 30.5
     - 24.5
     - 74.0
     - -19.0
   * -
     -
     - ``u_tributary_n1``
     -
     -
     - -3.9
     - 271.9
     - 39.6
     - 228.4
   * -
     -
     - ``u_tributary_n2``
     -
     -
     - -8.1
     - 329.7
     - 35.4
     - 286.1
   * -
     -
     - ``u_tributary_n3``
     -
     -
     - 3.2
     - 49.7
     - 46.7
     - 6.2
   * - data inputs
     - hold
     - worst of all
     - 13
     - 29
     - -26.9
     - 4.6
     - -10.9
     - -11.4
   * -
     -
     - ``u_tributary_s0``
     -
     -
     - -18.1
     - 50.5
     - -2.1
     - 34.5
   * -
     -
     - ``u_tributary_s1``
     -
     -
     - -18.1
     - 60.9
     - -2.1
     - 44.9
   * -
     -
     - ``u_tributary_s2``
     -
     -
     - -16.3
     - 7.8
     - -0.3
     - -8.2
   * -
     -
     - ``u_tributary_s3``
     -
     -
     - -13.3
     - 48.6
     - 2.7
     - 32.6
   * -
     -
     - ``u_tributary_n0``
     -
     -
     - -22.4
     - 54.9
     - -6.4
     - 38.9
   * -
     -
     - ``u_tributary_n1``
     -
     -
     - -22.9
     - 65.7
     - -6.9
     - 49.7
   * -
     -
     - ``u_tributary_n2``
     -
     -
     - -19.9
     - 10.3
     - -3.9
     - -5.7
   * -
     -
     - ``u_tributary_n3``
     -
     -
     - -10.8
     - 51.2
     - 5.2
     - 35.2
   * - outputs
     - setup
     - worst of all
     - 591.4 (0.666)
     - 432.5 (0.487)
     - -84.7
     - 234.0
     - 74.2
     - 75.0
   * -
     -
     - ``u_tributary_s0``
     -
     -
     - -17.4
     - 377.6
     - 141.5
     - 218.6
   * -
     -
     - ``u_tributary_s1``
     -
     -
     - -27.0
     - 258.8
     - 132.0
     - 99.9
   * -
     -
     - ``u_tributary_s2``
     -
     -
     - -26.0
     - 269.7
     - 132.9
     - 110.7
   * -
     -
     - ``u_tributary_s3``
     -
     -
     - -82.8
     - 383.1
     - 76.2
     - 224.1
   * -
     -
     - ``u_tributary_n0``
     -
     -
     - -22.3
     - 451.5
     - 136.6
     - 292.5
   * -
     -
     - ``u_tributary_n1``
     -
     -
     - -22.9
     - 234.0
     - 136.0
     - 75.0
   * -
     -
     - ``u_tributary_n2``
     -
     -
     - -28.1
     - 296.1
     - 130.8
     - 137.2
   * -
     -
     - ``u_tributary_n3``
     -
     -
     - -84.7
     - 368.4
     - 74.2
     - 209.4
   * - outputs
     - hold
     - worst of all
     - -34
     - -37
     - -50.0
     - -55.2
     - -53.0
     - -52.2
   * -
     -
     - ``u_tributary_s0``
     -
     -
     - -46.8
     - 32.8
     - -49.8
     - 35.8
   * -
     -
     - ``u_tributary_s1``
     -
     -
     - -32.8
     - 60.8
     - -35.8
     - 63.8
   * -
     -
     - ``u_tributary_s2``
     -
     -
     - -47.0
     - 66.6
     - -50.0
     - 69.6
   * -
     -
     - ``u_tributary_s3``
     -
     -
     - -16.3
     - 22.1
     - -19.3
     - 25.1
   * -
     -
     - ``u_tributary_n0``
     -
     -
     - -39.9
     - 39.7
     - -42.9
     - 42.7
   * -
     -
     - ``u_tributary_n1``
     -
     -
     - -34.3
     - 79.2
     - -37.3
     - 82.2
   * -
     -
     - ``u_tributary_n2``
     -
     -
     - -47.1
     - 69.9
     - -50.1
     - 72.9
   * -
     -
     - ``u_tributary_n3``
     -
     -
     - -39.2
     - 45.7
     - -42.2
     - 48.7
   * - test inputs
     - setup
     - all
     - 401.4 (0.452)
     - 401.4 (0.452)
     -
     -
     -
     - unchanged, no timed path in the functional mode
   * - test inputs
     - hold
     - all
     - 13
     - 13
     -
     -
     -
     - unchanged, no timed path in the functional mode

.. end budgets

Constraint set
--------------

The partition's constraint set is one SDC per mode and the budget file that
both read:

* ``cpr_tributary_func.sdc``, the functional mode at 888 ps,
* ``cpr_tributary_shift.sdc``, scan shift at 10 ns,
* ``cpr_tributary_budgets.tcl``, the budget shares and minimum delays, which
  both SDCs source from their own folder, so keep the three files together.

Both SDCs source the sign-off command's SDC procedures (``/opt/signoff/sdc.tcl``)
and take their port delays relative to ``at_mean_arrival dsp_clk``. Before
the tree is built this is the clock itself. After it, the delays refer to the
register nearest the mean arrival at every corner, so read the SDC once the
clock is propagated (``set clock_tree_built 1``). Timing the partition at the
top needs nothing more. Its clock comes from the top's ``dsp_clk`` and its
case analysis from the top's ``scan_en`` and ``scan_mode`` nets.

The set holds these exceptions and unusual settings:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Setting
     - Mode
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en``
     - func
     - scan shift is off in the functional mode
   * - ``set_case_analysis 0`` on ``scan_mode``
     - func
     - test mode is off in the functional mode
   * - ``set_case_analysis 1`` on ``scan_en``
     - shift
     - the tester holds ``scan_en`` high for the whole shift
   * - ``set_case_analysis 1`` on ``scan_mode``
     - shift
     - test mode stays on while the chains shift
   * - derates of 0.90 and 1.10 on ``fakeram7_256x32``
     - both
     - the SRAM has a typical view only, so it gets 10% where every other cell and net gets 5%

The set has no false path, multicycle path or clock group. The flow adds its
own settings to repair shift paths, and they are not part of the hand-off.

The top's SDCs bound the two resets and the crossings between ``dsp_clk`` and
``fab_clk`` by ``set_max_delay -ignore_clock_latency`` of one period of the
faster clock (888 ps, or one shift period) with no hold check, because both
resets are synchronized in each domain and the handshakes hold their data
until the other side has synchronized the request. Each exception carries its
reason in the file.

Reset and scan
--------------

The partition's ``dsp_rst_n`` is synchronous and active low. The top
synchronizes its own ``dsp_rst_n`` pin into ``dsp_clk`` and sends it through
a spine register at the depth of the west capture register and then through
each tributary's input station, so reset, configuration and data reach every
partition with the same timing. One edge of reset is enough for a partition.
The partition has no asynchronous reset, because no ASAP7 scan flip-flop has
one. The reset's behaviour at the partition pins is specified in the
implementation plan, section Reset.

The partition holds eight scan chains of its 6,268 scan flip-flops, all on
``dsp_clk``. Chain ``c`` runs from ``scan_in[c]`` to ``scan_out[c]``, and
both pins sit between the input and the output pins of the spine edge, so a
top chain crosses each partition of a row at one place. ``scan_en`` selects
shift in every scan flip-flop and opens every clock gate. ``scan_mode`` is not
read inside the partition and is kept so that every level carries the same
scan interface. At the top, chain ``c`` passes through chain ``c`` of the
eight instances in the order given in the interface description, section
Scan. Shift runs at 100 MHz.

SRAM power and drop
-------------------

The specification takes 2.5 mW for each SRAM in the drop analysis. The
macro's Liberty already gives more at the workload's clock, so the analysis
counts the Liberty's figure and adds nothing to it. The figures below are
estimates, because the SRAM's power model is the kit's typical-only view and
the activity comes from a zero-delay simulation without glitches.

.. begin sram-power: generated by scripts/integration_tables.py (make integration-tables) from the partition's sign-off report (release-2 (SIGNOFF PASS)); do not edit

These figures come from release-2 (SIGNOFF PASS).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure (estimate)
     - Value
   * - SRAMs
     - 12
   * - power of one SRAM, from its Liberty
     - 3.18 to 3.19 mW
   * - all SRAMs
     - 38.2 mW
   * - partition, workload at TT
     - 72.0 mW
   * - static drop, VDD and VSS
     - 0.25% and 0.26%

.. end sram-power

What was run
------------

* release-2, ``make signoff`` from a clean clone of 8787f9a with an empty
  build folder (the run record of the release run). It wrote all 19 views
  and ``scripts/check_handoff.py`` passed them, four Liberty views marked
  as estimates. Earlier the check failed on a folder with ``cpr_top.spef``
  removed, with a view emptied and another removed, and with a top GDS
  whose partition cell is empty (the run record of the hand-off views).
* In the same run, both levels' sign-off on those databases, each SIGNOFF
  PASS (29 and 30 checks). ``make flat-timing`` passed in all eight
  contexts and ``make scan-flush`` shifted every chain of both levels.
  ``make targets`` ran before the flat timing, found no flat record and
  failed its ``port_registers`` target as not run; run again on the same
  build after the flat timing, it met 8 of 8 (targets-rel-2). The step
  order is fixed after the release.
* release-3, ``make signoff`` from a clean clone of fec9b04, which runs
  the flat timing before ``make targets``: every step passed (exit status
  0), ``make targets`` 8 of 8 among them. Both levels' netlists and DEFs,
  the 19 views' checks and both sign-off reports' figures are release-2's.
* The clock and SRAM power tables of this document were written by their
  generator from release-2's partition sign-off and views. The budget
  table comes from the budget record of flat-before, and the pin table of
  the interface description from the partition of sig-tributary-6, whose
  netlist and DEF are the release's byte for byte. The pin table's
  generator failed on a pin file with one pin moved.

Not run:

* A clean ``make signoff`` of a commit with the corrected step order.
* The top's Liberty and LEF views have not been read by any tool after they
  were written, and no timing of a chip around the top has used them.
* The SS and FF views rest on the SRAM's typical view. No SRAM layout was
  merged.
