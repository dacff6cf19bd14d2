Interface
=========

This manual gives what is seen at the ports and registers of ``mfib`` and of its
way partition ``mfib_way``. It is the reference for the testbench and its model.
Cycle numbers count rising edges of the clock named. Edge 1 is the ``clk`` edge
that captures a request.

The manual describes the RTL in ``rtl/`` with the patches in ``eco/``
applied, which is release 1.2 with the two APB-side mends: the counters after
``presetn`` (section Registers) and the sensor domain's reset acknowledge
(section APB reset). Release 1.2 differs from release 1.1 only in the
reverse-path check (section Priority and reverse path).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Use
   * - ``clk``
     - 1.0 GHz, or 1.1 GHz (909 ps) in the 1,100 MHz grade
     - core: request, ways, trie, merges, command execution
   * - ``pclk``
     - 100 MHz
     - APB completer and its registers
   * - ``sens_clk``
     - 50 MHz
     - sensor macro and its control and code registers
   * - ``rst_n``
     - asynchronous, active low
     - core domain reset
   * - ``presetn``
     - synchronous to ``pclk``, active low
     - APB domain reset, and through a stretched handshake the sensor domain

The three clocks are asynchronous to one another. Every flip-flop resets
synchronously. In scan shift (``scan_en`` high) all three clocks run at
100 MHz.

The 1,100 MHz grade has the same RTL, so every cycle rule of this manual
holds at both grades. Only the period of ``clk`` differs.

Request and result ports
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``req_valid``
     - 1
     - in
     - a request in this cycle
   * - ``req_vrf``
     - 8
     - in
     - VRF
   * - ``req_src``
     - 128
     - in
     - source address, IPv4 mapped into IPv6
   * - ``req_grp``
     - 128
     - in
     - group address, IPv4 mapped into IPv6
   * - ``req_iif``
     - 8
     - in
     - ingress interface
   * - ``req_rpf_iif``
     - 8
     - in
     - interface given by the unicast reverse lookup
   * - ``req_tag``
     - 16
     - in
     - returned unchanged in ``res_tag``
   * - ``res_valid``
     - 1
     - out
     - a result in this cycle
   * - ``res_tag``
     - 16
     - out
     - the request's tag
   * - ``res_data``
     - 32
     - out
     - the winning entry's result, zero on a miss
   * - ``res_kind``
     - 2
     - out
     - 3 (S,G), 2 (\*,G), 1 group range, 0 miss
   * - ``res_rpf_ok``
     - 1
     - out
     - the reverse-path check passed
   * - ``res_err``
     - 1
     - out
     - a parity error was seen in this lookup

A request is taken when ``req_valid`` is high at a ``clk`` edge. Its result
appears with ``res_valid`` high in the cycle after edge 13, that is 13 cycles
after the cycle in which the request was presented. Results come in request
order, one for each accepted request. While ``res_valid`` is low, every other
``res_`` output is zero.

A request presented in the cycle right after an accepted request is dropped.
It returns no result and increments ``DROP_COUNT``. A dropped request does not
make the next cycle's request too early, so requests in cycles 1, 2 and 3 give
results for the first and third. Requests spaced two cycles apart are all
accepted, which is 500 million lookups a second at 1.0 GHz and 550 million
in the 1,100 MHz grade.

Lookup
------

Keys
~~~~

Each accepted request makes two probes of 265 bits, the (S,G) probe on edge 2
and the (\*,G) probe on edge 3.

.. list-table::
   :header-rows: 1

   * - Key bits
     - (S,G) probe
     - (\*,G) probe
   * - [264]
     - 1
     - 0
   * - [263:256]
     - ``req_vrf``
     - ``req_vrf``
   * - [255:128]
     - ``req_src``
     - zero
   * - [127:0]
     - ``req_grp``
     - ``req_grp``

Ways
~~~~

Four ways, ``way_id`` 0 to 3, each hold 256 buckets of ``SLOTS`` slots
(``SLOTS`` = 4, so 4,096 entries). Way ``w`` hashes a key with CRC-8 over its
265 bits, most significant bit first, with initial value zero, no reflection and
no final inversion. The CRC is the bucket index.

.. list-table::
   :header-rows: 1

   * - ``way_id``
     - Polynomial
   * - 0
     - x^8 + x^2 + x + 1 (0x07)
   * - 1
     - x^8 + x^4 + x^3 + x^2 + 1 (0x1D)
   * - 2
     - x^8 + x^5 + x^3 + x^2 + x + 1 (0x2F)
   * - 3
     - x^8 + x^7 + x^6 + x^4 + x^2 + 1 (0xD5)

