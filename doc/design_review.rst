Design review table
===================

The plan was reviewed against the block implementation specification before
design work, and reviewed a second time after it was written. Each finding
below has a failing case, a severity, the fix or the reason for none, and
the test or run that covers it. The test names are bench runs
(``tributary:NAME`` for tb/cpr_tributary_tb.sv, ``top:NAME`` for
tb/cpr_top_tb.sv), project scripts, or sign-off checks. A row whose cover is
marked open has no passing cover yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - At eight lanes with continuous input, the last write of half A puts
       half B's block-0 seed into seed register 0 while half A's block 0
       still waits for it, so block 0 is seeded from its own half.
     - high
     - A carry register for block 0 (``4 * LANES + 1`` seeds), and seed
       copies in every lane at the swap because the swap-to-stage-0 offset
       plus the read latency is seven cycles (plan, Input corner turn).
     - ``tributary:seed_order`` (model comparison of every block's first
       symbols over three half-frames at full rate) and
       ``tributary:workload``.
   * - DR2
     - At ``alpha = 31/32`` and ``|x| = 90`` the soft values grow 28 times
       along a block, and a 12-bit reference saturates and turns the phase
       by 11 degrees.
     - high
     - A 13-bit reference, widths derived for full-scale input at every
       ``cfg_forget``, a 3-bit ``cfg_soft_shift``, and soft bits normalized
       by the gain table ``G(n, F)``. The seed is loaded unscaled (R2-1).
     - ``python3 -m model.selftest`` (width sweep over every
       ``cfg_forget`` and amplitude, and the soft-bit scale along the
       block), ``tributary:forget_0`` and ``tributary:forget_31``.
   * - DR3
     - Reset and configuration reach all partitions at one depth while data
       reach column ``c`` after ``c + 1`` stations, so tributaries leave out
       of step.
     - high
     - One west capture register, one station on each side of each
       partition and one east alignment register, with reset and
       configuration at the same depth. The capture register drops
       ``eq_valid`` until every partition is out of reset.
     - ``top:gaps`` (all eight outputs aligned at equal latency after a DSP
       reset in mid-traffic and with input gaps).
   * - DR4
     - A DSP reset alone loses the configuration, and a counter read open
       at the reset ends OKAY or ERROR by phase.
     - high
     - Both sides of every crossing reset by both resets, the whole
       configuration sent again when the DSP domain leaves reset, and a
       counter read open or started during a DSP reset ends with ERROR.
     - ``top:dsp_reset``, ``top:read_reset_sweep``, ``top:config_reset_sweep``
       and ``top:reset_traffic``.
   * - DR5
     - Counting a macro power setting on top of the SRAM Liberty's own
       3.2 mW gives 5.7 mW a SRAM, and even 3.2 mW gives 3 to 4 W/mm2.
     - high
     - No SRAM power is added to the Liberty's figure. Bumps near 35 um a
       rail over the SRAM stacks, with wide M8 and M9 straps.
     - Partition: sign-off ``ir`` 0.38% of the supply (signoff-tributary-1).
       Top: scripts/bumps.py gives 250 bumps a rail on the M8 and M9
       crossings of the final DEF as the drop sources
       (signoff/cpr_top.bumps.toml); sign-off ``ir`` 1.63% and 1.61% of the
       supply (sig-top-ir-3); the top's whole sign-off run is open.
   * - DR6
     - Clock gates in front of 1,552 spine and port registers leave gated
       branches unbalanced, and shift hold behind them is not timed.
     - medium
     - No clock gates on spine or port registers. Gates only on the lanes,
       the output packing, the configuration registers and the counter
       snapshots. ``scan_en`` is left free in the flow's constraints.
     - Partition: shift-mode setup slack is 2.6 ns and hold -3.5 ps on two
       scan-in endpoints (signoff-tributary-1); ``make scan-flush`` shifts
       all eight chains of the final netlist. Top: open, its whole sign-off
       run has not been made.
   * - DR7
     - Pass-through stations on every column hop put the top at 15,000 to
       19,000 cells.
     - medium
     - The DR3 structure with repeated wires.
     - The first synthesis of the top (runs/).
   * - DR8
     - About 6,500 flip-flops need about 2,400 um2 as scan flip-flops
       alone, against a 4,300 um2 estimate for all cells.
     - medium
     - Outline recomputed from the first synthesis in whole row pairs.
     - scripts/check_floorplan.py (starting utilization).
   * - DR9
     - At six lanes two halves that each average six symbols a cycle can
       end 192 cycles apart while a half takes 256 cycles to process, so
       the third half overwrites words of the first before they are read.
     - medium
     - Any 256 consecutive edges accept at most ``32 * LANES`` beats. A
       beat that breaks the rule is dropped and sets ``out_overflow``.
     - scripts/bench_lanes.py (six and seven lanes, worst legal pattern and
       one illegal beat).
   * - DR10
     - The latency moves by one cycle with the parity of a half's last
       beat, because the input banks write in even cycles.
     - medium
     - An early half is delayed by one register at the output.
     - ``tributary:odd_gap`` (model comparison with the fixed half latency
       of 265 edges).
   * - DR11
     - Configuration writes on consecutive fabric cycles change the held
       data while the DSP side may be capturing it.
     - medium
     - A transfer copy that only the handshake loads, and a write that
       meets a transfer in flight held with ``ahb_readyout`` low.
     - ``top:ahb_back_to_back``.
   * - DR12
     - Seed registers have no reset, so the first block after a reset
       depends on the power-up state.
     - medium
     - The carry register is cleared by reset, so the first half's block 0
       is seeded with zero.
     - ``tributary:reset_mid`` and ``tributary:reset_sweep`` from random
       start states, ``top:reset_traffic``, and
       scripts/four_state.py.
   * - DR13
     - Up to 16 counts a cycle saturate a 32-bit counter in 0.24 s with no
       way to clear it.
     - medium
     - A read clears the counter in the same DSP cycle as its snapshot, and
       a read that ends in ERROR clears nothing.
     - ``top:counter_sum``, and scripts/lowconf_bench.py (the count at all
       ones, and cleared there).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - With ``cfg_forget = 31`` a seed scaled by ``32 / (32 - F)`` weights
       one noisy sample like a whole averaged reference. After 8 symbols
       the reference keeps 0.61 of a single sample's noise power, against
       0.11 with the seed loaded as it is, and 0.26 against 0.045 after 22.
     - high
     - The seed is loaded unscaled, and the soft bits are normalized by the
       gain ``G(n, F)`` selected by symbol index and ``cfg_forget``.
     - ``python3 -m model.selftest`` (noise-averaging figure).
   * - R2-2
     - A reset asserted just before a clock edge reaches synchronous-reset
       registers of a running domain through a synchronizer that clears
       asynchronously, so some registers act a cycle late or go metastable
       and a handshake can hang.
     - high
     - Every reset that drives synchronous-reset logic is synchronized in
       assertion and release by two stages in its destination clock, and
       those cycles are part of the minimum reset length.
     - ``top:read_reset_sweep`` and ``top:config_reset_sweep``, with each reset
       change placed 1 ps before or after a rising edge of either clock. The structure is held by the sign-off
       ``crossings`` check, which passes on the placed top with the reset
       scheme listed (sig_top_struct); on the final netlist it is open.
   * - R2-3
     - The FEC budget leaves 506 ps after the ``dsp_clk`` pin edge. A trunk
       balanced to the partitions' insertion delay launches the east
       alignment registers at 350 ps or later, and gives the west capture
       registers a hold need equal to the whole insertion delay.
     - high
     - The west capture and east alignment registers are clocked from
       early taps of the trunk, and the planned skew to the stations is
       part of the spine's setup and hold budgets (plan, Clocking).
     - Closed. The sign-off budgets count from the mean arrival of all the
       top's registers, and the port registers must stay within 44.4 ps of
       it, so the ends lead the stations by only 26 and 22 ps at FF, and the
       equalizer hold is carried by hold buffers in the west fence (1,526
       after the tree, no global-route overflow, top-flow-17), repaired on
       the routed wires against sign-off's reference register (top-eco-4).
       ``sig-top-5`` (8df11a9) passes hold (+3.7 ps at FF) and port skew
       (38.8 ps at SS), and flat timing passes in all eight contexts
       (flat-final-3). The released top of release-2 (8787f9a) passes
       with hold +4.5 ps at FF and port skew 38.4 ps at SS, and flat timing
       in all eight contexts (flat-rel-2). The earlier figures stand in the record: about 100 ps
       of spread and -145 ps of equalizer hold on the stock tree
       (top-flow-3, flat-before), and 4,800 buffers that overflowed the
       west end (top-flow-4).
   * - R2-4
     - With seven lanes a 225th beat in 256 cycles is dropped and sets a
       sticky status that no port carries, so the loss is never reported.
     - medium
     - ``out_overflow`` and ``cfg_overflow_clear`` on the partition, carried
       through the stations to the STATUS register, which clears it by
       writing 1.
     - scripts/bench_lanes.py (drop, flag and clear at six and seven
       lanes).

