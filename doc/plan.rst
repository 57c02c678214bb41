Kythnos-CPR implementation plan
===============================

Kythnos-CPR is the multi-symbol differential phase estimator of a 144 Gb/s
DQPSK coherent transponder DSP. It is built in ASAP7 and runs at 1.125 GHz.
The chip carries four digital subcarriers on two polarizations, so eight
tributaries arrive from the equalizer, each as eight samples a cycle
(9 GBd). Each tributary is served by one instance of the hardened partition
``cpr_tributary``. The eight instances sit in two rows of four on either side
of a central spine in the top level ``cpr_top``. This plan is the
specification of both levels. The ports and registers are tabulated in the
interface description, and the review findings in the design review table.

Function
--------

Blocks and halves
~~~~~~~~~~~~~~~~~

A partition receives one beat of eight samples per accepted ``in_valid``.
Sample ``i`` of a beat is in ``in_data[16i+15:16i]``, with the I part in the
upper byte and the Q part in the lower byte, both two's complement. Sample 0
is the first in time.

The sample stream is cut into blocks of 64 symbols (eight beats). A half-frame
(a half) is ``4 * LANES`` blocks, which is ``32 * LANES`` beats and 2,048
symbols at eight lanes. Block ``j`` of a half (``j = 0`` to ``4 * LANES - 1``)
is processed by lane ``L = j / 4`` in interleave slot ``q = j mod 4``.

Every block is detected against its own reference, which starts from a seed.
The seed of block ``j > 0`` is the last sample of block ``j - 1`` of the same
half. The seed of block 0 is the last sample of the previous half. The first
half after a reset seeds its block 0 with zero, so that no output depends on
the state before the reset.

Reference loop
~~~~~~~~~~~~~~

For each symbol ``n = 0`` to 63 of a block, with sample ``x = xi + j*xq`` and
reference ``R = Ri + j*Rq`` (``R`` is the seed at ``n = 0``), the lane forms
the product ``p = x * conj(R)`` seen on axes turned by 45 degrees. All
arithmetic is exact integer arithmetic, and ``>>`` is an arithmetic shift
(rounding towards minus infinity)::

    a = xi + xq                       b = xq - xi
    u = Ri*a + Rq*b                   (Re p + Im p)
    v = Ri*b - Rq*a                   (Im p - Re p)

The decided phase step ``d`` follows from the signs of ``u`` and ``v``, and
is Gray mapped, so the two hard bits are the signs of ``u`` and ``v``:

======  ======  ==========  ==================================
u       v       d (deg)     rotated term ``rot(A)``
======  ======  ==========  ==================================
>= 0    < 0     0           ``( Ai,  Aq)``
>= 0    >= 0    90          ``(-Aq,  Ai)``
< 0     >= 0    180         ``(-Ai, -Aq)``
< 0     < 0     270         ``( Aq, -Ai)``
======  ======  ==========  ==================================

where ``A = F * R`` component by component and ``F = cfg_forget`` (0 to 31),
so the forgetting factor is ``alpha = F / 32``. The next reference of the
block is::

    R' = sat13((32*x + rot(A) + 16) >> 5)      for each of the I and Q parts

``sat13`` clamps to -4,096 to 4,095. The reference is 13 bits wide because the
steady reference reaches ``128 * 32 = 4,096`` in magnitude for a full-scale
sample and ``alpha = 31/32``. With ``|x| <= 181`` the products stay within
``|u|, |v| < 2^22``, so ``u`` and ``v`` are 23-bit values and cannot
overflow.

The seed is loaded as it is. It is not scaled by ``32 / (32 - F)``, because a
scaled seed weights one noisy sample as heavily as a whole averaged reference
(see the design review table, case R2-1). The reference therefore grows along
the block, and the soft bits are normalized for the symbol index instead.

Soft bits
~~~~~~~~~

At symbol ``n`` the expected reference magnitude is ``m(n) * |x|`` with
``m(n) = (1 - alpha^(n+1)) / (1 - alpha)``. The normalizing gain
``G(n, F)`` is defined by this integer recurrence, which the RTL evaluates
as a constant table::

    m(0) = 65536
    m(n) = 65536 + ((F * m(n-1)) >> 5)
    G(n, F) = (2^24 + (m(n) >> 1)) / m(n)        (integer division)

``G`` runs from 256 (``F = 0``) down to 9 (``F = 31``, ``n = 63``) and is 9
bits wide. With ``S = cfg_soft_shift`` (0 to 7) the soft bits are::

    u1 = clamp(u >> (10 - S), -16384, 16383)
    soft0 = clamp((u1 * G(n, F)) >> 11, -7, 7)

and ``soft1`` likewise from ``v``. ``S = 0`` suits full-scale input, and
each step of ``S`` doubles the soft values. The clamp of ``u1`` is 15 bits
wide so that it never binds before the gain, because the reference grows by
up to 32 times along a block at ``F = 31``. A soft bit is negative exactly
when its hard bit is 1.

Output symbol ``i`` of a beat is ``out_data[8i+7:8i]``, with ``soft0`` in the
lower nibble and ``soft1`` in the upper nibble, each as a 4-bit two's
complement value. Output beats carry the symbols in input order.
``out_data`` is zero in every cycle in which ``out_valid`` is low.

Configuration
~~~~~~~~~~~~~

A half uses the values of ``cfg_forget`` and ``cfg_soft_shift`` sampled at the
clock edge that samples its last beat. A change on those pins therefore takes
effect only at a half boundary, and the pins may change at any time.

