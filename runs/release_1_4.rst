Release 1.4
===========

Release 1.4 is commit 8aa1315: release 1.2 at 1.0 GHz, whose layouts
make rebuilds byte for byte, and the 1,100 MHz grade laid out again as the
base for a later change of function by metal only, with 20 groups of spare
cells in its top and the top's hold cells mended at their causes
(*Specification*, section The grade's second base). Every mask of the
grade's top is new. The grade's way could take no spare cells (runs w-1 and
w-2, run record 1,100 MHz grade: the second base) and is release 1.3's
layout, byte for byte. Release 1.3 (7925726) is the previous release, and
its grade is rebuilt from that commit.

The build was made from a fresh clone of 890deaf, with an empty build
folder and an empty ``HOME``, on 8 threads a stage (run release-9).
8aa1315 differs from 890deaf only in ``runs/signoff.csv``, which that
build wrote:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record
   signoff run signoff/mfib_way.toml --release -j 3 --out build/release/mfib_way
   signoff run signoff/mfib.toml --release -j 3 -D way_views=build/mfib_way/views --out build/release/mfib
   signoff run signoff/mfib_eco1.toml --release -j 3 -D way_views=build/mfib_way/views --out build/release/mfib_eco1
   signoff run signoff/mfib_way_1100.toml --release -j 3 --out build/release/mfib_way_1100
   signoff run signoff/mfib_1100.toml --release -j 3 -D way_views=build/mfib_way_1100/views --out build/release/mfib_1100

``make signoff`` built the ECO's patched sources, then the 1.0 GHz part and
the grade side by side, as in release 1.3 (run record Release 1.3). The
grade's part synthesized the patched copy at 909 ps, laid out its way (with
the way's slew ECO stage) and its top to GDS, ran both whole sign-offs, the
scan shift and four-state simulations of its placed levels and ``make
checks`` on its top, now with the spare cells' reach. ``make signoff`` ended
with exit 0 after 5,531 s, 92 minutes (05:58 to 07:31 UTC). The release runs
then ran three at a time at most, since one of release 1.3's was killed for
want of memory with five at once on the machine's 47 GB.

Verdicts
--------

Whole runs with ``--record``, in the build:

.. code-block:: text

   SIGNOFF PASS mfib_way: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mfib: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mfib_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS mfib_way_1100: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mfib_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With ``--release``, from that build at 8aa1315 beside the specification's
lock:

.. code-block:: text

   SIGNOFF PASS mfib_way: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS mfib: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mfib_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mfib_way_1100: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS mfib_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The two ways' and the grade top's release runs started together at 07:32
UTC (the ways ended at 07:50, the grade top at 08:15); the 1.0 GHz tops'
started at 08:00 beside it and ended at 08:42. No more than three ran at
once, and none was killed.

The 1.0 GHz layouts
-------------------

The way, the top of release 1.1 and the ECO's top came out byte for byte
equal to release 1.3's build (run release-8; first 16 hex digits of
SHA-256):

.. list-table::
   :header-rows: 1

   * - Level
     - ``final.def``
     - ``final.gds``
   * - way
     - a267b49d3c02543e
     - 2a8acc5ad87df6ca
   * - top of release 1.1
     - 845b8a915310591e
     - a9363dbb98694ca5
   * - ECO top
     - e1225ae3d3e78c95
     - e0dc3ca85952e866
   * - grade's way
     - 4f8333fe8eedafd1
     - cf1e2da39efd023e

Their configurations now charge each way 63.46 mW, the power of release
1.1's way (run signoff-5), where they charged release 1.0's 63.39 mW. Both
tops read 288.57 mW at TT (288.29 mW before) and the same drop to the digits
given (VDD 1.065%, VSS 0.481%, VDD_SENS 0.244%); their other figures are
those recorded before.

The grade, before and after
---------------------------

