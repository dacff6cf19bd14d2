Way clock tree
==============

The way's tree was built from ``3_place`` with the slow and fast corners
loaded, the clock wires estimated on M5, and the port budgets measured again
from the mean register arrival once the tree stood. The figures below are
from the stage reports of each trial, at SS unless a corner is named.

SRAM clock pins
---------------

The first tree followed the sign-off command's closing notes (section
asap7), which were written for the stock flow. The SRAM clock pins were
taken off the clock net before the tree was built and hung afterwards on
the nearest leaf net that no clock gate stops. The only such
leaves stand in the band, so each SRAM pin ended 84 to 143 um from its
driver, and the SRAMs were clocked far later than the registers that feed
them.

.. code-block:: text

   clock: SS, 2626 registers, mean latency 231.9
   sram g_channel[0].u_channel.g_memory[0].u_bank.u_sram.u_ram/clk 576.00 651.25
   hold WNS -261.5 ps at g_channel[0]...u_ram/wd_in[0]

Hold repair stopped at its buffer limit after 2,195 buffers.

The tree builder here takes the SRAM clock pins into the register tree and
balances them with the registers, unlike the one that the notes describe,
so the pins were left on the clock net. That tree put all ten SRAMs within
5 ps of the register mean at both corners. Its first global route then
showed trunk buffers at the far ends of the channels joined to each other
over the SRAM columns, where no horizontal layer can run.

.. code-block:: text

   Net clknet_4_3_0_clk  wire 44.6 fF
    driver clkbuf_4_3_0_clk/Y (77, 183)   load clkbuf_5_3_0_clk/A (39, 197)

Each channel end now gets one BUFx12f in the band at the channel's mouth,
driving the SRAM clock pins of that end, before the tree is built. The
builder sees one sink in the band for each branch and balances the branch
behind it. A check in the flow stops the stage if any SRAM clock pin ends
more than 25 ps from the register mean at either corner.

.. list-table::
   :header-rows: 1

   * - Trial
     - SRAM offset from register mean
     - Hold WNS after repair
     - Hold buffers at the tree
   * - SRAMs hung on band leaves after the tree
     - +80 to +420 ps
     - -246 ps
     - 2,195, stopped
   * - SRAMs on the builder's tree
     - -1 to +5 ps
     - +15 ps at FF
     - 302
   * - branch buffers at the channel mouths, routed
     - -11 to -7 ps at SS, -3 to +5 ps at FF
     - +13 ps at FF
     - 439, and 183 more at global route

Tree settings
-------------

Four settings of the leaf clusters were built once each and timed with the
SRAMs connected. BUFx4f leaves left the SRAM pins at 82 ps of slew, and
BUFx6f leaves brought them to 58 ps. The tree kept with BUFx6f leaves of up
to 20 pins within 30 um, a BUFx12f root and trunk, buffers only, and a skew
bound of 25 ps.

.. list-table::
   :header-rows: 1

   * - Leaves
     - Latency
     - Skew
     - Largest slew
     - Setup WNS before repair
   * - BUFx4f, 24 pins, 30 um
     - 254 to 262 ps
     - 7.8 ps
     - 82.5 ps
     - -6 ps
   * - BUFx4f, 32 pins, 40 um
     - 267 to 273 ps
     - 6.1 ps
     - 90.0 ps
     - -3 ps
   * - BUFx4f, 16 pins, 25 um
     - 245 to 255 ps
     - 9.8 ps
     - 82.4 ps
     - +3 ps
   * - BUFx6f, 20 pins, 30 um
     - 259 to 269 ps
     - 10.8 ps
     - 57.6 ps
     - -3 ps

Most of the depth lies behind the 14 clock gates, which the builder
balances against the free branches. The gates are reached 125 to 145 ps
before the last register, which the skew report counts and which leaves
their enables most of a cycle.

Not checked
-----------

The flow times SS and FF only. The TT figures come from the sign-off runs,
which read 25 ps of clock slew against the limit of 60 ps and a hold slack
of 23 ps.
