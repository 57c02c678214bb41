Clock trees and routing
=======================

Both levels were taken from placement through the clock tree, global and
detailed routing, fill and GDS with the flow's new stages (``make
tributary``, ``make top``). This record gives the causes and fixes met on
the way. The final figures of each level are in the sign-off record.

Partition clock tree
--------------------

The SRAMs are taken off ``dsp_clk`` before the tree is built and hung on
the nearest register leaf afterwards, because the tree builder would give
them a macro tree of their own. After the first tree (``tributary-cts-1``)
hold repair inserted 3,467 buffers, most of them in front of the SRAM
inputs, which need 50 ps of hold, and left the input registers 48 ps short:

=============================  ==================  ==================
figure                         tributary-cts-1     tributary-cts-2
=============================  ==================  ==================
input budget outside (ps)      731                 636
input minimum delay (ps)       -6                  13
hold buffers                   3,467               3,687
worst hold, SS and FF (ps)     -48.6               +2.1
worst setup, SS (ps)           -4.1                -1.4
=============================  ==================  ==================

An input register sees its clock up to 30 ps after the mean arrival that the
budgets count from, and the 5% derates spread the two edges by another
25 ps. With 731 ps outside, the input paths had 35 ps of setup slack at SS,
so hold buffers worth 48 ps at FF did not fit. The budget estimates now
count the measured clock-to-output of a station at FF (37 ps with its
inverter), the derate spread and 40 ps of hold buffers, so the partition
keeps 225 ps of each input path.

Taking out the tree builder's balancing buffers at the root of the ungated
branch was tried in a scratch session: it moved the port registers 40 ps
ahead of the mean at SS (158 of 205 beyond 30 ps), so the tree was kept as
built. At SS the registers' arrivals span 216 to 334 ps around a mean of
256 ps, and every port register lies within 30 ps of the mean.

Top placement and global route
------------------------------

``top-place-4`` had two faults that the earlier placement had hidden:

* ``scan_en`` carried its fabric-clock input delay into every ``dsp_clk``
  register against the 888 ps crossing bound, through a chain of 30
  buffers. The flow's SDC for the top now makes the scan controls' own
  paths false; each sign-off mode holds them constant.
* One threshold register drove all eight low-confidence counters through
  nine buffers (-280 ps). Synthesis had merged the counters' local copies,
  which the RTL keeps to cut that fan-out. The copies are now kept.

A global route of the placed top (``top-grt-0``) overflowed on 590 edges,
all at the mouth of the spine beside the west end, and 50 extra iterations
did not clear it::

   M2   1400340   595798   42.55%   6 / 0 / 128
   M4   1742959   514285   29.51%   8 / 0 / 190
   M6   1189440   105562    8.87%   6 / 0 / 138

The input buffers that ``buffer_ports`` adds lay outside the capture fence,
so every input bit crossed the mouth twice. Every buffer and inverter
between an ``eq`` or ``fec`` port and its register now joins that end's
fence after placement and after the clock tree's repair, and the same global
route had no overflow (``top-grt-1``). The chains' shift hops cross the die
from the scan pins, so the flow's SDC also gives paths through a scan input
the 10 ns shift period.

Partition detailed route
------------------------

The first detailed route stopped at once on a deprecated option
(``tributary-route-1``). The second stopped in its first iteration::

   [ERROR DRT-0255] Maze Route cannot find path of net clknet_leaf_66_dsp_clk_regs
   in worker of routeBox ( 187530 39900 ) ( 191520 43890 ).

The SRAM's pins are 24 nm squares on M4 at its edge, on the M4 pitch, under
an obstruction that covers the whole macro on M1 to M4. The bottom row of
SRAMs stood at y = 1.08 um, which put every pin half a track off the M4
grid. The floorplan now lifts each SRAM onto the tracks (the bottom row to
1.104 um).

Partition detailed route and sign-off
-------------------------------------

With the SRAMs on the M4 tracks the third detailed route
(``tributary-route-3``) converged to no violation in seven iterations, in 44
minutes on 8 threads with a peak of 23.7 GB:

======================  ==========
iteration               violations
======================  ==========
0                       22,026
1                       3,204
2                       2,356
3 to 5                  66 to 0
======================  ==========

The whole sign-off run of the partition (``signoff-tributary-1``, 12
minutes) passed 25 checks, among them drc, lvs, routing, ir (0.38%),
equiv, gatesim, coverage and mutants, and failed three:

* ``slack``: setup -18.3 ps on 12 endpoints of lane 2's stage-1 products,
  hold -3.5 ps on two ``scan_in[0]`` endpoints. The flow's own report of
  the same layout read +44 ps of setup from an identical SPEF file,
  and the difference is not explained yet, so the flow's final figures are
  not used anywhere. No ECO has been run yet.
* ``clocks``: 118 ps of clock slew at TT on 58 pins. The flow hangs each
  SRAM on the nearest register leaf, and four input banks landed on one
  leaf whose wire to bank 0 runs 32 um.
* ``rtl``: synthesis merged equal address bits of the input banks and kept
  names from a flattened index, and the check pairs one RTL register with a
  renamed one. equiv and the gate-level runs pass.

Top clock tree and detailed route
---------------------------------