Release 1.3 is run release-8; release 1.4 is run release-9 and ``make
GRADE=1100 checks`` in its build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - way: setup and hold WNS (sign-off)
     - +46.5 ps, +15.1 ps
     - the same layout
   * - top: setup WNS at SS (sign-off)
     - +23.3 ps (``req_rpf_iif[3]``)
     - +73.4 ps (``req_valid`` to the request clock gate's enable)
   * - top: hold WNS (sign-off)
     - +14.1 ps
     - +11.4 ps at FF (``req_src[75]``)
   * - flat: setup and hold, worst over modes and corners
     - +26 ps, +15 ps
     - +48 ps (func SS, inside ``u_way3``), +14 ps (FF)
   * - partition interfaces (``make clock-report``)
     - 23.3 ps at SS, 23.9 ps at FF
     - 23.8 ps at SS (spine to ``u_way2`` key), 16.7 ps at FF
   * - hold cells of the top: request inputs, scan, memory pins, flip-flops
     - 910, 367, 461, 414 (2,153)
     - 493, 71, 276, 43 (883)
   * - hold cells of the way
     - 406
     - 406
   * - power at TT: way, top
     - 69.20 mW, 314.61 mW
     - 69.20 mW, 314.51 mW
   * - wire length: way, top
     - 273,899 um, 357,138 um
     - 273,899 um, 354,830 um
   * - static drop of the top: VDD, VSS, VDD_SENS
     - 0.517%, 0.605%, 0.244%
     - 0.635%, 0.625%, 0.244%
   * - SLVT share: way, spine, engine
     - 11.9%, 8.6%, 11.0%
     - 11.9%, 9.5%, 11.3%
   * - utilization of the way
     - 54.02%
     - 54.02%
   * - standard-cell area of the top (sign-off)
     - 1,984.3 um2
     - 1,933.0 um2, of which 39.1 um2 spare cells
   * - cells of the top, placed
     - 13,684
     - 12,606 with the spares, 12,246 without
   * - spare cells
     - none
     - top: 20 groups, 360 cells; reach 36.56 um over every spine register
       and 7.34 um over the result unit and check stages; way: none

Checks of the grade
-------------------

In the same build (``build/logs/signoff_1100.log``), on the grade's routed
levels:

- flat timing: met at SS, TT and FF in both modes; worst setup +48 ps
  (func SS, a way's slot compare in ``u_way3``), worst hold +14 ps (FF).
- ``make port-budgets``: every budget met at both ends of each net in both
  modes, at both grades; the closest are the far key outputs' own hold at
  +24.4 ps (FF), a near result's setup at +37.7 ps and a scan output's at
  +55.2 ps (SS).
- ``make clock-report``: every partition boundary within 30 ps, worst
  23.8 ps at SS and 16.7 ps at FF.
- ``make hold-groups``: 883 hold cells in the top (run record 1,100 MHz
  grade: hold cells of the second base), 406 in the way.
- ``make spare-reach``: 20 groups of 360 cells; reach 36.56 um over 2,733
  spine registers (bound 40 um) and 7.34 um over the 110 registers of the
  result unit and the check stages (bound 10 um), with the slack near each
  group (run record 1,100 MHz grade: spare cells of the second base).
  ``make GRADE=1100 test-spare-reach`` failed as it must with group
  ``spare_g01`` taken out (20.90 um against 10 um).
- ``make check-targets``: SLVT 11.9% in the way, 9.5% in the spine, 11.3%
  over the engine; the way at 54.02%.
- ``make check-sensor``: passes (VDD_SENS 0.244%, no cell within 4 um).
- ``make handoff-check``: 12 of 12 hand-off SDCs reproduce their level's
  slacks within 3 ps.
- scan shift: the way's 5 chains and the top's 28 pass; four-state: no
  unknown output after reset at either level.

The sign-off's structure check flags nothing on the spare cells, and its
equivalence, LVS, DRC and placement checks pass with them in. The way's
slew ECO stage and its frozen check are release 1.3's, on the same layout.


Continuous integration
----------------------

``.ci/run`` on a fresh clone of 47ecc73 (release 1.4's records in draft,
with ``make test-spare-list``), with an empty ``HOME``: every step passed in
575 s, with three release runs and ``make GRADE=1100 handoff`` on the
machine at the same time, and again on a fresh clone of c1b8b02, whose later
commits change records only, in 492 s with the machine otherwise idle. Its
grade step synthesizes the grade's way and
places it with the floorplan check; the way carries no spare cells, so
there are no spare sites to hold.

The hand-off package of the grade (``make GRADE=1100 handoff`` in the same
build): 39 files in ``build/handoff_1100``, with
``mfib/mfib_spare_cells.txt`` listing the 360 spare cells with their places
and ties.

Open
----

- The bitmap memory's data inputs keep 257 hold cells: the tree level that
  would clock it earlier at FF puts it 41.8 ps early at SS (run record
  1,100 MHz grade: hold cells of the second base).
- The way carries no spare cells; a metal-only change reaches the way's
  logic only at its pins.
- The top's worst ``VDD`` point is a clock buffer at the north edge near
  trie level 1 (0.635%, within the 1.5% share).
- The next change of function (release 1.5, by metal only on this base) is
  not made, and its frozen checks do not exist yet.
