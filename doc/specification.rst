Specification
=============

Braemar-MFIB is the multicast route lookup engine of one packet pipeline. For
each request it looks up the (S,G) and (\*,G) keys of the packet in four hashed
way partitions and the group prefix in a multibit trie, chooses one result by
fixed priority, checks the reverse path and returns a 52-bit result. It accepts
a request every second cycle of a 1.0 GHz clock and answers 13 cycles after the
request. The design is built in ASAP7 and is timed for setup at the slow
corner (SS, 0.63 V, 100 C) with on-chip variation.

The four ways are one hardened block, ``mfib_way``, placed twice as drawn and
twice mirrored. All other logic is placed flat in the spine of the top level
``mfib``, between the two inner ways. Ports, registers, table layouts and reset
cycle counts are given in *Interface*, which is the reference for verification.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Contents
   * - ``mfib``
     - top level
     - request stage, trie, way merge, priority merge and reverse path, update
       unit, sensor interface
   * - ``mfib_way``
     - ``u_way0`` to ``u_way3``, west to east
     - one way with its ten bucket memories
   * - ``tvsense``
     - ``u_sensor``
     - thermal and voltage sensor, a black box of 18 x 18 um
   * - ``mfib_sram_256x128``
     - ten in each way
     - wrapper of ``fakeram_256x128``
   * - ``mfib_sram_256x64``
     - six, one per trie level
     - wrapper of ``fakeram_256x64``
   * - ``mfib_sram_64x256``
     - one
     - wrapper of ``fakeram7_64x256``, the reverse-path bitmap
   * - ``mfib_sync``
     - at each crossing
     - two-stage synchronizer
   * - ``mfib_clock_gate``
     - at each gated register group
     - ``ICGx1`` clock gate with its test enable on ``scan_en``

``u_way1`` and ``u_way2`` are the inner ways, and ``u_way0`` and ``u_way3`` the
outer ones. Each way is told its index by the tie-off ``way_id``, and no
instance overrides a parameter. ``mfib_pkg`` holds the sizes and field
positions. ``SLOTS`` is 4 there. A value of 2 or 3 may be set once synthesis
has given the area, which reduces the number of memories in a way.

The requirements estimate 22,000 cells a way and 11,000 in the spine. The
first synthesis at ``SLOTS`` = 4 gave 7,099 cells a way and 7,051 in the
spine (run record First synthesis), and a smaller ``SLOTS`` gives fewer, so
the estimates are not reached at any setting and ``SLOTS`` stays at 4. The
planned sizes are corrected to the synthesized figures, about 7,100 cells a
way and 7,000 in the spine, and the sign-off limits hold each level to twice
that (14,200 and 14,000 cells). No logic was added or removed to move the
count.

The modes are ``func`` and ``shift``. The supply nets are ``VDD``, ``VSS`` and
the sensor supply ``VDD_SENS``.

Lookup
------

Probes
~~~~~~

Each accepted request makes an (S,G) probe and, one cycle later, a (\*,G)
probe. The two probes follow each other through the key buses, the ways and the
way merge. At the full request rate each way therefore reads a bucket in each
cycle. The trie is read once per request, alongside the (S,G) probe, because
both probes have the same VRF and group.

Ways
~~~~

A way hashes the probe with the CRC-8 polynomial that its ``way_id`` selects,
and reads the bucket named by the hash from all its memories at once. The four
polynomials differ, and keys that share a bucket in one way are spread over
several buckets in the others. Each slot of the bucket is compared with the
probe in all key bits, and the parity of each slot is checked whether the slot
is valid or not. The polynomials, the slot layout and the rules for a hit are
given in *Interface*, section Ways.

Slot parity is kept per group of 32 bits, with the parity bit in bit 31 of its
group. A memory row holds 128 bits, a multiple of 32, and each group therefore
lies in one row. A row write always leaves whole groups. Groups of 40 bits would
not fit the rows, because 128 is not a multiple of 40. Software changes a slot
one row at a time, and a group split over two rows would be torn between those
writes. Each lookup of the bucket would then report a parity error, even when it
hits a healthy slot.

Trie
~~~~

The trie walks six levels over the VRF and the leading 32 bits of the group in
its address family. For an IPv4-mapped group these are the low 32 bits, because
the mapped prefix would otherwise give all IPv4 groups the same index. Each row
carries a tag that names its owner, which is the row index of the owning row at
the level above (the VRF at level 0). Each level adds the stride to a child
base modulo 256, and children of different rows can reach the same row index.
The tag makes a row reached from the wrong owner a miss, which is the trie
counterpart of confirming a hashed hit against its key. A tag mismatch, a
parity error or a row without a child ends the walk, and no deeper row can
answer after a rejected one. The deepest matching row with a valid result gives
the group-range result. Strides, row fields and the walk are given in
*Interface*, section Trie.

Merge and reverse path
~~~~~~~~~~~~~~~~~~~~~~

The way merge keeps, for each probe, the hit of the lowest ``way_id``. The
priority merge then takes the (S,G) hit, else the (\*,G) hit, else the group
range, else a miss. The top bits of the chosen result select the reverse-path
check, which may read one bit of the bitmap memory. The encodings are given in
*Interface*, section Priority and reverse path.

Release 1.2 changes the check in two ways. A mode-2 check passes only when
``req_rpf_iif`` is not 0, since the unicast reverse lookup gives interface 0
for a source without a route. A (\*,G) result whose (S,G) probe saw a parity
error, and a group-range result when either probe or the trie walk saw one,
fail the check in every mode, because the corrupted slot of higher priority
may have held the entry that should have won. The check does not fail on
``res_err`` alone, since one flipped bit in a trie row of level 0 or in an
unused slot would then stop the forwarding of every (S,G) hit that reads it.
The bitmap memory has no parity, and a flipped bitmap bit is not covered.

The no-route term joins the match of ``request_iif`` and ``request_rpf_iif``
ahead of the first register of the match chain in the tag pipeline. The
displaced-result term joins the D inputs of the priority stage's
reverse-path registers (``priority_rpf``, ``priority_bitmap``), not the
bitmap read path, which is the result stage's latest. No port, register,
clock gate, memory or partition changes.

Pipeline
--------

Edge 1 is the ``clk`` edge that captures a request. The table follows the (S,G)
probe of one request. Its (\*,G) probe passes each way stage and each way-merge
stage one edge later.

