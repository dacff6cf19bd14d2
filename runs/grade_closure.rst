1,100 MHz grade: closure
========================

The runs below built the grade from synthesis with ``make GRADE=1100`` in
one build folder, 8 threads a stage. Each row of the table is a run that
decided something. Slacks are the flow's own summaries at SS (setup) and FF
(hold) unless a sign-off run is named.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Outcome
   * - g-1
     - f1a6f88
     - the grade as first built
     - way: 298 hold cells at the tree (81 at 1.0 GHz), 409 after global
       routing (204), 116 global-route edges short of tracks (6), route
       718 s with one short left at (75.0, 84.7); the ECO stage's
       extraction stopped on it
   * - g-2
     - 620577b
     - the route stage mends a knot as the ECO stage does (d41cd9f), and a
       clock buffer ahead of each leaf's key registers
     - way: route 196 s with no violation, SIGNOFF PASS (+68.4 ps, hold
       +15.0 ps, 69.33 mW); but 476 hold cells, 262 of them at the key
       inputs
   * - g-3
     - 9e294fb
     - top: a way pin more than 25 ps early gets a clock buffer
     - top routed clean, +28 ps and hold +14 ps; flat timing met in both
       modes; ``make clock-report`` missed the 30 ps bound at SS by up to
       28.6 ps, FF passed
   * - g-4
     - c3e5966
     - the key registers' buffers left out again
     - way: as g-1; the route stage mended its knot in three routes, but
       the slew ECO then left 272 violations in the band after five routes
       and stopped
   * - g-5
     - 97cf2a1
     - one BUFx12f ahead of each leaf's key registers; the top balances a
       way by its registers' mean
     - way routed clean at the first try; flat timing met (+33 ps, hold
       +15 ps); port budgets met in both modes; ``make clock-report`` missed
       at SS by up to 9.8 ps on five boundaries, FF passed
   * - g-6
     - not kept
     - the top's route stage moves way pins on global routes toward the
       spine's mean at SS
     - result boundaries passed at SS, key boundaries missed by up to
       25.2 ps; the step was taken out
   * - g-7
     - not kept
     - the way's tree as built, with a 10% slew margin in its repair on
       global routes
     - way: route mended its knot in three routes, the ECO sized one
       driver and routed clean; flat clock report at SS missed only
       spine to u_way2 key, 42.1 ps
   * - g-8
     - d78f28d
     - g-7 with the top's way-pin trigger at 30 ps
     - clock report passed at SS (worst 29.0 ps) and FF (23.0 ps); flat
       timing met (+27 ps, hold +15 ps)
   * - g-9
     - 51745b2
     - after release-4: a BUFx4f at the pin of each way output whose net
       has no other sink (dev-1, then release build release-5a); far key
       and near result held 68 and 50 ps
     - way: 98 buffers; global routing ended with 107 edges short of
       tracks; the slew ECO met 11 misses in its first round and 8 in its
       second, on key copy nets and channel feeds, and was still routing
       again when the build was stopped
   * - g-10
     - 0137288
     - no pin buffers; a 250 ps limit on the way's outputs in its
       constraints; far key and near result held 68 and 50 ps, and 58 and
       40 ps in hold repair (release build release-5b)
     - way: 259 hold cells inserted (224 at the tree); global routing
       ended with 132 edges short of tracks; the slew ECO met misses of up
       to 423 ps on key copy nets in channel 1 and stopped on the port
       ``near_res_pass_data[31]``, which its driver lookup did not take
   * - g-11
     - 41a4b64
     - the way's layout up to routing as in release-4; the ECO stage holds
       the outputs to 250 ps and sizes their drivers (release-6)
     - way: the ECO sized the drivers of two outputs (255.8 and 258.2 ps
       against 250) and ``load_slew4448``; SIGNOFF PASS (+46.5 ps, hold
       +15.1 ps); largest output transition of the SS view 196.9 ps; the
       grade's top stopped at the tree stage's 25 ps memory guard (trie
       level 5 29.1 ps early at SS)
   * - g-12
     - 80617b9
     - the top's tree stage gives a memory clock pin more than 20 ps early
       at SS one more buffer (release-7)
     - top: SIGNOFF PASS (+24.3 ps, hold +14.1 ps, slew 245.5 ps worst at
       SS); flat timing met; clock report missed at SS (spine to u_way2
       key 42.4 ps against 30); port budgets missed by 2.9 and 0.2 ps at
       the way's own outputs; 2,153 hold cells in the top
   * - g-13
     - bc6c11f
     - the top's route stage gives a spine register at a partition boundary
       one more clock buffer where it stands more than 20 ps before the
       spine's mean at SS on global routes (on release-7's databases)
     - top: ``u_reset.east_rst_n`` buffered (24.8 ps early on global
       routes); clock report passed, spine to u_way2 key 23.3 ps at SS
       and -22.5 ps at FF; the 1.0 GHz top's earliest such register 12.5 ps
       early, none buffered, its route and final databases byte-equal
   * - g-14
     - 1763768
     - ``make port-budgets`` adds the wire inside the way from an output's
       driver to its pin (on g-13's layouts)
     - port budgets met at both grades in both modes; the grade's closest
       outputs keep +24.4 ps (far key) and +28.3 ps (near result), the
       1.0 GHz ones +32.3 ps

g-1, the way's hold cells. At 909 ps the tree placed the key registers
3.3 ps after the registers' mean at FF, where the 1.0 GHz tree had them
13.5 ps after it, and the channels' key copies 7.7 ps after it (8.8 ps
before the key registers at 1.0 GHz). Both the far key outputs, launched by
the key registers, and the key copies then needed hold cells (221 and 61 on
global routes), and those cells crowd the band by the near pins, where
global routing ran 116 edges short against 6 at 1.0 GHz. The router took
12 minutes and left one short in the spot where the way of release 1.1's
first build had its knot.