Timing at the partition ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Edges are counted at the partition's ``dsp_clk`` pin. Every input is sampled
into a register at the pin, and every output is driven from a register.

* A beat is accepted at edge ``e`` when ``in_valid`` and ``dsp_rst_n`` are
  both sampled high at ``e`` and the input rule below allows it.
* The first output beat of a half is driven from edge ``e_H + 265``, where
  ``e_H`` is the edge that accepted the half's last beat. The other
  ``32 * LANES - 1`` output beats of the half follow on consecutive edges.
  This half latency does not depend on gaps in ``in_valid``.
* With continuous input at eight lanes, every symbol leaves 520 edges after
  the edge that accepted it (two halves, 512, plus 8).

Input rule and overflow
~~~~~~~~~~~~~~~~~~~~~~~

Any 256 consecutive edges may accept at most ``32 * LANES`` beats. A beat
sampled valid at edge ``e`` is dropped when the beats accepted at edges
``e - 255`` to ``e - 1`` already number ``32 * LANES``. A dropped beat sets
the sticky status ``out_overflow`` from edge ``e + 1``. ``cfg_overflow_clear``
sampled high at edge ``c`` clears it from edge ``c + 1``, unless a drop sets
it at the same time, which wins. At eight lanes the rule allows every
pattern, so ``out_overflow`` stays low.

Reset
~~~~~

``dsp_rst_n`` of the partition is synchronous and active low. Sampled low at
edge ``k``, it clears every control register at edge ``k + 1``: ``out_valid``
and ``out_overflow`` are low from edge ``k + 1``, a half in progress at
either end is discarded, and the beat counter restarts and the input rule's window is emptied. One edge
of reset is the minimum length. The first half after the reset starts with the first
beat accepted after it.

Top level
~~~~~~~~~

Tributary ``t`` (0 to 7) takes ``eq_valid[t]`` and ``eq_data[128t+127:128t]``
and drives ``fec_valid[t]`` and ``fec_data[64t+63:64t]``. Tributaries 0 to 3
are the instances ``u_tributary_s0`` to ``u_tributary_s3`` and tributaries 4
to 7 are ``u_tributary_n0`` to ``u_tributary_n3``.

Every tributary passes exactly four top-level registers: the west capture
register, the input station beside its partition, the output station beside
its partition and the east alignment register. The top half latency is
therefore 269 edges of ``dsp_clk`` at the top's pins: the first ``fec_``
beat of a half is driven from edge ``k_H + 269``, where ``k_H`` is the edge
that sampled the half's last ``eq_`` beat. With continuous input every
symbol leaves 524 edges after it entered. Reset and configuration reach
each partition through registers of the same depth as its data, so that
all eight tributaries of aligned inputs leave on the same edge.

``fec_data`` of a tributary is zero whenever its ``fec_valid`` is low.

The low-confidence counter of tributary ``t`` adds, for every valid beat at
the east alignment register, the number of its 16 soft bits whose magnitude
is at most ``lowconf_threshold`` (0 to 7). It is a 32-bit counter that
saturates at all ones. A read returns the count and clears it in the same
``dsp_clk`` cycle as the snapshot, and the increments of that cycle start
the new count, so no count is lost.

Partition microarchitecture
---------------------------

The partition holds the sequencer, the input corner turn, ``LANES`` detection
lanes and the output corner turn. All schedules of a half are fixed offsets
from its swap cycle ``E``, the cycle in which the input banks write the
half's last pair of beats. The input banks write in even cycles, so ``E`` is
even and follows the last beat's pin cycle ``e`` by one cycle (``e`` odd,
an early half) or two (``e`` even, a late half).

Schedule of a half
~~~~~~~~~~~~~~~~~~

===========================================  ===============================
event                                        cycle
===========================================  ===============================
last beat in the pin register                ``E - 1`` (early), ``E - 2`` (late)
last pair written to the input banks         ``E``
lanes copy their four seeds                  end of ``E``
input read slot ``s`` (0 to 127)             ``E + 1 + 2s``
lane buffer ``s mod 4`` loaded               end of ``E + 2 + 2s``
stage 0 of processing step ``t`` (0 to 255)  ``E + 6 + t``
stage 1 (loop entry) of step ``t``           ``E + 7 + t``
gain ``G(t / 4, F)`` looked up               ``E + 8 + t``
soft symbol of step ``t`` registered         ``E + 11 + t``
word ``(q, v)`` complete in its hold         end of ``E + 23 + 16v + q``
output write slot ``k`` of window ``v``      ``E + 25 + 16v + 2k``
output read slot ``p``                       ``E + 260 + 2p``
first output beat driven                     ``E + 263`` (late), ``E + 264`` (early)
===========================================  ===============================

Step ``t`` processes symbol ``n = t / 4`` of the block in interleave slot
``q = t mod 4`` in every lane. Because the first output beat is driven from
``e + 265`` in both cases, the half latency does not depend on the parity of
the last beat. The early half is delayed by one register at the output (the
DR10 fix).

Input corner turn
~~~~~~~~~~~~~~~~~

Eight banks of ``fakeram7_256x32`` hold two samples a word (the earlier
sample in bits 15:0). Word ``w`` of block ``(L, q)`` is in bank
``(L + w) mod 8`` at address ``{half, L, q, w[4:3]}``. The first beat of a
pair is staged, and the second beat completes eight words of one block. They
are written in one slot at one address to all eight banks, rotated by ``L``
words, so the write side never conflicts. At read slot ``s`` every lane reads
word ``s / 4`` of its block ``q = s mod 4``, so lane ``L`` reads bank
``(L + s / 4) mod 8``. All lanes read different banks, and one rotator by
``(s / 4) mod 8`` delivers the words. Each lane keeps one word per
interleave slot.

