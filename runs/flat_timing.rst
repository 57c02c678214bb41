Flat timing and the rebudget
============================

Before: flat-before
-------------------

``make flat-timing`` on the routed top of ``top-flow-5`` (netlist and SPEF
of its final stage) over the routed partition of ``signoff-tributary-1``
(the sign-off run's netlist and SPEF) on all eight instances, with the
starting budgets. Every loaded net was annotated at both corners, and each
corner took about five minutes on four threads. Worst slack in ps:

================  ==========  =========  =========
instance          SS setup    SS hold    FF hold
================  ==========  =========  =========
u_tributary_n0    -18.3       16.6       -0.3
u_tributary_n1    -18.3       16.6       -0.1
u_tributary_n2    -18.3       16.6       -9.6
u_tributary_n3    -18.3       16.6       -5.1
u_tributary_s0    -18.3       -3.8       -14.0
u_tributary_s1    -18.3       16.6       -0.1
u_tributary_s2    -40.0       16.6       -8.5
u_tributary_s3    -18.3       16.6       -5.1
top               -20.8       -144.9     -114.3
================  ==========  =========  =========

The -18.3 ps inside every instance is the lane miss that the partition's
sign-off also found, and it is the same in all eight contexts. The other
misses cross the partition's pins:

* ``u_tributary_s2`` setup, -40.0 ps: the scan inputs' hop from the south
  scan pins to the first partition of chains 0 to 7. The wire reaches the
  partition with up to 518 ps of slew, which lengthens the SI setup time
  inside it.
* ``u_tributary_s0`` hold, -3.8 ps at SS and -14.0 ps at FF, and 0 to
  -9.6 ps on other instances at FF: outputs into the station registers
  and inputs from them.
* ``top`` hold, -144.9 ps: the equalizer inputs into the west capture
  registers (design review R2-3).

At SS the instances' clock pins see the clock between 355 and 449 ps, their
port registers 206 to 223 ps later, with 40 to 42 ps of skew among the port
registers of each instance.

Rebudget
--------

``scripts/budget.py --flat build/flat_before/flat_timing.json`` moved each
budget group until the worst partition side equals the worst top side over
all eight instances (``constraints/budgets_flat.json``):

=============  ==================  ==================  ==============
group          outside, before     outside, after      minimum
=============  ==================  ==================  ==============
data inputs    635.8 ps (0.716)    592.3 ps (0.667)    13 to 29 ps
test inputs    401.4 ps (0.452)    401.4 ps (0.452)    13 ps
outputs        591.4 ps (0.666)    432.5 ps (0.487)    -34 to -37 ps
=============  ==================  ==================  ==============

Worst sides in ps, over all instances, before and after:

=====================  ==============  ===============  ==============  ===============
group and check        inside before   outside before   inside after    outside after
=====================  ==============  ===============  ==============  ===============
data inputs, setup     -79.4           7.2              -35.9           -36.3
data inputs, hold      -26.9           4.6              -10.9           -11.4
outputs, setup         -84.7           234.0            74.2            75.0
outputs, hold          -50.0           -55.2            -53.0           -52.2
=====================  ==============  ===============  ==============  ===============

The record gives the same split for each instance. The partition side of the
split is pessimistic: it counts from the mean of all the partition's
registers, early or late, and so leaves out the clock reconvergence credit
between the port register and that mean. The partition's own sign-off,
which keeps that credit, met every output path in both checks with the
starting budgets, where the split reads -85 ps (setup) and -50 ps (hold).
The budgets moved in the direction that the split gives, and by more than a
split with the credit would have moved them.

The partition was routed, and its ECO stage was run, with the starting
budgets. Its final stage and its sign-off run use the new ones.

After: flat-after
-----------------

The same run on the same top (``top-flow-5``) over the partition after its
ECO stage (``tributary-eco-4``), whose final stage and sign-off
(``sig-tributary-2``) use the new budgets. Worst slack in ps:

================  ==========  =========  =========
instance          SS setup    SS hold    FF hold
================  ==========  =========  =========
u_tributary_n0    -4.8        9.0        -19.5
u_tributary_n1    -4.8        24.5       -19.5
u_tributary_n2    -4.8        23.4       -19.5
u_tributary_n3    -4.8        20.6       -19.5
u_tributary_s0    -4.8        -37.2      -35.5
u_tributary_s1    -4.8        24.5       -19.5
u_tributary_s2    -38.8       23.9       -19.5
u_tributary_s3    -4.8        20.5       -19.5
top               -20.8       -144.9     -114.3
================  ==========  =========  =========

Inside every instance the setup miss fell from -18.3 to -4.8 ps, and the
FF hold miss of -19.5 ps is the ECO's own (SRAM write data into bank 0,
whose clock now comes from its own buffer, and which the ECO timed without
the new net's parasitics). Across the pins the outputs of
``u_tributary_s0`` into the station registers lost about 22 ps of hold at
FF (-14.0 to -35.5 ps): the top was placed and routed against the
partition's views from before the ECO, and its hold buffers were not
repaired again. The scan inputs' hop into ``u_tributary_s2`` and the
equalizer inputs are unchanged, since the top is the same.

The flat slack of a layout does not depend on the budgets; what the
rebudget changed is the split given above, and the partition's own
sign-off, which now counts its ports from the new budgets.

Final pair: flat-final-2
------------------------

``make flat-timing`` on the final pair of this round: the partition of
``sig-tributary-6`` (SIGNOFF PASS) and the top of ``sig-top-3`` (the
routed top on the new outline after its swap stage and ECO), each with its
own sign-off netlist and extraction. Both sessions read every loaded net's
parasitics (6.8 minutes at SS on three threads). This is the "after" of the
record; the one rebudget stands as made (flat-before). Worst slack in ps
(build/flat/flat_timing.txt)::

    corner  check  instance        inside  inputs  outputs
    SS      setup  u_tributary_n0     6.2   241.3     25.0
    SS      setup  u_tributary_n1     6.2   309.9     78.8
    SS      setup  u_tributary_n2     6.2   166.9    303.5
    SS      setup  u_tributary_n3    -2.2    -2.2    217.2
    SS      setup  u_tributary_s0     6.2   276.7     94.5
    SS      setup  u_tributary_s1     6.2   250.9     72.6
    SS      setup  u_tributary_s2     6.2    11.1    258.7
    SS      setup  u_tributary_s3     1.7     1.7    207.7
    SS      setup  top                5.6       -        -
    SS      hold   u_tributary_n0    21.9    47.4     65.6
    SS      hold   u_tributary_n1    21.9    37.8     47.0
    SS      hold   u_tributary_n2    21.9    67.2     47.7
    SS      hold   u_tributary_n3    21.9   124.2     39.1
    SS      hold   u_tributary_s0    21.9    49.1     65.6
    SS      hold   u_tributary_s1    21.9    41.7     44.1
    SS      hold   u_tributary_s2    21.9    69.9     36.0
    SS      hold   u_tributary_s3    21.9    85.5     49.9
    SS      hold   top               11.1       -        -
    FF      hold   u_tributary_n0    -1.4    -1.4     26.2
    FF      hold   u_tributary_n1    -5.2    -5.2     23.2
    FF      hold   u_tributary_n2     6.9    12.9     20.5
    FF      hold   u_tributary_n3     6.9    26.3     16.9
    FF      hold   u_tributary_s0    -4.6    -4.6     25.7
    FF      hold   u_tributary_s1    -5.8    -5.8     19.8
    FF      hold   u_tributary_s2     6.9    12.4     16.8
    FF      hold   u_tributary_s3     6.9    21.0     25.1
    FF      hold   top               -0.4       -        -
    

The run fails with six misses. Setup at SS is met inside every instance
(+6.2 ps, as alone) except on input paths of ``u_tributary_n3`` (-2.2 ps)
and ``u_tributary_s3`` (+1.7 ps), the east column, whose clock pins the
routed trunk reaches 47 ps before those of column 1 (355.7 against
402.3 ps at SS): the tree stage balanced the partition pins within 12 ps
on placement parasitics, and the routed clock wires spread them. The same
spread takes hold at FF on the input paths of columns 0 and 1 (n0, n1, s0,
s1: -1.4 to -5.8 ps), where the stations launch early against their
partitions' late pins; inside the partition alone hold is +6.9 ps. The
top's own -0.4 ps is the two equalizer inputs of sig-top-3. Balancing the
partition taps on extracted clock wires, or a hold margin of 6 ps on the
stations' hops into the partitions, are the fixes to try.

Final pair: flat-final-3
------------------------

``make flat-timing`` on the partition of ``sig-tributary-6`` (SIGNOFF PASS)
and the top of ``sig-top-5`` (top-flow-17 with the ECO stage of
``top-eco-4``), each with its own sign-off netlist and extraction; every
loaded net has parasitics. This is now the "after" of the record; the one
rebudget stands as made (flat-before). The run passes: all eight contexts
meet setup at SS and hold at SS and FF. Worst slack in ps
(build/flat/flat_timing.txt)::

    corner  check  instance        inside  inputs  outputs
    SS      setup  u_tributary_n0     6.2   286.5     90.7
    SS      setup  u_tributary_n1     6.2   229.9    181.1
    SS      setup  u_tributary_n2     6.2   185.6    229.9
    SS      setup  u_tributary_n3     6.2    29.6    203.1
    SS      setup  u_tributary_s0     6.2   297.8     26.7
    SS      setup  u_tributary_s1     6.2   246.3    188.4
    SS      setup  u_tributary_s2     6.2    27.7    267.3
    SS      setup  u_tributary_s3     6.2    33.5    152.0
    SS      setup  top               17.5       -        -
    SS      hold   u_tributary_n0    21.9    72.3     35.7
    SS      hold   u_tributary_n1    21.9    72.7     44.8
    SS      hold   u_tributary_n2    21.9    76.6     42.6
    SS      hold   u_tributary_n3    21.9   127.1     39.5
    SS      hold   u_tributary_s0    21.9    71.1     39.5
    SS      hold   u_tributary_s1    21.9    71.3     33.1
    SS      hold   u_tributary_s2    21.9    81.4     32.8
    SS      hold   u_tributary_s3    21.9   112.5     30.8
    SS      hold   top               21.9       -        -
    FF      hold   u_tributary_n0     6.9    15.1     14.7
    FF      hold   u_tributary_n1     6.9    21.0     17.7
    FF      hold   u_tributary_n2     6.9    15.2     19.3
    FF      hold   u_tributary_n3     6.9    31.1     15.5
    FF      hold   u_tributary_s0     6.9    13.8     13.6
    FF      hold   u_tributary_s1     6.9    16.5     13.9
    FF      hold   u_tributary_s2     6.9    16.1     12.0
    FF      hold   u_tributary_s3     6.9    36.9      9.8
    FF      hold   top                3.7       -        -

The tree stage now estimates clock wires from the routed trunk's
extraction (runs/closure.rst, section Port registers against the mean of
all registers), and the partitions' clock pins lie within 14.4 ps of each
other at SS (364.3 to 378.7 ps) where they spread over 47 ps in
flat-final-2; hold at FF on the partitions' inputs is +13.8 ps at least.
An intermediate run on the top of ``sig-top-4`` (``flat-sig4``) failed on
two paths: the scan-in hop into ``u_tributary_s2`` at SS (-7.7 ps), which
flat timing, reaching the partition's first scan register behind its pin,
found 8 ps shorter than the flow and 18 ps shorter than the top's sign-off
through the partition's view, and the top's equalizer-valid hold (-6.7 ps).
The ECO stage of ``top-eco-4`` sized that hop with 20 ps of margin
(+27.7 ps here) and repaired the input hold against sign-off's reference
register (+3.7 ps).


Released pair: flat-rel-2
-------------------------

``make flat-timing`` in the release run (release-2, 8787f9a) on that run's
two sign-off databases, every loaded net with parasitics. It passes: all
eight contexts meet setup at SS and hold at SS and FF. This pair is the
release's. Worst slack in ps (build/flat/flat_timing.txt of release-2)::

    corner  check  instance        inside  inputs  outputs
    SS      setup  u_tributary_n0     6.2   273.8     86.6
    SS      setup  u_tributary_n1     6.2   249.4    193.5
    SS      setup  u_tributary_n2     6.2   172.5    249.4
    SS      setup  u_tributary_n3     0.9     0.9    186.4
    SS      setup  u_tributary_s0     6.2   306.9    163.7
    SS      setup  u_tributary_s1     6.2   242.4    189.0
    SS      setup  u_tributary_s2     6.2    41.0    289.3
    SS      setup  u_tributary_s3     5.0     5.0    191.4
    SS      setup  top               20.7       -        -
    SS      hold   u_tributary_n0    21.9    72.6     35.6
    SS      hold   u_tributary_n1    21.9    71.7     46.1
    SS      hold   u_tributary_n2    21.9    73.4     44.1
    SS      hold   u_tributary_n3    21.9   124.4     36.3
    SS      hold   u_tributary_s0    21.9    71.2     40.2
    SS      hold   u_tributary_s1    21.9    69.6     35.5
    SS      hold   u_tributary_s2    21.9    79.6     33.1
    SS      hold   u_tributary_s3    21.9   111.5     33.7
    SS      hold   top               22.7       -        -
    FF      hold   u_tributary_n0     6.9    15.3     14.1
    FF      hold   u_tributary_n1     6.9    20.2     19.1
    FF      hold   u_tributary_n2     6.9    13.0     20.6
    FF      hold   u_tributary_n3     6.9    30.1     12.8
    FF      hold   u_tributary_s0     6.9    13.9     13.9
    FF      hold   u_tributary_s1     6.9    16.2     16.2
    FF      hold   u_tributary_s2     6.9    13.8     11.6
    FF      hold   u_tributary_s3     6.9    36.5     12.6
    FF      hold   top                4.5       -        -

Against flat-final-3 one margin is thin: SS setup on ``u_tributary_n3``'s
inputs is +0.9 ps (29.6 ps there), and ``u_tributary_s3``'s +5.0 ps. The
path of n3 starts at the station's ``tributary[0].u_station_in.tributary_rst_n``
register, crosses the spine through eight repeaters (``wire1948`` to
``wire1954``, ``load_slew1955``) and ends at the partition's
``pin_reset_n`` register behind three hold buffers and its input buffer;
it is a path of one cycle that the top times against the partition's
input budget, which its sign-off met. The released top's placement is
not the one of sig-top-5 (the flow sorts by name since d809d06), so its
repeater chain differs. The margin is listed in the README as a weakness.

Repeated in release-3: flat-rel-3
---------------------------------

``make flat-timing`` in release-3 (fec9b04), the clean ``make signoff``
that passed as a whole, on that run's two sign-off databases, whose
netlists and DEFs are release-2's byte for byte. It passes in all eight
contexts, and its build/flat/flat_timing.txt is the same, line for line, as
flat-rel-2's above.