g-2, a fix at the clock. A BUFx4f ahead of each leaf's key registers
(17 buffers) moved them from 5.0 ps before to 5.5 ps after the mean by the
tree stage's measure. Setup after the tree's repair rose from +36.2 to
+71.7 ps and the route closed in 196 s. The hold cells moved instead of
going away: the way's hold groups (``make hold-groups``) read 262 cells at
the key inputs, 87 on scan links, 81 at the outputs and 41 at flip-flops,
476 in all, against 4, 25, 124 and 11 (204) at 1.0 GHz. The ECO stage
sized up five of the new input hold cells for slew. The way's whole
sign-off run passed.

g-3, the top. With g-2's way, the top's tree left u_way0 and u_way2 49.2 and
44.5 ps before the spine's mean at SS, past the flow's 45 ps guard. A
buffer a round ahead of each way pin more than 25 ps early (two each)
brought them to -18.8 and -13.9 ps, and the top routed clean. Flat timing
met: worst setup +53 ps (func SS, ``req_rpf_iif[2]`` to its register), worst
hold +5 ps (FF, ``req_src[102]``), every crossing +167 ps or more. SLVT stood
at 12.5% of the way's cells, 12.8% of the spine's and 12.5% of the engine's,
and the way's utilization at 54.07%. But the flat clock report missed at SS:

.. code-block:: text

   SS u_way1 clock pin 240.6, own insertion 171.1, 2636 registers at -46.5 to +5.4 from the mean
   MISS SS spine to u_way1 key: 268 launch, 268 capture, spread 58.6, worst offset -58.6, bound 30
   MISS SS u_way1 to spine result: 68 launch, 68 capture, spread 54.4, worst offset +54.4, bound 30
   MISS SS spine to u_way2 key: 268 launch, 268 capture, spread 40.5, worst offset +40.5, bound 30

