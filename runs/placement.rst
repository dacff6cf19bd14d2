First placement
===============

Both levels were taken through floorplan, power grid, scan swap, global
placement with chain stitching, and legalization by ``make place``, and
timed at SS with ideal clocks, OCV and uncertainty, from the stage reports
``build/LEVEL/reports/3_place_summary.txt`` and ``3_place_timing.rpt``.

Way
---

The way's core came out at 145.9 x 198.2 um from 1,569 um2 of cells after
the scan swap and 14,045 um2 of memories at 54%, and placed at 54.8%
utilization. Setup met with 29 ps to spare and hold with 10 ps. The worst
paths run from the key register through the CRC to the memory address
pins, as planned. The placer's own routability estimate flags the memory
read-pin corners by the band, so the congestion map of the first global
route decides whether the band or the channels need more room.

Top
---

The first placement of the top missed setup by 145 ps on the trie.

.. code-block:: text

   Startpoint: u_trie.g_level[0].u_sram.u_ram
   Endpoint: u_trie.g_level[1].u_sram.u_ram
     239.800  239.800 ^ u_trie.g_level[0].u_sram.u_ram/rd_out[33] (fakeram_256x64)
     110.468  431.741 ^ _10207_/CON (FAx1_ASAP7_75t_R)
     131.879  563.620 v _10210_/CON (FAx1_ASAP7_75t_R)
     136.987  700.607 ^ _10214_/CON (FAx1_ASAP7_75t_R)
    1065.102   data arrival time
    -145.102   slack (VIOLATED)

Each level's row index is the child base read from the memory above plus
the stride bits, and synthesis had built that eight-bit sum as a ripple of
full adders, because its estimate has no wires between the trie memories
and saw the path as met. The fix gives synthesis a 120 ps tighter core clock
at the top, so that late sums are built with a wide carry network. The RTL
was left as it is.

.. list-table::
   :header-rows: 1

   * - Run
     - Top cells
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - first placement
     - 6,958
     - -145 ps
     - -522 ps
     - -410 ps
   * - with the synthesis margin
     - 7,051
     - +136 ps
     - 0
     - -405 ps

The remaining hold miss is the sensor's input hold of 0.5 ns, against
control registers that launch on the same ``sens_clk`` edge. Placement does
no hold repair, so this is left to the repair after the clock tree. The
die is 1,058.4 x 211.7 um (5:1) and the top placed at 59.6% with the ways
counted as macros.

Not run
-------

No clock tree, routing or parasitic extraction was run for these figures,
so wires are estimated from placement and clocks are ideal.
