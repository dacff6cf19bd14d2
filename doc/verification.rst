Verification
============

The engine is verified at its ports by one self-checking testbench,
``mfib_tb``, and its reference model, ``mfib_model_pkg``. Both are written from
*Interface* and read nothing inside the design, which the bench instantiates
once as ``dut``. The way partition has no bench of its own. Its sign-off runs
the same bench with the mutants placed in the four ways of the top. A second
bench, ``mfib_reset_tb``, checks the counters and the sensor domain after an
APB reset (section Reset bench).

Testbench
---------

The bench drives the request port from a plan of one entry a ``clk`` cycle and
acts as the APB requester on ``pclk``. The model holds every table as the bench
has written it through commands. Each accepted request gets its expected result
from the model, and the ``res_`` outputs are compared in every cycle, with all
of them zero when no result is due. While a command is in flight a lookup may
see the old or the new row, but once one lookup has seen the new row every later
one must. Counter reads are checked against the values that the core held in the
last 22 ``pclk`` cycles, which is the 20 of *Interface*, section Registers, and
two cycles of sampling. Status bits are checked outside the cycles in which
*Interface* lets them change.

Software's copy of the tables is kept apart from the model, so that a test can
write rows that software would never write, such as bad parity or a key in a
bucket other than its own.

A run is chosen with ``+test=NAME`` and ``+seed=N``. Each run has a watchdog on
simulated time, stops after ten errors, and prints ``BENCH PASS`` only when no
check failed. The sign-off command runs the twelve runs in its two-state build,
and ``make test`` runs them in the four-state simulator.

Runs
----

Review findings are the rows of *Design review*.

.. list-table::
   :header-rows: 1
   :widths: 16 48 12 24

   * - Run
     - Content
     - Findings
     - *Interface* sections
   * - ``workload``
     - 8,000 lookups at one request every two cycles over entries in every way
       and ranges in three VRFs, with a stretch of range hits and misses in
       turn. It prints the lookup rate and the latency, and gives the activity
       for power.
     - 4
     - Request and result ports, Lookup
   * - ``updates``, ``updates +seed=2``
     - Slots replaced beside live slots under traffic, ranges added, changed
       and removed under traffic, a bitmap row rewritten at the full rate, a
       way write held by a full-rate burst (``busy``, ``WAIT_COUNT``, staging
       writes refused) and random updates against lookups.
     - 1, 11, A
     - Commands, Status, Registers
   * - ``trie``
     - Two VRFs meeting at one level-1 row, IPv4-mapped 232/8 and 239/8 beside
       ff3e::/32, the deepest valid row on a path, the child bit and the tag
       ending a walk, VRF 0 and 255, full-rate walks and a range changed under
       lookups.
     - 2, 3, 4
     - Trie
   * - ``parity``
     - A bad group in each of the ten groups of a slot, a flipped valid bit, an
       invalid slot with bad parity, bad parity in the (\*,G) bucket beside an
       (S,G) hit, trie rows with bad parity, the repair of every row, commands
       out of range and the saturation of ``ERROR_COUNT``.
     - 12, A
     - Ways, Trie, Commands, Registers
   * - ``priority``
     - The priority order with the winners removed one at a time, one bucket
       index in all four ways, each reverse-path rule, a key held in several
       slots of a bucket, each slot of each way hit by a key and by its
       complement, near misses and single bad parity groups.
     - 4
     - Ways, Priority and reverse path
   * - ``early``
     - Requests in consecutive cycles, ``DROP_COUNT`` read while requests are
       dropped, the register map with unmapped and unaligned addresses,
       ``STATUS`` writes, and the saturation of ``DROP_COUNT`` and its clear by
       a core reset.
     - none
     - Request and result ports, APB port, Registers
   * - ``core_reset``
     - ``rst_n`` pulses of 1, 2, 9 and 300 cycles in traffic, checked at every
       edge and followed by a lookup of every stored entry, the clear of every
       way memory, the first request at R + 3, commands during reset and clear,
       a reset between the rows of one slot, and a held way write dropped by a
       reset.
     - 5, 7
     - Core reset, Status, Commands
   * - ``apb_reset``
     - ``presetn`` in mid-traffic, a transfer in the first cycle after
       ``presetn`` rises, ``presetn`` in every phase of the command handshake,
       and ``presetn`` while a way write waits for the key bus.
     - 6, 7, B
     - APB reset, Status
   * - ``sensor``
     - Conversions with several trims, a start without enable, a one-cycle
       ``presetn`` while enabled, while a control write crosses and during a
       conversion, the edge at which a code reaches ``SENSOR_DATA``, and a
       disable sampled at the last edge of a conversion and one edge later.
     - C
     - Sensor, APB reset
   * - ``random +seed=1``, ``random +seed=2``
     - Random updates and register reads, slots with bad parity and their
       repair, ``presetn`` pulses, conversions and core resets in traffic.
     - none
     - all

