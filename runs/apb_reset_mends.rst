APB-side mends
==============

Two faults of the ``pclk``-side logic of the spine were found after
release 1.4, and both grades' layouts carried them. Both are mended in
``rtl/`` (*Specification*, sections Clocks and resets and Clock domain
crossings), and both grades' tops are laid out again from the mended
sources. The ways do not change.

Counters after a long APB reset
-------------------------------

While ``presetn`` is low the snapshot loop's acknowledge is held low, so a
request that the core raised before or during the reset stands through it
and its holding register stays frozen. When ``presetn`` rose, the refilled
request synchronizer showed that request and the APB side copied the frozen
value, which reads as a counter value from before the reset, more than 40
``pclk`` cycles old, for about six cycles. The zeroing of the copies under
``presetn`` ended before any fresh value existed. Any ``presetn`` of more
than about 15 ``pclk`` cycles while a counter changed showed it.

The APB side now acknowledges the first request after ``presetn`` without a
copy (one register, ``stale``, set by ``presetn``). The core loads the next
request only after it has seen that acknowledge fall, which is after the
reset, and its copy is taken at the eighth ``pclk`` edge after the edge E
that samples ``presetn`` high. The counters read 0 until then, against
three cycles before, and the 20-cycle rule of *Interface*, section
Registers, holds from that copy on. The reset bench saw 0 in reads
completing up to E + 8 and never later, at both clock periods.

Sensor domain reset and a stale acknowledge
-------------------------------------------

The sensor side's synchronizer of the reset request has no reset, since its
output is the sensor domain's reset, and ``presetn`` resets the
synchronizer that brings the acknowledge back. A 1 left in the first from
power-up reached ``reset_acknowledge_sync`` two ``pclk`` edges after
``presetn`` rose, before the new request had passed. The request fell,
``sensor ready`` rose and a ``SENSOR_CTRL`` write was taken. Then the
request that had passed reset the sensor domain, and the acknowledge rose
again and cleared the held control, so the write was lost. The same level
is left by the release of an earlier reset, so a second short ``presetn``
during that release shows the fault without any power-up state.

The acknowledge is now taken only from the ninth ``pclk`` edge after the
last edge that samples ``presetn`` low (a four-bit age counter,
``reset_age``). The request is high from that edge on. The sensor side's
synchronizer holds only samples of it after two ``sens_clk`` edges, at most
four ``pclk`` cycles, and is certain to show it after three. The
acknowledge's own synchronizer then shows a level sampled at least seven
``pclk`` edges after the request rose. A one-cycle ``presetn`` still resets
the sensor domain, and writes were taken from E + 14 to E + 20 in the
reset bench, inside the 20 cycles of *Specification*, section Clocks and
resets.

The other crossings were read for the same two causes. The command
handshake's request is reset by ``presetn`` and the core's synchronizer of
it resets high, so no standing request is taken as new. The sensor codes'
handshake is gated by the sensor reset's busy level, which now holds until
the real acknowledge has fallen. The core levels that the APB side reads
come from registers that ``rst_n`` resets. Neither cause was found there.

Tests
-----

The testbench in ``tb/`` is the specification's locked bench, which the
sign-off's lock check holds equal to its copy, so the new checks stand in a
second bench of the same top, ``tests/mfib_reset_tb.sv`` (*Verification*,
section Reset bench). The three top configurations list it as an extra
bench, so the coverage and mutant checks count it. On the RTL of release
1.4 and on ``rtl/``, at both grades:

.. list-table::
   :header-rows: 1

   * - Run or target
     - Release 1.4
     - ``rtl/``
   * - ``counter_reset``
     - fails: ``DROP_COUNT`` reads 112 at E + 3 after a 41-cycle
       ``presetn``, expected 166 to 216; every pulse of 16 cycles or more
       fails
     - passes
   * - ``sensor_reset``
     - fails in 4 of 240 cases (one-cycle pulses 6 and 7 cycles apart): a
       write taken at E + 4 reads back 0 and brings no code
     - passes
   * - ``make test-power-up``
     - 8 of 48 seeds fail in the same two ways
     - 0 of 48
   * - ``make test`` (the locked bench)
     - 12 of 12
     - 12 of 12

Layouts
-------

