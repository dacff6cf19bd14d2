Top routing and first sign-off runs
===================================

The top was taken from its placement through the clock tree, global and
detailed routing, fill, extraction and GDS by ``make top-final``, with the
views of the routed way. Each layout was then checked by sign-off for
slack, electrical rules, clocks, placement, macros, grid, routing and
static drop. DRC and LVS were not asked for.

Global route
------------

Layer adjustments were judged on global routes of the same placement. The
first routes overflow along M2, where the cells' pins and the spine's
supply stacks take the tracks, and every variant left its tightest spot
over the sensor, where only M6 and M7 are open.

.. list-table::
   :header-rows: 1

   * - M2, M3, M4 to M7
     - First routes
     - Overflow at the end
     - Tightest spot
   * - 0.50, 0.30, 0.15
     - 7,867 tracks
     - 1 track on M2
     - 101%
   * - 0.45, 0.30, 0.15
     - 7,605 tracks
     - 1 track on M2
     - 104%
   * - 0.50, 0.25, 0.10
     - 5,781 tracks
     - none
     - 113%

The last set is used. Detailed routing starts only when setup on global
routes misses by less than 20 ps, and stops after half an hour. It closed
in seven passes, in about ten seconds, with no violation left.

First sign-off run
------------------

The first routed top met functional setup and hold at every corner, and
sign-off's slack agreed with the flow's to 6 ps. Four items failed.

.. code-block:: text

   fail hold/shift/SS: -0.021948 ns (at least 0), scan_in[20] to u_request.east_key_data[23]$_DFF_P_/SI
   fail slew/func/SS: 38 pins over; worst scan_en_0_105_buffer/A 0.3322 ns (at most 0.32)
   fail port_buffers: 4 ports meet logic with no buffer or pad between: apb_paddr[10], apb_paddr[11], apb_paddr[8], rst_n
   fail drop/VSS: 1.5329 % (at most 1.5), 10.7 mV at clkbuf_3_0__f_clk (159.3, 109.08)

The functional constraints hold the scan inputs by case analysis, so the
flow never repaired hold from them. They are now freed in the flow, each
with the hold budget of its own clock in shift. The scan enable tree's long
first-level wires came out 4% over the slew limit once extracted, and
repair on global routes now keeps 10% of the limit in hand. Repair had
taken out the buffers that placement left at four inputs. The tree stage
now keeps those and gives a buffer to every input that meets logic.

The drop missed at a clock buffer at the east end of a channel row between
``u_way0`` and ``u_way1``. With VDD and VSS straps alternating every
2.7 um, the row ran 4.5 um of M1 rail to its next VSS strap. The spine's
M5 straps now alternate every 1.35 um.

The rows were filled with 2.8 million filler cells, and the grid check
alone took 31 minutes of the 58. Decap cells now fill the rows before the
detailed route and fillers close what is left, about 276,000 cells in all.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - First run
     - Second run
     - Third run
   * - setup, func, SS
     - +104 ps
     - +92 ps
     - +93 ps
   * - hold, func, SS and FF
     - +40 and +13 ps
     - +35 and +13 ps
     - +38 and +12 ps
   * - hold, shift, SS
     - -22 ps
     - +35 ps
     - +38 ps
   * - scan enable slew, SS
     - 332 ps
     - within 320 ps
     - within 320 ps
   * - drop on VDD, VSS, VDD_SENS
     - 1.21%, 1.53%, 0.24%
     - 0.88%, 0.58%, 0.24%
     - 0.88%, 0.58%, 0.24%
   * - bare input ports
     - 4
     - 5
     - none
   * - run time
     - 58 min
     - 8 min
     - 8 min

In the second run five APB address inputs met logic directly. Their
buffers had come from placement, and repair at the tree stage took them
out again. Placement's buffers at the ports are now kept as placed, and
the third run passed every group that it was asked for.

.. code-block:: text

   SIGNOFF PARTIAL mfib (not signed off): 8 passed; not run: lock, design, bench, ...

Not checked
-----------

The ways drew no current in these drop runs, because the way's own
sign-off run, whose power the top takes for each way, had not been made.
Estimated at 60 mW a way, the ways' pins read 2.1% on VDD and 2.25% on VSS
at the top. Most of that is wire inside the way, as the run record of the
top power grid shows. The repair on global routes also buffered about
3,000 nets into or over the ways for sharper edges that no limit asks for,
which added 3,100 buffers. DRC, LVS and flat timing across both levels
were not run.

The GDS holds the way's layout, merged in as a macro layout of the stream.
The way's copies of the kit's cells come in a second time, under names
such as ``FILLER_ASAP7_75t_R$1``. A merge that streams the top with an
empty ``mfib_way`` and then reads the way's GDS over it, replacing cells of
the same name, gave one copy of each cell. LVS will need one or the other.
