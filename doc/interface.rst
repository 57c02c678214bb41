Kythnos-CPR interface
=====================

The top level ``cpr_top`` takes eight equalized tributaries on its west edge,
passes each through one instance of the partition ``cpr_tributary``, and
drives the soft bits to the FEC on its east edge. A 32-bit AHB-Lite register
slave on the south edge, clocked by ``fab_clk``, sets the configuration of
every partition, shows their status and reads the low-confidence counters.
Everything else runs on ``dsp_clk``. This page describes what you see at the
ports and registers of both levels. The detection function itself, from
samples to soft bits, is specified in the implementation plan, section
Function.

Edges are rising edges of ``dsp_clk`` unless ``fab_clk`` is named. "Sampled
at edge ``k``" means the value that a register captures at that edge, and
"driven from edge ``k``" means the value that a register output holds from
that edge until the next one.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 10 48

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``dsp_clk``
     - in
     - 1
     -
     - west
     - DSP clock, 1.125 GHz
   * - ``dsp_rst_n``
     - in
     - 1
     - none
     - west
     - DSP reset, active low, asserted and released at any time
   * - ``eq_valid``
     - in
     - 8
     - ``dsp_clk``
     - west
     - beat qualifier, bit ``t`` for tributary ``t``
   * - ``eq_data``
     - in
     - 1,024
     - ``dsp_clk``
     - west
     - tributary ``t`` in bits ``128t+127:128t``, sample order as at the
       partition's ``in_data``
   * - ``fec_valid``
     - out
     - 8
     - ``dsp_clk``
     - east
     - beat qualifier, bit ``t`` for tributary ``t``
   * - ``fec_data``
     - out
     - 512
     - ``dsp_clk``
     - east
     - tributary ``t`` in bits ``64t+63:64t``, symbol order as at the
       partition's ``out_data``, zero while its ``fec_valid`` is low
   * - ``fab_clk``
     - in
     - 1
     -
     - south
     - fabric clock, 500 MHz, asynchronous to ``dsp_clk``
   * - ``fab_rst_n``
     - in
     - 1
     - none
     - south
     - fabric reset, active low, asserted and released at any time
   * - ``ahb_sel``
     - in
     - 1
     - ``fab_clk``
     - south
     - HSEL
   * - ``ahb_addr``
     - in
     - 12
     - ``fab_clk``
     - south
     - HADDR, bits 1:0 ignored
   * - ``ahb_trans``
     - in
     - 2
     - ``fab_clk``
     - south
     - HTRANS, NONSEQ and SEQ treated alike
   * - ``ahb_write``
     - in
     - 1
     - ``fab_clk``
     - south
     - HWRITE
   * - ``ahb_size``
     - in
     - 3
     - ``fab_clk``
     - south
     - HSIZE, ignored: every access reaches the whole word
   * - ``ahb_burst``
     - in
     - 3
     - ``fab_clk``
     - south
     - HBURST, ignored
   * - ``ahb_prot``
     - in
     - 4
     - ``fab_clk``
     - south
     - HPROT, ignored
   * - ``ahb_wdata``
     - in
     - 32
     - ``fab_clk``
     - south
     - HWDATA
   * - ``ahb_ready``
     - in
     - 1
     - ``fab_clk``
     - south
     - HREADY, an address phase is taken only while it is high
   * - ``ahb_rdata``
     - out
     - 32
     - ``fab_clk``
     - south
     - HRDATA
   * - ``ahb_readyout``
     - out
     - 1
     - ``fab_clk``
     - south
     - HREADYOUT
   * - ``ahb_resp``
     - out
     - 1
     - ``fab_clk``
     - south
     - HRESP, 0 OKAY, 1 ERROR
   * - ``scan_en``
     - in
     - 1
     - none
     - south
     - scan shift enable, also opens every clock gate
   * - ``scan_mode``
     - in
     - 1
     - none
     - south
     - test mode, passed to every partition
   * - ``scan_in``
     - in
     - 9
     - see `Scan`_
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 9
     - see `Scan`_
     - south
     - chain outputs

