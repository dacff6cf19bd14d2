1,100 MHz grade: starting point
===============================

The grade's two levels were synthesized from the sources of release 1.2 at a
909 ps clock, with scan flip-flops and clock gates, and placed on the
floorplan of release 1.1 with the derates and the 30 ps setup uncertainty of
the constraints (run g-1, commit f1a6f88, ``make GRADE=1100``). The worst
paths of each group were read with ``scripts/path_groups.tcl`` at SS on the
placed way (``build/mfib_way_1100/3_place.odb``), on the way after global
routing, and on the top placed against the placed way's views
(``placed_views``), since the top's own layout needs the routed way. Flat
timing needs both routed levels, so the flat starting point is that of the
first routed pair (run g-2, run record *1,100 MHz grade: closure*).

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at 909 ps
     - Cells at 1.0 GHz
     - Synthesis estimate
   * - way
     - 7,233
     - 7,099
     - ``clk`` met with 2 ps to spare
   * - spine
     - 7,071
     - 6,998 (release 1.2)
     - ``clk`` met; its worst estimate is an APB path 83 ps over ``pclk`` (76 ps in release 1.2)

Way
---

Placed (estimated wires, ideal clock), run g-1:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst (ps)
     - Path
     - Made of
   * - register to register
     - +16.4
     - bucket register of memory 3, channel 0, to ``near_res_data[12]``
     - 11 cells 695.8 ps, wires 5.8 ps, no hold cell
   * - register to SRAM (address)
     - +1.0
     - ``key_data[78]`` through the hash to ``addr_in[3]`` of memory 0,
       channel 0
     - 15 cells 552.9 ps, wires 200.0 ps
   * - register to output
     - +90.7
     - ``probe_key[251]`` to ``scan_out[0]``
     - one cell, no hold cell yet
   * - SRAM to register
     - +581.1
     - read data to the bucket registers
     - wire only
   * - input to register
     - +299.2
     - ``way_id`` to the SRAM address (bounded by one period)
     -

At 1.0 GHz the placed way read -4.0 ps in its own summary. At 909 ps both the
compare and the address path stand within 17 ps of zero at placement, so
the way starts about where its 1.0 GHz placement did: timing-driven
placement and repair see the 909 ps clock from the first run, and SLVT went
from 0.2% after synthesis to 9.6% of the cells at placement (7.2% at
1.0 GHz).

After the tree and global routing of run g-1 (``5_1_grt``):

.. list-table::
   :header-rows: 1

   * - Group
     - Worst (ps)
     - Made of
   * - register to register
     - +48.9
     - key copy of channel 0 to ``near_res_data[20]``: 13 cells 630.3 ps,
       wires 47.9 ps, no hold cell
   * - register to output
     - +27.7
     - ``key_data[56]`` to ``far_key_data[56]``: 3 cells 145.7 ps and one
       hold cell of 90.6 ps; ``key_data[2]`` has two hold cells, 157.0 ps
   * - register to SRAM
     - +44.7
     - ``key_data[32]`` to ``addr_in[1]``: 16 cells 539.2 ps, one hold cell
       of 33.8 ps
   * - flow summary, SS
     - +6 (WNS), hold +15 at FF
     -

No hold cell stood on a path into a register's D pin within 85 ps of setup
(458 HB cells read, run g-1 at global route). The 35 ps hold cell of
release 1.1 in front of ``near_res_data`` has no counterpart: the compare
path ends on the register with no hold cell. The hold cells that cost setup
are those of the far key outputs, whose hold budget (60 ps after the mean)
asks for a cell on the output's only path.

Top
---

Placed against the placed way's views, run g-1 (ideal clock):

.. list-table::
   :header-rows: 1

   * - Group
     - Worst (ps)
     - Path
   * - input to output (APB)
     - -28.8
     - ``apb_paddr[5]`` to ``apb_prdata[4]``, 22 cells 1,282.7 ps and wires
       685.3 ps in the 10 ns ``pclk`` cycle; SLVT 0.6% at placement
   * - SRAM to register
     - +45.7
     - trie level 4 read to ``u_trie.g_level[5].result``, 10 cells 544.7 ps
   * - SRAM to SRAM
     - +68.4
     - trie level 4 read to the address of level 5
   * - register to register
     - +84.7
     - tag pipeline to ``u_result.priority_rpf``

The APB path does not depend on ``clk``. It met with +131.7 ps at the
1.0 GHz top's placement, where SLVT stood at 7.0%, and the repair after the
tree closes it (run g-2). The top's own ``clk`` paths keep +45.7 ps or more,
about what the 1.0 GHz top's +116.9 ps less 91 ps leaves.

Shares of the closure steps
---------------------------

The miss that the 1.0 GHz layouts foresaw (17 ps in the way, 28 ps flat) did
not appear at placement or global route: the grade's way starts at +16.4 ps
placed and +6 ps on global routes (flow summary). The steps were therefore
given these shares:

.. list-table::
   :header-rows: 1

   * - Step
     - Share
     - What the reports showed
   * - hold at its cause
     - none needed on setup paths; the way's output and key-register hold
       cells are the work
     - no hold cell within 85 ps of setup at a D pin; the tree clocked the
       key registers 3.3 ps after the mean (13.5 ps at 1.0 GHz) and the way
       took 298 hold cells at the tree (81 at 1.0 GHz) and 409 on global
       routes (204)
   * - SLVT
     - as the repair chooses
     - 9.6% at placement, against 28%
   * - placement and sizing
     - all, from the first run
     - the placed way met; the top's clock balance failed the flow's 45 ps
       guard (u_way0 49.2 ps early at SS)
   * - RTL
     - none
     - no path missed after the tree

Not done here: the flat timing of the placed levels (the flat scripts read
routed netlists and parasitics), and the top's groups with the routed way's
views, which run g-2 gives.