.. list-table::
   :header-rows: 1

   * - Edge
     - Spine
     - Inner way
     - Outer way
   * - 1
     - request register, too-early check
     -
     -
   * - 2
     - key registers at the west and east spine edges, trie level 0 address
     -
     -
   * - 3
     - trie level 1 address
     - key register (K)
     -
   * - 4
     - trie level 2 address
     - memory address (K + 1)
     - key register (K)
   * - 5
     - trie level 3 address
     - bucket registers (K + 2)
     - memory address
   * - 6
     - trie level 4 address
     - result register (K + 3)
     - bucket registers
   * - 7
     - inner results in the port registers, trie level 5 address
     -
     - result register
   * - 8
     - inner pair merged, trie result register
     - outer result in the pass-through register
     -
   * - 9
     - inner pair delayed, outer results in the port registers
     -
     -
   * - 10
     - (S,G) way merge register, trie result held for the priority merge
     -
     -
   * - 11
     - (\*,G) way merge register
     -
     -
   * - 12
     - priority register, bitmap address
     -
     -
   * - 13
     - result register, reverse-path bit, drives ``res_``
     -
     -

The key bus passes through the inner way. The outer way sees a probe one edge
after the inner way, and its result returns through the pass-through register
of the inner way. The outer results reach the spine at edge 9, two edges after
the inner results, and the merged inner pair is delayed two edges to meet them.
The trie result is held in a second register, loaded at edge 10, until the
priority merge takes it at edge 12. The next request loads that register at
edge 12, and a request cannot meet the trie result of its neighbour. The tag
and both interfaces of the request travel beside the pipeline in a shift
register from edge 2 to edge 12, and so does the one-bit strobe of a trie or
bitmap write.

The latency is 13 cycles against the 14 that the parser schedule allows, which
leaves one cycle spare. The round trip to an outer way takes seven of the 13
edges (2 to 9).

Inside a way the probe is registered at the near pins at edge K, hashed and
presented to the memories at K + 1, read into bucket registers beside the
memories at K + 2, and compared and selected into the result register at K + 3.
The bucket registers are compared with a copy of the key delayed by two edges,
held in the channel beside them.

Table updates
-------------

Software stages a row and writes ``COMMAND`` (*Interface*, section Commands).
The update unit carries the command into the core domain, where it is issued as
follows:

* A way write is put into the key register on the side of the named way, in
  the first cycle in which no probe is due. It travels the key bus like a probe
  and is written at K + 1 by the way whose ``way_id`` matches. Requests two
  cycles apart leave no such cycle. The write then waits for a gap in the
  requests, and ``WAIT_COUNT`` shows how long it waited.
* A trie or bitmap write enters the request stage as a strobe in the first
  cycle that holds no accepted request, which at the full rate is the (\*,G)
  cycle, so it waits one cycle at most. The strobe travels down the side
  pipeline behind the lookups ahead of it, and writes its memory at the edge
  where a lookup in its slot would read it.

Trie and bitmap rows take their data from the staging row directly, because a
bitmap row with its address does not fit on the key bus. Each write enters the
memory at the stage where a lookup reads it. A lookup accepted before the write
reads the old row, and one accepted after it reads the new row.

After a core reset each memory is written with zero rows, one row a cycle. Each
way clears its own memories and the spine clears the trie and the bitmap. A
zero row has even parity in all its groups and no valid bit, and the cleared
tables give misses without errors. Requests accepted during the clear are
forced to misses.

The ``cleared`` bit of ``STATUS`` is set by each core reset, and commands are
refused until software clears it. A slot whose first rows were written before a
core reset and whose valid row lands after it would otherwise be valid with a
wrong key or bad parity, unknown to software. An APB reset also sets the bit,
because the APB domain cannot tell whether the core was reset while the APB
domain was itself in reset.

Clocks and resets
-----------------

The three clocks ``clk``, ``pclk`` and ``sens_clk`` are asynchronous to one
another. All flip-flops are scan flip-flops with a synchronous reset, because
the ASAP7 scan flip-flops have no asynchronous reset.

``rst_n`` passes a two-stage synchronizer and one register of the reset tree,
which has one copy for the spine and one for each key bus. The ways receive the
reset on the key bus as ``near_key_rst_n``. Each way registers it with the key
and forwards the register on ``far_key_rst_n``. The outer way thus leaves reset
one edge after the inner way, as its probes arrive one edge later, and no
separate reset net crosses the inner way. The cycle counts at both edges of
``rst_n`` are given in *Interface*, section Core reset.

``presetn`` is synchronous to ``pclk``, as APB requires of its requester, and
resets the APB domain directly. It resets the sensor domain through a request
that is held in the ``pclk`` domain until the sensor domain acknowledges it. A
``presetn`` of one ``pclk`` cycle therefore still reaches the sensor domain.
The acknowledge is taken only from the ninth ``pclk`` edge after the last edge
that samples ``presetn`` low. By then both synchronizers of the handshake hold
samples of this request alone, since the request needs up to three
``sens_clk`` cycles (six ``pclk`` cycles) to pass. Before then they can still
show a level left from power-up, when the sensor side's synchronizer has no
reset, or from the release of an earlier request. Release then takes up to
three ``sens_clk`` cycles and the acknowledge up to four ``pclk`` cycles to
fall, so ``sensor ready`` returns within about 200 ns (20 ``pclk`` cycles)
after ``presetn`` rises, and sensor control writes are refused until then.

After an APB reset ``busy`` stays set until synchronizers refilled after the
reset show that the core holds no command and that its acknowledge is low. A
command that the core accepted before the reset completes, and the acknowledge
of that command cannot be taken for a later one.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_n``
     - The spine core logic and all ways reset, in-flight requests are
       discarded, the counters clear and all memories are cleared. A command
       held by the core is dropped. The APB domain sees the core leave the
       ready state, abandons a command in flight and sets ``cleared``. APB
       registers, the staging row and the sensor domain are untouched.
   * - ``presetn``
     - The APB registers take their reset values, except ``COMMAND`` and the
       staging row. A command held by the core completes. The sensor domain is
       reset. Lookups, the tables and the core counters are untouched.

The sensor domain has no reset of its own. Port behaviour in each case is given
in *Interface*, section Resets.

Clock domain crossings
----------------------