Four parts of the ``priority`` and ``core_reset`` runs test structure that
random tables reach only by chance.

- A key one bit away from a stored key has another CRC, so it never reads the
  bucket of that key. Each slot of each way is therefore hit by a random (S,G)
  key and by its complement, with complementary results, and by a (\*,G) key.
  This shows both values of every key bit and result bit in every slot.
- One key is held in all four slots of a bucket in each way, and its valid bits
  are stepped so that each slot is once the only hit below a higher hit.
- Software may place a key in any bucket. Every slot of the probe's bucket in
  each way holds the probe key with one bit changed, for each of the 265 bits in
  turn, and the lookup must miss. Then each slot of each way in turn holds the
  probe key, and the parity bit of each of its groups is flipped alone, so that
  the slot must neither hit nor hide the error.
- Before a core reset, one bucket in each way is filled with rows whose group 0
  has bad parity, and keys are looked up in the eight buckets one address bit
  away. After the reset and clear the bad bucket must read clean.

Release 1.2 cases
-----------------

The testbench in ``tb/`` is that of release 1.1, and it passes on the RTL in
``rtl/``. ``eco/rpf_check_bench.patch`` changes the copy that make builds
under ``build/eco/src``: the model takes the reverse-path rules of release
1.2, and the ``priority`` and ``parity`` runs gain named cases, since the
description already holds twelve runs, the sign-off's maximum. Each case
prints a ``CASE`` line and is checked against the kind, ``res_err`` and
``res_rpf_ok`` written into it as well as against the model.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Run
     - Part and cases
     - Expected
   * - ``priority``
     - ``no_route``: mode 2 under an (S,G), (\*,G) and group-range winner with
       both interfaces 0, with ``req_rpf_iif`` 0 and another ``req_iif``, with
       ``req_iif`` 0 and another ``req_rpf_iif``, and with equal pairs of each
       single bit and 0xff, and interface 0 in modes 0, 1 and 3 and under a
       miss, each at the full rate and again in reverse order with a gap
     - fail, fail, fail, pass, and as in release 1.1
   * - ``parity``
     - ``displaced``: a parity error in the (S,G) probe, in the (\*,G) probe
       and in the trie walk, against an (S,G), (\*,G), group-range winner and a
       miss under each of the four modes, each case also run before its error
       is written and followed by an error-free lookup
     - a (\*,G) result fails on an (S,G) probe error, a group-range result on
       any error, the rest as in release 1.1
   * - ``parity``
     - a level-0 trie row with bad parity under an (S,G) hit and under a
       (\*,G) hit, an odd trie row that the walk does not reach, and
       error-free controls, in each mode
     - as in release 1.1, with ``res_err`` set where the walk read the row

On the RTL of release 1.1 the 16 displaced (\*,G) and group-range cases and
the three cases with both interfaces 0 fail their expected values, and every
other case passes, which shows that each case sets up the winner and the
error that it names. On the patched copy all twelve runs pass, in 34.4 s
with ``make``'s simulator and 13.0 s in the sign-off's build. The workload run
is unchanged (500 Mpps, 13 cycles).

