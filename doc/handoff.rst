Hand-off package
================

The engine is delivered to chip integration as two hardened levels and one
black box. ``mfib_way`` is the way partition, which ``mfib`` places four
times. ``mfib`` is the engine, and its views contain the four ways and the
sensor. ``tvsense`` is the analog team's sensor, which ``mfib`` places at its
centre. ``make handoff`` writes one folder for each into ``build/handoff``,
from the final databases of the layout, and lists every file with its
SHA-256 sum in ``build/handoff/SHA256SUMS``. The outline, pins, clocks and
power of the levels are given in *Integration notes*.

From release 1.2 the top's files are those of the ECO's top
(``build/mfib_eco1``), the routed top with the reverse-path ECO (run record
Reverse-path ECO), and the way's files are those of release 1.1. Figures in
this manual come from the layouts of run v3 (commit 0e35677) and, for the
top, of run eco-1 on them, from which ``make handoff`` built the package of
release 1.2. The whole sign-off runs of the way and of the ECO's top passed
(signoff-5 and signoff-7) and give the sign-off's own figures. The targets
named beside each figure produce it again. Main lays the top out again from
``rtl/`` with the APB-side mends (run mend-2). The package holds the same
files, and the top's own figures of that build, those of ``make
handoff-check`` among them, are in the run record APB-side mends.

Views
-----

Way partition
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corner, mode
     - Written by
     - Checked by
   * - ``mfib_way.gds``
     - layout, with the SRAMs as empty cells because the kit has no SRAM
       layout
     - all
     - ``make way-final``
     - sign-off drc and lvs of the way, whose last whole run records the
       file's SHA-256 sum
   * - ``mfib_way.v``
     - final netlist without fill, taps, decaps and supply pins
     - all
     - the final stage of the layout
     - ``make flat-timing`` and ``make handoff-check``, which time it with
       its SPEF
   * - ``mfib_way_physical.v``
     - final netlist with every placed instance and its supply pins
     - all
     - ``make handoff``
     - nothing beyond its source, the database of the GDS and DEF (451,345
       instances)
   * - ``mfib_way.spef``
     - parasitics of the final layout, one file for every corner because the
       kit has one set of extraction rules
     - all
     - the final stage of the layout
     - ``make flat-timing`` and ``make handoff-check``
   * - ``mfib_way.lef``
     - abstract of the 149.850 x 198.720 um way, with M1 to M5 blocked over
       the whole way and the supply straps written as landing pieces
     - all
     - ``make way-views``
     - the top's layout, and the top's sign-off
   * - ``mfib_way_scan_chains.txt``
     - the five chains, each with its clock and its flip-flops in shift order
     - shift
     - ``make way-place``
     - ``make scan-sim`` on the placed netlist, and ``make check-floorplan``
   * - ``mfib_way_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model of the routed way with its parasitics
     - SS, TT, FF, func
     - ``make way-views``
     - the top's layout, the top's sign-off, and ``make view-crossings``
       against flat timing
   * - ``mfib_way_func_ss.sdc`` and the other five of mode and corner
     - stand-alone constraints with plain numbers
     - SS, TT, FF, func and shift
     - ``make handoff``
     - ``make handoff-check``
   * - ``mfib_way_budget_func.sdc``, ``mfib_way_budget_shift.sdc``
     - port budgets of the way against its ideal clock, as in *Integration
       notes*, section Partition port budgets
     - func, shift
     - ``make handoff``
     - ``make port-budgets`` sets the flat timing against them

Top
~~~

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corner, mode
     - Written by
     - Checked by
   * - ``mfib.gds``
     - layout with the way's GDS merged in, and the SRAMs and the sensor as
       empty cells
     - all
     - ``make eco``
     - sign-off drc and lvs of the ECO's top, whose last whole run records
       the file's SHA-256 sum
   * - ``mfib.v``
     - final netlist without fill, taps, decaps and supply pins, with the ways
       and the sensor as instances
     - all
     - the final stage of the layout
     - ``make flat-timing`` and ``make handoff-check``
   * - ``mfib_physical.v``
     - final netlist with every placed instance and its supply pins
     - all
     - ``make handoff``
     - nothing beyond its source, the database of the GDS and DEF (290,394
       instances)
   * - ``mfib.spef``
     - parasitics of the top's own wires, which end at the pins of the ways
       and the sensor
     - all
     - the final stage of the layout
     - ``make flat-timing`` and ``make handoff-check``
   * - ``mfib.lef``
     - abstract, with each signal layer blocked across the die and the M9
       supply straps as pins
     - all
     - ``make eco-views``
     - no run reads it
   * - ``mfib_scan_chains.txt``
     - the spine's eight chains (bits 20 to 27), each with its clock and its
       flip-flops in shift order; bits 0 to 19 are the ways' own chains
     - shift
     - ``make top-place``
     - ``make scan-sim`` on the placed netlist, and ``make check-floorplan``
   * - ``mfib_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model of the routed top with the ways and the sensor by their
       own views
     - SS, TT, FF, func
     - ``make eco-views``
     - no run reads them
   * - ``mfib_func_ss.sdc`` and the other five of mode and corner
     - stand-alone constraints with plain numbers
     - SS, TT, FF, func and shift
     - ``make handoff``
     - ``make handoff-check``
   * - ``mfib_spare_cells.txt`` (the 1,100 MHz grade from release 1.4)
     - every spare cell of the top: its group, master, place (lower left
       corner, um), orientation and the tie net of each input
     - all
     - ``make GRADE=1100 handoff``, from the top's final DEF
     - ``make GRADE=1100 spare-reach`` on the same layout (places and
       reach); the list's script stops on a spare cell that is not fixed or
       has no tied input