Data path
---------

Tributary ``t`` is served by one partition instance. Tributaries 0 to 3 are
``u_tributary_s0`` to ``u_tributary_s3`` in the south row, west to east, and
tributaries 4 to 7 are ``u_tributary_n0`` to ``u_tributary_n3`` in the north
row.

Every tributary passes exactly four top-level registers, whatever its column:

#. the west capture register at the west edge, which samples ``eq_valid`` and
   ``eq_data``,
#. the input station beside the partition's pins,
#. the output station beside the partition's pins,
#. the east alignment register at the east edge, which drives ``fec_valid``
   and ``fec_data``.

An ``eq_`` beat sampled at edge ``k`` is therefore sampled by its partition at
edge ``k + 2``. Each output beat of a partition reaches ``fec_`` two edges
after the partition drives it. The half latency of the top is 269 edges: the
first ``fec_`` beat of a half is driven from edge ``k_H + 269``, where ``k_H``
is the edge that sampled the half's last ``eq_`` beat, and the other beats of
the half follow on consecutive edges. With continuous input every symbol
leaves 524 edges after it was sampled. Tributaries whose inputs are aligned
leave on the same edge, because reset and configuration reach every
partition through registers of the same depth as its data.

``fec_data`` of a tributary is zero in every cycle in which its ``fec_valid``
is low. The top passes the partition's output through unchanged, so this
follows from the same rule at the partition's ``out_data``.

Bit ``t`` of ``CONTROL.fec_disable`` switches tributary ``t`` off at the east
boundary (release 1.1). While the DSP domain's copy of the bit is 1, the
tributary's output station loads 0 into its valid and data registers in
place of the partition's outputs, so ``fec_valid[t]`` stays low and
``fec_data[t]`` zero. The partition keeps running, and its beats are
discarded at the station. The counter of the tributary counts only beats
driven with ``fec_valid[t]`` high, so it stops as well. A change in the
middle of a half gives the FEC a partial half: the beats before the change
and none after it, or the reverse.

The spine registers carry no logic between them. A hop from one register to
the next may therefore use the whole cycle for up to about 600 um of
repeated wire, which takes about 250 ps at the slow corner.

Input rule
~~~~~~~~~~

Any 256 consecutive edges may carry at most ``32 * LANES`` beats on one
tributary, which at eight lanes allows every pattern. Because the partition
sees every ``eq_`` beat exactly two edges later, the window applies to the
``eq_`` edges unchanged. A beat that breaks the rule is dropped by its
partition, never appears at ``fec_``, and sets the tributary's overflow flag,
which reads 1 in ``STATUS`` within 6 cycles of ``fab_clk`` of the ``eq_``
edge that sampled the dropped beat.

Register slave
--------------

The slave follows AHB-Lite with 32-bit data. You can issue transfers back to
back: an address phase is taken at every ``fab_clk`` edge at which
``ahb_sel``, ``ahb_trans[1]`` and ``ahb_ready`` are all high, and overlaps
the data phase of the previous transfer. IDLE and BUSY transfers, and cycles
without ``ahb_sel``, get no data phase.

* Reads of ``CONTROL``, ``STATUS`` and unmapped addresses, and writes to
  anything but ``CONTROL`` and ``STATUS``, complete with no wait state.
* A write to ``CONTROL`` or ``STATUS`` completes with no wait state unless a
  configuration transfer is in flight (see `Configuration transfer`_).
* A counter read waits until its snapshot arrives, four to seven wait
  states, and up to eleven right after another counter read.
* A counter read that cannot be served ends with the two-cycle ERROR response:
  ``ahb_readyout`` low and ``ahb_resp`` high in the first cycle, both high in
  the second.

