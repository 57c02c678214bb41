Closure runs
============

This record covers the runs after the first whole sign-off of both levels
(sig-tributary-2, sig-top-1): the partition's new outline and clock-tree
stage, and the top's designed clock trunk. The final figures of each level
are in the sign-off records and in the README.

Partition outline
-----------------

The floorplan report of the frozen netlist asked for a core of 201.258 by
125.28 um at 53% and 1.6:1, and the partition was built on it from synthesis
on (``tributary-flow-6``). The floorplan now stops when its utilization is
more than a point off 53%::

    floorplan: die (um)                                      201.258 x 127.44
    floorplan: cell area with scan flops and taps (um2)      9149.0
    floorplan: macro area (um2)                              4213.4
    floorplan: utilization                                   0.5300

The die is 25,648 um2, inside the specification's 25,000 to 26,600 um2.

Bank address registers
----------------------

The input banks' address registers were an unpacked array, which synthesis
turned into a memory, merged across the banks (five of the eight bits are
common to all banks) and named by a flattened index, so that the ``rtl``
check paired ``bank_address[1][6]`` by name with a register whose next state
differs. Each bank now has its own address register in its generate block,
beside its pin channel, and synthesis keeps the copies
(``KEEP_REGISTERS``): 64 registers named ``u_input_turn.g_bank[B].address``
in ``1_synth.v``. The bench passes 14 of 14 runs on the changed RTL.

Partition clock tree
--------------------

Two faults of sig-tributary-2 were fixed in the clock-tree stage:

* Clock slew of 88 ps at TT on ``g_lane[1].u_lane.soft_symbol[3]``. The tree
  builder had left that register on a branching net of the lane's gated
  tree, among 14 clock buffers of the next level, with a net span of 55 by
  67 um. The stage now moves every register on a branching net to the
  nearest leaf below it (four in ``tributary-flow-6``).
* Hold of -19.5 ps at FF on bank 0's write data. The SRAM clock buffers were
  added in the ECO stage, after the last hold repair on estimated wires.
  They are now added in the clock-tree stage, one a leaf, fed from the net
  above the leaf's driver so that the SRAMs sit at the leaf buffers' level,
  and hold is repaired with them in place (7 buffers for 12 SRAMs).

====================================  ==================  ==================
figure                                sig-tributary-2     tributary-flow-6
====================================  ==================  ==================
tree stage setup / hold (placement)   --                  -0.7 / +7.4 ps
global route overflow                 0                   0
global route setup / hold (estimate)  -29 / +0.3 ps       -24.4 / -4.5 ps
detailed route violations             0                   0 (45 min)
routed setup / hold (extracted)       -18.3 / -3.5 ps     -21.7 / -5.1 ps
====================================  ==================  ==================

Partition ECO and threshold-voltage swap
----------------------------------------

The ECO stage crashed twice on the routed database (``tributary-eco-5``):
the stock move sequence stopped with signal 11 in its first move, and with
buffering allowed it stopped with RSZ-0074 (no tree from the incremental
route for a net). A third run was killed by the kernel's out-of-memory
handler while a top trial ran beside it. The stage now repairs setup by
sizing and pin swaps alone, with 15 ps of margin, then hold
(``tributary-eco-6``)::

    eco: routed setup -21.7 ps, hold -5.1 ps
    final |  0 |  54 |  0 |  0 | 62 | +0.0% |  9.791 | ... | g_lane[1].u_lane.u1_l...
    [INFO RSZ-0032] Inserted 125 hold buffers.
    eco: rerouted setup -21.5 ps, hold 8.1 ps

Every net is routed again after the edits, and the lane loops' nets took
other detours: the 31 ps that sizing gained were lost (10 ps in
tributary-eco-4). A new stage (``8_1_vt``, flow/tributary/vt_swap.tcl)
swaps the cells and flip-flops of each path within 5 ps of failing to their
SLVT twins, which share footprint and pins, so the wires stay as routed
(``tributary-vt-1``)::

    vt swap: round 1, 18 paths within 5 ps, 55 cells to SLVT, setup -4.3 ps
    vt swap: round 6, 1 paths within 5 ps, 1 cells to SLVT, setup -1.1 ps
    vt swap: 73 cells to SLVT, setup -1.1 ps, hold 8.1 ps