Each crossing passes single control levels through ``mfib_sync`` and carries
data only on buses that are held still while their request synchronizes.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Scheme
   * - command and staging row
     - ``pclk`` to ``clk``
     - Four-phase handshake. ``COMMAND`` and the staging row are not reset and
       cannot change while ``busy`` is set. The core copies them at the rising
       edge of the synchronized request. That synchronizer resets high, and a
       request standing across a core reset is not taken as new.
   * - core state for the APB side
     - ``clk`` to ``pclk``
     - The acknowledge, command-pending and core-ready levels, each through
       ``mfib_sync``.
   * - counters
     - ``clk`` to ``pclk``
     - Four-phase snapshot loop. The core loads a holding register and raises
       its request, and the APB side copies the holding register when the
       request arrives. The first request after ``presetn`` is acknowledged
       without a copy.
   * - sensor control
     - ``pclk`` to ``sens_clk``
     - Four-phase handshake on ``SENSOR_CTRL``.
   * - sensor codes
     - ``sens_clk`` to ``pclk``
     - Codes captured on ``done``, then a four-phase handshake.
   * - sensor domain reset
     - ``pclk`` to ``sens_clk``
     - Request held until acknowledged, with the acknowledge taken only once
       the request has passed the synchronizer.
   * - ``rst_n``
     - asynchronous to ``clk``
     - Two-stage synchronizer.

A snapshot loop takes up to about nine ``pclk`` cycles, and a value is up to
four ``pclk`` cycles old when it is copied. A counter read therefore returns a
value at most about 13 ``pclk`` cycles old, inside the bound given in
*Interface*, section Registers. After a core reset the loop restarts only after 63 ``clk``
cycles, which is longer than the three ``pclk`` cycles that the APB side may
still take to copy on the old request. While ``presetn`` is low the APB side
holds its acknowledge low, so a request that the core raised before or during
the reset stands through it with a value from before the reset. The APB side
therefore acknowledges the first request after ``presetn`` without a copy, and
copies the next one, which the core loads only after the reset. That copy is
taken at the eighth ``pclk`` edge after the edge that samples ``presetn`` high.

In the constraints each path across a handshake is bounded to one cycle of the
faster clock of the pair (1 ns between ``clk`` and ``pclk``, 10 ns between
``pclk`` and ``sens_clk``). This is shorter than the two receiving cycles that
a synchronizer takes. Hold is not checked across.

Floorplan
---------

Die
~~~

The die is a 5:1 rectangle with its long axis east to west, between the
ingress pipeline to the north and the replication engine to the south. From west
to east it holds ``u_way0``, ``u_way1``, the spine, ``u_way2`` and ``u_way3``,
with 10 um channels between them. The way is drawn with its near edge on the
east, as ``u_way0`` and ``u_way1`` stand, and the east pair is mirrored so that
the near edge of each way faces the spine.

The way sets the height. Two rows of memories 84.0 um high and a 30 um band
give a core of 198.0 um, rounded up to 734 rows of 0.27 um (198.18 um). One row
of margin above and below makes the way 198.72 um high. The top's core is
exactly as high as a way. Its margins are 5.022 um at the west and east edges
(93 sites) and 6.48 um at the north and south edges, a whole number of the
2.16 um period that rows and M4 tracks share, so that the ways' pins land on
the top's tracks. The die is then 198.72 + 2 x 6.48 = 211.68 um high and
5 x 211.68 = 1,058.4 um long, 224,042 um2. The outline is fixed at these
figures, and the top's sign-off holds the die area to at most 224,100 um2.

Way
~~~

The way is sized at 54% utilization, counted as standard cells, taps and macros
over the core. Its ten memories cover 10 x 16.72 x 84.0 = 14,044.8 um2, and its
width is

  W = (14,044.8 um2 + cell area) / (0.54 x 198.18 um)

where the cell area is that of the routed way, standard cells and taps. Routing
holds more cells than synthesis gives: the first routed way held 1,862.9 um2 of
logic cells and 123.9 um2 of taps against 1,568.8 um2 synthesized, scan
flip-flops included, and stood at 55.4% on a core sized from the synthesized
area. With the routed 1,986.8 um2,

  W = 16,031.6 um2 / 107.02 um = 149.80 um,

rounded up to 2,775 sites of 0.054 um, 149.85 um. The routed way must stand
within half a point of 54%. The spine takes the rest of the length,
1,058.4 - 2 x 5.022 - 4 x 10 - 4 x 149.85 = 409.0 um. It holds seven memories
of 5,769 um2 in all and about 7,000 cells, and has spare area.

The memories stand in two rows of five columns. Memory ``m`` is in column
``m`` div 2, counted from the far edge, in the north row for even ``m``. All
pins of a memory are on one vertical edge on M4, with the read pins in the
lower part of that edge. The north row is upright and the south row is
flipped, and both rows read toward the band between them. Columns 0 and 1,
and columns 2 and 3, face each other across channels A and B of 24.894 um,
which serve four memories each. Column 4 alone faces channel C along the near
edge, which takes the rest of the core, 16.462 um. A and B keep the width with
which the way first closed, because a wider core shared out evenly drew cells
into the band over columns 1 and 2, the only path east and west between A and
B, and global routing overflowed there (run record Way at 54%).

.. list-table::
   :header-rows: 1

   * - Channel
     - Memories
     - Key bits held
   * - far
     - 0 to 3
     - 265
   * - middle
     - 4 to 7
     - 265
   * - near edge
     - 8, 9
     - 204

Each channel holds the bucket registers of its memories, their compares and
parity trees, and the second delayed copy of the key bits that its memories
hold. The first delayed copy is one register in the band. Only per-group
match and parity bits, valid bits and result fields travel from the channels
to the band.

M1 to M4 are blocked over the memories, and below M5 the band is the only path
across the way. It runs east to west and holds the key register at the near
edge, the hash and address drivers, the slot select and result register, the
key forward to the far edge and the result pass-through.

.. list-table::
   :header-rows: 1

   * - Nets crossing the band at its busiest point
     - Count
   * - forward key with its reset, valid and write bits
     - 268
   * - match and parity per group, valid bits, result fields
     - 212
   * - memory write data
     - 128
   * - result pass-through
     - 34
   * - memory address and enables, about
     - 30
   * - total
     - 672

A 30 um band offers 30 / 0.036 = 833 M2 tracks and 30 / 0.048 = 625 M4 tracks,
1,458 in all. The band nets take 46% of them, or 65% when only half of M2 is
counted as free of cell pins.

All edge pins stand in the band, alternating between M2 and M4. The near edge
carries 350 pins (the key bus, both result outputs, clock, ``way_id`` and scan)
and the far edge 302 (the forwarded key bus and the outer result input). Each
far pin takes the height and layer of its near partner, and the far pins of an
inner way face the near pins of the outer way straight across the channel. The
29 um available hold 350 pin sites, one every 83 nm, which is one pin every
166 nm on each layer (about 4.6 M2 or 3.5 M4 tracks). The clock and scan pins
sit in the middle of the key bus, near the middle of the band.