For each key bit from bit 264 down to bit 0, the eight-bit remainder ``c`` is
shifted left by one, and the polynomial's low eight bits are added modulo 2
when the bit shifted out of ``c[7]`` differs from the key bit.

A bucket is ``SLOTS`` x 320 bits held across ``SRAMS`` = ceil(``SLOTS`` x 2.5)
memories of 128 bits, 10 at ``SLOTS`` = 4. Memory ``m`` holds bucket bits
[128m+127:128m] in the row named by the bucket index. Slot ``s`` is bucket bits
[320s+319:320s]. A slot is ten groups of 32 bits. Bit 31 of each group is its
even parity bit, so that each group holds an even number of ones, and bits 30:0
carry slot data. Every group lies inside one memory row, so a row write always
leaves complete groups.

.. list-table::
   :header-rows: 1

   * - Slot data bit
     - Field
   * - 0
     - valid
   * - 265:1
     - key, as in the table of keys
   * - 297:266
     - result
   * - 309:298
     - reserved, written as zero

Slot data bit ``d`` is slot bit 32 x (``d`` div 31) + (``d`` mod 31). The slot
uses 308 of its 320 bits.

Every slot of a bucket read is checked for parity, valid or not. A slot hits
when it is valid, all ten groups have even parity and its key equals the probe
in all 265 bits. A slot with a parity error never hits and sets ``res_err``. The
lowest slot that hits wins within a way, and the lowest ``way_id`` that hits
wins among ways. A key held in two slots or two ways is therefore answered by
the lowest.

Trie
~~~~

The group-range trie has six levels, each a memory of 256 rows of 64 bits. Its
40-bit index is the VRF followed by 32 bits ``g`` of the group: ``req_grp[31:0]``
when ``req_grp[127:32]`` is 0000:0000:0000:0000:0000:ffff (an IPv4-mapped
group), and ``req_grp[127:96]`` otherwise.

.. list-table::
   :header-rows: 1

   * - Level
     - Stride bits
     - Row index
     - Expected tag
   * - 0
     - ``req_vrf``
     - ``req_vrf``
     - ``req_vrf``
   * - 1
     - ``g[31:24]``
     - (base + stride) mod 256
     - row index at level 0
   * - 2
     - ``g[23:18]``
     - (base + stride) mod 256
     - row index at level 1
   * - 3
     - ``g[17:12]``
     - (base + stride) mod 256
     - row index at level 2
   * - 4
     - ``g[11:6]``
     - (base + stride) mod 256
     - row index at level 3
   * - 5
     - ``g[5:0]``
     - (base + stride) mod 256
     - row index at level 4

``base`` is the child base of the row read at the level above. A trie row has
these fields.

.. list-table::
   :header-rows: 1

   * - Row bits
     - Field
   * - 31:0
     - result
   * - 32
     - result valid
   * - 40:33
     - child base
   * - 41
     - child present
   * - 49:42
     - tag, the row index of the owning row at the level above (the VRF at level 0)
   * - 62:50
     - reserved, written as zero
   * - 63
     - even parity over bits 63:0

The walk starts at level 0. At each level it reaches, a row with odd parity sets
``res_err`` and ends the walk. Otherwise a row whose tag differs from the
expected tag ends the walk without giving a result. Otherwise a row with its
result valid bit set becomes the walk's result, replacing any from a level above,
and the walk goes on to the next level only if the row's child present bit is
set. No row below the end of the walk is used, and its parity is not checked.
The group-range result is the result of the deepest matching row with a valid
result.

Priority and reverse path
~~~~~~~~~~~~~~~~~~~~~~~~~

The result is the (S,G) hit if there is one, else the (\*,G) hit, else the
group-range result, else a miss with ``res_data`` zero. ``res_err`` is set when
any slot of the eight buckets read (four ways, two probes) or any trie row that
the walk reached had a parity error, whatever the result.

The result's top bits select the reverse-path check.

.. list-table::
   :header-rows: 1

   * - ``res_data[31:30]``
     - ``res_rpf_ok``
   * - 0
     - ``req_iif`` equals ``res_data[29:22]``
   * - 1
     - bit ``req_iif`` of bitmap row ``res_data[27:22]``
   * - 2
     - ``req_iif`` equals ``req_rpf_iif``, and ``req_rpf_iif`` is not 0
   * - 3
     - 1

The unicast reverse lookup reports a source without a unicast route as
interface 0, and interface 0 (the CPU port) is never the reverse path of a
unicast route, so mode 2 fails whenever ``req_rpf_iif`` is 0. Release 1.1
passed a packet that arrived on interface 0 from a source without a route.