The first version wrote its database after ``extract_parasitics``, which
drops the router's patches, and sig-tributary-3 failed ``routing`` (22,385
M2 minimum-area markers), ``drc`` and ``lvs`` on it. The stage now writes
the swaps to a list and applies them to the routed database in a session of
its own.

That first version also looked each cell up in the database by the timer's
name. The database keeps the brackets of the flattened names escaped
(``g_lane\[1\].u_lane.x0_b\[4\]$_DFF_P_``) and the timer does not, so
every cell with a bracketed name, among them every flip-flop of the lanes,
was skipped without a word; the last path of tributary-vt-1 still had LVT
flip-flops at both ends. The stage now looks cells up by the timer's own
handle (``sta::sta_to_db_inst``), stops with an error on a cell it cannot
find, and undoes a round that takes hold below 3 ps (``tributary-vt-2``)::

    vt swap: routed setup -21.5 ps, hold 8.1 ps
    vt swap: round 1, 18 paths within 5 ps, 78 cells to SLVT, setup -0.7 ps
    vt swap: round 3, 1 paths within 5 ps, 3 cells to SLVT, setup 6.2 ps
    vt swap: 84 cells to SLVT, setup 6.2 ps, hold 6.9 ps

The whole run on it (``sig-tributary-5``) met setup at +6.2 ps and hold at
+6.9 ps; it failed only on the pending row for setup, which nothing failed
under any more, and the row is removed.

Top clock trunk
---------------

The stock tree of sig-top-1 gave about 790 ps of insertion at SS, 74 ps of
port skew and 191 ps of clock slew at TT, and 10,000 hold buffers once the
equalizer hold was repaired in the flow. It is replaced by a trunk that the
script builds and a tree under each group of the top's registers
(flow/top/clock_trunk.tcl):

* a repeater chain of BUFx12f from the ``dsp_clk`` pin along the spine's
  centre line to a hub midway between the outermost taps, and chains west
  and east of the hub, one repeater every 70 um;
* a tap for each column pair of partitions (BUFx24 driving the two clock
  pins), for each column's station group, and for the west capture and east
  alignment groups;
* a tree under each register group's tap only (``-clk_nets``);
* delay buffers ahead of the taps: the partition taps to the latest
  partition pin, each station group to that pin plus the partition's mean
  port-register latency (218.9 ps at SS from the timing view), and the two
  end groups 30 ps ahead of the stations at FF.

The trials ran on the placed top of the earlier partition in a scratch build
(``topdev``), from the tree stage to global route. Each column is the tree
stage's own report (``5_cts_balance.txt``, SS with placement parasitics; FF
where marked) and the hold buffers that the repair after it inserted.

==================================  =========  ==========  ==========  ==========  ==========
figure                              cts-2      flow-4      flow-6      flow-8      flow-9
==================================  =========  ==========  ==========  ==========  ==========
end groups' target                  balanced   -40 SS      -30 FF      -30 FF      -30 FF
station groups against their        +3 to +6   -8 to +17   -8 to +17   -8 to +17   -12 to +7
partitions' port registers (ps)
west / east ends against the        -- [1]_    -44 / -47   -66 / -69   -66 / -69   -75 / -56
stations at SS (ps)
west / east ends at FF (ps)         --         --          -31 / -32   -31 / -32   -37 / -26
partition pins, least to most (ps)  486-504    437-452     437-452     437-452     431-447
trunk and tap input slew (ps)       63         55          55          55          55
hold repair                         tree       tree        tree        separate    separate
hold buffers                        621 [1]_   7,076       7,103       5,295       9,247
global route                        --         overflow    --          overflow    overflow
==================================  =========  ==========  ==========  ==========  ==========

.. [1] cts-2 still left the equalizer inputs' hold to sign-off.

The tree itself meets its aims in every trial: the station groups sit within
17 ps of their partitions' port registers, the 1,551 registers of the two
ends spread over about 10 ps, and no trunk or tap input sees more than 55 ps
of slew at SS. The hold repair after it does not fit the west end:

* The equalizer budget counts from a register at the mean arrival, without
  reconvergence credit, so the 5% derate on the whole insertion (about
  420 ps at FF, 670 ps at SS) falls on every equalizer input's hold. A
  fresh session of flow-6's tree asked for 29,389 ps of hold over 1,026
  equalizer inputs, about two buffers each, and 45,325 ps over all 1,587
  endpoints.
* Repaired in the tree's own session, hold took five or six buffers an
  equalizer input where a fresh session of the same database showed +68 ps
  with them (flow-6). Repaired in a session of its own after the tree, it
  took 5,295 (flow-8). Moving the ends further ahead and widening the west
  end to 28.9 um took it to 9,247 (flow-9); the cause of that rise was not
  found.
* With 5,000 and more hold buffers in the west end, global route overflowed
  there (9,089 overflow at x < 50 um and y 80 to 200 um in a diagnostic
  route of flow-8, 2,193 of it on edges beside the partitions), as it did
  with the stock tree (top-flow-4).

Earlier causes found on the way:

* The first balancing used a fixed delay per buffer of 18 ps; measured, a
  delay buffer takes 23.7 ps at SS, so the stations overshot (flow-3). The
  stage now measures it and adds 80% of the need in the first round.
* Balanced at SS, the end groups were 24 ps early at SS but 5 ps late at FF,
  because their clock runs through more trunk wire than the stations'. The
  ends are now placed against the stations at FF, where hold binds.
* A valid register of each alignment unit escaped the port search and was
  placed 270 um from its pin (-1,118 ps on fec_valid[5] at placement,
  flow-1); the fences now take every cell of the capture and alignment
  units.

Top on the new outline
----------------------

The top was rebuilt on the partition's final views (``top-flow-10`` on).
Each trial below ran from placement or the tree stage to global route; the
hold need is that of a fresh session on the tree stage's database, before
any repair (``make top-hold-classes``, flow/top/hold_classes.tcl, at FF).

The first trial (``top-flow-11``) kept the trunk of the earlier trials but
put the hub at 0.32 of the span, so that the west end's clock, which runs
twice the hub's distance from the pin, could reach an earlier target, and
set that target 95 ps ahead of the stations at FF. The equalizer inputs'
hold need fell from 67.3 ns in all (1,026 inputs, ``topdev-flow-9``) to
0.4 ns, and the hops from the west capture registers into the near
columns' stations took it over (22.4 ns, 334 hops), as derived in the
plan's Clocking section. With the kit's hold buffers freed, repair took
2,331 cells instead of 5,295 to 9,247. The trial showed four faults, each
fixed at its stage:

* The capture valid registers are named after the station input that they
  feed (``tributary[t].u_station_in.spine_valid``) and sit behind a gate,
  so neither the port search nor the unit's name put them in the fence:
  clocked with the stations, they missed the equalizer hold by 82 ps. The
  configuration's overflow-clear registers, which count among the port
  registers, stood mid-spine on a tap of their own with 160 ps of clock
  slew. Both now stand in the west fence, and the low-confidence flags in
  the east fence beside the alignment registers that feed them.
* Scan hops from a fenced end register into a station needed the whole
  lead as hold (up to 156 ps at SS). The fenced registers now come first
  in each chain's share of the top's flops, right behind the partitions.
* Hold repair puts its buffers at the driver, and the legalizer lets no
  cell outside a fence stand in it, so 1,560 of the 2,331 buffers stood at
  the spine's mouth and global routing overflowed there. Repair cells that
  stand inside an end's box now join its fence (flow/top/fences.tcl).
* The same eviction left a 477 um wire into an alignment register bare,
  and setup repair at global route removed 65 repeaters of the long hops
  (-148 ps, ``top-flow-12``). Setup repair at the tree stage and at global
  route now only sizes and adds, and design repair at global route caps
  wire length as at placement (flow/top/global_route.tcl).

=================================  =========  =========  =========  =========
figure                             flow-11    flow-13    flow-14    flow-15
=================================  =========  =========  =========  =========
west capture ahead at FF / SS      95 / 157   94 / 164   82 / 142   82 / 142
east alignment ahead at FF / SS    38 / 84    61 / 125   48 / 100   48 / 100
hold buffers after the tree        2,331      1,515      1,046      1,049
global route overflow              yes        0          0          0
setup after global route (ps)      --         -25.4      -23.6      -15.9
hold after global route (ps)       --         +7.2       +5.3       +3.3
=================================  =========  =========  =========  =========

