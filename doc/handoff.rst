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

Figures in this manual come from the layouts of the recorded runs signoff-1
(the way) and signoff-2 (the top), and are renewed when the release layouts
are built. The targets named beside each figure produce it again.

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
     - nothing beyond its source, the database of the GDS and DEF (424,296
       instances)
   * - ``mfib_way.spef``
     - parasitics of the final layout, one file for every corner because the
       kit has one set of extraction rules
     - all
     - the final stage of the layout
     - ``make flat-timing`` and ``make handoff-check``
   * - ``mfib_way.lef``
     - abstract, with M1 to M5 blocked over the whole way and the supply
       straps written as landing pieces
     - all
     - ``make way-views``
     - the top's layout and sign-off in signoff-2
   * - ``mfib_way_scan_chains.txt``
     - the five chains, each with its clock and its flip-flops in shift order
     - shift
     - ``make way-place``
     - ``make scan-sim`` on the placed netlist, and ``make check-floorplan``
   * - ``mfib_way_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model of the routed way with its parasitics
     - SS, TT, FF, func
     - ``make way-views``
     - the top's layout and sign-off in signoff-2, and ``make
       view-crossings`` against flat timing
   * - ``mfib_way_func_ss.sdc`` and the other five of mode and corner
     - stand-alone constraints with plain numbers
     - SS, TT, FF, func and shift
     - ``make handoff``
     - ``make handoff-check``
   * - ``mfib_way_budget_func.sdc``, ``mfib_way_budget_shift.sdc``
     - port budgets of the way against its ideal clock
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
     - ``make top-final``
     - sign-off drc and lvs of the top, whose last whole run records the
       file's SHA-256 sum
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
     - nothing beyond its source, the database of the GDS and DEF (302,365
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
     - ``make top-views``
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
     - ``make top-views``
     - no run reads them
   * - ``mfib_func_ss.sdc`` and the other five of mode and corner
     - stand-alone constraints with plain numbers
     - SS, TT, FF, func and shift
     - ``make handoff``
     - ``make handoff-check``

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
     - the top's layout, sign-off in signoff-2, and ``make check-sensor``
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
  15,622.3 um2 for the way and 70,621.7 um2 for the top, and not the
  outline. The outlines are in the abstracts (28,994.8 um2 for the way and
  224,042 um2 for the top).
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
     - 174.2, 207.3
     - 126.5, 147.1
     - 97.7, 115.6
   * - ``mfib_way``
     - ``clk``
     - shift
     - 179.6, 211.8
     - 130.0, 152.4
     - 102.0, 119.1
   * - ``mfib``
     - ``clk``
     - func
     - 369.5, 432.5
     - 271.0, 315.8
     - 216.7, 250.4
   * - ``mfib``
     - ``pclk``
     - func
     - 301.4, 350.8
     - 229.4, 265.9
     - 189.6, 217.8
   * - ``mfib``
     - ``sens_clk``
     - func
     - 106.8, 123.6
     - 74.9, 88.5
     - 58.9, 69.0

The other commands of the project's constraints (clocks, uncertainty, case
analysis, derates, exceptions, driving cells and loads) are written as the
timer holds them, with each port list gathered into one line. The files
state their units (ps and fF) and set every clock propagated. They are meant
for timing the final netlist with its SPEF.

The budget SDCs of the way hold the same constraints with ideal clocks, so
that each budget counts from the clock edge at the way's registers (450 ps
for inputs, 600 ps before the next edge for outputs, 4 ns each side in shift
for the scan ports). They are the partition's port budgets for a new
implementation of the way.