The mends add five registers to the spine (2,738 at synthesis, 7,028 cells
from ``rtl/``). A change by metal alone cannot add state: the grade's spare
groups hold no flip-flops (*Specification*, section The grade's second
base). Both tops are therefore laid out again from the mended sources
rather than changed by ECO. At 1.0 GHz make lays out the top from ``rtl/``
with the scripts of release 1.1, and the reverse-path ECO stage of release
1.2 (``flow/mfib_eco1/eco.tcl``) runs on it unchanged. It found its
registers by name and added its ten cells and rerouted 26 nets, as on the
old top. The grade's top is laid out from the patched copy at 909 ps with
its spare groups. The ways rebuild byte for byte at both grades, so their
sign-off figures stand. No ECO script or patch is retired, since the ECO
stage still makes the 1.0 GHz function.

In run mend-1, the working build, the grade's top stopped at first in its
place stage: "spares: 1 points have no candidate within 37.0 um". The greedy cover draws its candidate
centres from every third register, and with five more registers the
candidate set shifted and left one register with none in reach. The cover
now adds the registers still open to its candidates once before it gives
up. The top then placed 22 groups (20 in release 1.4), three of them for a
single register each (``u_reset.east_rst_n``, ``u_reset.west_rst_n`` and
``u_update.u_sensor.data_arrived``).

The 1.0 GHz partition boundary
------------------------------

``make clock-report`` on the first 1.0 GHz top laid out with the mends (run
mend-1, in the working build) missed one boundary:

.. code-block:: text

   clock_report: MISS FF spine to u_way2 key: 268 launch, 268 capture, spread 30.1, worst offset +30.1, bound 30

Its earliest launching registers were ``u_request.east_key_valid`` and
``east_key_write``, 15.2 and 15.1 ps before the spine's register mean at FF
on the routed layout, and ``u_way2``'s latest register stood 14.9 ps after
it. On global routes at SS the route stage had read the pair 19.3 and
19.0 ps early, inside its 20 ps guard, and left them unbuffered, while the
west pair at 23.5 and 22.7 ps took a buffer. The guard is now a grade
setting, ``boundary_clock_guard``: 15 ps at 1.0 GHz and 20 ps at the grade,
whose top is unchanged by it. At 1.0 GHz the route stage then buffered
five registers:

.. code-block:: text

   route: u_request.east_key_valid$_SDFF_PP0_ clock -19.3 ps from the spine's mean at SS, one more buffer
   route: u_request.east_key_write$_SDFF_PP0_ clock -18.5 ps from the spine's mean at SS, one more buffer
   route: u_request.west_key_valid$_SDFF_PP0_ clock -23.5 ps from the spine's mean at SS, one more buffer
   route: u_request.west_key_write$_SDFF_PP0_ clock -22.7 ps from the spine's mean at SS, one more buffer
   route: u_reset.east_rst_n$_DFF_P_ clock -17.1 ps from the spine's mean at SS, one more buffer

Run mend-2
----------

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of a0c629b, with
an empty build folder and an empty ``HOME``, started at 02:43 UTC and ended
with exit 0 at 04:15 UTC. All five configurations gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS mfib_way: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mfib: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mfib_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS mfib_way_1100: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mfib_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run wrote the figures of the three tops into ``runs/signoff.csv``
(commit e96de92); the ways' rows came out unchanged. Layouts, first 16 hex
digits of SHA-256:

.. list-table::
   :header-rows: 1

   * - Level
     - ``final.def``
     - ``final.gds``
     - Against release 1.4
   * - way
     - a267b49d3c02543e
     - 2a8acc5ad87df6ca
     - equal
   * - top from ``rtl/``
     - 504bfb775d087931
     - 14e38858fd84a644
     - new
   * - ECO top
     - e942e0c2b2d98846
     - 4375cdccedc9c7f0
     - new
   * - grade's way
     - 4f8333fe8eedafd1
     - cf1e2da39efd023e
     - equal
   * - grade's top
     - ffbecf1c8b827c6f
     - f41a2d40a86924d2
     - new

The grade's top is byte for byte the one laid out in the working build
before the boundary guard became a grade setting, since its guard stayed at
20 ps.

Figures
-------