The east end sits at its own latency, which the trunk gives it without
delay buffers: the partition's port registers lie 226 ps after its clock
pin at SS, and the alignment tree is shorter than that. In flow-13 that
left the east end 125 ps ahead of the stations at SS and the longest
station-to-alignment hops (715 um from column 0) 25 ps short. One delay
buffer on each end (flow-14) took both ends 22 ps later at SS, which the
port registers' skew limit allows (-16.7 to +31.4 ps around their mean at
SS), and took the hold buffers from 1,515 to 1,046. The last fault of
flow-14 was a scan hop of 420 um from the east fence to the flop that ends
its chain near the scan-out pin, with every repeater stuck in the fence
(580 ps of slew); with the fenced registers first in each chain, flow-15
has no slew miss at global route.

Routed top, swap stage and ECO
------------------------------

``top-flow-15`` routed to 0 violations (53 minutes from placement on 8
threads). On its extracted wires setup was -43.6 ps on the station-to-
alignment hops of column 0 and hold -10.4 ps at FF on scan hops inside the
station groups, whose trees spread the registers by up to 54 ps. Two
stages on the routed wires took them in:

* ``7_1_vt`` (flow/top/vt_swap.tcl, ``top-vt-1``): 138 cells of the setup
  paths to SLVT (-43.6 to +6.2 ps) and 18 cells of the hold paths to RVT
  where their own setup paths keep 30 ps (-10.4 to -0.6 ps). The timer
  crashed (signal 6) expanding a path after an extraction in the same
  session, twice; the extraction now has a session of its own.
* ``7_2_eco`` (flow/top/eco.tcl, ``top-eco-1``): on the swap stage's
  extracted wires, the driver of the two pins that sign-off found 15 ps over
  the slew limit went to the next drive strength, and hold repair with 3 ps
  of margin added one hold buffer; only the 7 touched nets were routed
  again, to 0 violations. Final: setup +5.6 ps, hold +2.8 ps.

