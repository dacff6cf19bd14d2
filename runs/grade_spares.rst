1,100 MHz grade: spare cells of the second base
===============================================

The grade's top of release 1.4 carries 20 groups of spare cells (360
cells), placed after global placement and fixed before detailed placement
(*Specification*, section The grade's second base). The way carries none
(run record 1,100 MHz grade: the second base, runs w-1 and w-2), so this
record has no table for it.

The table below is the report that ``make GRADE=1100 spare-reach``
(``scripts/spare_reach.tcl``) wrote on the routed top of run release-9
(``build/checks_1100/mfib/spare_reach.txt``), copied here unchanged. For each
group: its centre, its cells (16 gates and two ties), the number of
registers within 10 um of its centre (Manhattan, centre to centre), and the
worst setup slack at SS among them at the D pin and on the paths that leave
the register, with the register that has the worst D slack. Then the
priority stage's reverse-path register and its nearest group, and the reach.

.. code-block:: text

   # spare cells of mfib, grade 1100, setup slack at SS
   # written by scripts/spare_reach.tcl
   group           x_um      y_um cells   near d_slack_ps q_slack_ps  worst_near_register
   spare_g01     546.99     91.12    18    201      295.1      150.0  u_request.east_key_data[56]$_DFF_P_
   spare_g02     528.96     49.01    18     64      284.2      233.9  u_update.u_core.wait_count[9]$_SDFFE_PP0P_
   spare_g03     534.95     40.09    18     93      150.0      223.2  u_result.res_rpf_ok$_SDFF_PP0_
   spare_g04     542.08     80.06    18     26      345.9      150.0  u_result.priority_data[26]$_SDFF_PP0_
   spare_g05     547.97    121.09    18    218      257.6      350.2  u_way_merge.way0_data[30]$_DFF_P_
   spare_g06     534.95     64.12    18      9      477.9      232.7  u_result.res_kind[1]$_SDFF_PP0_
   spare_g07     546.99    107.06    18    178      183.1      157.2  u_result.priority_rpf$_SDFF_PP0_
   spare_g08     519.99     47.92    18    136      284.2      236.2  u_update.u_core.wait_count[9]$_SDFFE_PP0P_
   spare_g09     543.00    130.00    18    139      139.5      224.7  u_request.request_grp[77]$_DFF_P_
   spare_g10     528.96     54.95    18     34      372.5      236.2  u_update.u_core.acknowledge$_SDFF_PP0_
   spare_g11     529.98    119.47    18     45      154.8      233.5  u_request.request_src[103]$_DFF_P_
   spare_g12     533.98    122.98    18     24      177.6      233.5  u_request.request_src[124]$_DFF_P_
   spare_g13     535.98     39.02    18    110      150.0      223.2  u_result.res_rpf_ok$_SDFF_PP0_
   spare_g14     542.08    135.94    18     96      123.0      224.7  u_request.request_grp[50]$_DFF_P_
   spare_g15     546.40    174.56    18     66      145.4      249.0  u_request.request_tag[1]$_DFF_P_
   spare_g16     513.89    114.34    18     53      117.0      347.9  u_request.request_src[5]$_DFF_P_
   spare_g17     498.66    162.13    18      8      615.8      395.1  u_trie.g_level[0].g_row.row[6]$_DFF_P_
   spare_g18     585.17    190.22    18      5      252.2      670.9  u_trie.g_level[4].g_row.row[7]$_DFF_P_
   spare_g19     515.40    204.25    18      8      166.8      449.1  u_request.request_vrf[6]$_DFF_P_
   spare_g20     654.35    105.70    18      1      573.0      542.8  u_reset.east_rst_n$_DFF_P_
   register u_result.priority_rpf$_SDFF_PP0_ at (548.07, 101.66): nearest spare_g07, 6.48 um; setup slack +183.1 ps at D, +593.6 ps after Q
   pass 20 groups of 360 cells, at least 1
   pass reach 36.56 um over 2733 registers, at u_trie.g_level[1].result[27]$_DFF_P_; bound 40
   pass near reach 7.34 um over 110 registers (u_result.* {u_tag_shift.g_stage\[*\].g_check.*}), at u_result.priority_data[3]$_SDFF_PP0_; bound 10

Reading it for a change of function:

- The result and reverse-path unit and the check stages have groups 1 to 14
  (7.34 um reach over their 110 registers, bound 10 um). The registers near
  those groups keep at least +123 ps of setup slack at their D pins at SS,
  and ``u_result.priority_rpf`` +183.1 ps at D and +593.6 ps after Q, 6.48
  um from ``spare_g07``. A new gate there costs about 20 um of wire, some
  10 ps at SS beside its own delay.
- Every other spine register has a group within 36.56 um (bound 40 um), the
  farthest being a trie level 1 result register. A gate that far costs up
  to about 80 ps at SS.
- Groups 11 to 14 each stand within 7 um of another group (13 beside 3,
  14 beside 9, 11 and 12 beside each other at the sensor's keep-out). Where
  a group had to stand off the point that the cover chose (in the keep-out,
  or on a memory's halo), a few registers fell just out of its 7 um aim, and
  the cover added a group for them.
- Each group's cells are listed with their places and ties in the hand-off
  package (``mfib/mfib_spare_cells.txt``, ``make GRADE=1100 handoff``).

``make GRADE=1100 test-spare-reach`` runs the same check with group
``spare_g01`` taken out; it failed as it must, with the near reach at
20.90 um (``u_result.priority_data[20]``) against 10 um.