A miss gives ``res_rpf_ok`` = 0. A slot with a parity error never hits, so a
corrupted entry of higher priority can let a lower one win. Such a displaced
result fails the check (``res_rpf_ok`` = 0) in every mode, modes 1 and 3
included:

.. list-table::
   :header-rows: 1

   * - Result
     - Fails the check when
   * - (S,G) hit
     - as the table above says
   * - (\*,G) hit
     - the (S,G) probe saw a parity error
   * - group range
     - either probe or the trie walk saw a parity error
   * - miss
     - always

A probe sees a parity error when any slot of the four buckets that it reads
has one, and the trie walk when a row that it reached has one. ``res_data``,
``res_kind``, ``res_err`` and ``ERROR_COUNT`` do not depend on the check.
``res_err`` alone does not fail it: a flipped bit in a trie row of level 0,
which every lookup of its VRF reads, or in an unused slot, would otherwise
stop the forwarding of every (S,G) hit that reads it.

The bitmap is one memory of 64 rows of 256 bits, with no parity, so a flipped
bitmap bit changes ``res_rpf_ok`` of mode 1 unseen.

APB port
--------

The APB completer takes ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
``apb_paddr[11:0]`` and ``apb_pwdata[31:0]``, and drives ``apb_prdata[31:0]``,
``apb_pready`` and ``apb_pslverr``. Every transfer completes in its first access
phase, with ``apb_pready`` high, except while ``presetn`` is low, when
``apb_pready`` is low and nothing is accepted. ``apb_prdata`` and
``apb_pslverr`` are zero outside an access phase, and ``apb_prdata`` is zero in
a write. A transfer to an address that is not in the map, or not a multiple of
four, completes with ``apb_pslverr`` and changes nothing. A write of a
read-only register completes without ``apb_pslverr`` and changes nothing.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``STATUS``
     - read, write 1 to clear bit 1
     - 0x0000_0003
     - [0] busy, [1] cleared, [2] core ready, [3] sensor ready
   * - 0x004
     - ``COMMAND``
     - read and write
     - unknown
     - [1:0] table, [3:2] way, [7:4] memory, [15:8] row
   * - 0x008
     - ``WAIT_COUNT``
     - read
     - 0
     - [15:0] cycles that the last way write waited for an idle key bus
   * - 0x00C
     - ``DROP_COUNT``
     - read
     - 0
     - [15:0] requests dropped as too early
   * - 0x010
     - ``ERROR_COUNT``
     - read
     - 0
     - [15:0] results given with ``res_err`` set
   * - 0x014
     - ``CONFIG``
     - read
     - constant
     - [3:0] ``SLOTS``, [11:8] ``SRAMS``
   * - 0x020 to 0x03C
     - ``STAGE0`` to ``STAGE7``
     - read and write
     - unknown
     - staging row bits [32i+31:32i] for ``STAGEi``
   * - 0x040
     - ``SENSOR_CTRL``
     - read and write
     - 0
     - [0] enable, [1] start (reads 0), [13:8] trim
   * - 0x044
     - ``SENSOR_DATA``
     - read
     - 0
     - [9:0] temperature code, [23:16] voltage code, [31] a code has arrived

Bits that the table does not name read 0.

The counters saturate at 65,535 and are cleared by a core reset. They are
counted in the core and copied into the APB domain continuously, so a read
returns a value that the core held at most 20 ``pclk`` cycles earlier. After
``presetn`` rises the counters read 0 until the first copy, which is taken at
the eighth ``pclk`` edge after the edge that samples ``presetn`` high. Reads of
``STATUS``, the counters and ``CONFIG`` always complete without error, from
copies held in the APB domain, whatever the state of the core. ``COMMAND`` and the staging row are not reset, so that an APB reset cannot
change a command in flight.

Status
~~~~~~

``busy`` is set by an accepted command and stays set until the row is written and
the handshake with the core has returned to idle. After ``presetn`` rises it is
also held set until the core has shown, through a fresh synchronizer, that it
holds no command and its acknowledge is low, so that a command accepted before
an APB reset still completes and no later command can be taken for it.

``cleared`` is set by every core reset, and by an APB reset because the APB
domain cannot tell whether the core was reset meanwhile. Software clears it by
writing 1 to bit 1 of ``STATUS``. Other bits of that write are ignored. While
the core is not ready the bit is set again, so a write of 1 clears it for good
only once ``core ready`` reads 1.

``core ready`` is high while the core is out of reset and has finished its clear.
It is read through a synchronizer that ``presetn`` resets, so it reads 0 for up
to three ``pclk`` cycles after ``presetn`` rises.

