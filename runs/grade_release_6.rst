1,100 MHz grade: release builds release-6 and release-7
=======================================================

Run release-6 built commit 41a4b64 from a fresh clone with an empty build
folder on 8 threads a stage (``make signoff SIGNOFF_FLAGS=--record
NUM_CORES=8``), the 1.0 GHz part and the grade side by side. Two release
builds before it were stopped early and left no sign-off (release-5a at
51745b2 and release-5b at 0137288; run record 1,100 MHz grade: closure,
g-9 and g-10). Run release-7 went on from release-6's databases at
80617b9, for the reason below. The figures of both stand in
``runs/signoff.csv``.

The 1.0 GHz part
----------------

In release-6 the way, the top of release 1.1 and the ECO top were rebuilt,
their DEF and GDS equal to those of 93e5c0f's build (run record 1,100 MHz
grade: the 1.0 GHz rebuild), and all three signed off with the recorded
figures (the sign-off rewrote their rows of ``runs/signoff.csv`` unchanged):

.. code-block:: text

   SIGNOFF PASS mfib_way: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mfib: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mfib_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   mfib_way: 5 passed, 0 failed
   mfib: 28 passed, 0 failed
   xprop: mfib has no unknown output after reset
   check_targets: mfib meets every target
   clock_report: FF keeps every boundary and port within its bound
   handoff-check: 12 hand-off SDCs reproduce their level's slacks
   port_budget_table: 0 budgets exceeded

This clone sat beside the specification's lock, so the lock was compared
at every configuration. Release-7's commit changed the top's tree stage;
its 1.0 GHz tree stage ran again and wrote a ``4_cts.odb`` equal byte for
byte to release-6's, so the later stages of the 1.0 GHz top were not run
again.

The grade's way
---------------

The way's layout up to routing is that of release-4. Its ECO stage sized
three drivers in one round: ``load_slew4448``, as in release-4, and the
drivers of ``near_res_pass_data[10]`` and ``[23]`` (``INVx2`` to
``INVx3``), which stood at 255.8 and 258.2 ps against the grade's 250 ps
output limit. The way's SS view now gives 196.9 ps as its largest output
transition at the smallest load (``near_res_pass_data[31]``) and 185.4 ps
at ``near_res_pass_data[6]``, where release-4's view gave 293 ps.

The first sign-off of the way was stopped before its end, on the wrong
reading that the two sized drivers needed frozen exceptions; a second, at
4a9c3ff, named them and failed (``frozen.except names that match no
change``: a cell sized where it stands is a logic change, which the
configuration allows). At 99e4e33 the exceptions are again release-4's:

.. code-block:: text

   SIGNOFF PASS mfib_way_1100: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
   mfib_way_1100  setup +46.486 ps, hold +15.116 ps (FF), 69.203 mW, wire 273,899 um, 7,233 cells synthesized
   mfib_way_1100  drop VDD 0.388%, VSS 0.393% (at most 0.5%); slew at SS 280.2 ps worst, at a key copy register

The grade's top
---------------