The seed of block ``j > 0`` is written into seed register ``j`` when the
last beat of block ``j - 1`` arrives. The last sample of a half goes into
the carry register, and at the same edge the carry moves into seed register
0. The carry is cleared by reset, so the first half's block 0 is seeded with
zero (DR12). Because the offset from the swap to stage 0 plus the read
latency is seven cycles, more than the six that the next half's seed writes
allow, every lane copies its four seeds at the swap (double-buffered seeds,
DR1).

========================================  ====================  ===========
hazard                                    worst case            margin
========================================  ====================  ===========
bank read and write in one cycle          none: writes even,    by parity
                                          reads odd
input word overwritten by half ``H + 2``  lane 0, slot 0,       14 cycles
before half ``H`` reads it                word 31
seed ``j >= 1`` overwritten before the    block 1, continuous   6 cycles
lanes copy it                             input, late half
seed 0 overwritten before the copy        carry moves at the    253 cycles
                                          last beat only
lane word read before it is loaded        slot 3                0 cycles
lane word overwritten before its second   slot 0                0 cycles
sample is taken                           (same edge)
========================================  ====================  ===========

A margin of 0 cycles means that the reading register samples the old value
at the same edge at which the new value is written, which is safe in a
synchronous design but leaves no slack for an extra pipeline stage. The
14-cycle margin of the input words holds because the input rule keeps the
last beats of consecutive halves at least 256 edges apart (DR9).

Detection lane
~~~~~~~~~~~~~~

The reference loop has exactly four register stages, so the four blocks of
a lane circulate through it one cycle apart and no block's state is
multiplexed. Stage 0 selects the sample, forms ``a`` and ``b`` and selects
the seed. Stage 1 takes the seed instead of the loop state at a block's first
symbol, splits the reference into a signed upper part (bits 12:7) and an
unsigned lower part (bits 6:0), and forms the partial sums
``Rhigh*a + Rhigh*b`` and ``Rlow*a + Rlow*b`` for ``u`` and ``v`` together
with ``F * R``. Stage 2 completes ``u`` and ``v`` (23 bits). Stage 3
decides the quadrant from their signs, rotates ``F * R`` and adds ``32x``
and the rounding constant (19 bits). Stage 4 shifts, saturates to 13 bits
and closes the loop. The soft bits are formed in two registers outside the
loop from stage 2's ``u`` and ``v`` and the shared gain.

======================  =========  ======================================
quantity                width      range
======================  =========  ======================================
sample part             8          -128 to 127
``a``, ``b``            9          -256 to 254
reference part          13         -4,096 to 4,095
``F * R`` part          18         -126,976 to 126,945
``u``, ``v``            23         below 2^22 in magnitude
loop sum before shift   19         below 2^17 in magnitude
scaled soft value       15         -16,384 to 16,383
soft bit                4          -7 to 7
======================  =========  ======================================

The gain table holds ``G(n, F)`` for all 2,048 pairs and is read once a
cycle for all lanes, because every lane processes the same symbol index in
the same cycle.

Output corner turn
~~~~~~~~~~~~~~~~~~

Four banks hold four soft symbols of one block a word, double buffered.
Word ``v`` of block ``j = 4L + q`` (symbols ``4v`` to ``4v + 3``) is in
bank ``(v + L) mod 4`` at address ``{half, j, v[3:2]}``. All lanes complete
word ``v`` of their four blocks within four cycles of every 16, so the words
are held. Each lane packs three symbols per interleave slot and moves the
completed word into a hold register. The eight write slots of each 16-cycle
window write interleave slot ``q = k / 2`` of lanes 0 to 3 (``k`` even) or 4
to 7 (``k`` odd). Those four lanes address four different banks. A read slot
reads words ``4u`` to ``4u + 3`` of one block from all four banks at one
address, which gives two output beats.

The output banks write in odd cycles and read in even cycles. The read of
slot ``p = 4j + u`` may start at ``E + o`` for any even ``o`` from 260 to
302. At 260 the last word that it needs (lane 0, slot 0, word 15) was written
one cycle earlier. At 302 the first write of half ``H + 2`` to the same
address comes one cycle later. The plan starts at 260, for the shortest
latency.

The output corner turn holds 768 packing and 1,024 hold flip-flops, 168 for
the bank pins and 195 for the output beat and its delay, about 2,155 in all.
Staggering the lanes instead would have needed a delay line of about 900
flip-flops in the lanes' inputs and a second bank map, and would not have
removed the packing registers.

Sequencer
~~~~~~~~~

The sequencer counts accepted beats, toggles the write half at each half's
last beat, derives ``E`` from the parity of that beat, and runs four
counters of 256 cycles (stage 0, packing, output writes and output reads),
each started from the previous one at its fixed offset. Each counter serves
one half at a time, because swaps are at least 256 cycles apart. It samples
the configuration with the half's last beat and loads the loop's forgetting
factor at ``E + 6``, the gain table's at ``E + 7`` and the soft-bit shift at
``E + 8``, so that a half's symbols all see its own configuration.

Clock gates serve the lanes (enabled from ``E`` to ``E + 265``), the
packing and hold registers (enabled while packing) and the configuration
registers. The pin registers, the banks' pin registers and the output stage
are not gated.

Size
----

