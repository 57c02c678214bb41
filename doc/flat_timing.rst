Kythnos-CPR flat timing
=======================

Sign-off times ``cpr_top`` with the Liberty views of ``cpr_tributary``, so
its slack leaves out every path inside the partitions and whatever the views
get wrong. Flat timing links the top's netlist over the partition's netlist,
annotates the top and each of the eight instances with its own level's
extracted parasitics, and times the whole design in OpenSTA: setup and hold
at the slow corner and hold at the fast corner, one corner per session. It
shows whether the one partition constraint set holds in all eight placed
contexts, and it gives the figures for the one rebudget of the partition's
ports.

Running
-------

Run flat timing after a full sign-off run of both levels::

    make flat-timing

The target reads ``layout/final.v`` and ``parasitics/SS.spef`` and
``parasitics/FF.spef`` of ``build/signoff/cpr_tributary`` and
``build/signoff/cpr_top``. ``FLAT_SIGNOFF`` names another folder of sign-off
runs, and ``FLAT_SLOW`` and ``FLAT_FAST`` other corner names
(``NAME=TAG`` where the SPEF name is not the Liberty tag).
``scripts/flat_timing.py`` checks its inputs, runs ``sta`` with
``scripts/flat_timing.tcl`` once for each corner on three threads, the two
sessions side by side (about 6 minutes in all at 632,000 cells; flat-par-1),
and writes
``build/flat/flat_timing.txt`` (the tables), ``build/flat/flat_timing.json``
(the figures) and the worst paths of each instance under
``build/flat/paths``. Each session reads the corner's cell libraries as the
flow does (``flow/common/libraries.tcl``) and the SRAM's view.

The run ends with ``flat_timing: FAIL`` and a non-zero exit when a netlist,
a SPEF or a Liberty file is missing, when a cell with pins has no timing
view, when the SPEF reader warns, when a loaded net of the top or of any
instance is not annotated, when the flat SDC is out of step with the
functional SDC, or when any slack is negative. ``--no-parasitics`` times
without SPEF to try the script on other netlists, and always ends with FAIL.

Constraints
-----------

The session reads ``constraints/cpr_top_flat.sdc``, with clocks propagated.
It is ``constraints/cpr_top_func.sdc`` with one change. The top's port
budgets count from the mean clock arrival at the top's own registers, which
is what sign-off measures while the partitions are macros. The helper
``at_mean_arrival`` would average every register of the linked netlist, the
partitions' too, so ``scripts/flat_timing.tcl`` provides
``flat_mean_arrival``, which leaves out registers inside the partitions and
clock gates. The script compares the two SDCs command by command before it
starts. The partitions' own constraints need nothing more at the top: their
clock comes from the top's ``dsp_clk``, and the case analysis on
``scan_en`` and ``scan_mode`` reaches them through the top's nets.

Reports
-------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Figure
     - Meaning
   * - inside
     - worst slack of the paths that end inside the instance, from the top too
   * - inputs, outputs
     - worst slack of the paths through the instance's input or output ports
   * - top
     - worst slack of the paths that end at the top's own registers, clock gates and ports
   * - pin
     - clock arrival at the instance's ``dsp_clk`` pin
   * - port registers
     - minimum, maximum and mean clock arrival at the registers on paths through the instance's ports, and their skew
   * - insertion
     - mean arrival at the port registers less the arrival at the pin
   * - offset
     - mean arrival at the port registers less that of all the instance's registers

Clock arrivals are midway between the early and the late arrival, as the
budget helper takes them. The top's trunk is balanced to each partition's
clock pin plus its insertion delay, so the insertion column should agree
across the eight instances. The table also lists the ten worst ports of each
check and the ports with no timed path. In the functional mode these are
``scan_en`` and ``scan_mode``, which are held by case analysis. The scan
inputs of the flip-flops are timed in the functional mode too, so the chain
hops from one partition to the next appear among the port paths.

Rebudget
--------

The partition's port budgets are set once from flat timing::

    make flat-budgets

``scripts/budget.py --flat`` splits the flat slack ``S`` of the worst path
through each port of each instance at the pin. The boundary time ``b`` is the
arrival at the first cell inside the instance (inputs) or at the driver
inside it (outputs), less the mean clock arrival of the instance's registers:
the late mean where the partition's reference register launches, the early
mean where it captures. The wire that crosses the pin therefore counts to
the top. With ``D`` the port's input or output delay, ``P`` the period of
888 ps and ``U`` the clock uncertainty (27 ps for setup, 8 ps for hold):

.. list-table::
   :header-rows: 1
   :widths: 15 15 35 35

   * - Check
     - Port
     - Partition side
     - Top side
   * - setup
     - input
     - ``S + b - D``
     - ``D - b``
   * - setup
     - output
     - ``P - U - D - b``
     - ``S`` less the partition side
   * - hold
     - input
     - ``S - b + D``
     - ``b - D``
   * - hold
     - output
     - ``b - U + D``
     - ``S`` less the partition side

The two sides always add up to the flat slack. Note that the split leaves out
the clock reconvergence credit between the partition's reference register
and the port register, and that a slow edge delivered by the top lengthens
the port register's setup time on the partition side. Each budget group of the
partition's SDC (data inputs, test inputs, outputs) has one budget, which is
moved until the worst partition side equals the worst top side over all its
ports and all eight instances: the maximum delays from setup at SS, the
minimum delays from hold at SS and FF. The test inputs have no timed path in
the functional mode and keep their budgets. A budget that would leave the
period is refused, since flat timing then misses by more than a cycle.

The new budgets and the worst slack of each instance on both sides, before
and after, are written to ``constraints/budgets_flat.json``. The budget file
that the SDCs source is not changed by this target. To apply the rebudget,
write it with ``--tcl`` and rebuild the partition::

    python3 scripts/budget.py --flat build/flat/flat_timing.json \
      --record constraints/budgets_flat.json --tcl constraints/cpr_tributary_budgets.tcl

``make budgets`` writes the starting budgets from the estimates again, and
runs only on request.

Status
------

Flat timing has been run on the routed layouts of both levels, before and
after the partition's ECO stage, and the partition's ports were rebudgeted
once from the first run. The figures and the rebudget are recorded in the
project's run record of flat timing. Each corner took about five minutes on
four threads.