Spine
~~~~~

The request pins and the request register are at the north edge centre, with the
six trie memories in a row along the north edge beside them, in level order. The
sensor is at the spine centre, which is also the die centre. The key buses run
from the north centre to the key registers at the west and east spine edges,
north of the sensor. The return buses run from the spine edges to the merge,
south of it. The way merge, the bitmap memory and the result register are at the
south edge centre beside the result pins. The update unit and the APB registers
are on the west side of the spine.

The sensor has a placement blockage 4 um wide around it and routing blockages on
M1 to M5 over it. A bus that must cross it uses M6 or M7.

Top-level pins
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
   * - north, centre
     - ``req_``, ``clk``, ``rst_n``, ``sens_clk``, ``scan_en``
     - M5 and M7, alternating
   * - north, above each way
     - the five ``scan_in`` and ``scan_out`` bits of that way
     - M5 and M7, alternating
   * - north, beside the request pins
     - the eight ``scan_in`` and ``scan_out`` bits of the spine
     - M5 and M7, alternating
   * - south, centre
     - ``res_``
     - M5 and M7, alternating
   * - west
     - ``apb_``, ``pclk``, ``presetn``
     - M4 and M6, alternating

The APB nets reach the update unit over the west ways on M6, with repeaters in
the channels. A way routes only up to M5, and top-level nets cross it on M6
(east to west) and M7 (north to south).

Clock tree
----------

``clk`` enters at the north edge centre. The top-level tree drives the spine
registers and the clock pins of the ways, which stand on their near edges in
the middle of the band. The clock pin of an outer way is reached over the inner
way on M6 without a buffer. The tree is balanced to the registers inside the
ways, with the insertion delay of the way taken from its timing view.

A way output must be valid 0.40 ns after the clock at its pin, and a way input
is budgeted at 0.45 ns. The 50 ps between them covers the 10 um channel wire
(about 5 ps) and the difference in clock arrival at the two ways. The early
side sets a tighter bound. A way input is held 30 ps (key) or 15 ps (result)
after the clock, and the data that reaches it leaves its launching register
between 55 and 74 ps after that register's clock pin (section Budgets). With
the 45 ps allowed before release 1.1, a launching register clocked that much
earlier than the capturing way would leave about 10 ps of the result's
55 ps, and the early budgets would be near zero. The registers on the two
sides of each partition boundary, spine to way and way to way, and the
clock pins of neighbouring ways, must therefore arrive within 30 ps of each
other at SS and FF. ``make clock-report`` holds the routed top to this
bound, and was seen to fail on a way whose clock was made 20% late (an
offset of 34 ps, which the old bound passed).

``pclk`` enters on the west edge with the APB pins and is buffered in the
channels on its way to the update unit. ``sens_clk`` enters at the north edge
and drives the sensor and its interface registers at the spine centre.

Clock gates are ``ICGx1`` cells behind ``mfib_clock_gate``. They gate register
groups that load only on some cycles, such as the request register, the key and
bucket registers, the trie stages, the merge registers and the staging row.

Power
-----

A way routes signals on M1 to M5. Its grid has M1 rails on the cell rows and M5
straps 0.12 um wide that alternate between ``VDD`` and ``VSS`` every 1.632 um,
each net every 3.264 um, with a strap of each net at both ends of every channel
row. The rails lose most of the drop, at 70 ohm a micron, so they are fed at
short intervals and from both ends. Each V1 array of the grid carries an M2
end cap, which the deck's rule V1.S.3 asks for. The straps cross the
memories, whose M4 supply stripes run across the full width of each macro,
and they are also the supply pins of the way.

The top routes signals on M1 to M7, and M8 and M9 carry only power. ``VDD`` and
``VSS`` bumps stand on a 50 um grid for each rail, with the ``VSS`` grid offset
by 25 um in x. Each bump is entered into the IR analysis as the feed points
under its 16 um pad. M9 straps run north to south under each bump column, seven
2 um straps at a 3 um pitch, and M8 straps 2 um wide run east to west,
alternating between the rails every 3 um. Via
stacks take the mesh down to the M5 straps of the ways and to the grid of the
spine. The bump positions are given in *Integration notes*, section Bumps.

The static IR budget is 2% per core rail (14 mV at 0.7 V). Drops at the two
levels add, and the budget is split as 0.5% (3.5 mV) in the way and 1.5%
(10.5 mV) at the top. The way gets the smaller share because each strap is fed
from above by via stacks, and current in the way travels only along a strap and
a short stretch of rail. The top carries all current laterally from the bumps.
If the top misses its share, the bump pitch over the ways is reduced to 40 um.

.. list-table::
   :header-rows: 1

   * - Load, as estimated
     - Each
     - Total
   * - 256x128 memory, 40
     - 3 mW
     - 120 mW
   * - 256x64 memory, 6
     - 1.5 mW
     - 9 mW
   * - 64x256 memory, 1
     - 1.5 mW
     - 1.5 mW
   * - sensor, on ``VDD_SENS``
     - 0.5 mW
     - 0.5 mW

The memory loads draw 130.5 mW / 0.7 V = 186 mA from ``VDD``. The cell power
comes from the activity of the sustained workload run.

``VDD_SENS`` is a separate net at core voltage from two dedicated bumps beside
the sensor to its M5 supply pins, and it touches no other instance. The ``VDD``
strap under the same bump column is cut around it. At 0.5 mW the sensor draws
0.71 mA, and the 1% limit (7 mV) allows 9.8 ohm from the bumps to the pins.

Scan
----

All flip-flops are on scan chains. No chain mixes clock domains or holds more
than 700 flip-flops. The top has 28 chains, with their ports listed in
*Interface*, section Scan.

.. list-table::
   :header-rows: 1

   * - Domain
     - Chains
     - Flip-flops, estimated
     - Per chain
   * - each way, ``clk``
     - 5
     - 3,200
     - 640
   * - spine, ``clk``
     - 6
     - 2,300
     - 385
   * - APB, ``pclk``
     - 1
     - 370
     - 370
   * - sensor, ``sens_clk``
     - 1
     - 35
     - 35

The eight registers that drive the sensor's inputs trigger on the falling edge
of ``sens_clk``. They lead the sensor chain, right after ``scan_in``, because a
falling-edge flip-flop behind a rising-edge one would take the same bit in the
same shift cycle.