Sensor
~~~~~~

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corner, mode
     - Written by
     - Checked by
   * - ``tvsense.lef``
     - abstract of the 18 x 18 um block, M1 to M5 blocked
     - all
     - committed in ``views/``, from the figures of the requirements
       (*Sensor views*)
     - the top's layout, the top's sign-off, and ``make check-sensor``
   * - ``tvsense_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing views, 2.0 ns from clock to output, 1.5 ns setup and 0.5 ns
       hold
     - SS, TT, FF
     - committed in ``views/``, as above
     - the top's layout and sign-off, flat timing and ``make check-sensor``
   * - ``tvsense.sv``
     - behavioural model
     - none
     - committed in ``model/``
     - the testbench and the sign-off's simulations

``views.txt`` lists the outline, the pins by edge and layer, the Liberty area
and the clock insertion of the views, and where the top places the ways and
the sensor. The integration notes quote it.

Estimates
---------

These figures in the package rest on estimates and not on a
characterization:

- The SRAM views of the kit are typical only. The same view is read at SS,
  TT and FF, with a further 10% of variation on their delays, so every path
  through an SRAM, at both levels, is an estimate.
- The sensor's abstract, timing views and model are written from the
  figures of the requirements. No layout or characterization stands behind
  them.
- The ``area`` of each Liberty view is the timing model's sum of cell areas,
  15,595.6 um2 for the way and 70,325.2 um2 for the top, and not the
  outline. The outlines are in the abstracts (29,778.2 um2 for the way and
  224,042.1 um2 for the top).
- The timing views leave out exceptions given with ``-through`` or ``-to``,
  as the router warns, so they are tighter than the layout on the paths of
  those exceptions.
- The power of each level and the static drop use the estimated SRAM and
  sensor loads of *Specification*, section Power.

Constraints
-----------

The project's constraints (``constraints/``) count the port budgets from the
mean clock arrival at the level's registers. They ask the sign-off's budget
procedures for the register nearest that mean and give it as
``-reference_pin``. A timer outside the project has neither those procedures
nor the assurance that it reads a reference pin as the sign-off does, and the
router's timer does not (*Tools*, section Notes). The hand-off SDCs therefore
give every port delay as a plain number from the clock edge at the port. An
input delay is the budget plus the clock arrival at the reference register,
late for ``-max`` and early for ``-min``. An output delay is the budget less
that arrival. The arrival differs by corner, so each mode has one file for
each corner, which holds for that corner only. Each file names its reference
register and the two arrivals in a comment.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Mode
     - SS, early and late (ps)
     - TT (ps)
     - FF (ps)
   * - ``mfib_way``
     - ``clk``
     - func
     - 194.2, 231.0
     - 141.8, 167.0
     - 112.8, 131.7
   * - ``mfib_way``
     - ``clk``
     - shift
     - 202.1, 236.6
     - 149.1, 172.8
     - 119.4, 137.8
   * - ``mfib``
     - ``clk``
     - func
     - 403.6, 469.0
     - 302.3, 349.1
     - 244.6, 281.6
   * - ``mfib``
     - ``pclk``
     - func
     - 288.7, 337.5
     - 217.0, 251.8
     - 176.5, 203.9
   * - ``mfib``
     - ``sens_clk``
     - func
     - 106.8, 127.2
     - 78.7, 90.7
     - 61.4, 70.6

The other commands of the project's constraints (clocks, uncertainty, case
analysis, derates, exceptions, driving cells and loads) are written as the
timer holds them, with each port list gathered into one line. The files
state their units (ps and fF) and set every clock propagated. They are meant
for timing the final netlist with its SPEF.

The budget SDCs of the way hold the same constraints with ideal clocks, so
that each budget counts from the clock edge at the way's registers. The
inputs arrive by 450 ps, and not before 30 ps (``near_key_``) or 15 ps
(``far_res_``). The outputs are needed 600 ps before the next edge and held
60 ps (``far_key_``) or 45 ps (``near_res_`` and ``near_res_pass_``) after
it. In func ``scan_en`` and ``scan_in`` are held at 0 by case analysis. In
shift the clock runs at 10 ns, ``scan_en`` is held at 1, and ``scan_in``
arrives by 5 ns and is held 0 ps. ``scan_out`` is needed 600 ps (func) or
5 ns (shift) before the next edge and is held 0 ps. ``way_id`` is bounded to
1 ns in both modes. The files hold the 30 ps setup and 8 ps hold
uncertainty of the project's constraints. They are the partition's port
budgets for a new implementation of the way.