``ahb_rdata`` is valid in the last cycle of a read data phase. A write takes
effect at the edge that ends its data phase, so a read of the same register
in the next transfer returns the new value.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 16 44

   * - Address
     - Name
     - Access
     - Reset value
     - Purpose
   * - 0x000
     - ``CONTROL``
     - read, write
     - 0x0002_0018
     - configuration of every partition and of the counters
   * - 0x004
     - ``STATUS``
     - read, write 1 to clear
     - 0x0000_0100 once the resend after a reset is complete
     - overflow flags and crossing state
   * - 0x010 + 4t
     - ``LOWCONF_t``
     - read and clear
     - 0
     - low-confidence count of tributary ``t`` (0 to 7)

Every other address reads 0 with OKAY, and a write to it is ignored with
OKAY. A write to a ``LOWCONF_t`` address is ignored as well. Bits that the
tables below do not name read 0 and ignore writes.

``CONTROL``

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 58

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 4:0
     - ``forget``
     - 24
     - ``cfg_forget`` of every partition, the forgetting factor ``F``
   * - 10:8
     - ``soft_shift``
     - 0
     - ``cfg_soft_shift`` of every partition
   * - 18:16
     - ``lowconf_threshold``
     - 2
     - largest soft-bit magnitude that the counters count
   * - 31:24
     - ``fec_disable``
     - 0
     - bit ``t`` switches tributary ``t`` off at the ``fec_`` port (see
       `Data path`_). Release 1.0 ignores these bits and reads them as 0, so
       software written for it, which writes them as 0, keeps every
       tributary on.

``STATUS``

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``overflow``
     - bit ``t`` is the sticky ``out_overflow`` of tributary ``t``,
       synchronized into ``fab_clk``. Writing 1 to a bit clears the flag in
       its partition.
   * - 8
     - ``dsp_active``
     - 1 while the DSP domain is out of reset, as ``dsp_rst_n`` seen
       through a synchronizer on ``fab_clk``
   * - 9
     - ``busy``
     - 1 while a configuration transfer is pending or in flight

``LOWCONF_t`` returns the 32-bit count of tributary ``t`` and clears it.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

``CONTROL`` is held on ``fab_clk``. The DSP domain holds its own copy, which
drives the partitions and the counters. Every write to ``CONTROL`` or
``STATUS`` that completes starts one transfer of the whole configuration:
the four ``CONTROL`` fields, and the clear bits of a ``STATUS`` write (zero
for a ``CONTROL`` write).

A transfer runs as a four-phase handshake:

#. The cycle after the write, the fabric side loads a transfer copy of the
   configuration and raises its request. Nothing else loads that copy.
#. The DSP side sees the request through a two-stage synchronizer, loads the
   copy into its configuration register in one cycle, and pulses the clear
   bits for that one cycle. Its acknowledge then follows the synchronized
   request.
#. The fabric side sees the acknowledge through a synchronizer and drops the
   request. The transfer is complete when it sees the acknowledge fall, and
   only then can the next transfer start.

``STATUS[9]`` is 1 from the write until the transfer is complete, at most 12
cycles of ``fab_clk``. When it reads 0 again, the DSP domain holds the new
values, and you can rely on the following:

* A half whose last ``eq_`` beat is sampled after ``STATUS[9]`` returns to 0
  uses the new ``forget`` and ``soft_shift``. A half whose last beat was
  sampled before the write completed uses the old values. Halves in between
  may use either, but all eight partitions decide alike for halves that end
  on the same edge.
* The new ``lowconf_threshold`` applies to every ``fec_`` beat driven after
  ``STATUS[9]`` returns to 0. Beats driven before the write completed are
  counted with the old value.
* The new ``fec_disable`` applies to every ``fec_`` beat driven after
  ``STATUS[9]`` returns to 0 with ``STATUS[8]`` at 1. Beats driven before the
  write completed use the old value. During a DSP reset ``STATUS[9]`` reads
  0 although a value written then arrives only with the resend, so wait for
  ``STATUS[8]`` too. In the DSP domain a new bit acts on the ``fec_`` beat driven
  from the third edge after its configuration register loads it.
