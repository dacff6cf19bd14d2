1,100 MHz grade: the second base
================================

Release 1.4 lays the grade out again with spare cells and with the top's
hold cells mended at their causes (*Specification*, section The grade's
second base). This record gives each run that decided something: the way's
two trials of spare sites (w-1 and w-2), the 1.0 GHz tops' power figure
(power-1), and the grade top's runs g-15 to g-19. Each ran on 8 threads a
stage; the top's runs started from the same synthesis and the way of
release 1.3 (byte-equal to release-8's). The sign-off and the whole build
of the release are in run record Release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Run
     - Change
     - Result
   * - power-1
     - ``signoff/mfib.toml`` and ``signoff/mfib_eco1.toml`` charge each way
       63.46 mW, release 1.1's way, in place of 63.39 mW (on the layouts of
       release-8)
     - both SIGNOFF PASS with ``--record``: 288.57 mW at TT each (288.29
       before); VDD drop 1.065%, VSS 0.481%, VDD_SENS 0.244%, unchanged to
       the digits given; layouts untouched
   * - w-1
     - the way with eight spare groups fixed before global placement, 10 um
       north and south of the band in channels A (x 30 um), B (x 86 and
       95 um) and C (x 141 um)
     - routed clean, but the slew ECO stage met ``_02236_`` at 856.7 ps
       against 320 ps and stopped with 1,653 routing violations after five
       routes: rejected
   * - w-2
     - the same with channel A's pair doubled (x 24 and 34 um), channel B's
       pair 22 um off the band at x 92 um, and C at x 138 um
     - global routing stopped 73 edges short (GRT-0116) in the west half:
       rejected; the way carries no spares
   * - g-15
     - the top with 20 spare groups after global placement, and
       ``top_tree_hold`` 0: no hold repair in the tree stage
     - 1,173 hold cells on the routed top (2,153 in release-8): request
       inputs 526, scan 26, memory pins 576, flip-flops 45; every memory's
       clock after the spine's register mean (+9.8 to +22.6 ps at SS)
   * - g-16
     - ``memory_clock_aim`` -10 ps: each memory's clock buffer hangs from the
       tree level nearest 10 ps before the mean
     - 877 hold cells (memory pins 284); clock report missed three
       boundaries at SS: ``u_way1`` to spine result +34.0 ps, ``u_way1`` to
       ``u_way0`` key +30.5 ps, ``u_way2`` to ``u_way3`` key +31.7 ps
       (bound 30)
   * - g-17
     - ``way_clock_aim`` 0 in the tree stage: each way's pin by tree level
       or one more buffer, nearest the spine's mean on placement estimates
     - ``u_way1`` and ``u_way2`` buffered; one miss: spine to ``u_way2`` key
       +32.5 ps at SS
   * - g-18
     - the tree buffer that drives a way pin alone may hang one level up
     - ``u_way3``'s leaf moved up (+32.3 to +25.6 ps on estimates); spine to
       ``u_way2`` key +38.2 ps at SS: worse
   * - g-19
     - the route stage takes a way's extra buffer out again, or puts one in,
       where global routes show the way nearer the spine's mean by 2 ps or
       more
     - ``u_way2``'s buffer taken out (+15.0 to +0.0 ps on global routes);
       clock report met, worst 21.8 ps at SS and 15.9 ps at FF; 846 hold
       cells; setup +78 ps and hold +14 ps at the final stage
   * - g-20
     - the route stage's setup repair takes every way pin's budget 60 ps
       tighter (``way_budget_guard``); 20 ps was tried first
     - g-19 missed the port budgets by 9.3 ps (``u_way1``'s
       ``near_res_pass_data[13]``, a 370 ps output budget, func and shift);
       with 20 ps 10.6 ps; with 60 ps every budget met (closest: near result
       +37.7 ps, scan out +55.2 ps at SS); clock report 23.8 ps worst; 883
       hold cells

w-1 and w-2, spare sites in the way. Review finding S asks for the way's
groups in sites fixed before global placement, kept only if the way routes
without overflow and its slew ECO stage passes as in release 1.3. w-1 put
eight groups (each 16 gates and two ties, 1.95 um2) 10 um off the band:
channel A at x 30 um, channel B at x 86 and 95 um (clear of the crowded
column at x 73 to 78 um) and channel C at x 141 um, each at y 74 and
124 um. Global placement then placed the band differently: the first
global route ended 1 edge short (release 1.3's way: 116 edges, which its
later passes cleared), the route stage's incremental route ended 112
edges short (99 in release 1.3) and detailed routing closed with no
violation. The slew ECO stage then found ``_02236_``, driven by
``g_channel[1].u_channel.g_key[6].g_copy.copy`` at (55.5, 85.6) um in the
band and loading three gates at (90, 82) um in channel B, at 856.7 ps; no
size of its driver reached 320 ps, and the stage's reroutes left 1,653
violations after five routes, so the stage stopped (the same failure as runs
g-9 and g-10 of release 1.3's closure). w-2 kept the groups farther from
channel B's band edge and put four in channel A; global routing then
stopped 73 edges short over the west half (1,257 nets across the edge of
the area from (0, 0) to (74.1, 198.7) um for 1,385 tracks). A third trial
would place the groups farther out, where their reach over the band
registers passes 60 um, about 120 ps at SS, and no change of function in
the band could use them. So the way carries none: ``way_spare_sites`` is
empty at both grades, and the way rebuilds byte for byte as release 1.3's.

power-1, the 1.0 GHz tops. ``signoff/mfib.toml`` and
``signoff/mfib_eco1.toml`` charged each way 63.39 mW, measured on release
1.0's way, while release 1.1's way measures 63.46 mW (run signoff-5). With
63.46 mW both tops passed their whole sign-off runs with ``--record``
(288.57 mW at TT each, against 288.29 mW), on release-8's layouts; the drop
figures did not move at the digits given (VDD 1.065%, VSS 0.481%,
VDD_SENS 0.244%).

g-15, hold left to the route stage. Release 1.3's tree stage repaired hold
on placement estimates; its cells lost up to 24 ps on global routes, and
the route stage repaired 133 endpoints again. With ``top_tree_hold`` 0 the
tree stage adds hold cells only where its setup repair adds them (123), and
the route stage repairs the rest on global routes. The spare groups changed
the detailed placement, and the tree builder built a different tree: the
spine's register mean fell from 522.7 to 438.8 ps at SS on placement
estimates, no way pin was more than 30 ps early (so none was buffered), and
every memory's clock came after the registers (+9.8 to +22.6 ps at SS,
+9.9 to +15.0 ps at FF), because the tree builder gave each memory's clock
buffer a buffer of its own behind it. The routed top held 1,173 hold cells:
526 at the request inputs (526 at 1.0 GHz), 26 at scan inputs, 45 between
flip-flops (79 at 1.0 GHz), and 576 at memory pins, 533 of them at the
bitmap memory's data inputs.

