Integration notes
=================

``mfib`` is the multicast route lookup engine of one packet pipeline, and the
chip holds one per pipeline. It sits between the ingress pipeline to the north,
whose parser sends the requests, and the replication engine to the south, which
takes the results. It is delivered as a hardened block that contains the four
way partitions (``mfib_way``) and the sensor, with the views listed in
*Hand-off package*. What each port does is given in *Interface*.

The way's figures in this manual come from its layout of run v3 (commit
0e35677), which make still rebuilds byte for byte. The top was laid out
again with the APB-side mends, and the reverse-path ECO of release 1.2 runs
on it (run mend-2, run record APB-side mends). The top's figures come from
that build: its recorded sign-off runs, which give power, static drop and
the sign-off's own slack and skew, and ``make checks``. The target named
beside each figure produces it again.

.. image:: images/mfib_layout.png
   :alt: routed top level, ways west to east with the spine in the middle

.. image:: images/mfib_way_layout.png
   :alt: routed way partition, five memory columns with the band across them

The pictures show the routed ECO top of run mend-2 and the routed way of
run v3 at their own scales. ``make readme-picture README_DEF=build/mfib_eco1/final.def`` draws
the top, and ``make way-readme-picture`` draws the way from its final DEF. In
the way, the ten memories stand in two rows of five columns with the band
between them, and the near edge (east as drawn) carries the key and result pins.
The channels between the memory columns are 24.894 um (A and B) and
16.462 um (C, along the near edge).

Outline and pins
----------------

The top's abstract has its origin at the lower left corner of the die. The
block is placed upright, with its long axis east to west. Signals use M1 to
M7, and M8 and M9 carry only power. ``make handoff`` lists the outlines and
pins in ``build/handoff/views.txt``.

.. list-table::
   :header-rows: 1

   * - Block
     - Outline (um)
     - Edge
     - Ports
     - Layers
   * - ``mfib``
     - 1,058.400 x 211.680
     - north, centre
     - ``req_``, ``clk``, ``rst_n``, ``sens_clk`` (300 pins)
     - M5 and M7, alternating
   * -
     -
     - south, centre
     - ``res_`` (53 pins)
     - M5 and M7, alternating
   * -
     -
     - south, west of the result pins
     - ``scan_en``, ``scan_in``, ``scan_out`` (57 pins)
     - M5 and M7, alternating
   * -
     -
     - west, centre
     - ``apb_``, ``pclk``, ``presetn`` (83 pins)
     - M6
   * -
     -
     - top face
     - ``VDD`` (154 shapes), ``VSS`` (143 shapes), ``VDD_SENS`` (2 shapes)
     - M9
   * - ``mfib_way``
     - 149.850 x 198.720
     - east as drawn, near edge
     - ``near_key_``, ``near_res_``, ``clk``, ``way_id``, ``scan_`` (350
       pins)
     - M2 and M4, alternating
   * -
     -
     - west as drawn, far edge
     - ``far_key_``, ``far_res_`` (302 pins)
     - M2 and M4, alternating
   * -
     -
     - top face
     - ``VDD``, ``VSS``
     - M5 straps written as landing pieces, and M1
   * - ``tvsense``
     - 18.000 x 18.000
     - west
     - 28 signal pins
     - M4
   * -
     -
     - top face
     - ``VDD_SENS``, ``VSS``, two straps each
     - M5

The APB pins stand on M6 alone, because their wires cross both west ways,
over which only M6 and M7 are free. The top places its blocks as follows
(lower left corners, from the final DEF).

.. list-table::
   :header-rows: 1

   * - Instance
     - Block
     - x, y (um)
     - Orientation
   * - ``u_way0``
     - ``mfib_way``
     - 5.022, 6.480
     - N
   * - ``u_way1``
     - ``mfib_way``
     - 164.872, 6.480
     - N
   * - ``u_sensor``
     - ``tvsense``
     - 520.200, 96.864
     - N
   * - ``u_way2``
     - ``mfib_way``
     - 743.678, 6.480
     - FN
   * - ``u_way3``
     - ``mfib_way``
     - 903.528, 6.480
     - FN

