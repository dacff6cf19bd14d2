Reverse-path ECO
================

Release 1.2 changes the reverse-path check (*Interface*, section Priority
and reverse path) as a functional ECO on the routed and filled top of
release 1.1. ``rtl/`` and the layout scripts of release 1.1 are unchanged, so
make rebuilds that top, and ``eco/`` holds the change as two patches that make
applies to a copy under ``build/eco/src``: the RTL patch and the testbench and
model patch. The copy's synthesis, with the script and settings of release
1.1, is the equivalence reference of the ECO. The way, its database and its
views are those of release 1.1.

Logic difference
----------------

Three registers change their next state, and nothing else:

.. list-table::
   :header-rows: 1

   * - Register
     - D in release 1.1
     - D in release 1.2
   * - ``u_tag_shift.g_stage[2].g_check.rpf_match``
     - ``request_iif == request_rpf_iif``
     - the same, and ``request_rpf_iif`` not 0
   * - ``u_result.priority_rpf``
     - ``any_hit & rpf_direct``
     - the same, and not displaced
   * - ``u_result.priority_bitmap``
     - ``use_bitmap``
     - the same, and not displaced

A result is displaced when there is no (S,G) hit and either the (S,G) probe
saw an error under a (\*,G) hit, or any of the three error flags is set
under a group-range winner or a miss. The flags are registers
(``u_way_merge.sg_hit``, ``star_hit``, ``sg_err``, ``star_err`` and
``u_trie.range_err``) whose outputs are complements, so the term is
``sg_hit | ~sg_err & (star_hit | ~star_err & ~range_err)`` in four NAND2
gates on those outputs. The no-route term is two AND4 gates over the
complements of the eight ``request_rpf_iif`` registers and a NAND2. Each
changed register then takes an AND2 of its old input and its term, which
makes ten cells. The goals of the ECO's configuration were set from this
count before the ECO script was written: 10 cells added, none removed,
resized or moved, and 26 nets rerouted (the ten new nets and the sixteen
that gain or lose a pin) plus two neighbours each, 78 at most.

The patched copy's synthesis (``make eco-difference``) has 7 cells more
than that of release 1.1, and rebuilds the three cones from 67 to 68 cells
of other types (for example six inverters to one, seven XOR2 to eight).
Copying its cones into the routed top would remove and add some 60 cells
for the same function, so the script draws the ten-cell difference
instead, and equivalence then proves the ECO netlist equal to the copy's
synthesis.

.. code-block:: text

   cells: before 7003, after 7010, difference +7
   u_tag_shift.g_stage[2].g_check.rpf_match$_DFF_P_: cone before 17 cells, after 14 cells
   u_result.priority_rpf$_SDFF_PP0_: cone before 49 cells, after 52 cells
   u_result.priority_bitmap$_SDFF_PP0_: cone before 13 cells, after 14 cells

The ECO stage
-------------

``flow/mfib_eco1/eco.tcl`` reads ``build/mfib/6_final.odb``, finds each
register by its netlist name and stops when a query finds none or more than
one (``make test-eco-query`` renames ``u_result.priority_rpf`` on a copy and
sees the stage stop with ``eco: 0 registers match u_result.priority_rpf*,
not one``). It adds the gates, reconnects the three D inputs, and places each
new cell in the free span nearest the mean of the cells on its nets, with
every other cell held. Only fill and decap under a new cell are removed, the
gaps take plain fillers before routing, and the supplies are connected.
Only the nets of the new cells lose their wires. The router then routed
them with no violation in 3.5 s, and the stage extracted both corners and
found no path that misses, so nothing was repaired. The top's final stage
of release 1.1 then ran unchanged on the result (run eco-1).

Where hold misses, the stage puts a delay cell (HB4xp67) in front of each
missing endpoint and places and routes it as the new cells, for at most
four rounds, and it stops on a setup miss. The router's own hold repair
found no room in rows that are full of fill (``No room was found in the
rows for more hold cells``), so the stage inserts the cells itself. ``make
test-eco-repair`` gives the priority register 80 ps of hold uncertainty, so
that the ECO misses hold at FF by 43.0 ps, and sees the stage mend it with
three delay cells in two rounds.

.. code-block:: text

   added eco_no_route_low_gate AND4x1_ASAP7_75t_L at (543.078, 202.230) MX
   added eco_no_route_high_gate AND4x1_ASAP7_75t_L at (546.048, 202.230) MX
   added eco_interface_set_gate NAND2x1_ASAP7_75t_L at (544.590, 201.690) MX
   added eco_match_gate AND2x2_ASAP7_75t_L at (543.402, 194.940) R0
   added eco_later_error_gate NAND2x1_ASAP7_75t_L at (549.234, 119.070) MX
   added eco_star_kept_gate NAND2x1_ASAP7_75t_L at (549.720, 112.320) R0
   added eco_sg_kept_gate NAND2x1_ASAP7_75t_L at (548.208, 110.970) MX
   added eco_not_displaced_gate NAND2x1_ASAP7_75t_L at (548.532, 111.240) R0
   added eco_priority_rpf_gate AND2x2_ASAP7_75t_L at (547.722, 103.410) MX
   added eco_priority_bitmap_gate AND2x2_ASAP7_75t_L at (545.400, 72.090) MX
   added 90 plain fillers in the gaps
   repair: 0 cells added for hold in 0 rounds, none resized
   eco: 10 cells changed or moved, 26 nets routed again

Fifteen fill cells were removed under the new cells, thirteen decaps and
two fillers:

.. code-block:: text

   FILLER_725_9952 DECAPx6      FILLER_725_9966 DECAPx1     FILLER_725_9970 FILLERxp5
   FILLER_725_10009 DECAPx10    FILLER_723_9974 DECAPx10    FILLER_723_9996 DECAPx10
   FILLER_698_9966 DECAPx10     FILLER_417_10057 DECAPx10   FILLER_417_10079 DECAPx10
   FILLER_392_10079 DECAPx10    FILLER_387_10055 DECAPx4    FILLER_388_10060 DECAPx4
   FILLER_388_10070 FILLERxp5   FILLER_359_10050 DECAPx10   FILLER_243_9993 DECAPx10

All are of the RVT flavour (``_ASAP7_75t_R``). No logic cell was removed,
resized or moved.

Slack of the changed cones
--------------------------

``make eco-cones`` times, one corner a session on the final layout and its
SPEF, the setup and hold slack at each changed register and the worst
path from the registers whose outputs gain the new loads. It ran on release
1.1 (``ECO_CONES_TOP=build/mfib``) before the ECO script was written, and on
the ECO's top after (run eco-1).

.. list-table::
   :header-rows: 1

   * - Endpoint or source
     - Corner
     - Setup, 1.1
     - Setup, ECO
     - Hold, 1.1
     - Hold, ECO
   * - ``rpf_match`` of stage 2
     - SS
     - +578.0
     - +570.1
     - +111.7
     - +102.6
   * - ``rpf_match`` of stage 2
     - FF
     - +783.7
     - +776.1
     - +46.3
     - +46.7
   * - ``priority_rpf``
     - SS
     - +208.5
     - +188.3
     - +109.7
     - +129.4
   * - ``priority_rpf``
     - FF
     - +591.4
     - +581.5
     - +47.7
     - +56.9
   * - ``priority_bitmap``
     - SS
     - +371.5
     - +346.7
     - +200.3
     - +138.0
   * - ``priority_bitmap``
     - FF
     - +667.9
     - +660.1
     - +93.6
     - +62.3
   * - from the 8 interface registers
     - SS
     - +650.6
     - +635.5
     - +72.8
     - +77.9
   * - from the 8 interface registers
     - FF
     - +815.9
     - +804.3
     - +29.6
     - +32.2
   * - from the 5 flag registers
     - SS
     - +192.6
     - +181.2
     - +61.0
     - +73.3
   * - from the 5 flag registers
     - FF
     - +552.1
     - +546.4
     - +21.2
     - +27.4

Slacks are in ps, in the functional mode. The worst setup path into
``priority_rpf`` now starts at ``u_way_merge.star_hit`` and passes the new
NAND2 chain, 20 ps less than the old worst, and the flag registers' worst
path is still into the bitmap memory's address.

Sign-off
--------

The whole run of ``signoff/mfib_eco1.toml`` on these layouts, with
``--record``, passed (run signoff-7). Its frozen check compares the final
layout with ``build/mfib/final.def`` of release 1.1 and keeps ports, pins,
pin order, outline, clock tree, placement and logic, with the three changed
registers excepted. Fill is not compared by placement, so the removed fill
needs no exception.

.. code-block:: text

   PASS  frozen       8 of 8 items passed
           note: logic: frozen.except allows 3 changes
   PASS  goals        8 of 8 items passed
           cells_added 10 (at most 10), cells_removed 0, cells_resized 0,
           cells_moved 0 (each at most 0), nets_rerouted 26 (at most 78)
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS mfib_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The router moved no neighbour: the 26 rerouted nets are exactly the changed
ones, so the allowance of 52 was not used. The equivalence check proves the
ECO's final netlist equal to the patched copy's synthesis, and the rtl check
equal to the patched RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (signoff-6)
     - ECO (signoff-7)
   * - setup WNS at SS
     - +116.9 ps
     - +115.9 ps
   * - hold WNS (FF)
     - +11.9 ps
     - +11.9 ps
   * - power at TT on the workload
     - 288.29 mW
     - 288.29 mW
   * - cell area
     - 1,973.7 um2
     - 1,974.6 um2
   * - wire length
     - 360,868 um
     - 360,972 um
   * - static drop VDD, VSS, VDD_SENS
     - 1.06%, 0.48%, 0.24%
     - 1.065%, 0.481%, 0.244%
   * - synthesized cells
     - 6,991
     - 6,998

The worst VDD point is the one of release 1.1 (``sram_clock4270``, 7.45 mV
at 547.83, 204.93), whose cause is in the run record Top static drop in
release 1.1. The displaced-result gates lie 85 um and more south of it. The
no-route gates stand at y = 195 to 202 um, within 5 um of the level 3 clock
pair, and raised the figure by less than 0.001 point (1.0646% in
signoff-6).

What failed or was tried
------------------------

The first whole run of the ECO top stopped in gate simulation, structure,
crossings and the rtl check, because the new cells had the names of their
nets and the netlist reader refuses a cell and a net of one name. The cells
now take their net's name with ``_gate`` added. Its frozen check failed on
logic at exactly the three changed registers, which became the exception,
and its bench failed on the workload, since the testbench of release 1.1
expects a mode-2 pass with both interfaces 0: the workload's stimulus does
meet the new rule. With the testbench patch the workload passes unchanged.

``make test-eco-source`` applies a patch whose context names a signal that
the sources do not hold and sees the copy stop with ``Hunk #1 FAILED``.

The router is the flow's and needed no stand-in. Not checked: a setup
repair, which the stage does not have (a setup miss stops it).