``sensor ready`` is high while the sensor domain is out of reset and no control
transfer is in flight. It returns within 20 ``pclk`` cycles after an accepted
``SENSOR_CTRL`` write.

Commands
~~~~~~~~

Software writes the row into the staging registers, then writes ``COMMAND``.

.. list-table::
   :header-rows: 1

   * - Table
     - Target
     - Memory field
     - Row field
     - Data
   * - 0
     - way ``way``, memory ``memory`` of its bucket
     - 0 to ``SRAMS`` - 1
     - 0 to 255
     - staging bits [127:0]
   * - 1
     - trie level ``memory``
     - 0 to 5
     - 0 to 255
     - staging bits [63:0]
   * - 2
     - reverse-path bitmap
     - 0
     - 0 to 63
     - staging bits [255:0]
   * - 3
     - none
     -
     -
     -

A write of ``COMMAND`` completes with ``apb_pslverr``, and issues nothing, when
any of these holds: ``busy`` is set, ``cleared`` is set, the core is not ready,
the table is 3, or the memory or row is out of range for the table (a way
memory at or beyond ``SRAMS``, a trie level above 5, a bitmap memory other than
0, a bitmap row above 63). Otherwise the write completes at once, its value is
kept in ``COMMAND``, and ``busy`` is set. A write of a staging register while
``busy`` is set completes with ``apb_pslverr`` and changes nothing. Reads of the
staging registers and of ``COMMAND`` always complete.

A command replaces the whole row. Way rows are 128 bits and hold parts of
neighbouring slots, so software keeps a copy of the bucket and writes back the
bits of slots that it does not change.

The core takes a command at the third ``clk`` edge after the ``pclk`` edge that
completes its ``COMMAND`` write, or the fourth when the first misses setup. A
way write is carried on the key bus: it is loaded into the key registers at the
first later edge that loads no probe, and ``WAIT_COUNT`` counts the edges before
it that loaded one. Requests spaced two cycles apart leave no such edge, so the
write waits as long as they last. A trie or bitmap write enters the pipeline in
the first cycle in which the request stage holds no accepted request, which
comes at least every second cycle, and travels behind the lookups ahead of it to
its memory. Every write passes the same pipeline stages as a lookup, so a lookup
accepted before the write reaches its memory reads the old row and one accepted
after reads the new row. Software cannot see which cycle a write takes, so the
order between a lookup and a write to the same row is free until ``busy`` has
cleared. From then on every lookup accepted sees the new row.

Software changes a slot in this order: it writes the row holding the slot's
valid bit with valid cleared, writes the slot's other rows, and writes the valid
row again with valid set. Each command waits for ``busy`` to clear.

Sensor
~~~~~~

``SENSOR_CTRL`` writes are carried to the sensor domain by a four-phase
handshake. A write while the previous transfer is in flight, or while
``sensor ready`` is low, completes with ``apb_pslverr`` and changes nothing.
Writing bit 1 as 1 with ``enable`` set starts one conversion, which takes 16
``sens_clk`` cycles. The sensor ignores a start that arrives while a
conversion runs, so software waits for the code before it starts the next
one. The sensor's codes are captured in the sensor domain when it raises
``done``, and carried to ``SENSOR_DATA`` by a second handshake. Each code
replaces the last, and bit 31 stays set from the first code after an APB
reset. A conversion or code that has not reached ``SENSOR_DATA`` when
``presetn`` falls gives no code.

Let edge C be the first ``sens_clk`` edge at which the request of an accepted
``SENSOR_CTRL`` write is high with setup met. The request rises at the ``pclk``
edge that completes the write. Let edge D be the first ``pclk`` edge at which
the request of the codes is high with setup met. That request rises at
``sens_clk`` edge C + 19.

.. list-table::
   :header-rows: 1

   * - Edge
     - Sensor and ``SENSOR_DATA``
   * - ``sens_clk`` C + 2
     - the sensor samples the write's enable, trim and start
   * - ``sens_clk`` C + 18
     - a conversion started at C + 2 raises ``done``
   * - ``sens_clk`` C + 19
     - the codes are captured in the sensor domain
   * - ``pclk`` D + 2
     - ``SENSOR_DATA`` takes the codes, and a read that completes after this
       edge returns them

A conversion runs from C + 2 to C + 18, so a start sampled at C + 19 or later
begins a new one.

A write that clears ``enable`` stops a running conversion if the sensor
samples it at or before the conversion's edge C + 18, and no code arrives
from that conversion. Sampled at C + 19 or later, it leaves the conversion
whole.

Resets
------

Core reset
~~~~~~~~~~