Check of the constraints
~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-check`` times each level's final netlist with its SPEF twice
at every corner and mode, once under the project's constraints and once
under the hand-off SDC, in sessions of OpenROAD's timer, which reads
reference pins as the sign-off does. It fails where the worst setup or hold
slack, or the setup or hold slack of any port, differs by more than 3 ps.
``make test-handoff-check`` adds one line that makes ``near_key_valid``
arrive at 700 ps, 19.0 ps after its budget at SS (681.0 ps in the way's
hand-off SDC), and sees the check fail on that port by that amount
(18.965 ps on run v3).

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Worst setup (ps)
     - Worst hold (ps)
     - Largest port gap (ps)
   * - ``mfib_way``
     - func
     - SS
     - +63.3
     - +18.5
     - 0.000
   * - ``mfib_way``
     - func
     - TT
     - +167.8
     - +17.1
     - 0.000
   * - ``mfib_way``
     - func
     - FF
     - +215.0
     - +13.6
     - 0.000
   * - ``mfib_way``
     - shift
     - SS
     - +336.8
     - +26.3
     - 0.000
   * - ``mfib_way``
     - shift
     - TT
     - +522.3
     - +22.1
     - 0.000
   * - ``mfib_way``
     - shift
     - FF
     - +615.2
     - +15.4
     - 0.001
   * - ``mfib``
     - func
     - SS
     - +116.4
     - +33.8
     - 0.001
   * - ``mfib``
     - func
     - TT
     - +218.8
     - +22.1
     - 0.001
   * - ``mfib``
     - func
     - FF
     - +271.8
     - +12.2
     - 0.000
   * - ``mfib``
     - shift
     - SS
     - +776.7
     - +33.8
     - 0.002
   * - ``mfib``
     - shift
     - TT
     - +854.9
     - +22.1
     - 0.001
   * - ``mfib``
     - shift
     - FF
     - +885.3
     - +12.2
     - 0.001

The worst setup and hold slacks under the two constraints agree within
0.001 ps at every level, mode and corner, and no port differs by more than
0.002 ps. The worst setup path of the way in func at SS is the slot compare
of a bucket register into ``near_res_data[25]``. At the top the worst
functional setup path at SS runs from ``req_rpf_iif[5]`` into its capture
register, and the worst hold path at every corner is the scan link from the
second stage of the core reset synchronizer to the first trie level.

These are the flow's timing on its own SPEF, and not the sign-off's. The
whole sign-off runs on run v3 give +73.8 ps of setup (SS) and +11.1 ps of
hold (FF) in the way, and +116.9 ps and +11.9 ps at the top (+115.9 ps
and +11.9 ps on the ECO's top, signoff-7). The two differ
for two reasons. The sign-off extracts its own parasitics from the final
DEF. In shift, OpenROAD's timer drops the setup and hold checks on the ``D``
pin of a scan flip-flop where the kit conditions them on ``SE`` low, while
the sign-off keeps them. The hand-off SDCs leave those internal paths as they
were, so neither reason affects the comparison of the two constraints.

What the views showed
---------------------

The top's layout and its sign-off read the way only through its abstract and
its timing views. Flat timing (run record *Flat
timing of both levels*) reads the way's netlist and SPEF into every way
instead. Two comparisons show how closely the way's timing views stand for
its netlist.

``make view-crossings`` times the routed top with the ways as their views and
reports the same partition crossings as flat timing. In all thirty crossing
checks (five crossings, setup and hold, SS, TT and FF in func) the views lie
within 6 ps of flat timing, some above it and some below.

.. list-table::
   :header-rows: 1

   * - Crossing, func
     - Views at SS (ps)
     - Flat at SS (ps)
     - Views at FF (ps)
     - Flat at FF (ps)
   * - key out, setup
     - +365
     - +362
     - +686
     - +684
   * - key out, hold
     - +152
     - +155
     - +68
     - +70
   * - result back, setup
     - +273
     - +278
     - +623
     - +626
   * - result back, hold
     - +225
     - +222
     - +118
     - +116
   * - far key forward, setup
     - +423
     - +425
     - +668
     - +672
   * - far result back, setup
     - +276
     - +281
     - +623
     - +626

Flat timing gave +63 ps of setup slack (func, SS) and +12 ps of hold slack
(FF). The setup path is the slot compare named above, inside ``u_way1``,
where the top's own timing sees only the way's view, and the way's own
timing on the same SPEF gives it +63.3 ps. The hold path is the scan link
from the core reset synchronizer in the spine, which has +12.2 ps in the
top's own timing. Flat timing therefore finds nothing that the way's own
timing and its views did not show. The top's sign-off, which reads the way's
views, gave +116.9 ps of setup and +11.9 ps of hold (run v3).

Not checked
-----------

The hand-off SDCs were not read by any timer other than OpenROAD's. The top's
abstract and timing views were written and summarized, but no run reads
them. The physical netlists were neither simulated nor compared with the GDS
by LVS. The sensor's views stand for no real block. The package was built
from the layouts of run v3, on which the whole sign-off runs of both levels
also ran, and their GDS sums equal those of the package.