At six lanes the partition synthesizes to 71,655 cells (release-2; the
synthesis of sig-tributary-2, before the flow's synthesis script changed,
gave 72,005), where the specification estimated about 30,000. The
flip-flops are close to the first estimate (6,313 against about 6,500 at
eight lanes), so the excess lies in the combinational logic, and most of it in
the lanes. Each lane forms the products that the reference loop's widths
require (a 13-bit reference against 9-bit sample sums, and the forgetting
factor against the reference) within its four stages, which takes about
9,200 cells a lane. The corner turns follow with their rotators and the hold
words of the output side. Scan adds no cell, because every flip-flop is
swapped for a scan flip-flop of the same drive, and the clock tree adds about
400. The placed partition holds about 10,400 cells that the back end added,
mostly hold buffers and timing repair.

The table counts a synthesis of the partition with its hierarchy kept, in the
flow's settings (``make size-table``). It gives about 5% more cells than the
flat synthesis, since no logic is shared across units. The placed rows come
from the final netlist by the instance names that the back end gives, and the
chip's total is eight placed partitions and the placed top, against the
specification's estimate of 252,000. The figures are from the released
pair (release-2); before the new outline the table gave 74,898 cells with the
hierarchy kept and 635,386 placed in the chip (sig-tributary-2 and
sig-top-1).

.. begin cell-breakdown: generated by scripts/cell_breakdown.py (make size-table) from a synthesis with the hierarchy kept, the partition's final netlist and the sign-off reports of both levels (release-2 (SIGNOFF PASS at both levels)); do not edit

These figures come from release-2 (SIGNOFF PASS at both levels).

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - Unit
     - Cells
     - Each
     - Flip-flops
   * - detection lanes (6 instances)
     - 55,469
     - 9,245
     - 3,198
   * - gain table (shared by the lanes)
     - 614
     -
     - 9
   * - input corner turn
     - 7,619
     -
     - 888
   * - output corner turn
     - 10,039
     -
     - 1,687
   * - sequencer
     - 1,131
     -
     - 392
   * - clock gates (8 instances)
     - 8
     - 1
     - 0
   * - pin registers and top glue
     - 286
     -
     - 139
   * - SRAM macros (fakeram7_256x32)
     - 12
     -
     -
   * - synthesized, hierarchy kept
     - 75,178
     -
     - 6,313
   * - synthesized flat, as signed off
     - 71,655
     -
     -
   * - scan: flip-flops swapped one for one
     - 0
     -
     - 6,313
   * - clock tree buffers, placed
     - 391
     -
     -
   * - hold buffers, placed
     - 3,897
     -
     -
   * - timing and slew repair, placed
     - 5,884
     -
     -
   * - port buffers, placed
     - 221
     -
     -
   * - synthesized cells left after placement
     - 65,398
     -
     -
   * - partition, placed (taps, end caps, fill and SRAMs left out)
     - 75,791
     -
     -
   * - chip, placed: 8 x 75,791 + top 26,165
     - 632,493
     -
     -
   * - chip, the specification's estimate
     - 252,000
     - 2.51 x
     -

.. end cell-breakdown

Floorplan
---------

Partition
~~~~~~~~~

The partition outline is derived from the frozen netlist at 53% starting
utilization and an aspect of 1.6:1, as the floorplan report computes it
(run ``tributary-flow-6``). The netlist holds 9,149.0 um2 of cells with scan
flip-flops and taps, and the twelve SRAMs take 4,213.4 um2, so the core needs
13,362.4 / 0.53 = 25,212 um2. Its height is the square root of a sixteenth
of that, 125.5 um, rounded to whole row pairs of 0.54 um (232 pairs, 125.28
um), so that the mirrored copies of the north row stay on the row grid. The
width is 25,212 / 125.28 = 201.25 um, rounded up to the site grid, 201.258
um. With 1.08 um above and below the core for the outer rails, the die is
201.258 by 127.44 um (25,648 um2, aspect 1.58:1), and the utilization at the
floorplan is 53.00%. The floorplan stops when the utilization is more than a
point off 53%, so a netlist that grows gets a new outline and not a denser
core. The earlier outline of 197.64 by 125.28 um was kept from the first
synthesis and reached 55.2% with the final netlist.
The north edge
faces the spine and carries every data and control pin in the spine
stations' bit order (constraints/cpr_tributary.pins, written by
scripts/pin_order.py): the input bits in the western part and the output
bits in the eastern part, so that data flow west to east inside the
partition as along the spine. The scan inputs, ``dsp_clk`` and the scan
outputs sit between the two groups, so that a top chain crosses each
partition of a row at one place. No macro stands on the north edge. The eight
input banks stand in two rows of four against the west edge and the four
output banks in two rows of two against the east edge, mirrored so that
their pins face the logic, with channels for pin access and the SRAM hold
buffers. Signals are routed on M1 to M6, and the supply pins are on M6.

Top level
~~~~~~~~~

The spine's height is set by its busiest cross-section, the west end, where
1,040 input bits and 12 shared wires cross (scripts/spine_tracks.py). Only
M4 and M6 are counted, at half their tracks (18.23 tracks a micron), because
M2 serves the stations' own cells and M7 to M9 are vertical or carry power.
That gives 57.71 um, rounded up to 57.78 um (107 row pairs). The die is
841.32 by 309.42 um: four partition widths, three channels of 9.72 um and
two end regions of 10.37 um for the capture and alignment registers, by two
partition heights and the spine. The outline is wider than the first
estimate of 760 um because the partition grew with the first synthesis.

Clocking
--------