* A cleared overflow flag reads 0 in ``STATUS`` at most three ``fab_clk``
  cycles after ``STATUS[9]`` returns to 0, unless its partition has dropped
  another beat since.

Counter reads
~~~~~~~~~~~~~

Each tributary has a 32-bit counter on ``dsp_clk``. For every beat driven on
``fec_`` with ``fec_valid`` high, it adds the number of the beat's 16 soft
bits whose magnitude is at most ``lowconf_threshold``. The soft bits are
4-bit two's complement values. The value -8 has magnitude 8, so it is never
counted. The counter saturates at 0xFFFF_FFFF.

A read of ``LOWCONF_t`` raises a snapshot request towards the DSP domain,
through the same kind of four-phase handshake. In one ``dsp_clk`` cycle the
DSP side copies the counter into a snapshot register and clears it. The
increment of that cycle starts the new count, so no beat is lost or counted
twice. The fabric side then captures the snapshot and ends the data phase.
The counts of two reads of one counter therefore add up to the total over
both intervals.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Write to ``CONTROL`` or ``STATUS`` while a transfer is in flight
     - The write is held with ``ahb_readyout`` low until the transfer is
       complete. It then takes effect and starts the next transfer. The
       transfer in flight carries the values it started with.
   * - Two writes to ``CONTROL`` or ``STATUS`` back to back
     - The first completes at once and starts a transfer. The second is held
       as above. Both reach the DSP domain in order.
   * - Read of ``CONTROL`` right after a write to it
     - Returns the written value, with no wait state.
   * - Write of 1 to an overflow bit and a dropped beat on the same
       tributary
     - In the partition the drop wins at the same edge, and the flag stays
       set. An earlier drop is cleared. The clear meets the ``eq_`` beat
       sampled one edge after the DSP configuration register loads the
       transfer, the first edge at which a half's last beat takes the new
       ``forget`` and ``soft_shift``: a beat dropped at that edge or later
       keeps the flag set, and an earlier one is cleared.
   * - Counter read while the DSP domain is in reset
     - Ends with the ERROR response and clears nothing. This holds for a read
       that starts while ``STATUS[8]`` is 0 and for a read already waiting
       when the DSP reset arrives. A waiting read sees the first cycle of
       the ERROR response within 5 ``fab_clk`` cycles of ``dsp_rst_n``
       falling. Any count that its snapshot might already have taken is
       cleared by the DSP reset anyway.
   * - Counter read right after another counter read
     - The second waits until the first one's acknowledge has fallen, then
       runs as usual.
   * - Counter read and counting in the same ``dsp_clk`` cycle
     - The snapshot holds every increment before that cycle, and the
       increment of that cycle is the first of the new count.
   * - Configuration change and a half boundary
     - A half uses the DSP configuration held when the west capture register
       samples its last beat. The partition applies it from that half on.
       See `Configuration transfer`_ for how this is seen from the bus.
   * - ``eq_`` beats and the input rule
     - See `Input rule`_. Beats dropped by the rule set the overflow flag.
   * - Write to ``CONTROL`` or ``STATUS`` while the DSP domain is in reset
     - Completes with no wait state. A ``CONTROL`` write takes effect in the
       register and reaches the DSP domain with the resend after the reset.
       The clear bits of a ``STATUS`` write are discarded, since the DSP reset
       clears every flag.

Resets
------

Both resets are active low and may be asserted or released at any time.
Every register that a reset clears does so synchronously, through its own
two-stage synchronizer in its own clock. A reset therefore acts from the
third or fourth edge of each clock after it is asserted, and ends likewise
after it is released. The synchronizers of both resets are present in both
clocks. Each side of each crossing, and the low-confidence counters, are
cleared by either reset. The one exception is ``fec_disable``. Its
configuration register on ``dsp_clk`` is cleared by the fabric reset alone,
through its synchronizer on ``dsp_clk``, and keeps its value through a DSP
reset alone. The copy beside each output station has no reset of its own
and follows that register one edge later, so it is cleared one edge after it
and holds through a DSP reset as well.

