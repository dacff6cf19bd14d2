Integration notes
=================

``mfib`` is the multicast route lookup engine of one packet pipeline, and the
chip holds one per pipeline. It sits between the ingress pipeline to the north,
whose parser sends the requests, and the replication engine to the south, which
takes the results. The outline, the pin edges and the port budgets are given in
*Specification*, sections Floorplan and Timing. What each port does is given in
*Interface*.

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
gives one free cycle, and an empty request slot gives two. Software cannot issue
way writes faster than one in 12 ``pclk`` cycles (four staging writes, the
command and a status read, two ``pclk`` cycles each), which is 120 core cycles.
One idle slot in each 120 cycles therefore lets software write the ways at full
speed and costs under 2% of the lookup rate. ``WAIT_COUNT`` shows how long the
last way write waited.

``req_rpf_iif`` comes from the unicast lookup two blocks away and has its own,
later budget.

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

After a reset
~~~~~~~~~~~~~

``cleared`` is set by each core reset and each APB reset, and commands are
refused while it is set. When software finds it set, it waits for ``core
ready``, writes 1 to bit 1 of ``STATUS``, and then writes all tables again from
its copy. A core reset has zeroed them, and software cannot tell an APB reset
alone from one that came with a core reset. A command written just before the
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

Scan
----

The block has 28 scan chains, each with its own ``scan_in`` and ``scan_out``
bit, and one ``scan_en``. The chain of each bit and its clock domain are given in
*Interface*, section Scan, and the chain lengths in *Specification*, section
Scan. In shift ``scan_en`` is high and all three clocks run at 100 MHz. The
clock gates pass the clock while ``scan_en`` is high. All resets are synchronous
and act only through the data inputs of the flip-flops, so ``rst_n`` and
``presetn`` do not disturb shift.

The chains are stitched after placement, and their order comes with the
delivered netlist. Paths between the three clock domains are not timed for
hold, and a capture cycle must therefore pulse one clock at a time. The memories
and the sensor are not on the chains.