The sign-off's mutant draw comes from each expression's text, and the patch
adds few expressions, so the default draw on the patched copy is nearly that
of release 1.1 and holds about four mutants in the changed logic, all
caught; a draw with ``--seed 7`` held none in it and passed. The new terms
were therefore also mutated by hand in a copy of the patched sources, each
run in the ``priority`` and ``parity`` runs:

.. list-table::
   :header-rows: 1

   * - Mutation
     - Result
   * - the no-route term left out
     - caught by ``priority`` (``no_route_sg_both_zero``)
   * - the (\*,G) branch taking ``star_err`` for ``sg_err``
     - caught by ``parity`` (``sg_probe_error_star_g_mode0``)
   * - ``range_err`` or ``sg_err`` left out of the group-range branch
     - each caught by ``parity``
   * - ``priority_bitmap`` or ``priority_rpf`` without the term
     - each caught by ``parity``
   * - an (S,G) hit displaced by an (S,G) probe error
     - caught by ``parity``
   * - the no-route term testing ``request_iif`` for 0
     - not caught, and equal in function: under the match of the two
       interfaces either is 0 exactly when the other is

The new terms are covered by the cases above and by coverage of every line
and branch. A parity error inside one probe can still let a lower way's copy of
the same key win, and that result passes, as *Interface* gives it. The
displaced cases run on settled tables only, so a row write in flight meets
the rule only through the model in the ``updates`` and ``random`` runs.

The 1,100 MHz grade
-------------------

The grade's design descriptions run the same twelve runs on the RTL of the
1.0 GHz top, ``rtl/`` with the patches in ``eco/``, with
``+period_ns=0.909``. The testbench's clock takes the period
from that argument, and at its 1 ps resolution the half period rounds to
455 ps, so the simulated clock runs at 910 ps. The RTL's behaviour does not
depend on the simulated period, and the workload figure is the count of
accepted requests over the edges that carry them, times the period argument.
The grade's workload run reads 550 Mpps and 13 cycles (``signoff run
signoff/mfib_1100.toml --only bench``, also in CI). No case is added for the
grade, whose RTL and testbench are those of the 1.0 GHz top, and the grade's
whole sign-off runs measure coverage and draw mutants on them again.

Reset bench
-----------

``mfib_reset_tb`` in ``tests/mfib_reset_tb.sv`` is a second, smaller bench of
``mfib`` for what the ports show after an APB reset, and after a core reset
in traffic in the trie's rows below level 0. The bench in ``tb/`` is
the specification's locked bench and is unchanged, so these runs stand in a
bench of their own. It keeps the forms of ``mfib_tb``: the design stands once
as ``dut`` and is seen only at its ports, ``clk`` takes its period from
``+period_ns``, a run is chosen with ``+test=NAME`` and ``+seed=N``, each run
has a watchdog on simulated time, and the last line reads ``BENCH PASS`` only
when no check failed. The bench has its own APB requester, which changes
``presetn`` and the APB inputs 2 ns after a rising edge of ``pclk``. It holds
no model. Requests carry random keys and their results are not checked,
except in ``trie_clear``, whose lookups are checked against trie rows that
the run writes itself.