With the placed partition's views the top's tree was meaningless: those
views carried 2 ns of unbuffered clock insertion, and the tree builder
chased it with 9 ns of delay (``top-cts-0``). With the globally routed
partition's views (insertion 176 to 297 ps at SS) the tree balances the
top's registers to each partition's pin plus its insertion. The registers
then sit 815 to 905 ps after the clock pin at SS, with most within 50 ps of
each other, and 320 ps of that is a chain of delay buffers that matches the
partitions' insertion.

The 5% derates on that long insertion spread the early and late edges, and
the west capture registers sit about 50 ps after the registers' mean
arrival, so every equalizer input missed hold by 120 to 185 ps and hold
repair ran out of buffers (``top-cts-1``, RSZ-0060). Moving the capture
subtrees up the tree by three buffers was tried on a copy: it hung 40 leaf
buffers on one net and made the miss worse (-188 ps). The flow now leaves
the equalizer inputs' hold to sign-off (design review R2-3).

The first detailed route of the top (``top-route-1``) went from 6,682
violations after iteration 0 to 64 to 98 from iteration 17 on, all at the
south edge between x = 424 and 425.5 um, and its late iterations took up
to 10 minutes each::

   Short            M7   (425.3120, 0.1070)
   Lef58EolKeepOut  M6   (425.2050, 0.0960)

The AHB-Lite, scan and fabric clock pins are placed on M5 and M7 under the
central channel of the south row, and some of them lie under the top's M7
supply straps. The run was stopped; the top now routes eight iterations,
and the pins are to move onto M5 alone.

Partition ECO
-------------

The partition's misses at sign-off (``signoff-tributary-1``) are mended by a
scripted ECO stage on the routed database (``flow/tributary/eco.tcl``,
``make tributary-eco``, ``8_eco.odb``), ahead of fill. It extracts the routed
wires, reads the SPEF back for each corner, and then:

* moves the SRAMs' clock pins off their register leaves onto one
  ``BUFx12f`` per leaf beside the leaf's driver. Each SRAM clock pin loads
  25 fF, and the tree step had hung three SRAMs on one ``BUFx8`` leaf and two
  on two others, whose registers saw 155, 123 and 104 ps of clock slew at SS;
* sizes cells on the failing setup paths (no new buffers);
* repairs hold with a 10 ps margin, which now includes the SRAM inputs that
  the later SRAM clock leaves short;
* routes again.

With the SPEF read back per corner, the ECO's timing of the routed
partition read -18.3 ps of setup, as sign-off did. The final stage's report
had read +44 ps from the same SPEF, because it timed with the extraction's
own annotation; ``finish.tcl`` now reads the SPEF back for each corner too.

The first ECO route (``tributary-eco-1``) stripped only the nets of new,
resized or moved cells. The router then laid every net afresh over the old
wires::

   Completing 30% with 819624 violations.

so the stage now strips every signal wire and routes all nets from their
guides, which takes as long as the first detailed route (43 minutes on 8
threads). The next two runs (``tributary-eco-2`` and ``-3``) routed to no
violation and then stopped on the open-net check::

   [WARNING ODB-0232] Net sram_clknet_014976 is not routed.

Six of the eight new SRAM clock nets had no guides: they were made before
``global_route -start_incremental`` and so were never marked for the
incremental route. The stage now opens the incremental route before its
first edit, and writes its database ahead of the check.

=============================  ===========  ============
``tributary-eco-4``            before       after
=============================  ===========  ============
setup, SS, extracted           -18.3 ps     +5.2 ps (15 cells resized, 11 of them to a faster Vt)
hold, 10 ps margin             -15.0 ps     met (235 hold buffers)
SRAM clock buffers             0            8
router violations              0            0 (5 iterations)
=============================  ===========  ============

The repair figures are the ECO's own, on the extracted wires before it
routes again; the sign-off figures of the result are in
``runs/signoff_tributary.txt``.

Top, second pass
----------------

The top's first sign-off groups (``sig-top-timing-1``) led to four changes:

* The south pins (AHB-Lite, scan, fabric clock) are placed on M5 only.
* ``scan_out[c]`` had two drivers in the written netlist. After the tail
  splice the net that the last partition drives still carried the port's
  name, and the netlist writer joined it to the port. The stitch script
  renames that net.
* The six scan-in hops that missed setup ran from the south pins to the
  first top register of chains at the die's ends, about 420 um away in
  half a period. The top's registers now follow the partitions in each
  chain, so those hops are register to register.
* The flow no longer relaxes SI paths, so it repairs what the functional
  mode times.

Repairing the equalizer inputs' hold in the flow (design review R2-3) was
tried in two runs. The hold repair at the tree inserted 10,232 and 10,259
``BUFx2`` (1,896 endpoints, worst -180.6 ps at ``capture_data[303]``), 4,781
of them in the west capture fence, and global routing then overflowed at
the west end alone (``top-flow-4``, three iterations on the same
database)::

   Total          8900538       1426824           16.03%            29 / 23 / 21410

with all 21,394 of the overflow at x below 40 um and y from 80 to 220 um,
in a fence twice the spine's height. Freeing the kit's delay cells
(``HB2xp67`` to ``HB4xp67``) did not help, because the hold repair still
chose ``BUFx2`` (10,672). At the tree the west capture registers reached
the clock between 776 and 879 ps at SS against a mean of 790 ps over all
registers (station registers 758 to 902 ps), and building the tree without
``-repair_clock_nets`` left the same spread (925 to 1,050 ps). The flow
again leaves the equalizer hold to sign-off.