Minimum length
~~~~~~~~~~~~~~

Hold either reset low for at least 10 ns, which is five cycles of ``fab_clk``
and about 11.3 of ``dsp_clk``. Both clocks must run during the reset.

The bound comes from the handshakes. A reset reaches one side of a crossing
up to four cycles of that side's clock after it is asserted (two synchronizer
stages, one cycle of phase, one of metastability), and ends there no earlier
than one cycle after it is released. The side that ends its reset first must
not see a request from before the reset, so the request's low level, set on
the other side at the latest after ``4 * 2 ns``, must pass that side's
synchronizer (``2 * 0.888 ns`` more) before the reset ends there. That needs
``4 * 2 + 2 * 0.888 = 9.8 ns``. Everything else needs less: a partition
needs one edge of reset at its pin, and the two-stage synchronizers need two
cycles of their own clock.

DSP reset alone
~~~~~~~~~~~~~~~

Let ``a`` be the first edge at which the synchronizer of ``dsp_clk`` samples
``dsp_rst_n`` low, and ``b`` the first edge at which it samples it high
again. Either is the first edge after the change, or the next one when the
change meets the setup window.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - What
     - Outcome
   * - ``eq_`` beats
     - Beats sampled from edge ``a + 2`` to edge ``b + 1`` are dropped. The
       first beat that can be taken is sampled at edge ``b + 2``.
   * - Partitions
     - Every partition samples its reset at edge ``a + 4`` and discards the
       half in progress. Beats sampled before ``a + 2`` and not yet output
       are lost.
   * - ``fec_``
     - ``fec_valid`` is low from edge ``a + 7`` at the latest until the first
       half after the reset is output. Beats already in the stations still
       leave before that.
   * - Counters
     - Cleared. Counting restarts with the first beat after the reset.
   * - DSP configuration
     - Returns to the reset values (``forget`` 24, ``soft_shift`` 0,
       ``lowconf_threshold`` 2) during the reset. ``fec_disable`` keeps its
       value.
   * - Disabled tributaries
     - Stay off through the reset and after it: their ``fec_valid`` stays low
       and their ``fec_data`` zero on every edge, including the beats that
       leave the stations after edge ``a``.
   * - ``CONTROL``
     - Keeps its value. When ``STATUS[8]`` returns to 1, the fabric side
       sends the whole configuration again, with ``STATUS[9]`` set until it
       arrives, at most 12 cycles of ``fab_clk``. This is well before
       the first half after the reset ends, so that half and every later one
       use the values in ``CONTROL``.
   * - ``STATUS``
     - ``STATUS[8]`` reads 0 from the second or third ``fab_clk`` edge after
       ``dsp_rst_n`` falls until the second or third edge after it rises.
       ``STATUS[9]`` reads 0 during that time. The overflow flags are cleared
       with the partitions.
   * - Counter reads
     - End with the ERROR response while ``STATUS[8]`` is 0, including those
       in the first cycles after ``dsp_rst_n`` rises.
   * - First access after the reset
     - An ``eq_`` beat at edge ``b + 2`` is taken. A counter read whose
       address phase comes once ``STATUS[8]`` reads 1 is served as usual. A
       write at that time is held until the resend is complete.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