Edge E is the ``pclk`` edge that samples ``presetn`` high after a reset.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Run
     - Content
     - Checks
   * - ``counter_reset``
     - Requests in about 60% of ``clk`` cycles keep ``DROP_COUNT`` counting.
       ``presetn`` pulses of 41, 20, 16, 1, 2, 3, 24, 30, 17 and 5 ``pclk``
       cycles, each given three times at a random phase of the counter copy,
       are each followed by 18 back-to-back ``DROP_COUNT`` reads. The first
       read has its setup phase in the cycle in which ``presetn`` rises, one
       cycle later or two cycles later.
     - A read returns the bench's own drop count at one of the 22 ``pclk``
       edges before the read completes, or 0 when it completes at or before
       edge E + 8.
   * - ``sensor_reset``
     - 240 cases of two ``presetn`` pulses of one or two ``pclk`` cycles, 1 to
       30 cycles apart, the first at either phase of ``sens_clk``. From the
       cycle after the second pulse, software writes ``SENSOR_CTRL`` with
       enable, start and a trim back to back until a write is taken, or polls
       ``STATUS`` and writes once ``sensor ready`` is read.
     - ``sensor ready`` reads 0 in the first read after the reset. Once it
       has been read as 1 it reads 1 until a write is taken, and that write
       completes without ``apb_pslverr``. A taken write reads back its enable
       and trim, its code reaches ``SENSOR_DATA`` within 60 ``pclk`` cycles,
       and ``sensor ready`` reads 1 again by then.
   * - ``sensor_power_up``
     - All three clocks run from the start. ``presetn`` is low at the first
       ``pclk`` edge alone and ``rst_n`` stays low. From the cycle after edge
       2, software writes ``SENSOR_CTRL`` = 0x2703 back to back until a write
       is taken (odd seed), or polls ``STATUS`` first (even seed).
     - as ``sensor_reset``
   * - ``trie_clear``
     - Two rounds. Rows 0 to 5 of trie levels 1 to 5 are written with a
       valid result and no child, and a chain of rows with results and
       children leads to each: row 0xA5 of level 0 and row 32 of levels 1
       to 4, all with child base 0. Then one request every second ``clk``
       cycle, with random keys, and ``rst_n`` low among them for over 200
       ``clk`` cycles, from one cycle later in the second round than in
       the first. After the clear, software writes the chain again and looks up each
       of the 30 rows through it.
     - Before the reset each lookup gives its row's result. After it each
       gives the result of the chain's row at the level above, since the
       clear left no row below it (*Interface*, section Core reset):
       ``res_kind`` 1, ``res_err`` 0 and ``res_rpf_ok`` 1, in the request's
       ``res_tag``.

The 22 edges are the 20 cycles of *Interface*, section Registers, and two more
for the bench's sampling and the three ``clk`` cycles by which the core counts
behind a request. Before ``sensor ready`` has been read as 1, a
``SENSOR_CTRL`` write may be refused or taken, but a taken one must convert.
``SENSOR_DATA`` reads 0 after the reset until the code arrives, and the code
must then equal the sensor model's value for the trim. The code is due at
``pclk`` edge D + 2 of *Interface*, section Sensor, about 45 ``pclk`` cycles
after the write, and the bench allows 60.

A lookup reaches a trie row below level 0 only through the row above it,
and a core reset clears level 0 as well, so after the reset no lookup of
the locked bench's ``core_reset`` run reads a row below level 0 whatever
the clear left there. ``trie_clear`` writes the chain again to reach
them. The paced requests put a request in trie stages 0, 2 and 4 at the
reset in one round, and in stages 1, 3 and 5 in the other, and their
group bits set bit 3 of every trie stride, so that they read no row below
8 and never row 32 of a level.

The ``sensor_power_up`` run takes the first ``sens_clk`` edge from its seed,
between 0.1 and 20.1 ns, because a random start state alone does not reach
every order of the first edges of the three clocks. The fault of release 1.4
in this run needs a power-up level in the sensor side's reset synchronizer,
which has no reset, so the run is repeated from random start states.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - Runs
   * - ``make test-resets``
     - The four runs in the four-state simulator, with the files of ``make
       test`` followed by the bench. A run passes when its last line is
       ``BENCH PASS``. With ``GRADE=1100`` the runs get ``+period_ns=0.909``.
   * - ``make test-trie-clear``
     - ``trie_clear`` on a copy of ``rtl/`` in which the trie's stage
       registers ``live`` keep their value through a core reset (the reset
       assignment in ``rtl/mfib_trie.sv`` replaced by an empty statement).
       It fails unless the run fails with a lookup that gives an old
       row's result. With ``GRADE=1100`` the run gets
       ``+period_ns=0.909``.
   * - ``make test-power-up``
     - ``sensor_power_up`` for seeds 1 to 48, each from a random two-state
       start of every flip-flop in ``mfib`` drawn from the seed. It prints
       the number of seeds that failed and fails if any did.