Sign-off of the top on the new outline (``sig-top-2`` on the swap stage,
stopped during ``drc``; ``sig-top-3`` on the ECO) met setup, slew, ``ir``,
``routing``, ``lvs``, ``drc`` (576 of the die's 2,880 windows) and
``levels``; ``make targets`` met all eight targets on the final pair
(``targets-5``, both levels' drop 2.35% per rail). Two equalizer inputs miss hold at FF by 0.4 ps,
since sign-off's extraction reads them a few picoseconds faster than the
flow's. The open class is the port registers' skew, which sign-off measures
against the mean of all registers::

    fail port_skew/func/SS/dsp_clk: 0.083564 ns (at most 0.0444),
         u_config_cdc.request_sync$_DFF_P_/CLK at 0.6061, mean 0.5225

==================================  ==============  ==============  ==============
against the mean of all registers   SS              TT              FF
==================================  ==============  ==============  ==============
west capture registers (ps)         -74 to -56      -59 to -41      -51 to -32
east alignment registers (ps)       -74 to +46      -55 to +39      -44 to +35
chain tails at the scan-out pins    +60 to +84      +46 to +62      +36 to +50
station registers                   +36 to +89      +28 to +68      +19 to +57
==================================  ==============  ==============  ==============

(sig-top-2; one alignment register, fec_data[233], sits on a leaf of its
own 110 ps after the rest.) The ends were put ahead of the stations for the
equalizer hold, whose budget counts from the register nearest the mean
without reconvergence credit; the limit allows them 44.4 ps. The eight
registers that end the scan chains beside the scan-out pins are counted as
port registers too, and stand on the station trees. The fix to try next
puts both ends within 40 ps of the mean, carries the equalizer hold (about
70 ps an input at SS) on the kit's hold buffers inside the west fence, and
ends each chain on a register near the mean.

Port registers against the mean of all registers
------------------------------------------------

The design of the plan's Clocking section, built in ``top-flow-16`` and
``top-flow-17`` (a5882b8 and the ECO stage after it): every port group
within about 36 ps of the mean arrival of all registers, the equalizer hold
on the west fence's hold buffers. Four faults were found on the way, each at
its stage:

* The clock wires' estimate. The platform's layer figures give a wire 0.17
  to 0.19 fF/um, the extraction of the routed trunk 0.070 to 0.077 fF/um.
  On the tree stage's estimate each 70 um trunk stretch was about 8 ps slow
  at SS, so the taps far from the hub came out early on the routed wires:
  the partitions' clock pins spread over 47 ps at SS where the tree stage
  saw 12, and the east alignment registers led the stations by 69 ps at FF
  where 48 were set (sig-top-3 against top-flow-15's tree report). The tree
  stage now estimates clock wires from the extraction
  (flow/top/clock_rc.tcl).
* One alignment register, fec_data[233], drives its pin through two
  inverters, escaped the floorplan's port search (which followed one) and
  was clocked with the stations, 115 ps after the other alignment
  registers. The search now follows a chain of single-input cells.
* The eight chain tails beside the scan-out pins, which sign-off counts as
  port registers, stood on the station trees 60 to 84 ps after the mean.
  Registers that reach a port through single-input cells now get a tap of
  their own. Four of the tails sit behind the configuration's clock gate,
  which the first search missed (``top-flow-16``: 4 of 8); the gate now
  joins the group when a register under it is at a port. The gated
  registers run 54 ps after the gate's ungated neighbours, so the group is
  set 20 ps ahead of the stations at FF, which centres it on the mean.
* On the routed wires the east alignment registers still came out 7 ps
  earlier against the mean than the tree stage's estimate (earliest -46.7 ps
  at SS on the flow's derated figures, which run about 5% above
  sign-off's). The ECO stage now trims the port groups' clock on the
  extracted wires: a group whose earliest register lies more than 41 ps
  ahead of the mean at SS gets one more delay buffer ahead of its tap
  (flow/top/eco.tcl). It added one to the east alignment tap and one to
  the other port registers' tap.

=====================================  ==============  ==============  ==============
against the mean of all registers,     sig-top-3       top-flow-17,    top-flow-17,
SS, flow's derated figures (ps)        (routed)        tree stage      routed, after
                                                                       the ECO's trim
=====================================  ==============  ==============  ==============
west capture registers                 -78.9 to -58.2  -28.8 to -22.9  -41.0 to -18.8
east alignment registers               -77.3 to -62.2  -38.9 to -31.5  -29.8 to -18.8
chain tails and configuration          +49.5 to +88.7  -41.6 to +12.0  -29.2 to +25.8
registers
station registers                      +29.3 to +93.1  -15.1 to +42.4  -21.5 to +42.8
hold buffers after the tree            1,049           1,526           --
=====================================  ==============  ==============  ==============

The routed top of ``top-flow-17`` came out of detailed routing with 0
violations (35 minutes on 8 threads). On its extracted wires setup was
-22.9 ps and hold -6.9 ps; the swap stage took them to -2.3 ps (the scan-in
hop from its pin to u_tributary_s2, whose launch now counts from a later
mean) and +3.8 ps. The ECO stage (``top-eco-2``) sized three cells of that
hop, added six hold buffers and the two trim buffers, and routed the 33
touched nets again: +0.4 ps and +4.5 ps on the final extraction.

Its sign-off, ``sig-top-4`` (62d9558, 51 minutes at -j 13, ``drc`` 51 of
them), passes every check but one: the port registers lie within 38.8 ps of
the mean at SS, 33.1 ps at TT and 30.3 ps at FF (limit 44.4 ps), clock slew
is 37.9 ps at TT, setup +10.3 ps, ``ir`` 2.10% and 2.09%, and ``drc``,
``lvs``, ``routing`` and ``levels`` pass. Hold misses by 6.7 ps at FF on six
equalizer-valid inputs (``eq_valid[0]`` into
``tributary[0].u_station_in.spine_valid``), which the flow saw at +15 ps::

    fail hold/func/FF: -0.006663 ns (at least 0), eq_valid[0] to
         tributary[0].u_station_in.spine_valid$_DFF_P_/D; 6 of 8701 endpoints miss

The input budgets count from the register nearest the mean clock arrival
(``at_mean_arrival``). Sign-off reads the SDC in one session per corner, so
at FF it takes the register nearest the FF mean (``station_data[259]``); a
flow session holds both corners and, reading the SDC before the routed
parasitics, took ``count[0]``, whose early arrival at FF is 21.7 ps later.
Every input's hold was therefore 21.7 ps better in the flow than in
sign-off. The ECO stage now finds sign-off's register at FF on the
extracted wires and moves the inputs' minimum delay by the gap before it
repairs hold (flow/top/reference.tcl); on the same database this gives
-6.663 ps on ``eq_valid[0]``, sign-off's figure to the picosecond. The SDC
is not changed. ``top-eco-3`` reran the ECO stage with it: the gap was
25.6 ps after the trims, and 42 hold buffers took hold to +5.1 ps against
sign-off's reference. The legalizer, allowed to move cells up to 200 um to
fit them into the west fence, moved 1,255 cells, so 2,122 nets were routed
again. The new nets had no parasitics while hold was repaired, and one
HB4xp67 (150 ps at SS) put ahead of an equalizer input that already had one
took its setup to -37.6 ps once routed. That run was not signed off.

``top-eco-4`` (09b5369) repairs hold with the kit's two smaller hold
buffers and 30 ps of setup margin, legalizes within 40 um, and sizes setup
paths with 20 ps of margin, which the scan-in hop into u_tributary_s2 needs
for flat timing (runs/flat_timing.rst, flat-sig4). The same 42 hold
buffers took hold to +5.1 ps against sign-off's reference; 624 cells moved
and 1,247 nets were routed again, to 0 violations in 20 minutes. Final
extraction: setup +17.5 ps.

``sig-top-5`` (8df11a9, the database of top-eco-4, 46 minutes at -j 12)
ends SIGNOFF PASS with 29 checks, ``signoff/pending`` empty
(runs/signoff_top.txt)::

    SIGNOFF PASS cpr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==================================  ==============  ==============  ==============
figure                              sig-top-3       sig-top-4       sig-top-5
==================================  ==============  ==============  ==============
port register skew, SS / TT / FF    84 / 62 / 51    38.8 / 33.1 /   38.8 / 33.1 /
(ps, limit 44.4)                                    30.3            30.3
clock slew at TT (ps, limit 60)     63.9            37.9            37.9
setup, SS (ps)                      +5.6            +10.3           +17.5
hold, FF (ps)                       -0.4            -6.7            +3.7
drop VDD / VSS (%, limit 2.4)       2.10 / 2.09     2.10 / 2.09     2.10 / 2.09
power (mW)                          600.8           601.5           601.5
verdict                             FAIL            FAIL            PASS
==================================  ==============  ==============  ==============

On the same pair ``make flat-timing`` passes in all eight contexts
(``flat-final-3``, runs/flat_timing.rst), ``make targets`` meets 8 of 8
(``targets-6``), ``make scan-flush`` shifts 8 of 8 partition chains and 9
of 9 top chains (``scan-final-4``), and ``make handoff`` builds and checks
the 19 views (``handoff-3``).

Partition sign-off
------------------

The whole run of the partition on its new outline (``sig-tributary-4``,
896e77e, both modes, 14 cores, about 20 minutes) ends SIGNOFF OPEN with 27
checks passed. The only open item is setup::

    fail setup/func/SS: -0.001068 ns (at least 0), g_lane[1].u_lane.x0_b[4]$_DFF_P_/QN
         to g_lane[1].u_lane.v1_low[15]$_DFF_P_/D; 1 of 13138 endpoints miss

==============================  ==================  ==================
figure                          sig-tributary-2     sig-tributary-4
==============================  ==================  ==================
die                             24,760 um2, 55.2%   25,648 um2, 53.0%
setup, SS                       -4.8 ps, 4 ends     -1.1 ps, 1 end
hold, FF                        -19.5 ps            +8.1 ps
clock slew, TT                  88 ps on 2 pins     46.9 ps
port register skew, SS          23.2 ps             20.8 ps
rtl                             fail                pass
drop, VDD and VSS               0.32%, 0.31%        0.25%, 0.26%
power                           72.0 mW             72.0 mW
==============================  ==================  ==================

The top was not rebuilt on this partition: its trials above ran on the
earlier outline, and no run of the top has the new partition's views.