Check of the constraints
~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-check`` times each level's final netlist with its SPEF twice
at every corner and mode, once under the project's constraints and once
under the hand-off SDC, in sessions of OpenROAD's timer, which reads
reference pins as the sign-off does. It fails where the worst setup or hold
slack, or the setup or hold slack of any port, differs by more than 3 ps.
``make test-handoff-check`` adds one line that makes ``near_key_valid``
arrive late and sees the check fail on that port by 42.7 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Worst setup (ps)
     - Worst hold (ps)
     - Largest port gap (ps)
     - Sign-off setup, hold (ps)
   * - ``mfib_way``
     - func
     - SS
     - +78.7
     - +40.3
     - 0.000
     - +87.9, +34.2
   * - ``mfib_way``
     - func
     - TT
     - +170.5
     - +25.4
     - 0.000
     - +172.3, +23.4
   * - ``mfib_way``
     - func
     - FF
     - +221.4
     - +14.4
     - 0.000
     - +222.7, +12.9
   * - ``mfib_way``
     - shift
     - SS
     - +333.7
     - +44.6
     - 0.000
     - +350.3, +27.5
   * - ``mfib_way``
     - shift
     - TT
     - +517.5
     - +27.3
     - 0.001
     - +527.6, +23.4
   * - ``mfib_way``
     - shift
     - FF
     - +626.1
     - +17.8
     - 0.000
     - +631.1, +12.9
   * - ``mfib``
     - func
     - SS
     - +89.4
     - +41.7
     - 0.001
     - +88.6, +41.1
   * - ``mfib``
     - func
     - TT
     - +229.9
     - +23.4
     - 0.000
     - +236.4, +23.1
   * - ``mfib``
     - func
     - FF
     - +284.7
     - +14.8
     - 0.002
     - +291.7, +15.1
   * - ``mfib``
     - shift
     - SS
     - +741.4
     - +54.4
     - 0.002
     - +650.6, +41.1
   * - ``mfib``
     - shift
     - TT
     - +883.3
     - +35.1
     - 0.001
     - +770.9, +23.1
   * - ``mfib``
     - shift
     - FF
     - +916.3
     - +20.4
     - 0.001
     - +836.4, +15.1

The worst setup and hold slacks are the same under both constraints to the
last digit at every level, mode and corner, and no port differs by more than
0.002 ps. The last column gives the sign-off's own figures of signoff-1 and
signoff-2 for comparison. They differ from the check's for two reasons. The
sign-off extracts its own parasitics from the final DEF, which puts the way's
slot compare path (``bucket[11]`` to ``near_res_data[16]``) at +89.1 ps where
the flow's SPEF gives +78.7 ps. In shift, OpenROAD's timer drops the setup and
hold checks on the ``D`` pin of a scan flip-flop, which the kit conditions on
``SE`` low, while the sign-off keeps them. The top's worst shift path in the
sign-off (``pclk`` to ``clk`` into such a pin, +650.6 ps at SS) is therefore
not timed in the check, whose worst shift path at the top is ``apb_paddr[10]``
to ``apb_prdata[9]`` at +741.4 ps (the sign-off gives its worst path of that
kind +742.7 ps). The hand-off SDCs leave those internal paths as they were, so
neither reason affects the comparison of the two constraints.

What the views showed
---------------------

The top's layout and its sign-off read the way only through its abstract and
its timing views, and signoff-2 passed on them. Flat timing (run record *Flat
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
     - +267
     - +265
     - +635
     - +633
   * - key out, hold
     - +235
     - +238
     - +118
     - +121
   * - result back, setup
     - +356
     - +359
     - +675
     - +678
   * - result back, hold
     - +227
     - +224
     - +116
     - +114
   * - far key forward, setup
     - +424
     - +426
     - +676
     - +680
   * - far result back, setup
     - +279
     - +283
     - +631
     - +635

The top's sign-off gave +88.6 ps of setup slack (func, SS, a trie memory
path in the spine) and +15.1 ps of hold slack (FF). Flat timing gave +79 ps
and +14 ps. Both of flat timing's worst paths lie inside ``u_way0``, where the
top's sign-off sees only the way's view: the slot compare path named above,
and a key copy in a channel at FF. The way's own timing on the same SPEF
gives them +78.7 ps and +14.4 ps, so flat timing finds nothing that the way's
own timing and its views did not show.

Not checked
-----------

The hand-off SDCs were not read by any timer other than OpenROAD's. The top's
abstract and timing views were written and summarized, but no run reads
them. The physical netlists were neither simulated nor compared with the GDS
by LVS. The sensor's views stand for no real block. No run has yet built the
package from the release layouts.