From the recorded runs of mend-2 (sign-off) and from ``make checks``,
``make scan-sim``, ``make xprop-sim`` and ``make scan-eco-sim`` in its
build, against release 1.4 (run release-9).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz ECO top, mend-2
     - release 1.4
     - grade's top, mend-2
     - release 1.4
   * - setup WNS at SS (sign-off)
     - +109.2 ps (``u_update.u_core.wait_count``)
     - +115.9 ps
     - +62.0 ps (``req_rpf_iif[4]``)
     - +73.4 ps
   * - hold WNS at FF (sign-off)
     - +15.1 ps (a scan link of ``u_request.west_key_data``)
     - +11.9 ps
     - +11.8 ps (scan link into ``u_update.u_snapshot.settle[5]``)
     - +11.4 ps
   * - worst slew at SS
     - 292.2 ps (``u_way3/scan_out[4]``)
     -
     - 315.4 ps (scan enable pin of ``u_request.west_key_data[30]``)
     - 246.4 ps
   * - power at TT
     - 288.69 mW (top from ``rtl/`` 288.69 mW)
     - 288.57 mW
     - 314.73 mW
     - 314.51 mW
   * - static drop: VDD, VSS, VDD_SENS
     - 1.058%, 0.512%, 0.244%
     - 1.065%, 0.481%, 0.244%
     - 0.593%, 0.681%, 0.244%
     - 0.635%, 0.625%, 0.244%
   * - wire length
     - 355,256 um (top from ``rtl/`` 355,140 um)
     - 360,972 um
     - 357,148 um
     - 354,830 um
   * - cells placed; synthesized (sign-off)
     - 13,087; 7,016
     - 13,217; 6,998
     - 13,699 with 396 spare cells; 7,087
     - 12,606 with 360; 7,071
   * - registers of the spine
     - 2,738
     - 2,733
     - 2,738
     - 2,733
   * - port register skew from the mean (sign-off)
     - 20.1 ps (SS)
     - 16.3 ps
     - 14.2 ps (SS)
     -
   * - ECO goals
     - 10 cells added, 26 nets rerouted, none removed, resized or moved
     - the same
     -
     -
   * - flat timing, worst setup and hold
     - +63 ps (func SS, in ``u_way2``), +15 ps (FF)
     - +63 ps, +12 ps
     - +48 ps (func SS, in ``u_way3``), +12 ps (FF)
     - +48 ps, +14 ps
   * - partition crossings, least slack
     - +62 ps (hold at FF, ``u_reset.east_rst_n`` into ``u_way2``)
     - +70 ps
     - +61 ps (hold at FF, ``u_request.west_key_data[220]`` into ``u_way1``)
     -
   * - ``make clock-report``: worst boundary, SS and FF
     - 12.4 ps and 24.2 ps (spine to ``u_way1`` key)
     - 23.4 ps at FF
     - 26.1 ps (spine to ``u_way2`` key) and 13.6 ps
     - 23.8 ps and 16.7 ps
   * - ``make port-budgets``
     - met; closest near key setup +14.7 ps at SS
     - met; +13.4 ps (func ``scan_out``)
     - met; closest far key own hold +24.4 ps at FF
     - met; +24.4 ps
   * - SLVT share: way, spine, engine
     - 10.7%, 6.9%, 9.7%
     - 10.7%, 5.0%, 9.3%
     - 11.9%, 11.6%, 11.8%
     - 11.9%, 9.5%, 11.3%
   * - hold cells of the top: request inputs, scan, memory pins, output
       ports, flip-flops
     - 533, 257, 332, 0, 123 (1,245)
     - 526, 270, 123, 0, 79 (998)
     - 484, 130, 426, 149, 534 (1,723)
     - 493, 71, 276, 0, 43 (883)
   * - spare groups: count, reach, near reach
     -
     -
     - 22 groups, 35.10 um, 7.18 um
     - 20 groups, 36.56 um, 7.34 um
   * - hand-off SDCs, scan, four-state
     - 12 of 12 within 0.001 ps; 28 of 28 chains; no unknown output
     - the same
     - 12 of 12 within 0.002 ps; 28 of 28; no unknown output
     - the same

The ways' figures are their own recorded runs' (1.0 GHz: setup +73.8 ps,
hold +11.1 ps, 63.46 mW; grade: +46.5 ps, +15.1 ps, 69.20 mW), since their
layouts are unchanged. Scan shift passed on both ways' 5 chains, and the
sensor checks passed at 1.0 GHz with at least +8.28 ns of setup and
+9.54 ns of hold at the sensor's inputs. The release 1.4 column for the
1.0 GHz top takes the recorded figures of signoff-7 and the checks on
release 1.2's layouts, which release-9 rebuilt byte for byte.