``dsp_clk`` enters at the west end of the spine and is carried by a trunk
along the spine with a tap at each column. The tree is balanced to each
partition's clock pin plus that partition's insertion delay, so every
instance sees one context. ``fab_clk`` serves only the AHB slave and the
crossing logic.

The trunk is built by ``flow/top/clock_trunk.tcl`` and found by query, not
by name lists:

* a chain of BUFx12f repeaters from the ``dsp_clk`` pin along the spine's
  centre line to a hub, and chains west and east of the hub, one repeater
  every 70 um, which keeps every trunk and tap input under 55 ps of slew at
  SS;
* a tap for each column pair of partitions (BUFx24 driving the two clock
  pins), one for each column's station group, one for each end fence and
  one for the other port registers;
* a tree under each register group's tap only, built by the tree builder
  with the group's tap net as its root, with leaf clusters of at most 16
  registers within 25 um (24 within 30 um left 7 station pins at 63.9 ps of
  slew at TT against 60 ps, sig-top-3);
* delay buffers (BUFx4) ahead of the taps, added in rounds against the
  measured delay of a buffer.

Targets. Every partition pin is padded to the latest one. The stations are
balanced to that pin plus the partition's port registers' mean latency,
which the partition's timing view writes at each corner (226.3 ps at SS),
and not to the view's clock-tree figure, which is its latest register.

The port registers. Sign-off holds every register on a port path within
5% of the period (44.4 ps) of the mean clock arrival over all the top's
registers, at SS, TT and FF. Of the 3,674 ``dsp_clk`` registers, 1,704 sit
at ports: the west capture registers (1,040, with the capture valid and
overflow-clear registers), the east alignment registers (664, with the
low-confidence flags), and the registers that end the scan chains beside
the scan-out pins. The rest are station registers, which follow their
partitions' port registers. With a share f = 0.46 of the registers at the
ends and the ends a lead D ahead of the stations, the ends sit
(1 - f) D = 0.54 D before the mean and the stations 0.46 D after it. With
about 10 ps of spread inside an end group, D may be at most
(44.4 - 10) / 0.54 = 64 ps at SS, where the spread of the insertion is
largest, or about 36 ps at FF.

The equalizer hold. The equalizer inputs' budget counts from the top
register nearest the mean arrival, without reconvergence credit, so the
hold slack of an input at a corner is about
``0.95 R + d - 1.05 W - 8 - t_hold``: the derate of the whole insertion (R
for the reference register, W for the capture register) falls on it. At
W = R = M this asks for about 50 ps at FF (36 ps of derate, 8 ps of
uncertainty, 9 ps of hold time) less the port buffer's 11 ps. A west lead
of 18 ps before the mean at FF leaves about 20 to 30 ps an input, which the
kit's hold buffers carry inside the west fence (two HB1xp67 or one HB4xp67
an input; the fence is sized for five buffers an input).

Targets, on the calibrated wires below. The west capture registers lead
the stations by 26 ps at FF (``WEST_EARLY``), the east alignment registers
by 22 ps (``EDGE_EARLY``) and the other port registers, which get a tap of
their own (the chain tails, found by tracing each register's output to a
port through single-input cells and through the configuration's clock
gate), by 20 ps (``PORT_EARLY``). The margin is kept on the late side,
since the earlier estimate put the taps far from the hub late and the
routed wires early. The hub stands at 0.32 of the span from the west end.

Wire estimate. The platform's layer figures give a wire 0.17 to 0.19 fF/um;
the extraction of the routed trunk (70 um stretches on M4) gives 0.070 to
0.077 fF/um and 20 ohm/um. On the platform's figures each trunk stretch was
about 8 ps slow at SS, and the taps balanced on that estimate came out on
the routed wires up to 88 ps early the farther they stood from the hub: the
partitions' clock pins spread over 47 ps at SS and the east alignment
registers led the stations by 69 ps at FF where 48 were set (sig-top-3).
The tree stage and its repair now estimate clock wires at 20.1 ohm/um and
0.075 fF/um (flow/top/clock_rc.tcl); signal wires keep the platform's
figures.

==========================================  ==============  ==============
figure (top-flow-17, tree stage, ps)        SS              FF
==========================================  ==============  ==============
mean over all registers                     575.8           347.0
west capture against the mean               -28.8 to -22.9  -19.4 to -15.8
east alignment against the mean             -38.9 to -31.5  -17.3 to -11.5
chain tails and configuration registers     -20.6 to +33.4  --
stations against the mean                   -15.1 to +42.4  -13.6 to +31.1
partition pins                              368.8 to 382.3  --
stations against their partitions' port     -7.4 to +14.8   --
registers
clock slew at the registers, largest        46.4            --
hold buffers after the tree                 1,526
==========================================  ==============  ==============

On the routed wires the east alignment registers came out 7 ps earlier
against the mean than this estimate, and the ECO stage gave the east and
the other port registers' taps one delay buffer each (``top-eco-2``).
Sign-off then measured the port registers within 38.8 ps of the mean at
SS, 33.1 ps at TT and 30.3 ps at FF, and 37.9 ps of clock slew at TT
(``sig-top-4``). The released top, which the flow makes since it sorts its
fences and clock gates by name, measured 38.4, 32.7 and 30.2 ps and 37.5
ps (release-2).

The kit's hold buffers (HB1xp67 to HB4xp67), which the platform bars with
its ``*xp*`` pattern, are freed for the top's hold repair only; each gives
several times a buffer's delay for its area. Their count fell from 5,295 to
9,247 buffers in the trials of the earlier outline (runs/closure.rst) to
1,046 with the ends 81 ps ahead at FF, and is 1,526 with the ends within
the port limit; global routing does not overflow at the west end.