The west pair stands as drawn and the east pair is mirrored, so that the
near edge of every way faces the spine. The channels between neighbouring
ways are 10.0 um wide, and the spine between ``u_way1`` and ``u_way2`` is
428.956 um wide. The top's GDS holds the way's GDS once, and the
SRAMs and the sensor as empty cells.

Clocks
------

Each clock enters the top through one pin and is balanced inside the block.
The top's timing views give the insertion from the clock pin to the
registers as the minimum and maximum clock tree path, at the smallest input
transition of their tables (``build/handoff/views.txt``).

.. list-table::
   :header-rows: 1

   * - Block
     - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``mfib``
     - ``clk``
     - 366.5 to 434.6
     - 283.4 to 330.9
     - 234.7 to 276.2
   * - ``mfib``
     - ``pclk``
     - 269.8 to 294.6
     - 208.6 to 225.2
     - 172.7 to 185.5
   * - ``mfib``
     - ``sens_clk``
     - 83.8 to 93.7
     - 63.6 to 70.6
     - 51.9 to 58.0
   * - ``mfib_way``
     - ``clk``
     - 167.3 to 204.0
     - 128.3 to 153.8
     - 104.7 to 125.5

The budgets of the request, result and APB ports count from the mean clock
arrival at the block's registers. ``make clock-report`` times both levels
flat and takes the mean over all 12,878 registers on ``clk``, those of the
ways included. On run mend-2 it is 434.0 ps at SS and 266.0 ps at FF. The
registers behind the ports stand close to that mean.

.. list-table::
   :header-rows: 1

   * - Ports
     - Registers
     - SS, spread and worst offset (ps)
     - FF, spread and worst offset (ps)
   * - ``req_`` capture
     - 298
     - 19.6, -12.4
     - 8.0, -14.2
   * - ``res_`` launch
     - 53
     - 1.9, +5.4
     - 5.8, -7.4

Inside each way the tree takes 185.6 to 185.9 ps at SS and 106.2 to 106.3 ps
at FF from the way's clock pin to the mean of its 2,636 registers, which
spread over 28.0 to 28.1 ps at SS and 15.4 ps at FF. The inner ways get
their clock about 4 ps later than the outer ones at SS and 10 ps later at
FF.

.. list-table::
   :header-rows: 1

   * - Instance
     - Clock pin, SS (ps)
     - Registers from the mean, SS (ps)
     - Clock pin, FF (ps)
     - Registers from the mean, FF (ps)
   * - ``u_way0``
     - 243.1
     - -23.6 to +4.5
     - 155.1
     - -10.5 to +4.9
   * - ``u_way1``
     - 248.7
     - -17.7 to +10.3
     - 166.5
     - +1.0 to +16.4
   * - ``u_way2``
     - 248.2
     - -18.4 to +9.7
     - 165.3
     - -0.3 to +15.1
   * - ``u_way3``
     - 245.5
     - -21.2 to +6.8
     - 156.7
     - -8.9 to +6.5

The registers on the two sides of each partition boundary are at most
12.4 ps apart at SS and 24.2 ps at FF (both spine to ``u_way1``, key),
against a bound of 30 ps. The sign-off bounds
the skew at each level's port registers to 50 ps from the mean. In the
whole runs it is at most 9.8 ps in the way (FF, run v3) and 20.1 ps at the
top (SS, run mend-2). The way's registers spread over 15.8 ps and the top's
own over 32.5 ps. A chip-level timer that reads the top's timing views gets
these insertions from the views. One that times the netlist with its SPEF
uses the hand-off SDCs, whose numbers hold the arrival of the reference
register (*Hand-off package*, section Constraints).

Resets
------