The key registers' buffers set the way's longest clock path apart from its
mean (at SS the view's insertion is 207.3 ps against a register mean of
189.3 ps, at 1.0 GHz 204.0 against 205.9), so the top's tree, which
balances a way by its view's insertion, clocked the ways early, and the
buffers delay the key registers about twice as much at SS as at FF. The
way's registers spread over 52 ps at SS against 28 ps at 1.0 GHz. The
step was taken out again for run g-4 (c3e5966).

g-4, the tree as built. The way repeated g-1 up to the route, whose knot the
route stage's loop now mended (one short, then two, then none, in 7 and
then 0.3 minutes). The slew ECO sized up four drivers, and their nets ran
through the crowded column of the band at x 73 to 78 um, which the
placement's congestion report marks at both grades; five routes, the last two freeing every net within
2 and 4 um of the violations, left 272. Without a fix at the key registers'
clock the grade's way does not route to the end.

g-5, the smaller step. The tree stage's trials on g-1's placement moved the
key registers from 5.0 ps before the mean (clock latency, early and late
averaged, at FF) to 2.4 ps after it with a BUFx12f per leaf, 3.2 ps with a
BUFx6f and 5.5 ps with the BUFx4f of g-2. The path that g-2 repaired read
the key register's clock 23 ps after the hold reference at FF. g-5 takes the
BUFx12f. The top's balancing step measures a way by its registers' mean from
the view (189.3 ps at SS for g-2's way), not by its longest clock path. For
the 1.0 GHz way the two differ by 1.9 ps, which leaves its earliest way pin
(u_way0, 21.8 ps early by the longest path) 5 ps short of the 25 ps
trigger.

Not checked in g-3: the top's whole sign-off (stopped when the cause was
found), the hand-off package, scan shift and the four-state run.

g-5, the flat clocks. FF stands within 26 ps on every boundary. At SS the
key registers sit 14 ps after the other registers of their way (BUFx12f,
9 ps at FF), and the way pins spread by 24 ps (u_way1 242.1 ps, u_way2
266.6 ps), so five boundaries miss:

.. code-block:: text

   MISS SS spine to u_way1 key: 268 launch, 268 capture, spread 33.0, worst offset -33.0, bound 30
   MISS SS u_way1 to spine result: 68 launch, 68 capture, spread 33.9, worst offset +33.9, bound 30
   MISS SS u_way1 to u_way0 key: 268 launch, 268 capture, spread 39.5, worst offset +39.5, bound 30
   MISS SS spine to u_way2 key: 268 launch, 268 capture, spread 39.8, worst offset +39.8, bound 30
   MISS SS u_way2 to u_way3 key: 268 launch, 268 capture, spread 35.8, worst offset -35.8, bound 30

Flat register arrivals at SS (ps, ``clock_latency`` averaged):

.. list-table::
   :header-rows: 1

   * - Registers
     - u_way0
     - u_way1
     - u_way2
     - u_way3
   * - ``key_data``
     - 438.4
     - 427.1
     - 451.3
     - 443.6
   * - ``near_res_data``
     - 424.5
     - 413.1
     - 437.4
     - 429.7

The spine's key registers stand at 436.9 (west) and 439.2 (east), its way
merge registers at 438.6. The tree stage's measure of the way pins, on
placement estimates, had u_way2 early and u_way1 late, the opposite of the
routed layout: the repairs after the tree move clock branches.

g-6, balance on global routes. Measured on global routes, all four ways
read 19 to 39 ps before the spine's mean at SS, and two rounds added six
buffers. The result boundaries then passed at SS (worst 15.9 ps) but the key
boundaries missed by up to 25.2 ps (spine to u_way2 key 55.2 ps), because
the key registers' own 14 ps stays. The global-route measure did not match
the routed flat one either, and the step was not kept.

Three attempts (g-3, g-5, g-6) with the key registers' buffers left the SS
clock bound unmet. In g-5's flat timing every boundary crossing had +219 ps of
setup or more and +90 ps of hold or more (FF), so the miss cost no timing,
but the bound is the specification's.

