Top clock tree
==============

The top's trees were built on the placed top, with the way's timing views
read at SS and FF and hold repaired at both corners. Figures come from the
clock balance lines that the tree stage prints (offsets against the mean
latency of the spine's ``clk`` registers) and from its timing summary.

Way views from the placed way
-----------------------------

The first tree was built while the way's views still came from its
placement. Their ``clk`` pin showed 440 fF, the whole of the way's clock
net, and no insertion delay. The tree ran 21 levels deep, its latency rose
to 744 ps and the slew at the leaf that drives a way reached 950 ps. Such
views are of no use for the top's tree, and the later runs read views
written from the way's tree (6 fF at ``clk``, 217 to 226 ps of insertion
delay at SS, 132 to 136 ps at FF).

SRAM clocks
-----------

In the same run the SRAM clock pins were taken off the clock for the build
and joined afterwards to the nearest leaf that drives flip-flops alone and
reaches the ``clk`` port through buffers alone. Most leaves near the trie
memories sit behind the trie stages' clock gates, and a leaf behind a gate
would gate the memory as well, so the leaves that qualified stood 36 to
85 um from the memories.

.. code-block:: text

   clock: SS, u_trie.g_level[0].u_sram.u_ram/clk +141.1
   clock: SS, u_trie.g_level[2].u_sram.u_ram/clk +80.5
   clock: SS, u_result.u_bitmap.u_ram/clk +36.9

Each SRAM clock pin now hangs on a buffer of its own beside the pin, put in
before the tree, so that the builder takes the buffer as a sink of the
register tree and balances the branch behind it. With the routed way's
views the seven SRAMs landed within 19 ps of the registers' mean at both
corners after extraction, inside the 25 ps that the stage checks.

Ways
----

The builder takes the way's insertion delay from its view and reaches the
way's ``clk`` pin early by that much. After extraction the way's registers
land 12 to 33 ps after the spine's at SS and up to 18 ps after at FF,
inside the 45 ps that the specification allows between neighbouring ways.
Inner and outer ways on one side stay within 19 ps of each other. The register tree has a
mean latency of about 430 ps at SS, set by the wire from the north edge to
the outer ways plus the way's own 226 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Way views
     - SRAM clocks
     - Mean latency SS
     - SRAM offsets SS
     - Way offsets SS
   * - first
     - placed
     - joined after the tree
     - 713 ps
     - +27 to +141 ps
     - -26 to +6 ps
   * - second
     - routed way
     - branch buffers
     - 432 ps, extracted
     - -19 to +7 ps
     - +12 to +33 ps

Hold
----

Before repair, the request inputs missed hold by up to 86 ps at SS. Their
budgets count from the mean clock arrival, which the constraints take at a
reference register, and the timer then gives no credit for the clock path
that the reference register and the request register share. The 5% early
and late derates on a tree of about 600 ps account for 60 ps of the miss.
The sensor's inputs missed by 453 ps at FF, against their 0.5 ns hold on
the same ``sens_clk`` edge. Repair added about 1,530 hold cells at the tree
and 220 more on global routes, 11 or 12 delay cells on each sensor input.
After extraction hold is met by 39 ps at SS and 12 ps at FF.

Not done
--------

A launch of the sensor's inputs on the falling edge of ``sens_clk`` would
give them half a period of hold at every corner without delay cells. It
needs an RTL change and a chain order with the falling-edge flip-flops
first, and was not tried. It was made later (run record Sensor inputs on
the falling edge).