Each clock domain has its own reset behaviour, and all resets act on the
flip-flops synchronously, so the clock of a domain must run while its reset
is applied and released. The cycle counts at the ports are given in
*Interface*, section Resets.

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset
     - Sequence
   * - core, ``clk``
     - ``rst_n``, asynchronous, active low
     - Two synchronizer stages and one register of the reset tree follow the
       pin. The spine stops accepting requests, and the ways take the reset
       on their key buses, the outer ways one edge after the inner ones. After
       release every memory is cleared, one row a cycle for 256 cycles, and
       lookups meanwhile return misses. ``rst_n`` is timed only up to its
       synchronizer, to one core cycle.
   * - APB, ``pclk``
     - ``presetn``, synchronous to ``pclk``, active low
     - While it is low, ``apb_pready`` is low and the APB registers take their
       reset values. A transfer in the first ``pclk`` cycle after release
       completes. It has the 4 ns budget of the APB inputs.
   * - sensor, ``sens_clk``
     - none of its own
     - ``presetn`` resets it through a request that the APB domain holds
       until the sensor domain acknowledges it. ``sens_clk`` must run while
       ``presetn`` is low, and ``sensor ready`` returns about 200 ns after
       ``presetn`` rises.

A core reset alone leaves the APB registers and the sensor domain as they
are. An APB reset alone leaves the lookups and the tables as they are.
Software repeats the tables after either (section After a reset below).

Request port
------------

The parser may present a request every second cycle. A request in the cycle
right after an accepted one is dropped and counted in ``DROP_COUNT``. Each
accepted request returns one result, in order, 13 cycles later. Requests in
flight when a core reset takes effect return no result.

A way write needs one cycle in which the key bus carries no probe. Requests two
cycles apart leave none, and a way write then waits as long as they last, with
``busy`` set and further commands refused. The parser must therefore leave an
idle request slot from time to time. A gap of three cycles between two requests
gives one free cycle, and an empty request slot gives two. A way write that
meets requests two cycles apart waits for the next idle slot, so with one idle
slot in each N core cycles a way write takes up to N core cycles longer than
with no lookups. One idle slot in each 120 cycles costs under 2% of the lookup
rate. ``WAIT_COUNT`` shows how long the last way write waited.

``req_rpf_iif`` comes from the unicast lookup two blocks away and has its own,
later budget. From release 1.2 the unicast lookup must give interface 0 for
a source without a unicast route, since a mode-2 check then fails
(*Interface*, section Priority and reverse path).

Software
--------

Way entries
~~~~~~~~~~~

Software builds the key of an entry, computes its bucket in each way with the
polynomial of that way (*Interface*, sections Keys and Ways) and places it in a
free slot of one of those buckets. The hardware writes rows as they were
staged, and software also computes the ten parity bits of each slot. A key held in two
slots is answered by the lowest slot and way.

A slot spans three memories, and two memories hold parts of two slots.

.. list-table::
   :header-rows: 1

   * - Slot
     - Memories
     - Valid bit in memory
     - Row also holding
   * - 0
     - 0, 1, 2
     - 0
     - slot 1, in memory 2
   * - 1
     - 2, 3, 4
     - 2
     - slot 0, in memory 2
   * - 2
     - 5, 6, 7
     - 5
     - slot 3, in memory 7
   * - 3
     - 7, 8, 9
     - 7
     - slot 2, in memory 7

Software changes a slot in three steps, each command waiting for ``busy`` to
clear:

#. Write the row that holds the valid bit, with valid cleared.
#. Write the other rows of the slot.
#. Write the valid row again, with valid set.

A command replaces a whole row, and software keeps a copy of each bucket for
that reason. When it writes memory 2 or 7 it writes back the part of the
neighbouring slot unchanged, with its parity bits. Each parity group lies inside one row, and the neighbour
stays valid and free of parity errors through the update. The order between a
lookup and a write to the same row is free until ``busy`` clears.

Trie and bitmap
~~~~~~~~~~~~~~~

A trie row is one command and changes at once. Software writes the rows of a
new child before it sets the child bit of the parent, and clears the child bit
of the parent before it reuses the rows of a child. The tag of each row must be
the row index of its owner at the level above. A row can serve only one owner,
and software chooses child bases so that the children of different owners do
not need the same row. A bitmap row is replaced whole.

The bitmap memory has no parity. A flipped bitmap bit changes the mode-1
check of every result that reads its row, with no ``res_err`` and no count in
``ERROR_COUNT``, and the bitmap cannot be read back, so software can only
write its rows again from its own copy. Parity errors in the slots and the trie rows are
counted, and from release 1.2 a (\*,G) or group-range result that a parity
error may have displaced fails its reverse-path check.

After a reset
~~~~~~~~~~~~~