Inside the partition the SRAMs are taken off the clock before the tree is
built and hung on the nearest register leaf afterwards, because the tree
builder would otherwise give them a macro tree of their own that clocks them
well ahead of the registers that feed them.

Power
-----

Each SRAM counts 3.2 mW from its Liberty at the workload's clock (above the
specification's 2.5 mW), so the twelve of a partition take about 38 mW. The
drop limit of 3% per rail is shared as 0.6% inside the partition and 2.4% in
the top. The drop is analysed at the typical corner (0.7 V), so the top's
share is 16.8 mV per rail.

The top's grid has M1 and M2 rails under its own rows, M7 straps, and an M8
and M9 mesh whose M9 straps are the top's supply pins and carry the bumps. M6
is left to the spine's signals, so each M7 strap reaches the rails through a
via stack from M2. The partitions' supply pins are their M6 straps (0.288 um
wide, 4.32 um apart per rail), which the top's M7 straps cross. Every
position is computed by ``flow/top/pdn.tcl`` from the die, the rows and the
partitions in the database, so the grid follows a new partition outline
without edits. The strap widths are the widest that the kit allows on M7
(0.544 um, the last entry of its width table) and 1.6 um on M8 and M9.

Currents
~~~~~~~~

The currents below come from the workload's power per instance in the
top's sign-off (sig-top-ir-1), at 0.7 V. The partitions draw nearly all of
it, but the capture fence draws more per area than a partition does.

============================  ==========  ===========  ================
region                        power (mW)  area (um2)   current (uA/um2)
============================  ==========  ===========  ================
each partition                72.0        24,760       4.15
west end of the spine         2.5         749          4.8
east end of the spine         1.6         749          3.1
rest of the spine             20.3        47,400       0.61
============================  ==========  ===========  ================

A strap fed at both ends of a span ``L`` and loaded evenly with a current
``I`` drops ``I R / 8`` at its middle, where ``R`` is the resistance of the
span. Below, ``J`` is a current density from the table, ``P8`` and ``P9``
are the pitches per rail of M8 and M9, ``w`` is a strap's width and
``rho`` is 0.4 ohm a square, the sign-off's figure for M7 to M9. The rails
are M1 and M2 of 18 nm in parallel, about 28 ohm per um, and each serves a
band of 0.54 um.

Mesh
~~~~

The M8 and M9 straps come in VDD and VSS pairs, 8.75 um apart centre to
centre, at most 35 um apart per rail, with one bump of each rail where its M8
and M9 straps cross. Along each axis of length ``L`` the pitch is
``L / (n + 0.5)`` for the smallest ``n`` that keeps it within 35 um, and the
end pairs are centred a quarter pitch inside the die edges. Both rails thus
have a strap and a bump within half a pitch of every edge of the die. The
first mesh was counted from the core's corner with VSS first, which left VDD
no strap in the first 26 um of the core and VSS none in the last 32 um,
where the capture and alignment fences sit. On the current die
(846.504 by 309.42 um) there are 25 M9 pairs every 34.551 um and 10 M8 pairs
every 32.57 um, so 250 bumps per rail. An M8 strap over a partition collects
a band of 32.57 um between bumps 34.55 um apart, which drops
``J P8 P9^2 rho / (8 w) = 5.1 mV`` (0.72%) at mid-span.

M7 over the partitions
~~~~~~~~~~~~~~~~~~~~~~

Over a partition an M7 strap every ``p`` per rail carries ``J p`` per um
between M8 straps ``P8 = 32.57`` um apart, which drops
``J p P8^2 rho / (8 w)``: 4.4 mV at 10.8 um and 2.2 mV at 5.4 um. The
routed top has no signal on M7 over the partitions, so a dense pitch costs
no routing. The sign-off's analysis, however, feeds a partition's current
into the centre and the two ends of each M6 pin strap rather than along it,
so most of it enters along the partition's middle column, and the M7 straps
next to that column carry it. The drop therefore depends on the pitch more
than the even-load figure says. These are the worst partition pins of drop
analyses on sig-top-1's routed database with only the grid rebuilt (the
first row with the first grid, the others with the new mesh):

=====================  ============  ============
M7 over partitions     VDD (mV)      VSS (mV)
=====================  ============  ============
10.8 um, old mesh      20.5          19.0
10.8 um                18.8          13.0
5.4 um                 9.6           9.8
2.7 um                 9.1           8.2
=====================  ============  ============

Halving the pitch from 10.8 um halves the drop, and halving it again gains
less than 2 mV for twice the vias, so the limit is 5.4 um. The script
spreads the pairs evenly over the partition's width (37 pairs every
5.341 um on the current outline) in a grid of the partition's own. pdngen
then cuts the spine's straps at the partition edges and adds a strap to a
channel that would be left without one.

M7 over the spine
~~~~~~~~~~~~~~~~~

In the middle of the spine a rail fed every 10.8 um carries
``0.61 uA/um2 x 0.54 um x 10.8 um = 3.6 uA`` between feeds and drops 0.13 mV,
so the straps stay 10.8 um apart there (76 pairs between the end regions).
They keep their phase from the core's west edge, so the spine and the
channels keep the M7 and via-stack columns that the routed top was built
around.

