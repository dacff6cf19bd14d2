Release 1.3
===========

Release 1.3 is commit 7925726: release 1.2 at 1.0 GHz, whose layouts make
rebuilds byte for byte, and the 1,100 MHz grade, release 1.2's function
laid out anew for a 909 ps clock (*Specification*, section The 1,100 MHz
grade). Its build was made from a fresh clone of 1763768, with an empty
build folder and an empty ``HOME``, on 8 threads a stage (run release-8).
7925726 differs from 1763768 only in ``runs/signoff.csv``, which that build
wrote:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record
   signoff run signoff/mfib_way.toml --release -j 3 --out build/release/mfib_way
   signoff run signoff/mfib.toml --release -j 3 -D way_views=build/mfib_way/views --out build/release/mfib
   signoff run signoff/mfib_eco1.toml --release -j 3 -D way_views=build/mfib_way/views --out build/release/mfib_eco1
   signoff run signoff/mfib_way_1100.toml --release -j 3 --out build/release/mfib_way_1100
   signoff run signoff/mfib_1100.toml --release -j 3 -D way_views=build/mfib_way_1100/views --out build/release/mfib_1100

``make signoff`` built the ECO's patched sources, then the 1.0 GHz part and
the grade side by side. The 1.0 GHz part synthesized both levels and the
patched copy, laid out the way and the top of release 1.1 to GDS, ran the
ECO stage and the top's final stage on that top, ran the whole sign-off of
the way, of the top of release 1.1 and of the ECO's top, the scan shift and
four-state simulations of the placed levels and of the ECO's routed top,
and ``make checks`` on the ECO's top. The grade synthesized the patched
copy at 909 ps, laid out its way (with the way's slew ECO stage) and its
top to GDS, ran both whole sign-offs, the scan shift and four-state
simulations of its placed levels and ``make checks`` on its top. The
sign-off runs took turns through the build's lock. ``make signoff`` ended
with exit 0 after 94 minutes (22:45 to 00:19 UTC). The five release runs
then ran side by side, with ``make handoff`` at both grades beside them.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mfib_way: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mfib: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mfib_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS mfib_way_1100: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mfib_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With ``--release``, from that build at 7925726 beside the specification's
lock:

.. code-block:: text

   SIGNOFF PASS mfib_way: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS mfib: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mfib_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mfib_way_1100: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS mfib_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The first release run of ``mfib_1100`` was killed by the kernel for want of
memory (exit 137), with five release runs and ``make handoff`` on the
machine's 47 GB at once; it was run again alone after the way's release
runs had ended, and passed. ``make GRADE=1100 handoff`` and ``make
handoff`` built both grades' hand-off packages from the same build. CI
(``.ci/run`` with an empty ``HOME``, fresh clone of 1bc19d9, which adds
records only) passed in 531 s.

The 1.0 GHz layouts
-------------------

First 16 hex digits of the SHA-256 of each final DEF and GDS (GDS streamed
without a time stamp), against the build of 93e5c0f recorded in run record
1,100 MHz grade: the 1.0 GHz rebuild:

.. list-table::
   :header-rows: 1

   * - Level
     - DEF
     - GDS
     - Against 93e5c0f
   * - way
     - ``a267b49d3c02543e``
     - ``2a8acc5ad87df6ca``
     - equal
   * - top of release 1.1
     - ``845b8a915310591e``
     - ``a9363dbb98694ca5``
     - equal
   * - ECO top
     - ``e1225ae3d3e78c95``
     - ``e0dc3ca85952e866``
     - equal
   * - grade's way
     - ``4f8333fe8eedafd1``
     - ``cf1e2da39efd023e``
     - (equal to release-6's)
   * - grade's top
     - ``d4339e161f6f2406``
     - ``d181c865b631795d``
     - (equal to run g-13's DEF)

The three 1.0 GHz sign-off runs wrote the figures of ``runs/signoff.csv``
again unchanged. The top's route stage of 1763768 measured the 1.0 GHz
top's earliest boundary register 12.5 ps before the spine's mean at SS and
buffered none.

The grade
---------

Sign-off figures of the grade (recorded runs of release-8):

.. list-table::
   :header-rows: 1

   * - Figure
     - Way
     - Top
   * - setup WNS at SS
     - +46.5 ps
     - +23.3 ps (``req_rpf_iif[3]``)
   * - hold WNS at FF
     - +15.1 ps
     - +14.1 ps
   * - power at TT
     - 69.20 mW
     - 314.61 mW
   * - wire length
     - 273,899 um
     - 357,138 um
   * - static drop
     - VDD 0.388%, VSS 0.393%
     - VDD 0.517%, VSS 0.605%, VDD_SENS 0.244%
   * - worst slew at SS
     - 280.2 ps
     - 245.7 ps (``load_slew5515/A``)
   * - lookup rate, latency
     - 550 Mpps, 13 cycles
     - 550 Mpps, 13 cycles

Excerpts of the grade's ``make checks`` and simulations (``build/logs``):

.. code-block:: text

   check_targets: pass mfib_way SLVT share (11.9%, 1191 of 10021 cells, at most 28%)
   check_targets: pass utilization (54.02% of 29697 um2, planned 54%, allowed 53.5% to 54.5%)
   check_targets: pass mfib SLVT share (8.6%, 1173 of 13684 cells, at most 28%)
   check_targets: pass engine SLVT share (11.0%, 5937 of 53768 cells with 4 ways, at most 28%)
   check_targets: pass die outline (1058.40 x 211.68 um, 5.000 to 1, planned 5.0 to 1 east to west)
   check_targets: pass way channels (10.00 and 10.00 um, at most 10.0 um)
   worst setup func SS +0.026 ns from req_rpf_iif[3] to u_request.request_rpf_iif[3]$_DFF_P_/D
   worst hold func FF +0.015 ns from u_way0/key_data[73]$_DFF_P_/QN to u_way0/key_data[113]$_DFF_P_/SI
   worst setup shift SS +0.594 ns from u_update.u_apb.command[6]$_DFF_P_/QN to u_update.u_core.cmd_memory[2]$_SDFF_PP0_/D
   worst hold shift FF +0.015 ns from u_way0/key_data[73]$_DFF_P_/QN to u_way0/key_data[113]$_DFF_P_/SI
   pass SS spine to u_way2 key: 268 launch, 268 capture, spread 23.3, worst offset +23.3, bound 30
   pass FF u_way1 to spine result: 68 launch, 68 capture, spread 23.9, worst offset +23.9, bound 30
   pass far key func at FF/SS: ... own early 92.4 at FF, +24.4 (u_way2/far_key_data[1] FF, 0.3 of it the wire in the way)
   pass near result func at FF/SS: setup 377.1 against 370.0, slack +7.1 (u_way1/near_res_pass_data[13] SS); ... own early 81.3 at FF, +28.3
   port_budget_table: 0 budgets exceeded, table in build/flat_1100/port_budgets.rst
   handoff-check: 12 hand-off SDCs reproduce their level's slacks, in build/handoff_logs_1100/check.txt
   hold cells: way 406 (319 at the tree), top 2,153 (1,021 at the tree)
   mfib_way: 5 passed, 0 failed
   mfib: 28 passed, 0 failed
   xprop: mfib_way has no unknown output after reset
   xprop: mfib has no unknown output after reset

The flat timing is met at SS, TT and FF in both modes, every partition
boundary is within the 30 ps clock bound at SS and FF, and every port budget
of the way is kept at both ends of its nets in both modes.

Against 1.0 GHz (the ECO top of release 1.2, same build):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - 1,100 MHz grade
   * - way setup / hold WNS
     - +73.8 / +11.1 ps
     - +46.5 / +15.1 ps
   * - top setup / hold WNS
     - +115.9 / +11.9 ps (ECO top)
     - +23.3 / +14.1 ps
   * - flat worst setup / hold
     - +63 / +12 ps
     - +26 / +15 ps
   * - hold cells, way / top
     - 204 / 998
     - 406 / 2,153
   * - SLVT share, way / spine / engine
     - 10.7% / 5.0% / 9.3%
     - 11.9% / 8.6% / 11.0%
   * - power, way / top
     - 63.46 / 288.29 mW
     - 69.20 / 314.61 mW
   * - wire length, way / top
     - 277,849 / 360,972 um
     - 273,899 / 357,138 um
   * - top VDD drop
     - 1.065%
     - 0.517%

Open
----

- The grade's top has 2,153 hold cells against 998 at 1.0 GHz. 1,132 of
  them come from the route stage's hold repair on global routes (142 at
  1.0 GHz), which found 186 endpoints within its 15 ps margin (19 at
  1.0 GHz) and gave them 999 cells. By group: 910 at the request inputs
  (526), 461 at memory pins (123), 414 between flip-flops (79). The memory
  clocks that the tree stage delays (run g-12) need hold delay on every
  path into them. A trace of the tree stage's database after this run
  showed the other part: the tree stage repairs hold on placement
  estimates, and its hold cells lose delay on global routes. Globally
  routed and estimated again, with no repair, 133 endpoints of the grade's
  top fell under the 15 ps margin at FF (4 at 1.0 GHz): 80 request inputs,
  48 flip-flop inputs in the trie and 5 scan inputs. On ``req_src[1]`` the
  ``HB2xp67`` that the tree stage put there gave 64.7 ps on placement
  estimates and 40.4 ps on global routes, and the slack fell from +27.3 to
  +0.1 ps; the clocks of the request registers stayed within 1.5 ps of the
  spine's mean in both. Repairing hold on global-route estimates in the
  tree stage would change the 1.0 GHz flow as well, and is not made in
  this release.
- The top of the grade is timed with the way's views, as at 1.0 GHz; the
  SRAM and sensor views are typical only or estimates.