g-7, the slew margin. The key registers' buffers had been the answer to the
ECO stage's failed reroutes. The reroutes come from slew misses that only
the extracted wires show, so the grade's way repairs slew on global routes
with a 10% margin, as the top does. The way then routed with its knot mended
in three routes (the second took 430 s), and the ECO sized a single driver
(``load_slew4448``) and routed it clean. The flat clocks at SS:

.. code-block:: text

   SS u_way0 clock pin 255.6, own insertion 169.1, 2636 registers at -34.1 to -1.0 from the mean
   SS u_way1 clock pin 250.3, own insertion 168.3, 2636 registers at -40.2 to -7.1 from the mean
   SS u_way2 clock pin 276.1, own insertion 168.3, 2636 registers at -14.3 to +18.7 from the mean
   SS u_way3 clock pin 280.0, own insertion 169.1, 2636 registers at -9.7 to +23.4 from the mean
   MISS SS spine to u_way2 key: 268 launch, 268 capture, spread 42.1, worst offset +42.1, bound 30

The tree stage had buffered u_way1 (34.2 ps early by its measure) and
u_way2 (28.9 ps). On the routed layout u_way2 came 26 ps after the west
ways, so its buffer overshot, while u_way1's was needed.

g-8, the trigger. The tree stage's estimate of a way pin differs from the
routed layout by some 10 ps, so a trigger under the 30 ps bound acts on
that error. At 30 ps only u_way1 was buffered, and the clock report passed:

.. list-table::
   :header-rows: 1

   * - Boundary
     - SS (ps)
     - FF (ps)
   * - spine to u_way1 key
     - -29.0
     - -16.9
   * - u_way1 to spine result
     - +15.9
     - +10.4
   * - u_way1 to u_way0 key
     - +13.1
     - +13.5
   * - spine to u_way2 key
     - +25.6
     - -10.2
   * - u_way2 to spine result
     - +23.9
     - +23.0
   * - u_way2 to u_way3 key
     - +28.9
     - +22.5
   * - u_way3 to u_way2 result
     - -26.6
     - -21.7

Two boundaries stand within 1.1 ps of the bound at SS. The margin is small,
and a change of either level's tree can take it away.

g-9, buffers at the way's output pins. Run release-4's grade top broke the
320 ps slew limit at SS at ``near_res_pass_data[6]`` of all four ways
(325.0 to 329.1 ps). The routed way drove that output from an ``INVx2`` at
x = 67.3 um, 82 um from its pin, and the way's SS view gave the pin 27.2 fF
and 293 ps of transition with no load; the way's own sign-off, whose
constraints load each output with 4 fF, passed. A buffer at every one of
the 341 outputs (dev-1) overflowed global routing on 1,853 edges, since the
far key's nets also feed the way's own logic and were drawn out to the pin
and back. Limited to the 98 outputs whose net has no other sink, the
buffers stood in the band at the way's west and east edges, between
y = 92 and 111 um, beside the input port buffers. The same commit held the
far key and near result outputs 68 and 50 ps after the clock, for
``make port-budgets``'s misses in release-4 (far key 70.9 ps asked at SS
against 68, near result 53.0 ps asked at FF against 53). Global routing
ended with 107 edges short of tracks, and the slew ECO after routing met
misses of up to 439.9 ps on key copy nets and channel feeds, where
release-4's way had one. The build was stopped.