``cleared`` is set by each core reset and each APB reset, and commands are
refused while it is set. When software finds it set, it waits for ``core
ready``, writes 1 to bit 1 of ``STATUS``, and then writes all tables again from
its copy. A core reset has zeroed them, and software cannot tell an APB reset
alone from one that came with a core reset. A command written just before a core
reset can be lost, and software also repeats the command that it was issuing.

Power
-----

Bumps
~~~~~

The power analysis of the block assumes the bump sites below, measured from the
die centre (x east, y north). Each site holds a 16 um pad on M9. The chip bump
map must place its bumps on these sites, or the analysis is repeated with the
sites of the chip.

.. list-table::
   :header-rows: 1

   * - Net
     - x (um)
     - y (um)
     - Bumps
   * - ``VDD``
     - 50k, k = -10 to 10
     - -75, -25, 25, 75
     - 82
   * - ``VSS``
     - 25 + 50k, k = -10 to 9
     - -75, -25, 25, 75
     - 80
   * - ``VDD_SENS``
     - 0
     - -25, 25
     - 2

The two ``VDD_SENS`` bumps take the two ``VDD`` sites nearest the sensor, which
sits at the die centre. If the top misses its share of the IR budget, the
pitch over the ways is reduced to 40 um, and the bump map must leave room for
that.

Sensor supply
~~~~~~~~~~~~~

``VDD_SENS`` supplies only the sensor. It runs at core voltage from its two
bumps to the M5 supply pins of the sensor and is joined to no other net on the
die. The chip feeds the two bumps from a supply at core voltage. The sensor
shares ``VSS`` with the core and draws 0.5 mW, and the drop on ``VDD_SENS``
stays within 1%.

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

The sign-off measures the power of each level on the activity of the
sustained workload run (``+test=workload``) at TT. The SRAM and sensor loads
in these figures are the estimates of *Specification*, section Power.

.. list-table::
   :header-rows: 1

   * - Level
     - Power at TT
     - Of which memories
     - Run
   * - ``mfib_way``
     - 63.46 mW
     - 58.21 mW
     - v3
   * - ``mfib``, four ways and the sensor included
     - 288.69 mW
     - 284.70 mW (ways, memories and sensor)
     - mend-2, the top from ``rtl/`` and the ECO's top alike

The sensor alone draws 0.5 mW on ``VDD_SENS``, the estimate of
the requirements. The tops' configurations charge each way 63.46 mW, the
figure of release 1.1's way.

The sign-off also solves the static drop of each rail. The way has a share
of 0.5% and the top 1.5% of the 2% budget of each core rail, and
``VDD_SENS`` is held to 1%.

.. list-table::
   :header-rows: 1

   * - Level
     - ``VDD``
     - ``VSS``
     - ``VDD_SENS``
     - Run
   * - ``mfib_way``, limit 0.5%
     - 0.40% (2.82 mV)
     - 0.27% (1.87 mV)
     -
     - v3
   * - ``mfib``, limit 1.5% (``VDD_SENS`` 1%)
     - 1.058% (7.40 mV)
     - 0.512% (3.58 mV)
     - 0.244% (1.71 mV)
     - mend-2, the ECO's top (the top from ``rtl/`` 1.058% and 0.512% too)

The top's worst ``VDD`` point is a port buffer at a row end of the spine
near the north edge centre, and its worst ``VSS`` point a trie memory's clock
buffer beside it. The row ends there run past their last via stack, a gap of
the grid beside the trie memories' clock pins (run record Top static drop in
release 1.1).

Scan
----

The block has 28 scan chains, each with its own ``scan_in`` and ``scan_out``
bit, and one ``scan_en``. The chain of each bit is given in *Interface*,
section Scan. In shift ``scan_en`` is high and all three clocks run at
100 MHz. The clock gates pass the clock while ``scan_en`` is high. All resets
are synchronous and act only through the data inputs of the flip-flops, so
``rst_n`` and ``presetn`` do not disturb shift.