A way holds the key register (268), two delayed copies of the channel key bits
(2 x 777), the bucket registers (1,280) and about 80 control and result
flip-flops. It declares its five chains as ports, and the chains are stitched
after placement. Shift runs at 100 MHz on all three clocks, and loading the
longest chain takes 6.4 us. Clock gates pass the clock in shift because their
test enable is ``scan_en``.

Timing
------

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - ``req_`` inputs
     - 450 ps after the clock, ``req_rpf_iif`` 550 ps
   * - ``res_`` outputs
     - 400 ps before the next clock
   * - ``apb_`` inputs and outputs, ``presetn``
     - 4 ns
   * - way inputs at the pin
     - valid 0.45 ns after the clock; held 30 ps after it (``near_key_``) and
       15 ps (``far_res_``)
   * - way outputs at the pin
     - valid 0.40 ns after the clock; held 60 ps after it (``far_key_``) and
       45 ps (``near_res_``)
   * - clock offset across a partition boundary
     - 30 ps at SS and FF
   * - sensor outputs
     - 2.0 ns after ``sens_clk``
   * - sensor inputs
     - 1.5 ns setup, 0.5 ns hold
   * - clock uncertainty
     - 30 ps setup, 8 ps hold
   * - on-chip variation
     - 5% early and late on cells and nets
   * - memory delays
     - a further 10% either way, because the kit gives only a typical view
   * - SLVT cells
     - at most 28%
   * - scan ports in shift
     - 4 ns on each side of the 10 ns cycle at the top's ports; at the way's
       pins, ``scan_in`` valid 5 ns after the edge and ``scan_out`` needed
       5 ns before the next one

Setup must be met at SS (0.63 V, 100 C) and hold at SS and FF, in both modes.
``way_id`` is a tie-off that does not change while the way runs, and its paths
are bounded to one core cycle with no hold check. ``rst_n`` is bounded to one core cycle up to its synchronizer
and has no hold check. The sensor inputs are launched on the falling edge of
``sens_clk``, so they have half a period (10 ns) of hold, and 8.5 ns of the
other half remains after the sensor's 1.5 ns setup.

Early budgets of the way
~~~~~~~~~~~~~~~~~~~~~~~~

Until release 1.1 the way's inputs had an early budget of 0 ps, and the way
held them with 516 hold cells, while the top and the neighbouring way deliver
them much later (run record Hold cells). From release 1.1 the early budgets
are derived from the top. Each way pin's data is traced, in flat timing at
FF over the four ways, back to the registers that launch it, and its delay is
taken from the clock pin of the latest-clocked of them (``make
port-budgets``, the own early column; run budget-0 on the layouts of release
1.0). The clock bound lets that register stand up to 30 ps before the
capturing way's registers, so the early budget is the smallest such delay,
less 30 ps, less 10 ps for the movement of the data when the levels are
built again, rounded down to 5 ps. This is the earliest flat arrival less
the offset that the bound still allows between the launching and capturing
registers.

.. list-table::
   :header-rows: 1

   * - Way inputs
     - Driven by
     - Smallest delay from the launching clock pin (ps)
     - Budget (ps)
   * - ``near_key_`` of the outer ways
     - the inner way's ``far_key_`` registers
     - 74.1
     - 74.1 - 30 - 10 = 34.1, so 30
   * - ``near_key_`` of the inner ways
     - the spine's key registers
     - 82.4
     - larger
   * - ``near_key_rst_n``
     - the spine's reset register, or the inner way's
     - 90.7
     - the key's, 30
   * - ``far_res_`` of the inner ways
     - the outer way's ``near_res_`` registers
     - 55.4
     - 55.4 - 30 - 10 = 15.4, so 15

The earliest flat arrivals, from the capturing way's mean, were larger
(72.9 ps for the key of an inner way, 97.4 ps for the key of an outer way,
45.3 ps for the result), since the launching registers then stood from 9.5 ps
before to 23.2 ps after the capturing way's mean. The derivation uses the
delay instead, so that the budget holds wherever the bound lets the two
clocks stand.

A way output feeds a neighbour's input, so its hold budget is the receiving
input's early budget plus the 30 ps clock bound: ``far_key_`` is held 60 ps
after the clock and ``near_res_`` 45 ps. With the 8 ps hold uncertainty the
way must deliver 68 ps and 53 ps. In flat timing the way of release 1.0
delivered 71.7 ps and 59.8 ps (run budget-0, own early column of the
outputs), but the way's own check of these outputs reads less than flat
timing does, as described below. Those figures were taken at each output's
driver, since flat timing gives no arrival at a pin of the way's hierarchy;
since release 1.3 ``make port-budgets`` adds the wire inside the way from
the driver to the pin, at FF on the way's own layout with its 4 fF output
load, so that the hold budget is held at the pin where it is defined. On
the grade's way that wire is up to 52.1 ps, on the result outputs that the
channel registers drive from deep inside the way. The spine's drivers of the inner ways'
keys, and its capture of the inner ways' results, are held to the way's
timing view by the top's own timing and to the way's budgets by the top's
setup repair.

Each end of a way-to-way net thus takes the whole 30 ps bound, and the way's
own check of an input or output counts its clock from the mean reference
with the 5% derates uncredited. With the flow's 15 ps hold margin on both
ends, the hold cells of the key moved from the way's inputs to its outputs
(run v1, run record Way budgets from the top). The way's hold repair
therefore takes the port budgets 10 ps later than the sign-off does, so its
port paths stop 5 ps over their budgets while every other path keeps 15 ps.
The port paths are short and moved by 0.3 ps from global routes to the
routed layout in run v1.

The top times the ways by their timing views, whose arcs are the ways' own
delays, so the top's paths can use up a way's budget that the view does not
show. The top's setup repair therefore holds each way pin whose budget binds
within its margin to that budget: an input must arrive 450 ps after the mean
clock arrival at the way's registers, and an output is taken as leaving
370 ps after it. ``make port-budgets`` checks both ends of every way net in
flat timing and fails on any miss.

In shift the top keeps its 4 ns scan port budgets, and its routes from its
scan ports to the way's pins have 1 ns of the cycle. In release 1.0 they
took 586 ps to ``scan_in`` and 490 ps from ``scan_out`` beyond the way's
4 ns budgets (run record Way budgets from the top), so the way's budgets
are 5 ns. In release 1.1 the routes take up to 602 ps of that 1 ns.

Late budgets, the reference point of every budget (the mean clock arrival at
the registers), uncertainty and derates are unchanged, as are the top's port
budgets.

Memory read paths
~~~~~~~~~~~~~~~~~