In release-6 the grade's top stopped at its tree stage's guard: the trie's
level 5 memory stood 29.1 ps and the bitmap memory 22.3 ps before the
spine's registers at SS, against 25 ps (release-4 had passed it, on a way
view that differed only in the two sized drivers). Commit 80617b9 gives a
memory clock pin more than 20 ps early one more ``BUFx4f``; the 1.0 GHz
tree has none past 11.9 ps. Release-7 took a copy of release-6's build
folder, in which make ran only the stages whose inputs' content had changed
(the tree stage of both tops and all after it for the grade's top), and then
the sign-off runs and checks one after another. The buffers put the two
memories at +13.9 and +7.3 ps from the mean at SS.

.. code-block:: text

   SIGNOFF PASS mfib_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   mfib_1100  setup +24.257 ps, hold +14.112 ps, 314.60 mW, wire 357,141 um
   mfib_1100  slew at SS 245.5 ps worst (load_slew5514/A), against 320
   mfib_1100  drop VDD 0.517% (1.065% at 1.0 GHz), VSS 0.605%, VDD_SENS 0.244%
   mfib_1100  port skew of clk at SS 12.5 ps (at most 45.45)

The grade's checks
------------------

``make GRADE=1100 scan-sim xprop-sim checks`` stopped at the clock report;
the other checks then ran with ``make -k``:

.. code-block:: text

   mfib_way: 5 passed, 0 failed
   mfib: 28 passed, 0 failed
   xprop: mfib has no unknown output after reset
   check_targets: pass mfib_way SLVT share (11.9%, 1191 of 10021 cells, at most 28%)
   check_targets: pass utilization (54.02% of 29697 um2, planned 54%, allowed 53.5% to 54.5%)
   check_targets: pass mfib SLVT share (8.6%, 1173 of 13683 cells, at most 28%)
   check_targets: pass engine SLVT share (11.0%, 5937 of 53767 cells with 4 ways, at most 28%)
   check_sensor: the sensor meets its keep-out, supply and interface checks
   flat_timing: func and shift at SS, TT and FF meet setup and hold (worst setup +26 ps func SS at req_rpf_iif[3], worst hold +15 ps FF)
   clock_report: MISS SS spine to u_way2 key: 268 launch, 268 capture, spread 42.4, worst offset +42.4, bound 30
   clock_report: FF keeps every boundary and port within its bound (spine to u_way2 key -22.6)
   handoff-check: 12 hand-off SDCs reproduce their level's slacks
   hold cells: way 406, top 2,153 (1,021 at the tree, 1,132 later)
   MISS far key func at FF/SS: own early 65.1 at FF, -2.9 (u_way2/far_key_data[84] FF)
   MISS near result func at FF/SS: own early 52.8 at FF, -0.2 (u_way2/near_res_pass_data[10] FF)
   MISS far key shift, near result shift: the same

What these show:

- Clock report. The top's tree stage buffered both u_way1 (38.3 ps early
  by its measure) and u_way2 (39.9 ps); in release-4 only u_way1. On the
  routed layout u_way2's key registers stand up to 42.4 ps after the
  spine's launching key registers at SS, and 22.6 ps before them at FF:
  the branch to u_way2's pin grows slower than the spine's from FF to SS.
  The flat setup and hold of these crossings are met (key out setup
  +299 ps, hold +114 ps at SS), but the 30 ps bound of the partition
  boundary is not.
- Port budgets. Both misses are the way's own outputs in flat timing,
  earlier at FF than their hold budgets (68 and 53 ps with the hold
  uncertainty), while the receiving ends keep every budget (far key
  +52.7 ps). ``near_res_pass_data[10]`` is one of the two outputs whose
  driver the ECO stage sized, which made it faster. The way's hold repair
  takes the output budgets 10 ps later than sign-off; a larger allowance
  at the grade (run g-10) moved the way's placement and broke its routing
  in the band.
- Both causes above were traced again after these runs and are other than
  given here (run record 1,100 MHz grade: closure, g-13 and g-14). The
  42.4 ps is one spine register, ``u_reset.east_rst_n``, clocked 34 ps
  before the other launching registers of u_way2's key, not u_way2's key
  registers. The two outputs reach their pins after their hold budgets:
  the table read their arrivals at their drivers, before 42.4 and 52.1 ps
  of wire inside the way.
- Hold cells. The top's hold cells doubled against release-4 (1,010):
  910 at the request inputs, 461 at memory pins and 414 between
  flip-flops. The two memories' later clocks need hold delay on every path
  into them; the rest was not traced.

Release runs
------------

From release-7's build folder, with the clone at 4de6303 (whose
``runs/signoff.csv`` holds the grade's recorded rows) beside the
specification's lock:

.. code-block:: text

   signoff run signoff/mfib_way_1100.toml --release -j 3 --out build/release/mfib_way_1100
   SIGNOFF PASS mfib_way_1100: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   signoff run signoff/mfib_1100.toml --release -j 3 -D way_views=build/mfib_way_1100/views --out build/release/mfib_1100
   SIGNOFF PASS mfib_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff run signoff/mfib_way.toml --release -j 3 --out build/release/mfib_way
   SIGNOFF PASS mfib_way: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   signoff run signoff/mfib.toml --release -j 3 -D way_views=build/mfib_way/views --out build/release/mfib
   SIGNOFF PASS mfib: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``--release`` run of the ECO top was started after these and had not
ended when this record was written. The recorded runs of all three 1.0 GHz
configurations were repeated in release-7's folder with ``make
signoff-1000``: all three SIGNOFF PASS with their rows unchanged, and scan,
four-state and ``make checks`` on the ECO top passed (0 port budgets
exceeded).
Not run: a ``make signoff`` from an empty build folder at a commit that
holds 80617b9, since release-7 went on from release-6's databases.

The grade's hand-off package was built from release-7's layouts
(``make GRADE=1100 handoff``: 38 files in ``build/handoff_1100``, listed in
its ``SHA256SUMS``), and ``make GRADE=1100 handoff-check`` passed above.

CI: ``.ci/run`` on fresh clones with an empty HOME passed at 4de6303 in
850 s and at 084312a in 577 s.
