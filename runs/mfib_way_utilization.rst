Way at 54%
==========

The routed way of run rebuild-1 stood at 55.44%, against the 54% of the
specification, because the floorplan sized the core from the synthesized
cells (1,568.8 um2), while the routed way holds 1,862.9 um2 of logic cells
and 123.9 um2 of taps. The own check then allowed 53.5% to 57.0%.

The core width is now taken from the routed figure, 1,986.8 um2 (setup of
the way, ``routed_cell_area``), which gives 149.85 um against 145.908. The
check of the routed way allows half a point either side of 54%, and the
placement check 52% to 54.5%, since the tree and repair cells come after
placement.

.. code-block:: text

   floorplan: cells 1568.8 um2 synthesized and 1986.8 um2 routed, SRAMs 14044.8 um2, core 149.850 x 198.180 um

The check, run on the routed way of rebuild-1 (the old width), fails as it
must:

.. code-block:: text

   check_targets: MISS utilization (55.44% of 28916 um2, planned 54%, allowed 53.5% to 54.5%)

Channels
--------

The first layout at the new width shared the extra 3.94 um out as before,
two parts each to channels A and B and one to C. Global routing then ended
with 401 gcell edges short of tracks (GRT-0116), all horizontal, along the
pin edge of column 2 and over columns 1 and 2, where the band is the only
way east and west between channels A and B. Placement had put 2,297 cells
in the band over columns 1 and 2, against 1,839 in rebuild-1.

.. code-block:: text

   [WARNING GRT-9012] 6% of the die asks for more than detailed routing can fill, up to 150% near (74.1, 166.4) um.
   [ERROR GRT-0116] Global routing finished with congestion.

A partial placement blockage of 35% over that stretch of the band (trial
x1) pushed the cells east, and 14 edges stayed short near (106.0, 110.6).
With channels A and B kept at the 24.894 um with which the way had closed,
and channel C taking the rest (16.462 um against 12.52), global routing
ended with no overflow (trial x2), and the band held cells much as before.

Detours at the read-pin corner
------------------------------

Detailed routing of that layout ended clean, but the ECO stage found two
nets over the slew limit, each led far round the south read-pin corner of
column 2, where channel B meets the band. The global routes of both were
direct, so the detours are the detailed router's.

.. code-block:: text

   eco: rebuffer2410/A at 470.1 ps against 320.0, net _05833_ driven by _10769_/Y
   eco: _11920_/A at 384.9 ps against 320.0, net _01723_ driven by g_channel[1].u_channel.g_memory[1].u_bank.g_group[3].g_used.bucket[0]$_DFF_P_/QN

The channel-feed detour of rebuild-1 through the die margin did not come
back. Three floorplan causes were tried on the corner, each rebuilt from
the floorplan:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Nets over the slew limit
     - ECO stage
   * - w2
     - none
     - 2, wires of 244 and 167 um for boxes of 61 and 31 um
     - four shorts left at the corner after rerouting
   * - x3
     - regular straps 0.144 um further west, as in pdn-9
     - 1, 188 um for a box of 32 um
     - no legal site for the resized flip-flop
   * - x5
     - no strap stacks within 0.5 um of a pin edge, 8 um into the band
     - 1, 192 um for a box of 39 um
     - clean
   * - x6
     - each channel's key copy registers moved onto their loads
     - not routed, 2,825 edges short of tracks at global route
     -

Every detour turned at the same corner, whichever grid stood there, so the
cause is the crowding of read-pin wires and band traffic at the mouth of
channel B, and not the grid. The floorplan keeps its grid, and the ECO
stage mends what remains.

ECO stage
---------

The stage now lets the cells within 3 um of a resized cell move when it
finds no legal site among held cells, and routes again the nets that the
router names at a violation, at most twice. On the layout of trial w2 it
resized one flip-flop and ended clean:

.. code-block:: text

   eco: g_channel[1].u_channel.g_memory[1].u_bank.g_group[3].g_used.bucket[0]$_DFF_P_ SDFHx3_ASAP7_75t_R -> SDFHx4_ASAP7_75t_R, worst load slew 179.5 ps
   eco: 1 cells changed or moved, 6 nets routed again
   eco: 4 violations left, 7 nets named there routed again
   eco: 1 drivers resized in 1 rounds, no slew miss left

.. list-table::
   :header-rows: 1

   * - Figure
     - rebuild-1
     - this layout
   * - core
     - 145.908 x 198.18 um
     - 149.85 x 198.18 um
   * - utilization, routed
     - 55.44%
     - 53.95%
   * - channels A, B, C
     - 24.894, 24.894, 12.52 um
     - 24.894, 24.894, 16.462 um
   * - setup and hold in the flow after the ECO
     - +70 ps SS, +15 ps FF
     - +43 ps SS, +15 ps FF
   * - SLVT share
     - 7.3%
     - 4.9%

The sign-off figures of this layout are in the run record Both levels
signed off.