The table budgets each path through a memory in one 1,000 ps cycle at SS. The
memory figures are estimates, because the kit gives only a typical view. Its
clock-to-output of 218 ps and setup of 50 ps are raised by 10%, to 240 ps and
55 ps. Cell figures are taken from the SS libraries at light load. An LVT
flip-flop has 54 ps from clock to output and 38 ps of setup, an XOR2 level takes
60 ps in LVT and 47 ps in SLVT, and other two-input levels take about 40 ps.
Each path also carries 5% for variation on its data path and 30 ps of
uncertainty.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget (ps)
     - Margin (ps)
   * - way address, from the key register through the hash to the memory
       address
     - 54 register + 70 key fanout + 376 hash (8 SLVT XOR2) + 80 ``way_id``
       select + 80 address source select + 150 drive to ten memories + 41
       variation + 55 setup + 30 uncertainty = 936
     - 64
   * - way read, from the memory to the bucket register
     - 240 memory + 20 wire + 13 variation + 38 setup + 30 uncertainty = 341
     - 659
   * - way compare, from the bucket register to the result register
     - 54 register + 300 group parity (5 XOR2) + 120 wire to the band + 280
       slot select (7 levels) + 38 variation + 38 setup + 30 uncertainty = 860
     - 140
   * - trie step, from a memory to the next level address
     - 240 memory + 200 add of base and stride + 40 address select + 30 wire +
       26 variation + 55 setup + 30 uncertainty = 621
     - 379
   * - trie check, from a memory to the stage register
     - 240 memory + 360 row parity (6 XOR2) + 120 tag and result select + 36
       variation + 38 setup + 30 uncertainty = 824
     - 176
   * - bitmap, from the memory to the result register
     - 240 memory + 360 bit select (8 levels) + 40 final select + 20 wire + 33
       variation + 38 setup + 30 uncertainty = 761
     - 239

The way address path is the critical path of the design. With LVT XOR2 cells
the hash takes 480 ps and the path misses by 45 ps, and the hash trees must
therefore be built from SLVT cells. They hold about 4,000 cells in each way,
about 16% of the cells of the design, which stays under the SLVT limit. The
plan puts no path deeper than 15 gate levels, inside about 20 levels a cycle.

The 1,100 MHz grade
~~~~~~~~~~~~~~~~~~~

The 1,100 MHz grade is a second implementation of the engine for pipelines
whose parser and replication engine run at 1.1 GHz. Its RTL is that of the
1.0 GHz top, the RTL in ``rtl/`` with the patches in ``eco/`` applied. Both
levels are synthesized and laid out anew for a ``clk`` period of 909 ps,
starting from the outline, pins, partitions, memory places and scan
structure of release 1.1. The layouts of the 1.0 GHz releases are not
changed by the grade. ``make GRADE=1100`` builds the grade, and its limits
stand in ``signoff/mfib_way_1100.limits.toml`` and
``signoff/mfib_1100.limits.toml``.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 GHz
     - 1,100 MHz grade
   * - ``clk`` period
     - 1,000 ps
     - 909 ps
   * - ``req_`` inputs
     - 450 ps after the clock, ``req_rpf_iif`` 550 ps
     - the same
   * - ``res_`` outputs
     - 400 ps before the next clock
     - the same
   * - way inputs at the pin
     - valid 0.45 ns after the clock
     - the same
   * - way outputs at the pin
     - valid 0.40 ns after the clock (output delay 600 ps)
     - the same (output delay 509 ps)
   * - bounds of one core cycle (``clk`` to ``pclk`` and back, ``rst_n``,
       ``way_id``)
     - 1,000 ps
     - 909 ps
   * - memory power, ``fakeram_256x128``
     - 3.0 mW
     - 3.3 mW
   * - memory power, ``fakeram_256x64`` and ``fakeram7_64x256``
     - 1.5 mW
     - 1.65 mW
   * - latency
     - 13 cycles (13.0 ns)
     - 13 cycles (11.8 ns)
   * - lookup rate, one request every two cycles
     - 500 Mpps
     - 550 Mpps

The other entries of section Budgets hold at the grade as they stand:
``pclk``, ``sens_clk``, the APB and sensor budgets, scan shift at 100 MHz,
the clock uncertainty (30 ps setup, 8 ps hold), the on-chip variation and
memory derates, the 30 ps clock offset across a partition boundary and the
SLVT limit. The corners, the routing layers, the shares of the IR budget,
the utilization and the outline are also unchanged. The latency limit stays
at 14 cycles.

The port delays of the request and result ports are not scaled with the
clock. Much of each is wire between this block and its neighbours, and the
unicast field crosses a whole block on its way in. That wire does not
shrink when the clock does. The request and result registers stand at the
pins, so inside the engine each of these paths is a short wire to or from
one register. After the 30 ps setup uncertainty the cycle leaves it:

.. list-table::
   :header-rows: 1

   * - Ports
     - Delay (ps)
     - Left at 1,000 ps (ps)
     - Left at 909 ps (ps)
   * - ``req_rpf_iif``
     - 550
     - 420
     - 909 - 550 - 30 = 329
   * - other ``req_`` inputs
     - 450
     - 520
     - 909 - 450 - 30 = 429
   * - ``res_`` outputs
     - 400
     - 570
     - 909 - 400 - 30 = 479

A path between two registers has 909 - 30 = 879 ps, against 970 ps at
1.0 GHz.

The same holds at the way's pins. The channel wire and the clock offset
between two ways do not shrink either, so the way's inputs keep their 450 ps
budget and its outputs must still be valid 400 ps after the clock. The way's
output delay becomes 909 - 400 = 509 ps, and the way's paths to its outputs
keep the 370 ps that they have at 1.0 GHz. A way-to-way path gets
909 - 450 = 459 ps inside the receiving way (550 ps at 1.0 GHz), or 429 ps
after the setup uncertainty. Hold does not depend on the period, and the
early budgets and output hold budgets of section Early budgets of the way
keep their figures. ``make port-budgets`` checks them at both ends of each
way net on the grade's layouts.

The memory read paths of section Memory read paths keep their budgets, since
each is a sum of cell and memory delays, variation and uncertainty. Their
margins shrink by 91 ps.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget (ps)
     - Margin at 1,000 ps (ps)
     - Margin at 909 ps (ps)
   * - way address
     - 936
     - 64
     - -27
   * - way read
     - 341
     - 659
     - 568
   * - way compare
     - 860
     - 140
     - 49
   * - trie step
     - 621
     - 379
     - 288
   * - trie check
     - 824
     - 176
     - 85
   * - bitmap
     - 761
     - 239
     - 148

