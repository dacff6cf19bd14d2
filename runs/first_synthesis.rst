First synthesis
===============

Both levels were synthesized at the slow corner (SS, 0.63 V, 100 C) from the
RTL as it first elaborated, with the functional constraints and the port
drivers and loads, by this command.

.. code-block:: sh

   make build/synth/mfib_way/synth.v build/synth/mfib/synth.v

``mfib_way`` is built alone, and ``mfib`` with its four ways as black boxes.
Each level takes about two seconds on eight threads. The tool behind each
step is named in Tools, section Steps.

Counts
------

Cells are standard cells, without the memories, the sensor and the ways.
Buffering of wide nets is left to layout, so the netlists hold few buffers.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Buffers
     - Clock gates
     - SLVT cells
     - Macros
   * - ``mfib_way``
     - 7,099
     - 2,626
     - 5
     - 14
     - 16 (0.2%)
     - 10 ``fakeram_256x128``
   * - ``mfib``
     - 6,958
     - 2,721
     - 9
     - 50
     - 113 (1.6%)
     - 6 ``fakeram_256x64``, 1 ``fakeram7_64x256``, the sensor, 4 ways

Every flop is DFFHQNx1 of the LVT library, ready for the swap to SDFHx1.

The way is far smaller than the requirements' estimate of 22,000 cells, and
its cell area of about 1,380 um2 is below the 3,000 to 4,000 um2 assumed in
the floorplan. With the plan's rule of 54% over a 198 um high way, the width
comes out at (14,045 + 1,380) / (0.54 x 198) = 144 um, before scan
insertion, the clock tree and repair add their area. The spine, at 6,958
cells, is also well under its estimate of 11,000.

Port budgets and SLVT share
---------------------------

The first run charged the depth of the clock tree to every port, because
the port delays name the real clock before the tree is built. The way's
outputs, which must be valid 400 ps after the clock, then became its
latest paths (``key_rst_n`` to ``far_key_rst_n``), and synthesis spent SLVT
cells on them. The port budgets of the specification count from the mean
clock arrival at the registers, so synthesis now takes the clocks with no
latency. The way's latest path then became the CRC into the memory address,
as the plan expects.

Synthesis also prices the SLVT twin of a cell above its area. The price
was raised from 4% to 30%, so that synthesis leaves nearly all of the
specification's 28% to repair in layout. Neither change moved the estimated
timing of the way by more than a few picoseconds.

.. list-table::
   :header-rows: 1

   * - Run
     - Way cells
     - Way SLVT
     - Way estimate
     - Top cells
     - Top SLVT
   * - tree charged to ports, price 4%
     - 7,156
     - 5.6%
     - missed by 3 ps
     - 6,950
     - 2.0%
   * - no tree at ports, price 4%
     - 7,063
     - 1.8%
     - met, 5 ps to spare
     - 6,944
     - 1.9%
   * - no tree at ports, price 30%
     - 7,099
     - 0.2%
     - met, 3 ps to spare
     - 6,958
     - 1.6%

Timing
------

At the top, the estimate of synthesis reports ``pclk`` missed by about
80 ps, on paths from ``presetn`` to the counter copies in the update unit.
Those registers also end the bounded crossing from ``clk``, and the estimate
gives each pin a single required time, so the miss is an artefact.
OpenSTA, with the same constraints, finds 1.3 ns of slack on ``pclk``.

OpenSTA on the netlists in functional mode, with ideal clocks and no wires,
gave for the way

.. code-block:: text

   g_channel[0].u_channel.g_memory[0].u_bank.u_sram.u_ram/addr_in[0] (fakeram_256x128)  920.00 1001.40  -81.40 (VIOLATED)
   worst slack max -81.40
   key_data[0]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)   14.62    0.67  -13.95 (VIOLATED)

and at the top, the worst setup endpoint of each clock and the worst hold
endpoint:

.. code-block:: text

   u_trie.g_level[5].result[0]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  962.69  798.36  164.32 (MET)
   apb_prdata[4] (output)               5970.00 4666.90 1303.10 (MET)
   u_update.u_sensor.u_code_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 19909.76 2176.57 17733.18 (MET)
   u_sensor/start (tvsense)              508.00   59.09 -448.91 (VIOLATED)

The way's worst path runs from the key register through ten XOR levels of
the CRC and the address select, which end at 720 ps, to one address net
that drives all ten memories. That net is left unbuffered for layout and
carries 50 fF with a 577 ps slew, so the miss should close once placement
buffers it.

The sensor's inputs miss hold by 449 ps, because the sensor needs 0.5 ns of
hold and its control registers launch on the same edge. Synthesis does not
fix this. A launch on the falling edge of ``sens_clk`` would meet the
1.5 ns setup and the hold together. The key bus, request and APB inputs
miss hold by up to 14 ps against their zero minimum input delay, which hold
repair in layout covers.

Slots per bucket
----------------

The way came out at 7,099 cells with ``SLOTS`` = 4, the top of the range
that the requirements allow (2 to 4), against an estimate of 22,000. Fewer
slots would only take it further from the estimate, so ``SLOTS`` stays at
4, which is nearest, and the way keeps its full function: four slots, ten
memories and 4,096 entries over four ways. The estimate is off by about
three times. Most of it would be logic that this design does not need: the
1,280-bit compare maps to XOR and AND trees of large ASAP7 cells, and the
four CRC trees share their inputs. The planned size is therefore corrected
to the synthesized figure and the way's width follows from it, as the
floorplan rule says. The whole engine synthesizes to 4 x 7,099 + 7,051 =
35,447 cells against the requirements' 99,000.

With the margin that the top was later given on its core clock (see First
placement), the top's count moved to 7,051 cells.

Not checked
-----------

No equivalence check was run on these netlists. The top was timed without a
view of the way, so no path into or out of a way was timed, and no path was
timed with wires or a clock tree. The RTL was still being completed during
these runs, so the counts will move.