Hold cells
----------

The rise in hold cells at both grades is not mended and its cause is not
traced in full. What was read:

- At the grade, the top's tree stage repairs no hold (``top_tree_hold``
  0), so the route stage places 1,706 of the 1,723 cells on global routes.
  Its log in mend-2 reads hold at -64.8 ps at SS and -45 ps at FF before
  any repair (worst ``u_request.request_iif[2]``). Within the setup
  repair's run, two hold passes aiming at 0 ps put 4 and 584 cells and left
  the worst at -0.008 ps. The hold repair with its 15 ps margin then put
  1,118 more cells, about five to an endpoint, on the 229 endpoints left
  under 15 ps. A probe that ran the route stage again from the tree stage's
  database up to that repair, with global routes, counted those 229 at FF
  and none at SS: 65 at the bitmap memory's data inputs, 91 at the spine's
  key registers (``u_request.west_key_data`` and ``east_key_data``), 16 at
  trie memories and registers, 15 at the command data registers and 42
  elsewhere. So the FF corner and the 15 ps margin, not the SS corner, set
  most of the count. The key registers are clocked through their own clock
  gates and stand 16 ps after the ungated ``u_request.star_next`` that
  feeds them at FF (25 ps at SS).
  The route stage of release 1.4's top was not kept, so the passes cannot
  be compared with it.
- In a probe build with the same grade layout, the path from
  ``u_update.u_core.cmd_way[0]`` to ``u_request.east_key_data[140]`` keeps
  about +15 ps of hold at FF with its two HB2 cells taken out, and has
  +74.9 ps with them. The repair placed them for the hold it read at SS on
  global routes, between two gated clock branches; that path's SS figures
  were not kept.
- At 1.0 GHz the memory pins' cells rose from 123 to 332, and 306 of the
  332 are at the bitmap memory's pins (26 at the trie memories). At the
  grade 308 of the 426 are at the bitmap memory. Why the bitmap memory's
  data inputs need more cells on the new layouts is not traced. The 1.0 GHz
  route stage read hold at +30 ps at SS and +6 ps at FF before its repair,
  whose passes put 71, 14 and 269 cells (the last on 39 endpoints inside the
  15 ps margin).

Every sign-off and flat-timing check passes with these cells. They cost
area and some power, and their causes stay an open item beside the grade's
earlier hold record (run record 1,100 MHz grade: hold cells of the second
base).

Release runs
------------

After the figures were committed (e96de92), the clone was reset to that
commit with its build kept, and ``signoff run --release -j 3`` ran on each
configuration with its own ``--out build/release/NAME``, as in run record
Release 1.4, at most three at once. The three tops started at 04:20 UTC and
ended at 05:11 and 05:12:

.. code-block:: text

   SIGNOFF PASS mfib: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mfib_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mfib_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The two ways followed at 05:11 and ended at 05:33 and 05:34:

.. code-block:: text

   SIGNOFF PASS mfib_way: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS mfib_way_1100: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults

None was killed. A release run binds only the design's own bench in its coverage and mutant
checks, so there the reset bench is not counted; the recorded runs above
counted it.

CI
--

``.ci/run`` on a fresh clone of 31c402d with an empty ``HOME`` passed in
12 min 17 s ("ci: every step passed", exit 0), with the two ways' release
runs beside it. It runs ``make test-resets test-power-up`` (0 of 3 runs and
0 of 48 seeds failed) and ``make GRADE=1100 test-resets`` (0 of 3).

Open
----

- The hold cells of both new tops (1,245 at 1.0 GHz, 1,723 at the grade,
  against 998 and 883) are not mended, and their cause is traced only as
  far as section Hold cells gives.
- The grade top's worst slew at SS is 315.4 ps against 320, at a scan
  enable pin of ``u_request.west_key_data[30]`` (246.4 ps in release 1.4).
- The tests of the two faults stand in a second bench, since ``tb/`` must
  equal the specification's locked bench. At a release the sign-off's
  coverage and mutant checks do not count that bench.
- As in release 1.4: the way carries no spare cells, the 1.0 GHz top's
  drop straps at the trie memories' row ends are not made, and the change
  of function of release 1.5 is not made.