By these estimates the way address path misses by 27 ps. The layouts of
release 1.1 show a different order. There the latest path is the slot
compare, from a bucket register to the D pin of a ``near_res_data``
register, at +63 ps flat and +73.8 ps in the way's own sign-off run, and
its last cell is a 35 ps hold cell. Taken 91 ps shorter, the cycle leaves
it about 28 ps short flat and 17 ps short in the way. The top's own worst
path has +116.9 ps at 1.0 GHz and keeps about +26 ps. The grade's
layouts did not show that miss. The way's compare path met at placement and
after the tree with no hold cell on it, and no RTL change is made, so the
latency stays at 13 cycles (run records 1,100 MHz grade: starting point and
1,100 MHz grade: closure).

The settings that differ between the grades stand in
``constraints/mfib_grade.tcl``: the period, the trie row-end straps below,
a 10% slew margin in the way's repair on global routes, and a 250 ps limit
on the transition at the way's output pins, which the way's ECO stage on the
routed layout meets by sizing the outputs' drivers. The output limit is
there because the way's timing view, not its own sign-off, decides the
slew that the top sees at a way pin: in run release-4 the view gave
``near_res_pass_data[6]``, driven by an ``INVx2`` 82 um inside the way,
293 ps with no load, and the grade's top read 325 to 329 ps at SS against
the 320 ps limit, while the way's own sign-off, with its 4 fF output load,
passed. 250 ps leaves room for the 32 to 36 ps that the top's wire and the
view added. Buffers at the pins, or the limit in the constraints of the
earlier stages, changed the way's placement enough to overflow its routing
in the band (run record 1,100 MHz grade: closure, g-9 and g-10). A net that
breaks the slew limit only once extracted goes to the way's ECO stage, and
at 909 ps its reroutes through the band failed. The top's tree stage, at
both grades, buffers a way's clock pin that stands more than 30 ps before
the spine's registers at SS, because the tree builder left two of the
grade's ways 44 to 49 ps early. On the 1.0 GHz top laid out with the
APB-side mends it left ``u_way0`` and ``u_way3`` 31.7 and 35.0 ps early,
and both took the buffer. The tree builder balances on
placement estimates, which misjudge a register on a branch of its own: on
the grade's top the register of the east ways' reset stood 2.3 ps after the
spine's mean at SS by those estimates and 35.1 ps before it on the routed
layout, 42.4 ps before ``u_way2``'s key registers against the 30 ps bound.
The top's route stage, at both grades, therefore gives a spine register at
a partition boundary one more clock buffer where it stands more than
``boundary_clock_guard`` before the spine's mean at SS on global routes
(run record 1,100 MHz grade: closure, g-13). The guard is 20 ps at the
grade and 15 ps at 1.0 GHz, where ``u_way2``'s registers stand up to about
15 ps after the spine's mean at FF. With a 20 ps guard the 1.0 GHz top
laid out with the APB-side mends kept the east key valid and write
registers unbuffered at 19.3 and 19.0 ps early, and once routed they stood
15.2 ps early at FF, 30.1 ps before ``u_way2``'s latest key register (run
record APB-side mends). SLVT cells are chosen by the repair within
the 28% limit.

The memory power estimates are the 1.0 GHz figures of section Power scaled
with the clock, because a memory's power is almost all switching. The
memory loads then draw 40 x 3.3 + 7 x 1.65 = 143.55 mW, or 205 mA from
``VDD`` at 0.7 V, against 186 mA at 1.0 GHz. The sensor stays at 0.5 mW.

The grade's top adds one ``VDD`` strap of M5 at each of the spine's row ends
beside the clock pin of trie levels 1, 3, 4 and 5. At these ends the rail
runs 1.95 to 2.49 um past its last via stack, and the memory's clock
buffers stand on them (run record Top static drop in release 1.1). Each
strap stands within 0.9 um of its row end. Levels 0 and 2 already have a
strap that close. The grade draws about a tenth more power, and a new
layout is not given a known gap. The grid of the 1.0 GHz top stays as it
is.

The grade's second base (release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 lays the 1,100 MHz grade out again as the base that a later
change of function alters by metal only. Its function is that of release
1.2, and the 1.0 GHz layouts do not move. Every mask of the grade's top is
new. Release 1.3's grade is rebuilt from its own commit (7925726).

Spare cells. A group of spare cells holds 16 combinational LVT cells, all
of them cells that the flow allows (no ``*xp*`` cell): ``INVx2``,
``INVx4``, ``BUFx2``, ``BUFx4``, ``NAND2x1``, ``NOR2x1``, ``NAND3x1``,
``NOR3x1``, ``AND2x2``, ``OR2x2``, ``AND4x1`` (the kit's 4-input NORs are
``*xp*`` cells), ``XOR2x1``, ``XNOR2x1``, ``AOI22x1``, ``OAI22x1`` and
``AO22x1``, with a ``TIELOx1`` and a ``TIEHIx1`` of its own. The inputs of
the inverters, buffers, NANDs and NORs are tied low, the others high, and
the outputs are left open. A group takes three rows and 2.4 um, 1.95 um2.
Group N's cells are named ``spare_gNN_KIND`` and its tie nets
``spare_gNN_lo`` and ``spare_gNN_hi``. Spares are fixed and marked
do-not-touch, so no later placement, repair or fill moves, sizes or removes
them; they join no scan chain and no clock tree. There are no spare
flip-flops: a change that needs state also changes the clock tree and the
scan chains, which metal alone cannot do. ``flow/spares.tcl`` builds the
groups. The sign-off's structure check flags nothing on them (no constant
output, loop or unread input), so its configuration lists no exception for
them; an exception that matches no finding would fail.

The grade's top places its groups after global placement and fixes them
before detailed placement, which pushes placed cells aside. They go where
the registers stand: first so that every register of the result and
reverse-path unit (``u_result``) and of the tag pipeline's check stages
(``u_tag_shift.g_stage[*].g_check``) has a group within 10 um, then so that
every other spine register has one within 40 um (Manhattan distance,
centre to centre, aimed 3 um inside both at placement for the cells that
move after it). Those two units are the logic that both changes of function
so far touched. A new gate 40 um away adds 75 to 90 um of wire, about 80 ps
at SS, more than a register near its limit can give; at 10 um it adds about
20 um. The sensor's keep-out and the memories push some groups aside.
Group centres are chosen from every third register's place, and a register
that none of those reaches becomes a candidate itself, so a register that
stands apart, such as a reset tree register by a way, gets a group of its
own. ``make spare-reach`` measures the reach on the routed top, lists each
group's place and the setup slack at SS of the registers within 10 um of
it, and fails on a miss.

