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

Partition ECO
-------------

The ECO stage crashed twice on the routed database (``tributary-eco-5``):
the stock move sequence stopped with signal 11 in its first move, and with
buffering allowed it stopped with RSZ-0074 (no tree from the incremental
route for a net). It now repairs setup by sizing and pin swaps alone, with
15 ps of margin, then hold::

    final |  0 |  54 |  0 |  0 | 62 | +0.0% |  9.791 | ... | g_lane[1].u_lane.u1_l...
    [INFO RSZ-0032] Inserted 125 hold buffers.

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
(``topdev``); each row is the tree stage's own report
(``5_cts_balance.txt``, SS with placement parasitics unless marked).

==================================  =========  =========  =========  =========
figure                              cts-2      flow-4     flow-6     flow-8
==================================  =========  =========  =========  =========
station groups against their         -2 to +6  -8 to +17  -8 to +17  -8 to +17
partitions' port registers (ps)
end groups against the stations      +1        -44        -30 (FF)   -30 (FF)
partition pins, least to most (ps)   486-504   437-452    437-452    437-452
top port registers, spread (ps)      12        9          9          9
trunk and tap input slew (ps)        63        55         55         55
hold buffers                         621 [1]_  7,076      7,103      5,295
==================================  =========  =========  =========  =========

.. [1] cts-2 still left the equalizer inputs' hold to sign-off.

Three causes of the hold buffer count were found on the way:

* The first balancing used a fixed delay per buffer of 18 ps; measured, a
  delay buffer takes 23.7 ps at SS, so the stations overshot. The stage now
  measures it and adds 80% of the need in the first round.
* Balanced at SS, the end groups were 24 ps early at SS but 5 ps late at FF,
  because their clock runs through more trunk wire than the stations'. The
  ends are now placed against the stations at FF, where hold binds.
* The equalizer budget counts from a register at the mean arrival, without
  reconvergence credit, so the 5% derate on the whole insertion (about
  420 ps at FF) falls on every equalizer input's hold. With the ends 30 ps
  ahead at FF a fresh session asked for 29,389 ps of hold over 1,026
  equalizer inputs, about two buffers each. Hold repair in the tree's own
  session gave five or six each; in a session of its own after the tree it
  gave 5,295 in all (flow-8).
