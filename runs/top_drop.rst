Top static drop in release 1.1
==============================

The worst static VDD drop of the top rose from 0.70% in release 1.0 to
1.06% in release 1.1, against the top's share of 1.5%. The release 1.0
figure comes from the whole sign-off run of the top in release-1, and the
release 1.1 figure from signoff-6, whose layouts equal those of the release
1.1 build. The check is static, against 0.7 V, with the instance powers of
the workload at TT (288.3 mW). The power grid did not change between the
releases (the DEF of the grid stage is the same in both), so the cause lies
in the placement.

.. code-block:: text

   release-1   drop/VDD: 0.70071 % (at most 1.5), 4.9 mV at sram_clock4276 (474.39, 204.93)
   signoff-6   drop/VDD: 1.0646 % (at most 1.5), 7.45 mV at sram_clock4270 (547.83, 204.93)

Worst points
------------

Both worst points lie on the VDD rail at y = 204.93 um, which row 734 (N)
shares with row 735 (FS), the top row of the core. The six trie SRAMs stand
from y = 163.2 um to the core's top edge, so rows 578 to 735 of the spine
are cut into segments between them. Each trie SRAM has its clock pin
at a top corner, and the clock stage puts a BUFx4f branch buffer 1 um from
that pin, which the tree builder then follows with a BUFx12f root buffer
that drives the SRAM. The pair therefore stands at the end of a top row
segment beside its SRAM.

In release 1.0 the worst point is the pair of trie level 1 at the east end
of ROW_734_4 and ROW_735_4 (461.808 to 474.714 um). In release 1.1 it is the
pair of trie level 3 at the east end of ROW_734_6 and ROW_735_6 (510.246 to
548.154 um). The currents below are the steps in the M1 branch currents of
the current file along the rail. They agree with each instance's power over
0.7 V to within 1%.

.. list-table::
   :header-rows: 1

   * - Release
     - Instance
     - Cell
     - Origin (um)
     - Rail node x (um)
     - Current
     - Drop
   * - 1.0
     - clkbuf_0_sram_clock4277
     - BUFx12f_ASAP7_75t_L
     - 473.634, 204.66
     - 474.12
     - 25.86 uA
     - 4.82 mV
   * - 1.0
     - sram_clock4276
     - BUFx4f_ASAP7_75t_L
     - 474.174, 204.93
     - 474.39
     - 4.72 uA
     - 4.91 mV
   * - 1.1
     - clkbuf_0_sram_clock4271
     - BUFx12f_ASAP7_75t_L
     - 547.074, 204.93
     - 547.40
     - 26.04 uA (with hold4814)
     - 7.31 mV
   * - 1.1
     - sram_clock4270
     - BUFx4f_ASAP7_75t_L
     - 547.614, 204.66
     - 547.83
     - 4.60 uA
     - 7.45 mV

The rest of the 1.1 segment end holds input port buffers (BUFx2) of 0.2 to
0.55 uA each, which add 4 uA. The hold cell hold4814 (HB3xp67) draws
0.18 uA.

Feed points
-----------

The rail is 18 nm of M1 at 70 ohm a micron. Every VDD M5 strap that crosses
it joins it by a V1 to V4 stack, and each strap meets the northmost VDD M8
strap (y = 198.48 to 200.48 um) in an M5 to M8 stack with six rows of cuts.

.. list-table::
   :header-rows: 1

   * - Feed
     - 1.0 worst point
     - 1.1 worst point
   * - last VDD stack on the rail
     - x = 472.767 um
     - x = 545.667 um
   * - rail beyond it, to the row end
     - 1.95 um
     - 2.49 um
   * - M5 strap (0.12 um)
     - 472.707 to 472.827 um
     - 545.607 to 545.727 um
   * - M5 to M8 stack
     - 472.767, 199.48
     - 545.667, 199.48
   * - M9 strap and M8 to M9 via
     - 472.2 to 474.2 um, over the M5 strap
     - 537.2 to 539.2 um, east strap of the centre column, 7.5 um of M8 west
   * - nearest feed points
     - M9 at x = 473.2 um, y = 174.84, 180.84 and 186.84 um (bump at -50, +75)
     - M9 at 535.2, 186.84 (bump at 0, +75)
   * - next VDD M5 strap east
     - 475.467 um, in the halo, ends at y = 200.48 um
     - 548.367 um, in the halo, ends at y = 200.48 um

The next VDD strap past each row end stands in the SRAM halo, crosses no
rail and stops at the M8 strap, so the last 2 um of rail are fed from one
side only.

Cause
-----

The spine's M5 straps repeat every 2.7 um for each net from the core's left
edge, without regard to where the rows end. At the row ends beside the clock
pins of trie levels 1, 3, 4 and 5 the VDD rail runs 1.95 to 2.49 um past its
last stack, and those ends are exactly where the SRAM clock pairs stand
(30.5 uA a pair). The same gap lies under both releases.