Third review
------------

The closure plan was reviewed before its runs, and five faults in it were
corrected.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - The stations were to be balanced to the partition's Liberty clock-tree
       figure (about 290 ps), which is its latest register. The port
       registers that exchange data with the stations sit 206 to 223 ps
       after the clock pin at SS, so every station would be 67 to 85 ps late
       and that would come off the hold of the 520 outputs into the stations.
     - high
     - The partition's timing view writes the mean clock arrival of its port
       registers at each corner (``cpr_tributary_CORNER.latency``), and the
       top's tree balances each station group to its partitions' pin plus
       that figure (plan, Clocking).
     - The top's clock-tree stage report ``5_cts_balance.txt``, which gives
       each station group's offset from its partitions' port registers
       (runs/closure.rst).
   * - R3-2
     - The V6 spacing markers of the top were put down to the M6 to M7 strap
       connection, which already has a cut pitch. They lie outside the
       partitions, 60 to 70 nm apart, and are the cuts of the rail stack
       from M2 to M7, whose connection had none.
     - high
     - Every via stack of the top's grid has a cut pitch that the deck
       accepts, and the grid's database is run through ``drc`` before
       placement.
     - ``make top-pdn-drc`` (runs/closure.rst).
   * - R3-3
     - The top's makefile fixed the partition's database and views with
       ``:=`` from a ``wildcard`` of ``build/tributary/``, so in a clean
       checkout they were empty: ``make signoff`` stopped at the hand-off
       on the provisional abstract, and would have placed the top on it.
     - high
     - The partition's final database, abstract and timing views are real
       prerequisites of the top's stages, and the hand-off builds its views
       in a second make.
     - release-2 (8787f9a): a clean-checkout ``make signoff`` built the
       partition first and the top on its final database and views, and
       both levels' sign-off passed in it. Its ``make targets`` step failed
       on the step order, not on this finding (the release run record).
       release-3 (fec9b04), with the order fixed: every step of ``make
       signoff`` passed.
   * - R3-4
     - The rebudget's record split each instance's flat slack into an inside
       and an outside part that did not add up to the flat slack
       (u_tributary_n1's data-input setup split into 2.5 and 223.3 ps against
       268.0 ps flat), because the split left out the reconvergence credit
       and the uncertainty that sign-off uses.
     - medium
     - Each instance's record is now the split of its worst flat path
       (port and corner named), whose outside side is the budget's distance
       from the time at the pin and whose inside side keeps the path's
       reconvergence credit and uncertainty; the record took the least
       inside and the least outside over an instance's ports apart, which
       came from different paths. scripts/budget.py fails when a recorded
       split does not add up to its flat slack. u_tributary_n1's data-input
       setup now splits into -3.9 and 271.9 ps of 268.0 ps flat
       (scan_in[7]). The group budgets are unchanged.
     - constraints/budgets_flat.json written again from flat-before
       (``make flat-budgets FLAT_DIR=build/flat_before``) and the budget
       table of doc/integration.rst from it.
   * - R3-5
     - The M8 and M9 straps and bumps were counted from the core's corner with
       VSS first, so VDD had no strap or bump in the first 26 um of the core
       and VSS none in the last 32 um, exactly where the west and east fences
       add cells.
     - high
     - A strap pair of each rail stands within half a pitch of both die
       ends, and the bump file is written from the final DEF as a
       prerequisite of the top's sign-off.
     - The top's ``ir`` check (runs/closure.rst).