``rst_n`` passes a two-stage synchronizer and one register of the reset tree. Let
edge F be the first ``clk`` edge at which ``rst_n`` is low with setup met.

.. list-table::
   :header-rows: 1

   * - Edge
     - Request port and results
   * - up to F + 2
     - requests are accepted as usual, and results due at these edges appear
   * - F + 3 on
     - no request is accepted or counted, and ``res_valid`` is low; requests
       accepted earlier whose results were not yet given are discarded

Let edge R be the first ``clk`` edge at which ``rst_n`` is high with setup met.

.. list-table::
   :header-rows: 1

   * - Edge
     - Request port
   * - up to R + 2
     - nothing is accepted
   * - R + 3
     - the first edge at which a request is accepted
   * - R + 3 to R + 258
     - every table is cleared, one row a cycle in each memory, and accepted
       requests return misses with ``res_err`` low
   * - R + 259 on
     - lookups read the cleared tables

Every core reset clears the counters and the tables, sets ``cleared``, and drops
any command that the core held. A command in flight in the APB domain when the
core reset is seen there is abandoned and ``busy`` clears. A command written in
the four ``pclk`` cycles before the APB domain sees the reset can be lost. In both
cases ``cleared`` tells software.

APB reset
~~~~~~~~~

While ``presetn`` is low, ``apb_pready`` is low and the APB registers take their
reset values. ``COMMAND`` and the staging row keep their contents. A command
accepted before ``presetn`` falls still completes. A transfer whose setup phase
is in the cycle in which ``presetn`` rises, or later, completes as usual.
Commands are refused until ``busy`` and ``cleared`` are low.

``presetn`` also resets the sensor domain. The reset request is held in the
``pclk`` domain until the sensor domain acknowledges it, so that a reset of one
``pclk`` cycle still resets the sensor domain. ``sensor ready`` is low until
the acknowledge has fallen again, and sensor control writes are refused until
then.

Way partition
-------------

``mfib_way`` is placed four times. Its ports face the spine on its near side and
the outer way on its far side.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``clk``
     - 1
     - in
     - core clock
   * - ``way_id``
     - 2
     - in
     - tie-off: CRC polynomial and rank in the merge
   * - ``near_key_rst_n``
     - 1
     - in
     - core reset, synchronous, active low
   * - ``near_key_valid``
     - 1
     - in
     - a probe on the key bus
   * - ``near_key_write``
     - 1
     - in
     - a row write on the key bus
   * - ``near_key_data``
     - 265
     - in
     - probe key, or write fields
   * - ``far_key_rst_n``, ``far_key_valid``, ``far_key_write``, ``far_key_data``
     - 1, 1, 1, 265
     - out
     - the near key register, forwarded to the outer way
   * - ``near_res_hit``, ``near_res_err``, ``near_res_data``
     - 1, 1, 32
     - out
     - this way's result
   * - ``near_res_pass_hit``, ``near_res_pass_err``, ``near_res_pass_data``
     - 1, 1, 32
     - out
     - the outer way's result, passed through one register
   * - ``far_res_hit``, ``far_res_err``, ``far_res_data``
     - 1, 1, 32
     - in
     - the outer way's result
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 5, 5
     - in, in, out
     - scan

The way registers every ``near_key_`` input at edge K and drives that register
on the ``far_key_`` outputs. It captures its memory address at K + 1 and the
bucket at K + 2, and drives the probe's result from a register loaded at K + 3.
``near_res_`` outputs are zero in cycles that carry no probe result, and while
the way is in reset or clearing its memories. ``far_res_`` inputs are
registered at every edge and driven on ``near_res_pass_``. At the top the outer
ways' ``far_res_`` inputs are tied low.

A write on the key bus has ``near_key_write`` high and ``near_key_valid`` low,
and carries the row data in ``near_key_data[127:0]``, the row in [135:128], the
memory in [139:136] and the way in [141:140]. Only the way whose ``way_id``
equals the way field writes, at edge K + 1. Bits above 141 are zero.

The way leaves reset one edge after its ``near_key_rst_n`` register goes high,
and then writes zero rows into all its memories, one row a cycle for 256
cycles. Its lookups give misses meanwhile.

Scan
----

``scan_en`` high selects shift. At the top, ``scan_in`` and ``scan_out`` have 28
bits: bits 5w to 5w + 4 are way ``w``'s chains, bits 20 to 25 the spine's
``clk`` chains, bit 26 its ``pclk`` chain and bit 27 its ``sens_clk`` chain. No
chain mixes clock domains or holds more than 700 flip-flops. In the RTL the
scan outputs are zero, and the chains are stitched after placement.