The cells and their currents did not change. Neither cell of the level 3
pair was resized, and the pair draws 31.1 uA in 1.0 and 30.5 uA in 1.1. The
placement did change. The top placement of 1.1 differs from global
placement on (9,299 of the 21,304 instances common to both placed databases
stand elsewhere), and the sites of the SRAM clock pairs are those of the
clock stage's database in both releases. In 1.0 the last sites of rows 733
to 735 at the level 3 end went to input port buffers and hold cells, so the
level 3 BUFx4f stood in row 732 and its BUFx12f in row 727 at
x = 545.454 um, 0.27 um from the stack (3.24 mV). In 1.1 the BUFx12f and
the BUFx4f took the last sites of rows 735 and 734, 1.73 and 2.16 um past
the stack, and the rail stub carries 34.6 uA against 5.8 uA in 1.0.

The worst point moved 73 um east because the level 1 pair, on a shorter
stub, stayed where it was (4.84 mV in 1.1), while the level 3 pair came onto
a longer one. It rose for two reasons. The drop along the stub grew from
3.0 to 4.3 mV, because the root buffer's node lies 1.73 um past the stack
against 1.35 um and the stub carries the port buffers' current as well. The
drop at the stack grew from 2.28 mV in 1.0 to 3.16 mV in 1.1, because the
added current climbs the same M5 strap (its stack at the rail passes
31.7 uA against 7.0 uA). Even in 1.0 this stack lost 0.4 mV more than the
level 1 stack, which sits under an M9 strap.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (release-1)
     - 1.1 (signoff-6)
   * - worst VDD drop
     - 4.905 mV, 0.70%
     - 7.452 mV, 1.06%
   * - worst instance
     - sram_clock4276 (474.39, 204.93), level 1
     - sram_clock4270 (547.83, 204.93), level 3
   * - current past the last stack
     - 30.6 uA
     - 34.6 uA
   * - drop at the last stack
     - 1.90 mV
     - 3.16 mV
   * - drop along the stub
     - 3.00 mV
     - 4.29 mV
   * - level 1 pair
     - 4.91 mV
     - 4.84 mV
   * - level 3 pair
     - 3.24 mV, rows 727 and 732
     - 7.45 mV, rows 734 and 735
   * - level 4 pair
     - 4.57 mV
     - 6.32 mV
   * - level 5 pair
     - 3.46 mV
     - 5.83 mV

Levels 4 and 5 rose in the same way, their root buffers now standing 1.67
and 1.73 um past a stack against 0.59 and 0.92 um. In 1.1 the leaf buffer
clkbuf_leaf_10_clk (BUFx12f, 23.7 uA) at the east end of ROW_701_6 gives
5.17 mV at that row end, on the same gap. Levels 0 and 2 have their clock
pins at row ends within 0.32 um of a stack and read about 3.1 and 3.6 mV
in both releases.

Fix
---

The cause is a grid gap. The way's grid closes the same gap with row-end
straps (*Way power grid*, section Grid), after a rebuild there had moved its
SRAM clock buffers to other row ends (section Trials). The top's core grid
has none.
The top's grid script would give each of these row ends one VDD strap of
M5 within 0.9 um of the end, at least 0.32 um from the VSS strap beside it,
before ``pdngen``:

.. code-block:: tcl

   add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 2.7 -offset $offset \
     -number_of_straps 1 -nets VDD

The offsets count from the core's left edge at 5.022 um, as those of the
regular straps do. The existing connections of the core grid (M1 to M5 and
M5 to M8) then put a stack on every rail that the strap crosses and one on
the M8 strap.

.. list-table::
   :header-rows: 1

   * - Row end
     - SRAM
     - VDD strap centre
     - Offset
   * - 474.714 um, east
     - level 1
     - 474.50 um
     - 469.478 um
   * - 548.154 um, east
     - level 3
     - 547.79 um
     - 542.768 um
   * - 583.686 um, west
     - level 4
     - 584.45 um
     - 579.428 um
   * - 596.592 um, east
     - level 5
     - 596.20 um
     - 591.178 um

With a stack 0.4 um or less from the root buffer, the stub drop should fall
below 1 mV, and these points should come to about the level of their stacks
(3 to 4 mV). That is an estimate, not a run. The way's rule applied to
every cut row would also take in the VSS ends (0.6 to 1.14 um here) and the
channel row ends, where the next VDD points stand near 3.7 mV (for example
scan_en_0_66_buffer at 894.78, 108.27).

Not checked
-----------

The fix was neither built nor analysed. Routing of the added stacks beside
the SRAM clock pins and the port buffers was not checked, although the way
had to take such stacks out of its band for the router. The VSS map was not
studied (0.48% in both releases). The drop was read at TT power, as the
check runs it, and at no other corner. Which input of the 1.1 flow moved
the placement (the way's 1.1 views or the new budget limits of the top's
setup repair) was not isolated, because no database before the clock
stage's repair is kept. The maps of 1.1 were read from the release 1.1
build and not from the folder of signoff-6 itself.

The ECO top of release 1.2 keeps this point: 1.065% (7.45 mV at
``sram_clock4270``) in run signoff-7, with VSS at 0.481% and VDD_SENS at
0.244% (run record Reverse-path ECO). The grid change above is not made in
release 1.2, whose design is frozen but for the ECO.