.. list-table::
   :header-rows: 1

   * - Bits
     - Chains
     - Clock
     - Flip-flops per chain
   * - 0 to 19
     - five in each way, through the way's ``scan_in`` and ``scan_out``
     - ``clk``
     - 525 or 526
   * - 20 to 25
     - spine
     - ``clk``
     - 387 or 388
   * - 26
     - APB domain
     - ``pclk``
     - 377
   * - 27
     - sensor domain
     - ``sens_clk``
     - 34

The chains are stitched after placement. The flip-flops of each clock
domain are grouped by the clock gate behind them, or by the clock port where
none is, and a chain runs through one group after another, so that most
shift links stay on one branch of the clock tree. A domain's falling-edge
flip-flops stand at the ``scan_in`` end of its chain. Chain 27 therefore
starts with the eight ``SDFLx1`` that drive the sensor's ``en``, ``start``
and ``trim``, followed by the rising-edge flip-flops of the sensor domain.
The order is in the delivered netlists and in the chain lists of the package
(``mfib_scan_chains.txt`` and ``mfib_way_scan_chains.txt``), which the
placement writes. On the placed netlists of run mend-2, ``make scan-sim``
shifted 602 bits through all 28 chains of the top and 579 bits through the
5 chains of the way, and every chain passed; ``make scan-eco-sim`` passed on
all 28 chains of the ECO's top. Paths between the three clock
domains are not timed for hold, and a capture cycle must therefore pulse one
clock at a time. The memories and the sensor are not on the chains.

Tied and open pins inside the block
-----------------------------------

The four ways are one hardened block, and some of their ports are tied or left
open at the top. These connections are part of the design and must be kept by
chip-level checks and edits.

.. list-table::
   :header-rows: 1

   * - Instances
     - Ports
     - Connection
   * - ``u_way0`` to ``u_way3``
     - ``way_id``
     - tied to 0, 1, 2 and 3
   * - ``u_way0``, ``u_way3``
     - ``far_res_hit``, ``far_res_err``, ``far_res_data``
     - tied low, because no way lies beyond an outer way
   * - ``u_way0``, ``u_way3``
     - ``far_key_`` and ``near_res_pass_`` outputs
     - unconnected

Timing at the boundary
----------------------

Chip-level timing of the block can read its timing views, or its netlist
and SPEF with the hand-off SDC of the mode and corner. The hand-off SDCs
give every port delay as a plain number from the clock edge at the port and
reproduce the slacks of the project's constraints (*Hand-off package*,
section Constraints).

Flat timing times both levels together, with the way's netlist and SPEF in
every way instance, in func and shift at SS, TT and FF (``make
flat-timing``, run record *Flat timing of both levels*). On the ECO's top
of run mend-2 every session met setup and hold. The worst paths were +63 ps
of setup (func, SS), the slot compare into the result register inside
``u_way2``, and +15 ps of hold (FF), a scan link between two key registers
of the spine (``u_request.west_key_data``). Every partition crossing met with
at least 62 ps, including the far way's round trip through the inner way;
the closest is the way reset from ``u_reset.east_rst_n`` into ``u_way2`` at
FF, whose register the route stage clocks later (*Specification*, section
The 1,100 MHz grade).

Partition port budgets
----------------------

The way is built against port budgets at its pins, which count from the
mean clock arrival at its own registers. Its budget SDCs in the package hold
them with an ideal clock.

.. list-table::
   :header-rows: 1

   * - Ports
     - func
     - shift
   * - ``near_key_`` inputs
     - arrive by 450 ps, and not before 30 ps
     - as in func
   * - ``far_res_`` inputs
     - arrive by 450 ps, and not before 15 ps
     - as in func
   * - ``far_key_`` outputs
     - needed 600 ps before the next edge, and held 60 ps after it
     - as in func, in the 10 ns cycle
   * - ``near_res_`` outputs
     - needed 600 ps before the next edge, and held 45 ps after it
     - as in func, in the 10 ns cycle
   * - ``scan_in``
     - held at 0 by case analysis
     - valid 5 ns after the edge, held 0 ps
   * - ``scan_out``
     - needed 600 ps before the next edge, held 0 ps
     - needed 5 ns before the next edge, held 0 ps
   * - ``way_id``
     - tie-off, bounded to 1 ns, no hold
     - as in func
   * - ``clk``
     - within 30 ps of the neighbouring way's clock pin, and the registers
       on both sides of each boundary within 30 ps of each other
     - as in func

