1release-9 (run record Release 1.4) ran ``make signoff`` at 890deaf from an
empty build folder, after the grade's top gained its spare cells, its hold
repair on global routes alone, its memory and way clocks in the tree's
balance and its tighter way budgets, each a setting of the grade that is
off at 1.0 GHz, and after the tops' configurations began to charge each way
63.46 mW: the three 1.0 GHz layouts have the SHA-256 of 93e5c0f's build
again, and their sign-off runs rewrote their rows of ``runs/signoff.csv``
unchanged but for the tops' power (288.57 mW, from 288.29 mW).

,100 MHz grade: the 1.0 GHz rebuild
====================================

The grade changes files that the 1.0 GHz builds read: the constraints now
take the period from ``constraints/mfib_grade.tcl``, the layout scripts read
the grade's values from it, the way's route stage ends with the ECO stage's
violation loop, the top's tree stage balances a way pin that stands more
than 30 ps early and a memory clock pin more than 20 ps early, and its route
stage a boundary register more than 20 ps early. Each such change leaves
the 1.0 GHz commands as they were, or measures and finds nothing to do.
The databases of release 1.2 must come out unchanged.

Each rebuild ran from a fresh clone with an empty build folder on this
machine, and its DEF and GDS were compared byte for byte with the build of
93e5c0f that the release run of 1.2 made here (run release-3). The GDS is
written without a time stamp (``scripts/stream_gds.py``).

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 of 93e5c0f (first 16)
     - rebuild-1 (f1a6f88)
     - rebuild-2 (9e294fb)
     - release-4 (d78f28d)
     - release-6 (41a4b64)
     - release-8 (1763768)
     - release-9 (890deaf)
   * - ``mfib_way/final.def``
     - a267b49d3c02543e
     - equal
     - equal
     - equal
     - equal
     - equal
     - equal
   * - ``mfib_way/final.gds``
     - 2a8acc5ad87df6ca
     - equal
     - equal
     - equal
     - equal
     - equal
     - equal
   * - ``mfib/final.def``
     - 845b8a915310591e
     - equal
     - equal
     - equal
     - equal
     - equal
     - equal
   * - ``mfib/final.gds``
     - a9363dbb98694ca5
     - equal
     - equal
     - equal
     - equal
     - equal
     - equal
   * - ``mfib_eco1/final.def``
     - e1225ae3d3e78c95
     - equal
     - equal
     - equal
     - equal
     - equal
     - equal
   * - ``mfib_eco1/final.gds``
     - e0dc3ca85952e866
     - equal
     - equal
     - equal
     - equal
     - equal
     - equal

rebuild-1 built the three layouts only (``make build/mfib_way/final.gds
build/mfib/final.gds build/mfib_eco1/final.gds``, about 20 minutes), and the
synthesized netlists of both levels were equal too.

rebuild-2 ran ``make signoff-1000`` at 9e294fb, after the grade's changes
to the way's route and tree stages and the top's tree stage: the three
layouts, their whole sign-off runs, the scan shift and four-state runs of the
ECO top and ``make checks``. Its synthesized netlists (both levels and the
ECO's copy) equal those of 93e5c0f, and its sign-off figures equal the
recorded ones of ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Level
     - Figures of rebuild-2
     - Recorded (signoff-5, signoff-6, signoff-7)
   * - way
     - setup +73.755 ps, hold +11.113 ps, 63.456 mW, wire 277,849 um
     - the same
   * - top of release 1.1
     - setup +116.913 ps, hold +11.858 ps, 288.29 mW, wire 360,868 um
     - the same
   * - ECO top of release 1.2
     - setup +115.897 ps, hold +11.883 ps, 288.29 mW, 6,998 synthesized
       cells; SIGNOFF PASS with its frozen check and goals
     - the same

release-4 (run record 1,100 MHz grade: release build release-4) ran ``make
signoff`` at d78f28d on a replacement machine: the three 1.0 GHz layouts
came out with the same SHA-256 as 93e5c0f's build above, and their sign-off
figures equal the recorded ones.

release-6 (run record 1,100 MHz grade: release builds release-6 and
release-7) ran ``make signoff`` at 41a4b64, with the grade's output slew
limit in the way's ECO stage and the ECO stage's port lookup: the three
1.0 GHz layouts again have the SHA-256 of 93e5c0f's build, their sign-off
runs rewrote their rows of ``runs/signoff.csv`` unchanged, and their scan,
four-state and ``make checks`` runs passed. At 80617b9 (release-7), whose
top tree stage adds a buffer at a memory clock pin more than 20 ps early,
the 1.0 GHz top's tree stage wrote a database equal byte for byte to
release-6's.

release-8 (run record Release 1.3) ran ``make signoff`` at 1763768 from an
empty build folder, after the top's route stage began to buffer a spine
register at a partition boundary more than 20 ps early on global routes
(run g-13): the 1.0 GHz top's earliest such register stood 12.5 ps early,
none was buffered, the three 1.0 GHz layouts have the SHA-256 of 93e5c0f's
build, and their sign-off runs rewrote their rows of ``runs/signoff.csv``
unchanged.

release-9 (run record Release 1.4) ran ``make signoff`` at 890deaf from an
empty build folder, after the grade's top gained its spare cells, its hold
repair on global routes alone, its memory and way clocks in the tree's
balance and its tighter way budgets, each a setting of the grade that is
off at 1.0 GHz, and after the tops' configurations began to charge each way
63.46 mW: the three 1.0 GHz layouts have the SHA-256 of 93e5c0f's build
again, and their sign-off runs rewrote their rows of ``runs/signoff.csv``
unchanged but for the tops' power (288.57 mW, from 288.29 mW).