The RTL of release 1.4 fails ``counter_reset``, ``sensor_reset`` and
``make test-power-up`` at both grades, and the RTL in ``rtl/`` passes
them. The ``sensor_power_up`` run of ``make test-resets``
starts from unknown values and passes on both. The targets take another RTL
through ``bench_rtl``, so release 1.4's can be run from a work tree of its
commit::

   git worktree add /tmp/release-1.4 8aa1315
   make test-resets test-power-up \
     bench_rtl="/tmp/release-1.4/rtl/mfib_pkg.sv $(ls /tmp/release-1.4/rtl/*.sv | grep -v mfib_pkg | tr '\n' ' ')"

A run stops after ten errors, so the first row below was counted with that
limit raised in a copy of the bench outside the tree.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Run or target
     - Release 1.4
     - ``rtl/``
   * - ``counter_reset``
     - After each of the 18 pulses of 16 cycles or more, a read completing
       at E + 3 to E + 8 returns a copy from before the reset. The first
       failure: ``DROP_COUNT`` reads 112 at E + 3 after 41 cycles, expected
       166 to 216.
     - passes, with 0 read up to E + 8
   * - ``sensor_reset``
     - Fails in the four cases of one-cycle pulses with gaps 6 and 7. A write
       taken at E + 4 reads back 0 and brings no code, and in the polled cases
       the write after ``sensor ready`` was read is refused, or ``sensor
       ready`` falls first.
     - passes, with writes taken from E + 14 to E + 20
   * - ``make test-power-up``
     - 8 of 48 seeds fail in the same two ways
     - 0 of 48 seeds fail

``trie_clear`` passes on ``rtl/`` at both clock periods in ``make
test-resets``, and from random two-state starts of ``mfib`` with seeds 1
to 3, run by hand. It also passes on ``rtl/`` and on the ECO's patched copy
in the coverage builds of the sign-off's coverage check (``signoff run
signoff/mfib.toml`` and ``signoff/mfib_eco1.toml``, ``--only
lock,design,bench,mutants,coverage``, as in CI). On the copy of ``make
test-trie-clear`` it fails at both clock periods, and from the same three
random starts. With the ten-error limit raised in a copy of the bench
outside the tree, 15 of the 60 lookups after the two resets give the old
row's result, at both periods, and each row m of level k with m below k
fails exactly once:

- first round, with requests in trie stages 1, 3 and 5 at the reset: row 0
  of level 2, row 1 of level 3, rows 0 and 2 of level 4, rows 1 and 3 of
  level 5;
- second round, with requests in stages 0, 2 and 4: row 0 of level 1, row
  1 of level 2, rows 0 and 2 of level 3, rows 1 and 3 of level 4, rows 0,
  2 and 4 of level 5.

A request kept in stage j drives the address of level j + 1 + m in clear
cycle m, so that level writes its cleared row at the request's walk row
and not at row m.

The runs simulate 23 us, 217 us, 0.65 us and 15 us. The run times of the
first three were measured on a machine loaded by other jobs. Those of
``trie_clear`` come from ``make test-resets`` and from the coverage build
of the sign-off's coverage check run as in CI. The three top
configurations list the bench as an extra bench of the same top, so the
sign-off's coverage and mutant checks count its runs beside the locked
bench's twelve. At a release only the design's own bench binds those two
checks. With it, the whole sign-off runs of the three tops in run mend-2,
which listed the first three runs, gave lines and branches at 100% and
mutants caught at 100% in both draws. With ``trie_clear`` listed too, the
runs of ``mfib`` and ``mfib_eco1`` as in CI gave the same.

.. list-table::
   :header-rows: 1

   * - Build
     - ``counter_reset``
     - ``sensor_reset``
     - ``sensor_power_up``
     - ``trie_clear``
   * - sign-off's Verilator build
     - 0.3 s
     - 1.7 s
     - 0.03 s
     - 0.25 s
   * - Verilator build of ``VERILATE`` in ``tools/tools.mk``
     - 6.0 s
     - 3.5 s
     - 0.04 s
     - not measured
   * - four-state simulator, ``make test-resets``
     - 3 s
     - 3 s
     - under 1 s
     - 1 s