The rows of the end regions beside the partitions stop at the partitions'
halo, so each rail there is 11.88 um long and is fed only by the straps over
its end region. With the spine's pattern an end region held one pair, near
the die edge, and a rail's far end was 9.2 um from its feed. Two rows of
hold buffers beside ``u_tributary_n0`` draw about 0.16 mA from the VDD rail
between them, which drops ``I R L / 2 = 20 mV`` along it, and the analysis
read 16 mV from the feed to the rail's end (22.9 mV in all at ``hold13270``,
12.07, 183.87 um). Each end region therefore has a pair flush with both ends
of its rows (10.25 um apart on the current floorplan), which feeds every
rail from both ends and brings the same rail to ``I R L / 8 = 6.6 mV``. A
third pair between them would give about 1.2 mV, but in a trial flow its
via stacks left 17 router violations in the capture fence.

Measured
~~~~~~~~

These are sign-off drop analyses of the routed top at the workload's power
(600 mW in all), with the bumps from the final DEF. The partitions'
figures are the worst pin of the eight instances.

=====================  ==========  ==========  ==============  ==============
run                    VDD (%)     VSS (%)     partitions      top cells
                                               (mV, VDD/VSS)   (mV, VDD/VSS)
=====================  ==========  ==========  ==============  ==============
sig-top-ir-1 (before)  3.43        2.72        20.5 / 19.0     24.0 / 15.2
sig-top-ir-3 (after)   1.63        1.61        11.4 / 11.3     10.5 / 8.9
=====================  ==========  ==========  ==============  ==============

With the partition's own 0.32% the two levels drop 1.95% (VDD) and 1.93%
(VSS) against 3%. ``make top-drop-map`` draws the map of a run
(``runs/top_drop.png``).

Budgets
-------

The partition's port budgets are set from estimates by scripts/budget.py and
recorded as the starting budgets in constraints/budgets_start.json. Every
input is registered at the pin and every output comes from a register, so
the partition keeps a small share: 225 ps of the period for data inputs,
270 ps for outputs and 460 ps for the test inputs, whose fan-out tree is
long. The data inputs' share counts the 5% derate spread on the insertion
and about 40 ps of hold buffers, because an input register can see its
clock 30 ps after the mean arrival, and their minimum delay is 13 ps, a
station's clock-to-output at FF less that skew. The rest belongs to the
top's station-to-pin wiring. The budgets are
rebudgeted once from flat timing across both levels once both levels are
routed. Kythnos-CPR flat timing, section Rebudget, gives the
method and where the budgets before and after are recorded.

ECO 1: FEC output disable
-------------------------

Release 1.1 lets the FEC neighbor switch an unused tributary off at the east
boundary. ``CONTROL[31:24]`` is ``fec_disable``, reset value 0, and bit
``t`` holds tributary ``t``'s output station at zero, so its ``fec_valid``
stays low, its ``fec_data`` zero and its counter still. Kythnos-CPR
interface, sections Data path, Register map, Configuration transfer and
Resets, gives the behavior at the ports. The change is made as an ECO on the
released top. The partition, its views, its sign-off and the constraint set
stay as released, and ``make`` still rebuilds release 1.0 from the same RTL
and scripts.

Logic
~~~~~

The patch (``eco/eco1_rtl.patch``) touches four top-level modules.

========================  ==========================================  =====
module                    change                                      flops
========================  ==========================================  =====
``cpr_ahb_regs``          ``control_fec_disable_q``, written from     8
                          ``ahb_wdata[31:24]``, read back in bits
                          31:24 of ``CONTROL``
``cpr_config_cdc``        transfer copy ``transfer_fec_disable_q``    16
                          and DSP copy ``fec_disable_q``, loaded on
                          ``capture`` and cleared only by the fabric
                          reset's synchronizer on ``dsp_clk``
``cpr_station_out``       ``fec_disable_q`` beside the station, and   8
                          the valid and 64 data inputs of the
                          station ANDed with its inverse
``cpr_top``               connections                                 0
========================  ==========================================  =====