g-10, a limit in the constraints. Without the pin buffers, a 250 ps limit
on the outputs in the way's constraints let every repair size or buffer the
output drivers where they stood, and the hold-repair constraints took the
new output hold budgets 10 ps early. The way's global routing again ended
short of tracks (132 edges), and the ECO met the same kind of misses on the
key copy nets of channel 1 (up to 423.3 ps, a net led from y = 77 um down
to the die's south edge and back round the SRAMs). So the pin buffers were
not the cause, and what g-9 and g-10 share, the output hold budgets and a
change of the way's placement, was taken out: the band's routing at 909 ps
does not take a change of the way's placement without new detours. The ECO
also stopped on an output port, which its driver lookup read as a pin.

g-11, the limit on the routed layout. The way's layout up to routing is
that of release-4, and only the ECO stage holds the outputs to 250 ps,
sizing each output's driver as it sizes other slew misses, so that little
moves. The output hold budgets stay at 60 and 45 ps, and release-4's four
port-budget misses are not mended by it.

g-12, the memory clock pins. On g-11's way the top's tree left the trie's
level 5 memory 29.1 ps and the bitmap memory 22.3 ps before the spine's
mean at SS; each memory has its own buffer beside its clock pin, and one
more ``BUFx4f`` moved them to +7.3 and +13.9 ps. Sign-off passed, with the
slew of the way pins well in (245.5 ps worst over the whole top, at one of
its own buffers). Three items stay open, with their measured causes in run
record 1,100 MHz grade: release builds release-6 and release-7: the tree
stage now buffers u_way2's pin as well as u_way1's, and u_way2's key
registers end up 42.4 ps after the spine's at SS; the way's own far key and
near result outputs reach their pins 2.9 and 0.2 ps before their hold
budgets at FF in flat timing; and the top has 2,153 hold cells against
release-4's 1,010. The first two causes were traced afterwards (g-13 and
g-14), and both were other than this record first gave.

g-13, the boundary registers' clocks. Tracing the launching registers of
the spine to u_way2 key boundary on release-7's routed top showed that the
42.4 ps came from one register: ``u_reset.east_rst_n``, which drives
``near_key_rst_n`` of u_way2, at 391.6 ps at SS, 34 ps before the other
267 launching registers (425.5 to 431.4 ps). u_way2's key registers stand
within 23 ps of those. The tree stage had given that register a branch of
its own (two buffers of one load each), which its placement estimates put
2.3 ps after the spine's register mean at SS; global routes put it 24.8 ps
and the routed layout 35.1 ps before that mean. The way pins' buffers were
not the cause. The route stage now measures the spine's registers at each
partition boundary (672 of them) on global routes and gives each that
stands more than 20 ps before the mean one ``BUFx4f`` ahead of its clock
pin. At the grade only ``u_reset.east_rst_n`` was buffered; the clock
report then passed at SS (worst 23.3 ps, spine to u_way2 key) and at FF
(23.9 ps, u_way1 to spine result). At 1.0 GHz the same register is the
earliest, 12.5 ps before the mean, so nothing was buffered, and the top's
``5_route.odb`` and ``final.def`` (``845b8a915310591e``) came out
byte-equal to release-7's.

g-14, the outputs' own early arrival. Flat timing gives no arrival at a pin
of the way's hierarchy: for an output, ``make port-budgets`` read the
arrival at its driver, and the wire inside the way from the driver to the
pin came in only at the first cell beyond the pin. Both misses of
release-7 were outputs with long wires inside the way:
``far_key_data[84]``, 65.1 ps at its ``BUFx2`` driver and 42.4 ps of wire
to the pin (the way's own timing reads 206.3 ps at the pin against 169.2
required at FF, +37.1 ps), and ``near_res_pass_data[10]``, 52.8 ps at the
``INVx3`` that the ECO stage sized and 52.1 ps of wire. The wire of each
output is now taken from a session on the way's own layout at FF, with its
4 fF output load, which is lighter than the top's wire and cells beyond the
pin, so the wire read is no longer than in the top, and the table adds it.
An output that the table cannot place at its pin stops it (``make
test-port-budgets``, which passed). On g-13's layouts the table passed at
both grades in both modes: at the grade the closest outputs keep +24.4 ps
(far key, ``u_way2/far_key_data[1]``) and +28.3 ps (near result,
``u_way1/near_res_data[4]``); at 1.0 GHz +32.3 ps for both. The receiving
ends are unchanged (far key +52.7 ps at the grade). No layout changed.