``make test-resets`` takes 6 s and ``make test-power-up`` about 19 s.

Coverage
--------

Line and branch coverage is measured by the sign-off coverage check over all
twelve runs together (``signoff run signoff/mfib.toml --only coverage``). No
line or branch is excluded.

.. list-table::
   :header-rows: 1

   * - Measure
     - Covered
   * - lines
     - 100% (458 of 458)
   * - branches
     - 100% (177 of 177)

Mutants
-------

The bars are 26 of 30 drawn mutants and 14 of 20 in control logic. The way
level draws its mutants from ``mfib_way`` and the modules below it and places
each one in all four ways of the top. The table gives the mutants caught in the
default draw and in seeds 1 to 3. Every survivor is listed in the last section.
The way's draws were last run before the ``sensor`` run checked the edges of
the sensor interface, which lies outside the way.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - All
     - Control
   * - ``mfib``
     - default
     - 30 of 30
     - 20 of 20
   * - ``mfib``
     - seed 1
     - 30 of 30
     - 20 of 20
   * - ``mfib``
     - seed 2
     - 29 of 30
     - 19 of 20
   * - ``mfib``
     - seed 3
     - 27 of 30
     - 18 of 20
   * - ``mfib_way``
     - default
     - 29 of 30
     - 16 of 20
   * - ``mfib_way``
     - seed 1
     - 28 of 30
     - 19 of 20
   * - ``mfib_way``
     - seed 2
     - 29 of 30
     - 18 of 20
   * - ``mfib_way``
     - seed 3
     - 28 of 30
     - 20 of 20

Run time
--------

The twelve runs take about 21 s together in the sign-off build on a loaded
machine, against a limit of 40 s. The ``priority`` run takes about 10 s of
this, nearly all of it in the near-miss part, which writes about 4,500 rows
through the staging registers. ``make test`` takes about 55 s.

Survivors that no test can reveal
---------------------------------

The mutants below survive every draw in which they appear. Each changes the
design only where no port of the top can show it, or only in timing that
*Interface* does not give, so no check written from it can fail.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Reason
   * - ``mfib_way``: ``key_valid`` stuck at 1 in ``probe``, ``probe_read``
       stuck at 1, ``probe_bucket`` stuck at 1, ``probe`` stuck at 1 in the
       error term of ``mfib_way_select``, ``key_valid & key_rst_n`` stuck at 1,
       ``clearing`` stuck at 0 in ``probe``, and the reset of the result
       register skipped
     - These change a way's result only in cycles that carry no probe result,
       or during the way's reset and clear. The spine takes a way result only
       in the cycle of its own probe and gives a miss for every request
       accepted during the clear, whatever the ways return.
   * - ``mfib_way``: ``memory_enable`` stuck at 1, and ``clearing & key_rst_n``
       stuck at 1 in it, and the enable of a way memory's wrapper stuck at 1
     - These add reads whose data nothing uses, and zero writes to row 0 during
       the reset, which the clear repeats.
   * - ``mfib_update_core``: ``copy | !core_rst_n`` stuck at 1, and the enable
       of a staging word's clock gate stuck at 1
     - The command and staging registers load in every cycle instead of at the
       copy. Writes to them are refused while ``busy`` is set, and ``busy``
       stays set until the core has finished, so the loaded values never
       differ while the core uses them.
   * - ``mfib_update_snapshot``: ``&settle`` stuck at 1, and
       ``running | (&settle)`` stuck at 1
     - The counter snapshot starts right after a core reset instead of 64
       cycles later. The delay keeps the held value still while the APB side
       may copy it, which matters only for real clock skew. In simulation every
       copy is a value that the core held, within the 20 ``pclk`` cycles that
       *Interface* allows.