The patched top synthesizes to 11,878 cells against the released 11,186
(692 more, 32 of them flip-flops). Of these, 520 are the AND terms at the
stations' D inputs. The rest of the difference is ABC mapping unchanged
logic differently (the counters' adders among it), which the ECO does not
copy, because the cone comparison finds those cones equal in function.

Gating point
~~~~~~~~~~~~

The gate can stand at the output station's D inputs or at the east
alignment register's. An AND2 costs 37 to 50 ps at SS with the derate. The
released database's least slack over the 65 D pins of each group
(``make eco1-gating-point``, flow timing on the released extracted wires,
run eco1-2) decides:

=========  ==================  ==================  ==================
tributary  station D setup     alignment D setup   hold, station and
           (ps)                (ps)                alignment (ps)
=========  ==================  ==================  ==================
0          170.8               28.8                18.1 / 15.2
1          196.6               220.7               20.5 / 23.8
2          378.4               352.9               16.0 / 19.5
3          564.6               542.8               16.5 / 20.3
4          94.0                25.3                18.1 / 19.1
5          200.7               209.3               23.0 / 24.6
6          360.7               380.8               24.6 / 19.6
7          565.4               547.0               17.1 / 19.1
=========  ==================  ==================  ==================

The alignment registers of column 0 end the 715 um spine paths with 25 to
29 ps to spare, less than the gate costs, while every station keeps at
least 94 ps. The gate is therefore placed at the station's D inputs, and
every existing repeater keeps its load. Note that the valid register of
each output station is placed in the east fence with the alignment
registers (the fence takes registers by the name ``u_east_align``, which
synthesis gives the station's valid register after the net it drives), so
its data input already crosses the spine through repeaters. Its gate goes
beside it, at the east end, and the station copy of ``fec_disable`` reaches
it through the new net's repeaters.

Method
~~~~~~

The ECO is made on ``build/top/final.odb`` by the stages of
``flow/top_eco1.mk``, one script each, every stage redone only when its
inputs' content changes:

#. ``eco1-source``: a copy of the sources with the patches of ``eco/``
   applied and the bench's cases generated in it.
#. ``eco1-synth``: the patched top through the top's own synthesis script
   and settings.
#. ``eco1-cones``: the fan-in cone of every endpoint (flip-flop inputs,
   clock-gate enables, output ports, partition and SRAM inputs) compared by
   name with the released synthesis (``scripts/eco_cones.py``). Cones that
   differ only in ABC's structure are proved equal and left alone.
#. ``eco1-netlist``: each changed cone copied into the released database
   (``flow/eco1/netlist.tcl``). A gate in front of a register or a
   partition pin goes right at the endpoint and takes the net there, so the
   repeaters ahead of it keep their loads. Cells left without loads are
   removed. New flip-flops keep their register names, become scan
   flip-flops and join the clock leaf of a register that they feed or are
   fed by. An input port that release 1.0 leaves unread
   (``ahb_wdata[31:24]``) gets a port buffer of the released input buffers'
   master (``BUFx2``), so that no port meets logic directly.
#. ``eco1-place``: fill removed, every released cell locked, each new
   flip-flop beside the registers of its clock leaf, each new gate beside
   the released cells that it drives or else between the pins it connects,
   repair of the new nets and paths on placement estimates with every
   released cell and net held, each new flip-flop stitched into the chain of its clock leaf right
   behind its nearest register (chain 8 for ``fab_clk``), the new cells
   legalized, and the touched nets routed globally
   (``flow/eco1/place.tcl``). A touched net that the incremental router
   leaves without guides (a net that had one pin when it started, or one
   inside a single routing cell) is guided over its pins' box.
#. ``eco1-route``: detailed route of the touched nets, with the released
   restart after a DRT-1231 stop (``flow/top/eco_route.tcl``).
#. ``eco1-repair``: extraction in a session that writes no database,
   because extraction drops the router's patches (``flow/eco1/extract.tcl``),
   then setup and hold repair of the ECO's cells on the extracted wires with
   every released cell and net kept as it is (``flow/eco1/repair.tcl``),
   and a second detailed route if the repair touched any cell. The router
   rips up and routes again released nets beside the new ones, so a
   released path can come out slower: the cells of every path still within
   5 ps of setup, released ones too, take their SLVT twins, as in the
   released flow's VT stage. The twins share footprint and pins, so no cell
   moves and no wire changes; a round that takes hold below 3 ps is undone.
#. ``eco1-final`` and ``eco1-gds``: fill, the final database, netlist,
   parasitics and GDS, with the partition's layout merged in.

``signoff/cpr_top_eco1.toml`` signs the ECO top off with the same locked
limits and bump sources as the released top, and a ``[frozen]`` table
against the released final database.

Sign-off
~~~~~~~~

The ``[frozen]`` table of ``signoff/cpr_top_eco1.toml`` keeps the ports,
pins, pin order, outline, placement and clock tree of the released final
database. Its exceptions are the eight cells that ended the
``ahb_rdata[31:24]`` cones behind the port buffers, which the new read
multiplexer replaces, and the 32 new registers, which are new sinks of the
clock tree. Fill is not counted by the check. The goals bound what the ECO
may change, from the patch's size:

=================  =======  ===================================================
figure             bound    derivation
=================  =======  ===================================================
``cells_added``    795      611 cells of the netlist change (571 gates and 32
                            flip-flops of the cone copy, 8 port buffers on
                            ``ahb_wdata[31:24]``); at most 10 buffers on each station
                            copy's net, which reaches an AND 715 um away in the
                            east fence (one per 150 um) and 65 loads (one per
                            16), 80 in all; at most 5 on each DSP copy's net
                            across the spine, 40; and a hold buffer for each
                            of the 32 new scan hops and 32 new register inputs
``cells_removed``  8        the last gate of each ``ahb_rdata[31:24]`` cone
``cells_moved``    0        every released cell is locked
``nets_rerouted``  1,918    611 new nets and 669 rewired nets of the netlist
                            change, 64 of the scan stitching (the hops in and
                            out), at most 32 clock leaves, and one new net per
                            added buffer (184): 1,560; and one released net in
                            four of the nets that the ECO sends to the router
                            (1,429 in eco1-6), 358, for released nets that the
                            detailed router rips up and routes again beside
                            the new ones
=================  =======  ===================================================

The first derivation of ``nets_rerouted`` (1,560) left the last term out,
as if the router touched only the nets that it was given, and
sig-top-eco1-2 failed on it with 1,579. A comparison of the start's and
the ECO top's DEF shows why: besides 747 new nets and 584 released nets
whose connections changed, the ECO routes changed 246 (eco1-5) and 300
(eco1-6) released nets whose connections did not, such as ``_00365_``
behind ``fec_data[337]``: the detailed router's search and repair rips
up and routes again the nets of the regions where it repairs violations,
new or not. That term is measured,
not derived: 17% and 21% of the nets sent to the router in the two routes,
bounded at 25%.

On the routed database of eco1-3, before fill, ``signoff run --only
frozen,goals`` found 747 cells added, 8 removed, 0 resized or moved and
1,519 nets rerouted, and the frozen table passed with its exceptions. On
the final ECO top (eco1-7), sig-top-eco1-3 found 755 cells added, 8
removed, 31 resized (the SLVT twins of the repair stage), 0 moved and
1,584 nets rerouted.
