First synthesis and the lane count
==================================

The first synthesis of ``cpr_tributary`` at eight lanes (flat Yosys with
ABC's delay script on the LVT, RVT and SLVT slow-corner libraries, run
``synth-1``, build/tributary/reports/1_synth_stat.txt) gave:

::

      12 4127.82   fakeram7_256x32
   Chip area for module '\cpr_tributary': 14558.410320
     of which used for sequential elements: 2242.404000 (15.40%)
   87187 1.46E+04 cells

This is nearly three times the estimate of 30,000 cells. To find the cause,
each unit was synthesized alone with generic gates (Yosys ``synth -noabc``
and ``abc -g``):

=================  =============  =========================================
unit               generic cells  main content
=================  =============  =========================================
cpr_lane           6,975          eight 6-to-8 by 9 partial products,
                                  two 5 by 13 and two 10 by 10 products
cpr_output_turn    6,473          hold words and their 32-way bank select
cpr_input_turn     2,699          pair rotator and lane rotator
cpr_gain_table     736            2,048-entry constant table
cpr_sequencer      306
=================  =============  =========================================

Mapping one lane to the RVT library for area gave 6,015 cells (645 um2),
and with the kit's full-adder map 7,481, so neither mapping brings eight
lanes near 30,000. The products are those that the specification's widths
require (a 13-bit reference against 9-bit sample sums), so the lane count
is the sizing parameter, as planned.

======  ====================  ====================
lanes   synthesized cells     basis
======  ====================  ====================
8       87,187                measured
7       about 79,000          scaled by lane
6       about 70,000          scaled by lane
======  ====================  ====================

``LANES`` is therefore set to 6, the count within 6 to 8 that comes nearest
30,000 cells. The tributary rate becomes six symbols a cycle (6.75 GBd), and
the input rule admits 192 beats in any 256 cycles. The partition remains
about 2.3 times the estimate, which the specification's size limit (60,000
cells, of which synthesis may hold 1.5 times) still admits. The count at six
lanes is measured by the next synthesis run and recorded in the run table.