The early budgets and the output hold budgets are derived in the
specification, section Early budgets of the way: each input's from the
delay of its data from the launching register's clock pin in flat timing,
less the 30 ps clock bound and 10 ps, and each output's as the receiving
input's budget plus the bound. Until release 1.1 the inputs were held 0 ps,
the outputs 0 ps and the scan ports 4 ns each side.

``make port-budgets`` takes the time of every way pin from flat timing and
sets the worst of each port group, over the four ways and the corners SS and
FF, against these budgets, at both ends of each net. An input gives its
latest and earliest arrival from the clock edge as it arrives, on average,
at that way's registers (late for setup, early for hold). An output gives
the latest and earliest arrival at the pin that the receiving register
takes, counted the same way and with the clock uncertainty included, so that
its budget is the period less the output delay and 30 ps for setup, and the
hold uncertainty of 8 ps plus its hold budget for hold. An output also gives
its own earliest arrival at FF, from its way's mean, which must keep that
hold budget; for an input, the own column gives the data's delay from its
launching register's clock pin and the early budget derived from it. A pin
with no timed path, such as a tied or unconnected one, is left out. The
target fails if any group misses its budget. The table is its output.

The table below is that output, written by ``scripts/port_budget_table.py``,
for the ECO's top of run mend-2 with the way of run v3.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Late budget (ps)
     - Latest (ps)
     - Slack (ps)
     - Early budget (ps)
     - Earliest (ps)
     - Slack (ps)
     - Own early at FF (ps)
     - Own slack or derived budget (ps)
     - Worst at (late; early; own)
   * - near key
     - func
     - 450
     - 435.3
     - +14.7
     - 30
     - 81.0
     - +51.0
     - 82.4
     - budget 42.4
     - u_way2/near_key_data[210] SS; u_way2/near_key_data[2] FF; u_way3/near_key_data[174] FF
   * - far key
     - func
     - 370
     - 678.3
     - +308.3
     - 68
     - 5.5
     - +32.2
     - 100.2
     - +32.2
     - u_way1/far_key_valid SS; u_way2/far_key_data[199] SS; u_way2/far_key_data[0] FF, 0.3 of it the wire in the way
   * - near result
     - func
     - 370
     - 473.4
     - +103.4
     - 53
     - 11.3
     - +31.6
     - 84.6
     - +31.6
     - u_way1/near_res_pass_data[20] SS; u_way0/near_res_data[31] FF; u_way1/near_res_data[2] FF, 0.2 of it the wire in the way
   * - far result
     - func
     - 450
     - 281.0
     - +169.0
     - 15
     - 77.6
     - +62.6
     - 82.8
     - budget 42.8
     - u_way2/far_res_data[3] SS; u_way1/far_res_data[2] FF; u_way2/far_res_data[2] FF
   * - reset in
     - func
     - 450
     - 239.1
     - +210.9
     - 30
     - 64.8
     - +34.8
     - 67.4
     - budget 27.4
     - u_way0/near_key_rst_n SS; u_way2/near_key_rst_n FF; u_way2/near_key_rst_n FF
   * - reset out
     - func
     - 370
     - 804.6
     - +434.6
     - 68
     - -14.2
     - +46.2
     - 114.2
     - +46.2
     - u_way1/far_key_rst_n SS; u_way2/far_key_rst_n FF; u_way2/far_key_rst_n FF, 16.6 of it the wire in the way
   * - scan in
     - func
     - held by case analysis
     - not timed flat
     -
     -
     -
     -
     -
     -
     -
   * - scan out
     - func
     - 370
     - 396.3
     - +26.3
     - 8
     - -102.9
     - +62.0
     - 70.0
     - +62.0
     - u_way3/scan_out[0] SS; u_way1/scan_out[2] FF; u_way3/scan_out[3] FF, 5.5 of it the wire in the way
   * - way_id
     - func
     - bounded to 1000 ps, no hold
     - not timed flat
     -
     -
     -
     -
     -
     -
     -
   * - clock
     - func
     - 30 between neighbours
     - 11.3
     - +18.7
     -
     -
     -
     -
     -
     - u_way0 and u_way1 FF
   * - near key
     - shift
     - 450
     - 435.3
     - +14.7
     - 30
     - 81.0
     - +51.0
     - 82.4
     - budget 42.4
     - u_way2/near_key_data[210] SS; u_way2/near_key_data[2] FF; u_way3/near_key_data[174] FF
   * - far key
     - shift
     - 9370
     - 9678.3
     - +308.3
     - 68
     - 5.5
     - +32.2
     - 100.2
     - +32.2
     - u_way1/far_key_valid SS; u_way2/far_key_data[199] SS; u_way2/far_key_data[0] FF, 0.3 of it the wire in the way
   * - near result
     - shift
     - 9370
     - 9473.4
     - +103.4
     - 53
     - 11.3
     - +31.6
     - 84.6
     - +31.6
     - u_way1/near_res_pass_data[20] SS; u_way0/near_res_data[31] FF; u_way1/near_res_data[2] FF, 0.2 of it the wire in the way
   * - far result
     - shift
     - 450
     - 281.0
     - +169.0
     - 15
     - 77.6
     - +62.6
     - 82.8
     - budget 42.8
     - u_way2/far_res_data[3] SS; u_way1/far_res_data[2] FF; u_way2/far_res_data[2] FF
   * - reset in
     - shift
     - 450
     - 239.1
     - +210.9
     - 30
     - 64.8
     - +34.8
     - 67.4
     - budget 27.4
     - u_way0/near_key_rst_n SS; u_way2/near_key_rst_n FF; u_way2/near_key_rst_n FF
   * - reset out
     - shift
     - 9370
     - 9804.6
     - +434.6
     - 68
     - -14.2
     - +46.2
     - 114.2
     - +46.2
     - u_way1/far_key_rst_n SS; u_way2/far_key_rst_n FF; u_way2/far_key_rst_n FF, 16.6 of it the wire in the way
   * - scan in
     - shift
     - 5000
     - 4640.2
     - +359.8
     - 0
     - 92.4
     - +92.4
     -
     -
     - u_way3/scan_in[3] SS; u_way1/scan_in[3] FF
   * - scan out
     - shift
     - 4970
     - 5496.3
     - +526.3
     - 8
     - -102.9
     - +62.0
     - 70.0
     - +62.0
     - u_way3/scan_out[0] SS; u_way1/scan_out[2] FF; u_way3/scan_out[3] FF, 5.5 of it the wire in the way
   * - way_id
     - shift
     - bounded to 1000 ps, no hold
     - not timed flat
     -
     -
     -
     -
     -
     -
     -
   * - clock
     - shift
     - 30 between neighbours
     - 11.3
     - +18.7
     -
     -
     -
     -
     -
     - u_way0 and u_way1 FF

