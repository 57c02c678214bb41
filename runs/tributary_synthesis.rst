Partition synthesis: multipliers and adders
===========================================

At six lanes the stock mapping (run ``tributary-synth-2``: flat Yosys,
ABC's delay script on the LVT, RVT and SLVT slow-corner libraries) left
the lanes' stage 1 49 ps short in the netlist alone, before any wire.
Placement added about 130 ps to it (run ``tributary-gpl-2``)::

   Startpoint: g_lane[4].u_lane.seed0_q[5]$_DFF_P_
   Endpoint: g_lane[4].u_lane.v1_low[16]$_DFF_P_
     ...  v _083600_/Y (MAJx2_ASAP7_75t_SL)
     ... ^ _083601_/Y (XNOR2x2_ASAP7_75t_SL)
                             -178.6   slack (VIOLATED)

The path ends in a chain of MAJ and XNOR cells, the ripple carries of an
array multiplier. Four mappings of the same RTL were compared by their
slack in the netlist (slow corner, ideal clocks, no wires):

=============================================  ======  ========  =====  ===========
mapping                                        cells   area um2  SLVT   WNS ps
=============================================  ======  ========  =====  ===========
delay script (``tributary-synth-2``)           66,770  12,202    20.6%  -49
Kogge-Stone adders                             67,071  12,223    20.3%  -52
Booth and Kogge-Stone (``tributary-synth-3``)  69,076  12,359    27.4%  +68
Booth, Kogge-Stone and ABC's ``map`` script    79,932  13,211    32.4%  +81 (ports)
=============================================  ======  ========  =====  ===========

The flow now runs ``synth -booth`` with the kit's Kogge-Stone carry map and
keeps ABC's delay script (flow/tributary.mk, section synthesis). It costs
3.5% more cells and keeps SLVT well under the specification's 35%, which
repair raises later. The ``map`` script was a little faster but added 16%
of cells and left too little SLVT margin. With the new mapping the first
placement reached -46 ps (run ``tributary-place-2``).

Lane count
----------

The same script at each lane count gave these cells and flip-flops. The
seven-lane figure was measured on a copy of the package under build/ and
replaces the scaled estimate in the first synthesis record.

======  ======  ==========
lanes   cells   flip-flops
======  ======  ==========
8       87,187  7,690
7       77,356  7,144
6       66,770  6,310
======  ======  ==========

All three figures rest on the SRAM's typical-only Liberty, read as a black
box.