ECO 1 review
------------

The plan for ECO 1 (plan, section ECO 1: FEC output disable) was reviewed
against the requirements, the released interface and the released RTL
before the patch was written, and five faults were corrected. The runs named
``eco:NAME`` are runs of the ECO's bench on the patched copy, whose ECO
part follows the released part of the run (tests/README.rst, section ECO 1
runs), and the checks named ``eco1:CHECK`` are checks of the ECO's sign-off
configuration ``signoff/cpr_top_eco1.toml``, run on the ECO top of eco1-7
(runs/eco1.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Release 1.0 ignores ``CONTROL[31:24]``, so its software writes them as
       0 (``forget`` 20 is written as 0x0002_0014). An enable field with
       reset value 0xFF is set to 0x00 by that write, and every
       ``fec_valid`` stays low once ``STATUS[9]`` falls.
     - high
     - The field is ``fec_disable``, reset value 0, where 1 switches a
       tributary off.
     - The released top bench and cases passing on the patched RTL (12 of
       12), and ``eco:config_change``, which writes ``CONTROL`` with the
       upper byte 0 in mid-traffic.
   * - E2
     - Under a DSP reset alone the DSP copy would load its reset value at
       ``a + 2`` and the station copy at ``a + 3``, and the alignment
       register would load the station's valid from ``a + 4``, while beats
       already in the stations leave until ``a + 7``: up to three beats of a
       disabled tributary reach the FEC.
     - high
     - Every copy of the field on ``dsp_clk`` is cleared only by the fabric
       reset, through its synchronizer on ``dsp_clk``, and holds through a
       DSP reset alone.
     - ``eco:dsp_reset`` (a DSP reset alone at each of 13 edges around a
       half's first beat, with tributaries disabled) and
       ``eco:config_reset_sweep``; ``fec_valid`` of a disabled tributary
       must never rise.
   * - E3
     - Gating only the valid leaves a disabled tributary's ``fec_data``
       following its station, against the interface's rule that
       ``fec_data`` is zero whenever ``fec_valid`` is low.
     - medium
     - The output station loads 0 into both its valid and data registers
       while the tributary is disabled.
     - The released bench check of ``fec_data`` on every beat, unchanged,
       in ``eco:config_change``, ``eco:dsp_reset``, ``eco:fab_reset`` and
       ``eco:both_resets`` with tributaries disabled.
   * - E4
     - ``ahb_rdata`` is combinational from the slave's registers, so bits
       31:24 of a ``CONTROL`` read end at output ports. An ECO that compares
       only register cones leaves them out, and a ``CONTROL`` read after
       setting bit 0 returns the old value.
     - medium
     - The ECO compares the fan-in cone of every endpoint (registers, output
       ports, clock-gate enables and partition inputs) and copies each one
       that changed.
     - ``eco:config_change`` reads ``CONTROL`` after each write of the
       field; ``eco1:equiv`` and ``eco1:rtl`` passed on the ECO top
       (sig-top-eco1-3): every output, ``ahb_rdata[31:24]`` among them, and
       every register proved equal to the patched RTL.
   * - E5
     - The station-to-alignment paths run 715 um for column 0 and were short
       by 25 to 44 ps before the top's ECO stage. An AND2 costs 37 to 50 ps
       at SS with the derate, and copying the synthesized cone would also
       leave the spine repeaters without loads and remove them.
     - medium
     - The gate is placed at the output station's D inputs, on the short
       path from the partition's port registers, after reading the released
       slack at both candidate points. Every existing repeater is kept.
     - The released slacks of both points (plan, section ECO 1, Gating
       point); ``eco1:slack`` in sig-top-eco1-3 (setup +19.8 ps, hold
       +3.8 ps), and flat timing in all eight contexts with the unchanged
       partition budgets (flat-eco1-2: SS setup +6.2 ps inside and +39.9 ps
       at least on the interface, FF hold +6.9 ps and +13.2 ps).