The way carries no spares. The band at 909 ps does not take a change of
placement (runs g-9 and g-10), so the way's groups could only go into sites
fixed before global placement, clear of the band and of channel B's crowded
west column (x 73 to 78 um), and were to be kept only if the way then
routed without overflow and its slew ECO stage passed as in release 1.3.
Two sets of eight sites were tried (run record Release 1.4, runs w-1 and
w-2): 10 um off the band in channels A, B and C, where the slew ECO stage
met a net at 856.7 ps and stopped with 1,653 routing violations, and with
channel A's pair doubled and channel B's pair 22 um off the band, where
global routing stopped 73 edges short. The way is therefore release 1.3's
layout, rebuilt byte for byte (``way_spare_sites`` is empty at both
grades), and a metal-only change reaches the way's logic only through its
pins.

What a metal-only change can do with them: add combinational logic of up
to the group's gates near the registers it changes, and re-drive or invert
a signal, by new wires and vias to the group's pins and by cutting their
ties. It cannot add state, clock a register anew or change a scan chain. The
reach is its cost: a gate 10 um from its register adds about 20 um of wire,
and the registers within 10 um of the 14 groups that serve the result unit
and the check stages keep +113 ps or more of setup slack at their D pins at
SS; ``u_result.priority_rpf`` has +141.2 ps at its D pin, 6.0 um from group
``spare_g06``. The grade's top holds 22 groups. The reach is 7.18 um over
those 110 registers and 35.10 um over all 2,738 spine registers (run record
APB-side mends, run mend-2).

Hold cells of the grade's top. Release 1.3's grade top held 2,153 hold
cells, against 998 at 1.0 GHz; release 1.4's held 883 (run record 1,100 MHz
grade: hold cells of the second base). The top laid out again with the
APB-side mends holds 1,723, with the same settings, and 1,245 at 1.0 GHz; the
cause of that rise is not traced (run record APB-side mends). These settings of the grade
(``constraints/mfib_grade.tcl``) mend their causes and keep the clock and
the way budgets in bounds, and the 1.0 GHz flow keeps its own:

- ``top_tree_hold`` 0: the top's tree stage repairs no hold, and the route
  stage repairs it once on global routes, whose estimates the routed layout
  follows. The tree stage's cells had lost up to 24 ps on global routes, so
  133 endpoints were repaired twice.
- ``memory_clock_aim`` -10 ps: each memory's own clock buffer hangs from
  the tree level whose clock, on placement estimates at SS and FF, comes
  nearest 10 ps before the spine's register mean. A memory whose clock
  comes after the registers needs hold delay on every input that they
  launch into; release 1.3 put one more buffer ahead of two memories
  instead, and the bitmap memory's 256 data pins then held 447 cells.
- ``way_clock_aim`` 0: the tree stage balances each way's clock pin by the
  tree level that it or its own tree buffer hangs from, or by one more
  buffer, and the route stage takes a way's extra buffer out again, or puts
  one in, where that brings the way nearer the spine's mean on global
  routes. This holds the 30 ps bound of the partition boundaries, which
  the first two settings alone broke (runs g-16 to g-19).
- ``way_budget_guard`` 60 ps: the route stage's setup repair takes each way
  pin's budget 60 ps tighter. Global routes had read the path from
  ``u_way1/near_res_pass_data[13]`` to the spine 56 ps faster than
  extraction, so that flat timing found that output 9.3 ps outside its
  370 ps budget (run g-20).

Status
------

``rtl/`` holds the RTL of release 1.1 with the two APB-side mends: the
counters' first snapshot after ``presetn`` and the sensor domain's reset
acknowledge (section Clock domain crossings). The patches in ``eco/`` add
release 1.2's reverse-path check to a copy of it. Make lays out both tops
from this RTL: at 1.0 GHz from ``rtl/`` with the layout scripts of release
1.1, and the reverse-path ECO stage then runs on that routed top (run record
Reverse-path ECO); at 1,100 MHz from the patched copy, with the grade's
settings and spare cells (sections The 1,100 MHz grade and The grade's
second base). The mends leave the ways unchanged: the 1.0 GHz way is that of
release 1.1 and the grade's way that of release 1.3, and make rebuilds both
byte for byte.

Main is therefore not a named release. An earlier release's tops are rebuilt
from that release's own commit, release 1.4 from 8aa1315 and release 1.3
from 7925726, since their ``rtl/`` is without the mends.

The RTL was frozen at commit 732e7a2, after the bench found trie and bitmap
writes overtaking lookups and the cleared bit set again after a short APB
reset, and after the first layouts of both levels called for no RTL change
(the spine's slow trie step was mended in synthesis, and the sensor's input
hold by hold repair). From the freeze on an RTL change needs a reason from
a report, a review or a failing test, and coverage runs in CI.

The sensor interface changed after the freeze. The sensor's inputs had
missed hold by 453 ps at FF and carried 11 or 12 delay cells each (the top's
clock-tree record, section Hold), so the registers that drive them now launch
on the falling edge of ``sens_clk``. That gives them half a period of hold
with no delay cells and 8.5 ns of setup. The sensor now samples a control
write, raises ``done`` and delivers its codes one ``sens_clk`` cycle earlier
than before, at the edges given in *Interface*, section Sensor. These runs
were made again on the changed RTL (run record Sensor inputs on the falling
edge):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make test``
     - 12 of 12 runs pass
   * - ``signoff run signoff/mfib.toml --only bench,coverage,mutants``
     - bench passes, coverage 100% of 458 lines and 177 branches, mutants
       30 of 30 and 20 of 20 in control (default draw)
   * - ``make equiv-top``
     - the synthesized top is equivalent to the RTL

The top was placed and its clock tree built again on the changed RTL, with
no delay cell left on the sensor's inputs, and releases 1.0 and 1.1 were
routed and signed off on it.

The figures in this manual are derived by hand from the plan, the kit views
and the estimates above. The runs since are recorded in the run records:
the first synthesis and placement of both levels, the clock trees, routing,
power grids and sign-off runs. There the trie step was the first path to
miss at the top, because synthesis built the sum of base and stride as a
ripple of full adders, and a synthesis margin on the core clock mended it.
The memory read paths were met after extraction at both levels.
The way's last slew miss, a net that the router led over the SRAMs, was
mended by an ECO stage on the routed way, and both levels then passed their
whole sign-off runs (run record Both levels signed off).
