Way power grid
==============

The whole sign-off run of the routed way failed two checks that both come
from the grid, the static drop and the rule V1.S.3 of the DRC deck.

.. code-block:: text

   FAIL  ir    fail drop/VDD: 0.84029 % (at most 0.5), 5.88 mV at _10901_ (40.338, 0.54)
               fail drop/VSS: 0.58714 % (at most 0.5), 4.11 mV at clkbuf_leaf_5_clk (63.666, 100.71)
   FAIL  drc   fail rule/V1.S.3: 31 of 'Min. corner-to-corner spacing between two V1
               instances—both without a 5 nm M2 end-cap : 30nm' at (79.64, 107.48) ...

The grid had M1 rails and M5 straps 0.12 um wide, each net every 5.4 um,
joined by an M1 to M5 via stack wherever a strap crosses a rail of its net.
The limit is 0.5% of 0.7 V, which is 3.5 mV.

Drop
----

The check feeds each net over its M5 pins, so the straps carry no drop. The
voltage and current files of the run show that the SRAM supply pins lose
0.7 mV on either net, and that the worst cells lose almost all of their drop
in the M1 rails.

.. list-table::
   :header-rows: 1

   * - Worst cell, part of the path
     - VDD
     - VSS
   * - via stack, found by setting the cut resistance near zero
     - 0.5 mV
     - 0.7 mV
   * - M1 rail
     - 5.4 mV
     - 3.4 mV

An 18 nm M1 rail has 70 ohm a micron. The worst VDD cell stands at the east
end of a bottom row in channel A, next to the SRAM clock buffer of its
column (15 uW). The row ends 1 um short of the SRAM, the next VDD strap lies
over the SRAM, and the rail is fed from one side only, from a stack 3.9 um
away. The worst VSS cell is a leaf clock buffer of 18 uW in the band, halfway
between two VSS stacks 5.4 um apart. Every cell over 3 mV lay either at a
rail end fed from one side (the channel row ends and the port buffers at the
east edge) or between two stacks in the band, and most were clock buffers.

V1.S.3
------

The deck counts a V1 cut as capped only where M2 runs more than 5 nm past
it, and holds two uncapped cuts 30 nm apart corner to corner. The stack's
own V1 array stops M2 2 nm past its outer cuts and the V2 pad above it
5 nm past them, so every grid cut counted as uncapped. The router's vias
and the V1 of the scan flip-flops stood 27.2 to 27.7 nm from them. Between a
capped and an uncapped cut the deck asks for 27 nm.

Trials
------

Each trial rebuilt the way from its floorplan in a copy of the stage folder.
The drops are the router's own analysis with the instance powers of the last
whole run. A clock buffer that a trial named anew took the largest power of
its cell in that run, so these drops are estimates. The figures of the first
row are on the routed way of that run.

.. list-table::
   :header-rows: 1

   * - Straps of each net every
     - Drop VDD / VSS
     - Router violations left
     - Detailed route
   * - 5.4 um, as before
     - 6.0 / 4.2 mV
     - 0
     - 2.3 min
   * - 5.4 um with M2 end caps, rebuilt
     - 8.6 / 3.9 mV
     - 0
     - 5.8 min
   * - 2.208 um
     - 2.5 / 2.5 mV
     - 163
     - 13 min, stalled
   * - 2.208 um, stacks left out of the read-pin corners
     -
     - 60
     - 17 min, stalled
   * - 2.208 um, shifted off the pin edge of channel B
     -
     - 70
     - 11 min, stalled
   * - 2.688 um
     - 3.9 / 3.6 mV
     - 1
     - 18 min, stalled
   * - 3.648 um, with row-end straps
     - 2.3 / 2.5 mV
     - 0
     - 6.4 min
   * - 3.264 um, with row-end straps
     - 2.1 / 2.3 mV
     - 0
     - 5.8 min

The same grid as before drops from 6.0 to 8.6 mV on a rebuild, because the
SRAM clock buffers landed at other row ends. Every denser uniform grid left
the detailed route stalled at the mouth of channel B, where the band already
holds the densest wiring, and each stack column takes three M3 tracks there.
M2 follow-pin rails had overflowed the band at global route before, and
were not tried again.

Grid
----

The M5 straps now alternate between VDD and VSS every 1.632 um, each net
every 3.264 um, with their left edges on multiples of the M5 pitch, where
each takes three tracks. Each end of a channel row gets a strap of each net
within 0.9 um, unless a regular strap already stands there. These nine
row-end straps feed the channel rows alone. Their stacks in the band are
taken out after the grid is built, because they would stand at the read-pin
corners. Every V1 array of the grid gets an M2 patch that reaches 9 nm past
its outer cuts, which makes its cuts capped. The straps are still the
block's supply pins on M5, 98 of them against 54 before, and they cross
every SRAM five times for each net.

Whole run
---------

The whole sign-off run of the rebuilt way (``build/mfib_way/signoff_full``)
passed 26 checks, found nothing to judge in six, and failed two.

.. code-block:: text

   PASS  ir    drop/VDD: 0.27686 % (at most 0.5), 1.94 mV at clkbuf_leaf_0_clk (37.26, 93.96)
               drop/VSS: 0.33714 % (at most 0.5), 2.36 mV at clkbuf_0_clk (81.756, 102.33)
   PASS  drc   ran 258 rules; 0 markers beyond the stock ones, 60 of 300 windows
   FAIL  electrical  slew/func/SS: 1 pins over; worst channel_feed3391/A 0.3548 ns (at most 0.32)
   ERROR record      runs/signoff.csv has no row for mfib_way

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - drop VDD
     - 0.84%
     - 0.28%
   * - drop VSS
     - 0.59%
     - 0.34%
   * - V1.S.3 markers in the sampled windows
     - 31
     - 0
   * - setup WNS at SS
     - +78 ps
     - +88 ps
   * - hold WNS at FF
     - +13 ps
     - +13 ps
   * - utilization
     - 55.4%
     - 55.4%

The slew miss is the input net of one channel feed buffer, and it passes at
TT and FF. The detailed router took that net from the south edge of the band
up and down over the SRAMs on M5 and through the die margin below the south
row, 292 um for a span of 105 um, while repair had judged it on a global route
along the band. The flow reads no slew after detailed routing. The trial with
the old pitch and end caps showed the same kind of detour (0.435 ns at
``probe_key[31]`` in the flow's own extraction), so it is not bound to the new
pitch. A rebuild with every regular strap 0.144 um further west, which keeps
them at least 0.65 um from the SRAM pin edges on the channel side, routed that
net along the band. Its worst slew was 0.306 ns in the flow's own extraction,
its estimated drop 2.4 mV on VDD and 2.7 mV on VSS, and eight windows of the
deck held no marker beyond the stock ones. That build was not taken. The slew
pin and the record row are listed as pending.

Not checked
-----------

The deck ran on a sample of the windows, as before. The drops rest on the
estimated SRAM load and on the typical-only SRAM views, and are estimates.
The top's own grid in the spine uses the same via stack and has not been
changed here.