Let ``r`` be the first ``fab_clk`` edge at which the synchronizer samples
``fab_rst_n`` high, ``f`` the first ``dsp_clk`` edge at which the
synchronizer of ``dsp_clk`` samples ``fab_rst_n`` low, and ``g`` the first
``dsp_clk`` edge at which the synchronizer of ``dsp_clk`` samples
``fab_rst_n`` high again.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - What
     - Outcome
   * - Register slave
     - From the third or fourth ``fab_clk`` edge after ``fab_rst_n`` falls
       until edge ``r + 1`` inclusive, ``ahb_readyout`` is high,
       ``ahb_resp`` is OKAY, ``ahb_rdata`` is zero, and address phases are
       ignored: no transfer is accepted, a write has no effect and a read
       returns 0.
   * - ``CONTROL``
     - Returns to its reset value, and ``STATUS`` to 0x0000_0100 once the
       resend below is complete. The overflow flags stay as the partitions
       hold them, and a read from edge ``r + 2`` on shows them and
       ``STATUS[8]``.
   * - DSP configuration
     - Returns to the reset values at edge ``f + 2``. A half whose last
       ``eq_`` beat is sampled at edge ``f + 3`` or later uses them, and an
       earlier half keeps the values it had. After the reset the fabric side
       sends ``CONTROL`` again, which changes nothing.
   * - Disabled tributaries
     - Turned on: ``fec_disable`` is cleared at edge ``f + 2``, and a beat
       of a tributary that was off can be driven on ``fec_`` from edge
       ``f + 5``. Write ``fec_disable`` again after a fabric reset.
   * - Counters
     - Cleared. Counting restarts with the beat driven at edge ``g + 1``;
       earlier beats are not counted. Edge ``g`` is one of the two
       ``dsp_clk`` edges after ``fab_rst_n`` rises, so keep ``fec_`` idle
       around a fabric reset if you need exact counts.
   * - Data path and partitions
     - Not reset. Traffic continues.
   * - First access after the reset
     - An address phase at edge ``r + 2`` or later is served as usual. A
       write is held until the resend is complete, at most 12 cycles of
       ``fab_clk``. A counter read is served if the DSP domain is out of
       reset.

Both resets together
~~~~~~~~~~~~~~~~~~~~

Together they do what each does alone. The configuration resend starts once
both have ended. ``fec_disable`` is cleared at edge ``f + 2``, as under a
fabric reset alone, so every tributary is on when the data path leaves the
reset. Note that when both resets start together in the middle of a half's
output, a tributary that was off can drive the last beats still in its
station, at edges ``f + 5`` and ``f + 6``, before its ``fec_valid`` falls
with the DSP reset. Keep ``fec_`` idle, or the FEC's input for that
tributary closed, around a fabric reset.

Partition ports
---------------

All data and control pins of the partition are on its spine edge. The
partition registers every input at the pin and drives every output from a
register. Its behaviour at these pins, with the edge of each event, is
specified in the implementation plan, sections Timing at the partition
ports, Input rule and overflow, and Reset.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``dsp_clk``
     - in
     - 1
     - DSP clock
   * - ``dsp_rst_n``
     - in
     - 1
     - reset, synchronous, active low, from the input station
   * - ``in_valid``
     - in
     - 1
     - beat qualifier
   * - ``in_data``
     - in
     - 128
     - sample ``i`` in bits ``16i+15:16i``, I in the upper byte, Q in the
       lower, both two's complement, sample 0 first in time
   * - ``cfg_forget``
     - in
     - 5
     - forgetting factor ``F``, taken at the edge that samples a half's last
       beat
   * - ``cfg_soft_shift``
     - in
     - 3
     - soft-bit scaling ``S``, taken like ``cfg_forget``
   * - ``cfg_overflow_clear``
     - in
     - 1
     - clears ``out_overflow`` from the next edge
   * - ``out_valid``
     - out
     - 1
     - beat qualifier
   * - ``out_data``
     - out
     - 64
     - symbol ``i`` in bits ``8i+7:8i``, soft bit 0 in the lower nibble,
       zero while ``out_valid`` is low
   * - ``out_overflow``
     - out
     - 1
     - sticky, set by a beat dropped under the input rule
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - test mode
   * - ``scan_in``
     - in
     - 8
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - chain outputs

At the top, each input comes from the input station and each output goes to
the output station. The top holds the reset, configuration and data of every
partition at the same depth, so all eight instances see the same edges.

Pin order
~~~~~~~~~