Every port group keeps its budget in both modes, at both ends of its nets.
The closest are the latest near key input (14.7 ps inside, bit 210 of
``u_way2`` at SS), the func ``scan_out`` (26.3 ps inside, ``u_way3``), and
the outputs' own early arrivals at the way's pins (31.6 ps over the result
outputs' 53 ps and 32.2 ps over the key outputs' 68 ps). An output's own
arrival is the arrival at its driver in flat timing, which gives none at a
pin of the way's hierarchy, plus the wire inside the way from the driver to
the pin, taken at FF on the way's own layout (since release 1.3; run record
1,100 MHz grade: closure, g-14). The top's setup repair holds the way pins
to these budgets (run record Way budgets from the top); before it did, three
key bits of ``u_way2`` arrived up to 16.7 ps late and a func ``scan_out``
was needed 56.0 ps early (run v2). In shift, the top's routes from its scan
ports to the way pins take up to 640.2 ps of the 1 ns between the top's
4 ns budgets and the way's 5 ns ones. The clock pins of neighbouring ways
arrive within 11.3 ps of each other, against 30 ps.

The 1,100 MHz grade
-------------------

Release 1.3 delivers the block in a second grade for pipelines whose parser
and replication engine run at 1.1 GHz. The grade has the function and ports
of the 1.0 GHz top and runs ``clk`` at a period of 909 ps. ``pclk``,
``sens_clk``, scan shift at 100 MHz, the outline, the pin edges and layers,
the bump sites and the supplies are those of the sections above.