g-16, memory clocks in the tree's balance. Each memory's own clock buffer
(``sram_clock``) may hang from its leaf net or from one of the two tree nets
above it; the stage takes the level whose clock on placement estimates
comes nearest 10 ps before the register mean at SS and FF (the larger of
the two distances). On g-15's tree the trie levels went to -9.3 to +2.7 ps
at SS and -1.0 to +7.3 ps at FF, and the bitmap memory to -17.4 and
-2.6 ps (its next level up gave -41.8 and -16.0 ps). No memory needed the
extra buffer of run g-12, whose rule (more than 20 ps early at SS) stays for
both grades and did not fire. Memory-pin cells fell to 284. The clock
report (``make clock-report``) then missed three boundaries at SS, all
between ways: the tree stage had left ``u_way1`` and ``u_way2`` 17.8 and
12.6 ps before the spine's mean and ``u_way0`` and ``u_way3`` 26.1 and
32.4 ps after it on placement estimates, and none was more than 30 ps
early.

g-17 and g-18, way clocks on placement estimates. g-17 let the tree stage
choose, for each way pin, the leaf net, a tree net above it, or one more
buffer, whichever came nearest the spine's mean at SS. Both inner ways took
a buffer (-2.7 and +2.2 ps), and the clock report missed one boundary:
spine to ``u_way2`` key +32.5 ps at SS, from ``u_reset.east_rst_n`` at
366.1 ps to ``u_way2``'s ``key_data[37]`` register at 398.6 ps. g-18 also
let the tree buffer that drives a way pin alone hang one level up, which
moved ``u_way3`` from +32.3 to +25.6 ps on estimates, and the miss grew to
+38.2 ps. Placement estimates misjudge the ways' long clock branches. On
g-17's layout, the way offsets from the spine's mean at SS (pin arrival
plus the view's register mean) read:

.. list-table::
   :header-rows: 1

   * - Way
     - Placement estimates (ps)
     - Global routes (ps)
     - Routed and extracted (ps)
   * - ``u_way0``
     - +25.6
     - +14.5
     - +15.0
   * - ``u_way1``
     - -2.7
     - +2.5
     - +9.3
   * - ``u_way2``
     - +2.4
     - +14.8
     - +26.7
   * - ``u_way3``
     - +32.1
     - +28.2
     - +31.2

g-19, way clocks on global routes. The route stage now measures each way on
global routes and takes the tree stage's extra buffer out, or puts one in,
where that brings the way nearer the spine's mean by 2 ps or more. On
g-18's tree it took ``u_way2``'s buffer out (+15.0 to +0.0 ps) and kept
the others (``u_way0`` +13.6, ``u_way1`` +1.5, ``u_way3`` +8.6 ps). The
clock report then met every boundary, worst 21.8 ps at SS (spine to
``u_way2`` key) and 15.9 ps at FF (23.3 and 23.9 ps in release-8). The top
held 846 hold cells, and its own timing at the final stage read +78 ps
setup at SS and +14 ps hold at FF. The 1.0 GHz flow has none of these
settings (``constraints/mfib_grade.tcl``), so its layouts do not move (run
record Release 1.4).

g-20, the way pins' budgets. ``make port-budgets`` on g-19's layouts found
one output outside its budget in both modes: the top needed
``u_way1/near_res_pass_data[13]`` 360.7 ps after the way's register mean,
against the 370 ps at which the way may deliver it. Its path runs about
200 um from the way's pin through a ``BUFx8`` and three ``BUFx2`` cells to
``u_way_merge.way0_data[13]``, with +204.5 ps of flat setup slack, so no
repair saw it. The route stage holds a way pin to its budget when it reads
it within 10 ps, and it read this one 50.4 ps inside: global routes put the
path from the pin to the register 376.2 ps long, extraction 432.5 ps, and
the way's view puts its register mean 7 ps before flat timing's. A guard of
20 ps on every budget did not reach the pin (10.6 ps outside). With 60 ps,
227 pins were held in the route stage's repair, that output was held and
repaired (-12.3 ps of its tightened budget before), and every budget met at
both ends of each net in both modes, the closest a near result at
+37.7 ps and a scan output at +55.2 ps at SS. The clock report held
(23.8 ps worst), setup on global routes was +60 ps at SS, and the top held
883 hold cells. The first run of this guard took its sign the wrong way
round for the outputs, which loosened them and made the miss worse
(13.6 ps); the committed script tightens inputs and outputs alike.
