Top whole sign-off run
======================

The top was rebuilt on the way with its reworked grid and taken through its
first whole sign-off run. Three changes came before it. The ways draw their
measured power in the top's drop check, the way's abstract writes its supply
straps in pieces, and the GDS merge keeps one copy of each cell. A fourth,
end caps on the spine's V1 arrays, followed a DRC run of the earlier layout.

Way power
---------

The top's drop check takes each way's power from the way's own whole run,
which it looks for under ``build/signoff``. The way's runs are written to
``build/mfib_way/signoff_full``, so the ways drew no current in the earlier
checks of the top. The configuration now charges each way the 63.39 mW that
the way's latest whole run measured on the workload at TT. Of that, 58.2 mW
is the ten SRAMs, each with 2.8 mW of Liberty power and the 3 mW estimate of
the specification. The run before the grid change measured 63.46 mW.

Drop at the ways' pins
----------------------

With the ways drawing, the drop at their pins was estimated at 2.20% on VDD
and 2.37% on VSS on the routed top of run route-3, against the top's share of
1.5%. The estimates ran the router's drop analysis with sign-off's layer
resistances, sign-off's instance powers and the same feed points.

The analysis draws a block's current at one point of each pin rectangle. The
abstract gave each M5 strap three rectangles, the strap and a short stub at
each end, so a way's current entered at the middle and the ends of its straps
and reached the mesh through the few via stacks there. The worst stack
carried 1.2 mA, against 0.1 mA on average.

The abstract now writes each strap as pieces that meet halfway between the
landings of the top's via stacks, every 6 um for each net, VDD 1 um and VSS
4 um above the way's bottom edge. The end stubs are left out. The pieces
cover the whole strap, so the top's grid stage places the same stacks as
before. The current now enters at every landing, as the way's rails and SRAM
pins feed each strap along its length, and the largest stack current fell to
0.2 mA. The drop from the straps down to the way's cells is counted by the
way's own check.

.. list-table::
   :header-rows: 1

   * - Case
     - Ways' pins, VDD
     - Ways' pins, VSS
     - Worst, VDD
     - Worst, VSS
   * - whole straps, route-3 layout, estimate
     - 2.20%
     - 2.37%
     - 2.20%
     - 2.37%
   * - pieces, route-3 layout, estimate
     - 0.14%
     - 0.19%
     - 0.79%
     - 0.57%
   * - pieces, route-3 layout, sign-off grid and ir
     - 0.14%
     - 0.19%
     - 0.88%
     - 0.58%
   * - pieces, rebuilt on the reworked way, whole run
     - 0.10%
     - 0.13%
     - 0.54%
     - 0.48%

The bump pitch over the ways therefore stays at 50 um. The grid stage writes
the same feed points as before.

GDS merge
---------

The way's GDS already holds the kit cells that it uses. Handed to the DEF
reader as a macro layout beside the kit's libraries, it brought a second copy
of 118 kit and via cells into the top, under names such as
``FILLER_ASAP7_75t_R$1``. The stream now takes a layout whose only top cell
is a macro of the design as a hardened block. It streams the design with the
block as its LEF outline and then reads the block's GDS over it, so that
cells of the same name are replaced. Beforehand it checks that each such cell
is drawn the same in both, and it stops on a second copy of any cell or a
second top cell. It writes no time stamps, so a stream of the same layout
gives the same file.

On the route-3 layout the GDS went from 355 cells to 237, with the same
number of shapes on every layer, and lvs passed on it. The way streams as
before.

V1.S.3 in the spine
-------------------

A drc and lvs run on the route-3 layout with the merged GDS passed lvs and
failed drc.

.. code-block:: text

   fail rule/V1.S.3: 83 of 'Min. corner-to-corner spacing between two V1 instances—both
        without a 5 nm M2 end-cap : 30nm' at (520.07, 127.42) in mfib, (522.77, 127.42)
        in mfib, (547.07, 122.06) in mfib and 80 more; stock blocks have none

Of the 83 markers in 467 of the 2,332 windows, 66 lay in the spine and 17 in
the old GDS of the ways. The spine's grid uses the way's M1 to M5 via stack,
whose V1 arrays count as uncapped. The top's grid stage now gives them the
same M2 end caps as the way, 115,681 arrays in all. In a trial build with the
caps, the kit's deck found no V1.S.3 in a 50 um square around the first
markers, where the same square of the route-3 layout had 41.

Whole run
---------

``make top-final`` rebuilt the top on the reworked way (GDS ``dde401d5``) in
1.5 minutes. The flow's last stage gave +105 ps of setup slack at SS, +41 and
+12 ps of hold slack at SS and FF, the SRAM clocks within 14 ps of the
registers' mean and the ways within 21 ps.

The whole run took 26 minutes with 8 jobs, of which drc took 1,555 s, the
mutants 849 s and ir 831 s. It passed 28 checks, found nothing to judge in
four and failed two.

.. code-block:: text

   PASS  slack   setup/func/SS 0.11506 ns (at least 0); hold/shift/FF 0.010023 ns (at least 0)
   PASS  ir      drop/VDD 0.541 % (at most 1.5), 3.79 mV at clkbuf_0_sram_clock4451 (511.866, 203.85)
                 drop/VSS 0.48214 % (at most 1.5), 3.38 mV at clkbuf_0_sram_clock4449 (473.688, 204.66)
                 drop/VDD_SENS 0.24371 % (at most 1.5), 1.71 mV at u_sensor (531.18, 105.864)
   PASS  drc     ran 258 rules, 0 markers beyond the stock ones in 467 of 2332 windows
   PASS  lvs     7 of 7 items passed
   FAIL  levels  mfib_way: no run of its own has judged this GDS
   ERROR record  runs/signoff.csv has no row for mfib: run once with --record, and commit it

The levels check finds no whole run of the way under ``build/signoff`` for
this GDS. The way's run of the same GDS fails one slew pin, so the top cannot
pass before the way does. The record has no row for the top yet. Both items
now stand in ``signoff/pending``, and with those rows the same results read
SIGNOFF OPEN. The run itself ended in SIGNOFF FAIL, because the rows were
written after it.

The project's own checks then passed on the final layouts of both levels in
20 seconds: the targets of the way and the top, the sensor's keep-out, supply
and interface, flat timing in both modes at SS and FF (worst setup +79 ps in
func at SS, worst hold +9 ps in shift at FF) and the clock report at SS and
FF.

Not checked
-----------

The ways' 63.39 mW, the spine SRAMs' power and the sensor's 0.5 mW are
estimates, so the drops are estimates too. The pieces give every strap of a
way an equal share of its current, although the straps over the SRAMs carry
more than those over the band. The landings in the abstract hold only while
the ways sit on the core's bottom edge and the top's M8 straps keep their
pitch and offset. If these change, the pieces still cover the straps and the
current enters up to 3 um from a stack. The deck ran on a fifth of the
windows, and the end caps of the rest of the spine rest on that sample. lvs
traced the ways' GDS only to their pins.