The data and control pins lie on the spine edge in the spine stations' bit
order: the inputs in the western part, the scan and clock pins in the middle
and the outputs in the eastern part. Every bus starts with bit 0 in the west.
The x positions below are measured from the partition's west edge. At the top,
add the instance's own x, which is the same for both rows of a column. The pin
file ``constraints/cpr_tributary.pins`` gives the position of every single pin,
and ``make pin-table`` writes this table again from it and checks it against
the partition's abstract.

.. begin pin-order: generated by scripts/pin_table.py (make pin-table) from constraints/cpr_tributary.pins and the partition's LEF; do not edit

224 signal pins on the spine edge of a 201.258 by 127.44 um partition, from x
= 2.028 to 199.212 um. In the south row (R0) they lie on the instance's north
edge (y = 127.44 um), and in the north row (MX) on its south edge (y = 0 um),
which faces the spine.

.. list-table::
   :header-rows: 1
   :widths: 10 34 8 8 20 20

   * - Order
     - Pins, west to east
     - Count
     - Layer
     - South row, x (um)
     - North row, x (um)
   * - 1
     - ``in_valid``
     - 1
     - M5
     - 2.028
     - 2.028
   * - 2 to 129
     - ``in_data[0]`` to ``in_data[127]``
     - 128
     - M5
     - 2.748 to 115.116
     - 2.748 to 115.116
   * - 130 to 134
     - ``cfg_forget[0]`` to ``cfg_forget[4]``
     - 5
     - M5
     - 116.220 to 119.532
     - 116.220 to 119.532
   * - 135 to 137
     - ``cfg_soft_shift[0]`` to ``cfg_soft_shift[2]``
     - 3
     - M5
     - 120.636 to 122.460
     - 120.636 to 122.460
   * - 138
     - ``cfg_overflow_clear``
     - 1
     - M5
     - 123.228
     - 123.228
   * - 139
     - ``dsp_rst_n``
     - 1
     - M5
     - 123.948
     - 123.948
   * - 140
     - ``scan_en``
     - 1
     - M5
     - 125.052
     - 125.052
   * - 141
     - ``scan_mode``
     - 1
     - M5
     - 125.772
     - 125.772
   * - 142 to 149
     - ``scan_in[0]`` to ``scan_in[7]``
     - 8
     - M5
     - 126.876 to 132.732
     - 126.876 to 132.732
   * - 150
     - ``dsp_clk``
     - 1
     - M5
     - 133.836
     - 133.836
   * - 151 to 158
     - ``scan_out[0]`` to ``scan_out[7]``
     - 8
     - M5
     - 134.604 to 140.844
     - 134.604 to 140.844
   * - 159
     - ``out_valid``
     - 1
     - M5
     - 141.948
     - 141.948
   * - 160 to 223
     - ``out_data[0]`` to ``out_data[63]``
     - 64
     - M5
     - 142.668 to 198.492
     - 142.668 to 198.492
   * - 224
     - ``out_overflow``
     - 1
     - M5
     - 199.212
     - 199.212

.. end pin-order

Scan
----

Chains 0 to 7 are clocked by ``dsp_clk``. Chain ``c`` enters at
``scan_in[c]`` and passes through chain ``c`` of ``u_tributary_s2``,
``u_tributary_s3``, ``u_tributary_n3``, ``u_tributary_n2``,
``u_tributary_n1``, ``u_tributary_n0``, ``u_tributary_s0`` and
``u_tributary_s1`` in that order, which starts and ends next to the scan
pins under the south row. When scan is inserted, the top's own registers on
``dsp_clk`` follow the partitions: chain ``c`` takes the ``c``-th eighth of
them counted from the west, and ends on the register nearest
``scan_out[c]``. Chain 8 holds only top registers on ``fab_clk``. In the
RTL, before scan insertion, ``scan_out[8]`` is tied low and chains 0 to 7
connect the partitions' scan ports in the order above. Shift runs at
100 MHz on both clocks.
