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
interface description (doc/interface.rst), and the review findings in the
design review table (doc/design_review.rst).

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

    u1 = clamp(u >> (10 - S), -512, 511)
    soft0 = clamp((u1 * G(n, F)) >> 11, -7, 7)

and ``soft1`` likewise from ``v``. ``S = 0`` suits full-scale input, and
each step of ``S`` doubles the soft values. A soft bit is negative exactly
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
either end is discarded, and the beat counter restarts. One edge of reset is
the minimum length. The first half after the reset starts with the first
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
