Partition through placement
===========================

The partition at six lanes was taken through synthesis, floorplan, power
grid, global placement and placement (``make tributary``, 19.5 minutes on
8 threads, of which CI's part up to global placement takes about 12). The
last run, ``tributary-place-3``, reached the stage's target of -44 ps at
the slow corner with scan flip-flops, clock gates, 5% OCV and 27 ps of
uncertainty, with ideal clocks.

=====================  ==================  ==================
figure                 tributary-place-2   tributary-place-3
=====================  ==================  ==================
WNS (ps)               -46.4               -39.0
TNS (ps)               -128                -500
violating endpoints    not counted         70
worst path             out_overflow pin    lane 0 stage 1
hold, ideal (ps)       -10.5               -10.3
utilization            55%                 55.6%
SLVT                   18.6%               18.8%
=====================  ==================  ==================

The two runs differ in the RTL (the output packing was rewritten in
between) and in the output budget, so the TNS figures do not compare.

Floorplan
---------

The die is 197.64 by 125.28 um with the core 1.08 um inside its south and
north edges. The floorplan stage read 0.531 utilization with scan
flip-flops, taps and SRAMs, against the target of 0.53. The 224 signal pins
lie on M5 along the north edge in this order from west to east, with a mean
pitch of 0.87 um, clear of the M5 straps:

* ``in_valid``, ``in_data[0]`` to ``in_data[127]``, ``cfg_forget``,
  ``cfg_soft_shift``, ``cfg_overflow_clear``, ``dsp_rst_n``;
* ``scan_en``, ``scan_mode``, ``scan_in[0]`` to ``scan_in[7]``;
* ``dsp_clk``, in the middle of the edge;
* ``scan_out[0]`` to ``scan_out[7]``;
* ``out_valid``, ``out_data[0]`` to ``out_data[63]``, ``out_overflow``.

The scan pins sit between the two groups, beside the clock, so that a top
chain passing through the partitions of one row crosses each partition at
one place. The eight chains are stitched after global placement, one per
vertical strip of the core, each running south and back north so that it
starts and ends near the spine edge. They hold 788 or 789 flip-flops each.
SDFH has only QN, so every chain inverts at each stage.

Causes and fixes
----------------

The first power grid failed its connectivity check on the outer rails
(``tributary-pdn-1``)::

   [WARNING PDN-0195] Removing 120 via(s) between M1 and M2 at (11.6100 um, 0.0010 um) for VSS
   [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_0_4_Right_1580/VSS at location (43.416um, 0.000um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

With the core equal to the die, the rails on the south and north edges lay
half outside it. The core now stands 1.08 um inside both edges. pdngen also
made pins of the rails' ends at the east and west edges; the grid script
removes them, so that the supply pins are the M6 straps alone.

In the first global placement (``tributary-gpl-1``) every scan flip-flop's
SE was 837 ps late behind a chain of 20 buffers on ``scan_en``. The flow
frees the scan controls so that shift paths get hold repair, which made
``scan_en`` a functional input with its full fan-out. The flow now gives
paths from the scan controls the 10 ns shift period (a multicycle of 11 in
flow/common/constraints.tcl, which sign-off does not read). That left the
lanes' stage 1 at -179 ps, which a change of the multiplier mapping brought
to -83 ps at global placement (see the synthesis record).

In ``tributary-place-2`` the worst path was the sticky ``out_overflow``
register, which sits beside the sequencer and drives its pin at the east
end through the inverter that every SDFH output needs::

   Startpoint: out_overflow$_SDFFE_PN0P_
     2   2.7   45.7   69.0   69.0 ^ out_overflow$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
     2  12.8   44.8   23.6   92.6 v _067869_/Y (INVx3_ASAP7_75t_SL)
     1   2.8   17.1   69.4  204.0 v wire91/Y (BUFx16f_ASAP7_75t_SL)
                            -46.4   slack (VIOLATED)

The output budget's estimate had left out that inverter and took 60 ps of
clock to output where SDFHx1 gives 69. The estimates in scripts/budget.py
now count 70 ps and a 25 ps inverter, so the partition keeps 235 ps of an
output path in place of 180, and the outside delay is 0.705 of the period.
This is the starting budget of the hand-off. In ``tributary-place-3`` the
worst output is ``out_data[0]`` at +8 ps, ``out_overflow`` is at +12 ps
and the worst input is ``pin_data[5]`` at +7 ps.

Open items
----------

The worst paths all start at a lane's ``first0`` register, which selects
the seed or the reference in front of the stage-1 products, and end in
``u1_low``, ``v1_low``, ``u1_high`` and ``v1_high``::

   Startpoint: g_lane[0].u_lane.first0$_DFF_P_
   Endpoint: g_lane[0].u_lane.v1_low[15]$_DFF_P_
     2   62.4   62.4 v g_lane[0].u_lane.first0$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     8   27.4   89.8 v place20058/Y (BUFx6f_ASAP7_75t_SL)
     5   49.3  139.1 v place20045/Y (BUFx6f_ASAP7_75t_SL)
    ...
     1   35.6  865.6 ^ _094777_/Y (XNOR2x2_ASAP7_75t_SL)
               -39.0   slack (VIOLATED)

The select fans out to 26 multiplexer bits, which takes 160 ps before the
products start. Moving the seed selection out of stage 1, or duplicating
``first0`` per component, would remove most of it.

Hold is -10 ps at the fast corner on the SRAM enables (50 ps of hold in
the macro's view), which the clock tree stage repairs. Clocks are ideal,
the SRAM's view is typical-only at both corners (so its figures are
estimates), no global route was run (so no overflow figure), shift mode is
not timed in the flow, and no chain has been flushed in simulation yet.

Checks
------

``signoff run signoff/cpr_tributary.toml --early
build/tributary/4_1_global_place.odb`` passed lock, placement (taps), sdc,
constrained and exceptions (SIGNOFF PARTIAL, 26,412 timed endpoints). The
floorplan check passed all nine items on ``tributary-place-3``. Each of the
flow's own stops was seen to fail once:

=======================================  ===========================================================
bad input                                result
=======================================  ===========================================================
SDC naming a port that does not exist    ``[WARNING STA-0366] port 'out_spare' not found.``, stage stops
SDC without its output delays            check_setup lists the unconstrained outputs, stage stops
a second SRAM over the first             ``[ERROR MPL-0041] ... Found overlap with other macros``
rails half outside the core              ``[ERROR PSM-0069] Check connectivity failed on VSS.``
pin file with two pins swapped           floorplan check: FAIL pins, exit 1
floorplan database as the placed one     floorplan check: FAIL macros, pins, scan chains, exit 1
=======================================  ===========================================================