The port budgets are the specification's figures at both grades:
``req_`` inputs valid 450 ps after the clock, ``req_rpf_iif`` 550 ps, and
``res_`` outputs needed 400 ps before the next clock. The APB budgets stay at
4 ns. Much of each request and result budget is wire between this block and
its neighbours, and the unicast field crosses a whole block, so it does not
shrink with the clock. The request and result registers stand at the pins,
and at 909 ps at least 329 ps is left inside the block after the setup
uncertainty (*Specification*, section The 1,100 MHz grade). Inside the
block, the way's outputs are needed 509 ps before the next edge instead of
600 ps, and ``way_id`` is bounded to 909 ps. The other entries of section
Partition port budgets hold at both grades.

A result follows its request by 13 cycles at both grades, which is 11.8 ns
at 909 ps, and the parser may present a request every second cycle, 550 Mpps
at 909 ps. The rules of section Request port hold in cycles.

The power and static drop of the grade are computed with the memory
estimates scaled with the clock, because a memory's power is almost all
switching: 3.3 mW for each 256x128 memory and 1.65 mW for each 256x64 and
64x256 memory. The sensor keeps its 0.5 mW on ``VDD_SENS``. The grade's top
grid closes the gap at the trie memories' row ends that gives the worst
``VDD`` point of the 1.0 GHz top (section Power on the workload).

The grade's way is a hardened block of its own, synthesized and laid out
for 909 ps, with its own LEF, Liberty, GDS and netlist. It keeps the name
``mfib_way``, so the views of the two grades cannot be told apart by cell
name. A chip must take the top, the way and all their views from the
package of one grade, and never place a 1.0 GHz way in the grade's top or
the grade's way in a 1.0 GHz top. ``make GRADE=1100 handoff`` builds the
grade's package in ``build/handoff_1100``.

The clock insertions, slacks, port budget figures, power and static drop in
the sections above were measured on the 1.0 GHz layouts and do not apply to
the grade. Its own figures come from the grade's sign-off runs.

Spare cells of the grade (release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.4 the grade's top carries groups of spare cells in the spine
(22 groups in the current layout), so that a later change of function can
be made by metal alone. A
group holds 16 combinational LVT gates (two inverters, two buffers, NAND2,
NOR2, NAND3, NOR3, AND2, OR2, AND4, XOR2, XNOR2, AOI22, OAI22 and AO22) and
two tie cells of its own; every input is tied and every output is open.
Their names start with ``spare_``. They are fixed, belong to no scan chain
and no clock tree, and draw only leakage. There are no spare flip-flops, so
a metal-only change can add combinational logic near a register but no
state.

The groups stand where such a change is likely and cheap: every register of
the result and reverse-path unit and of the tag pipeline's check stages has
a group within 10 um (a new gate there adds about 20 um of wire), and every
other spine register one within 40 um (up to about 80 ps at SS). The way
carries none: two trials of spare sites in the way broke its routing or its
slew at 909 ps, so the grade's way is release 1.3's layout. The hand-off
package lists every spare cell with its place and ties in
``mfib/mfib_spare_cells.txt``, and *Specification*, section The grade's
second base, gives the reach and the slack near each group.

Known limits
------------

- The SRAMs' and the sensor's views are typical only or estimates, so every
  path through them, the static drop and the power are estimates.
- The sign-off's DRC deck runs on a part of the windows (467 of 2,332 at the
  top, 60 of 300 in the way), and its LVS traces the ways' GDS only to their
  pins, since the kit has no LVS deck.
- The configurations plant no fault of their own (no ``[[fault]]``), so the
  faults check of the sign-off has nothing to judge.
- The hand-off SDCs were checked in OpenROAD's timer alone. The top's
  abstract and timing views are not read by any run of the project.
- The port budgets were measured at SS and FF, and the clock report covers
  SS and FF. Flat timing also ran at TT.
- Flat timing, the port budgets, the clock report, the hand-off check and
  the scan shift simulation ran on the ECO's top of run mend-2 with the way
  of run v3, on which the whole sign-off runs of both levels also ran.
