Way slew ECO and recorded sign-off
==================================

The way's whole run after the grid change (Way power grid) failed one
electrical item, the input of one channel feed buffer:

.. code-block:: text

   FAIL  electrical  slew/func/SS: 1 pins over; worst channel_feed3391/A 0.3548 ns (at most 0.32)

Its net, ``net4146``, runs from ``load_slew4145`` (a BUFx3) to three channel
feed buffers along the band. The router led it over the SRAMs and through
the die margin, 292 um for a 105 um span, which global routing had not
shown, so the flow's repair on global routes never saw the miss.

The stage
---------

``5_eco`` (``make way-eco``) runs on the routed database. It extracts the
wires with the kit's rules, lists every pin over its slew limit at SS, and
sizes each one's driver up through the cells of the same function and
threshold flavour until the worst load slew is a tenth under the limit,
since the sign-off's extraction read this pin within a tenth of the flow's
(0.355 against 0.383 ns). A net that no size mends is a wire too slow on its
own, and is routed again. Only resized cells move, with every other cell
locked; the nets of moved or resized cells lose their wires and are routed
again by incremental global and detailed routing. The stage extracts again
and repeats, at most three rounds, and stops with an error if a miss is
left.

.. code-block:: text

   eco: channel_feed3391/A at 382.7 ps against 320.0, net net4146 driven by load_slew4145/Y
   eco: load_slew4145 BUFx3_ASAP7_75t_R -> BUFx8_ASAP7_75t_R, worst load slew 278.1 ps
   eco: 1 cells changed or moved, 2 nets routed again
   eco: channel_feed2827/A at 371.3 ps against 320.0, net net2106 driven by rebuffer2106/Y
   eco: rebuffer2106 stays a INVx4_ASAP7_75t_R, since no size reaches 288.0 ps
   eco: 0 cells changed or moved, 1 nets routed again
   eco: 1 drivers resized in 2 rounds, no slew miss left

In the first round the router drew ``net4146`` straight (122 um, 88 ps at
the far buffer), and in doing so moved a neighbour, ``net2106``, onto a
detour of its own. The second round routed that net again, straight at
118 um and 157 ps. Both rounds of detailed routing ended with no violation
(25 s and under 1 s). The flow's slack after the stage, setup +69 ps at SS
and hold +14 ps at FF, is the same as before it.

The first version of the stage only sized drivers. On ``net2106`` it stopped
with ``eco: no cell like INVx4_ASAP7_75t_R drives rebuffer2106/Y within 288.0
ps``, which is how the rerouting of wire-bound nets came in.

What the stage changed
----------------------

The way's configuration now holds the routed database before the stage
(``5_route.def``) as the start of a ``[frozen]`` check, which keeps ports,
logic, clock tree, placement, pins, pin order and outline, with the resized
driver listed as its one allowed move. ``signoff run signoff/mfib_way.toml
--only frozen`` on the way of this record:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 64 s
           note: placement: frozen.except allows 1 changes
   cells_added 0, cells_removed 0, cells_resized 1, cells_moved 1, nets_rerouted 257

The resized BUFx8 was legalised two rows, 0.54 um, north of the BUFx3. The
check counts 257 nets whose wires differ, against the three that the stage
cut: the detailed router's repair passes redraw wires of neighbouring nets
as well, and the stage reads their slew again in its next extraction, as
the sign-off does.

The strap shift tried earlier (``pdn-9`` in the run table) also removed the
detour, but by rebuilding the way from a moved grid, with no cause that
could be shown for the router's choice; it was not taken.

Recorded whole run
------------------

``make signoff-way SIGNOFF_FLAGS=--record`` on the way after the stage,
with its views rebuilt:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS mfib_way: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack
     - +0.088 ns (func, SS)
   * - hold slack
     - +0.013 ns (func and shift, FF)
   * - worst slew at SS
     - 0.237 ns, ``_11198_/B``, against 0.32
   * - drop
     - VDD 0.28%, VSS 0.34%
   * - clock skew, clock slew at TT
     - 22.2 ps, 22.7 ps
   * - power at TT
     - 63.40 mW, of which the SRAMs 58.21 mW
   * - cell area, utilization
     - 1,862.9 um2, 55.4%

The figures stand in ``runs/signoff.csv``, which the record check of later
runs compares against.
