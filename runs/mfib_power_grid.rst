Top power grid
==============

The top's grid was sized with static drop runs on the placed top, before
the clock tree. The bumps were entered as feed points on the M9 straps
under each 16 um pad, on the sites of *Integration notes*, section Bumps.
Layers took the resistances that sign-off reads (0.4 ohm a square on M8
and M9, 11.8 ohm a cut on V5 and 8.2 on V6 and V7). The loads were
estimates: 60 mW for each way (30 mW of SRAMs and about 30 mW of cells and
clock), 15 mW of spine cells spread by cell area, 1.5 mW for each spine
SRAM and 0.5 mW for the sensor. Drops are given against 0.7 V.

First grid
----------

The first grid had six M9 straps of 1.6 um under each bump column, M8
straps of 1.6 um alternating every 2.6 um, and via stacks from M8 to the
M5 straps of two rows of cuts. It missed the top's share of 1.5% at the
ways, and VSS was worse than VDD because two VSS bump columns cross the
outer ways against three of VDD.

.. code-block:: text

   u_way3,VDD,M1,934.5060,105.8400,0.684449
   u_way0,VSS,M1,123.2760,105.8400,0.022397

Cause
-----

The solver puts a way's current on its supply pins at one point for each
pin rectangle. The way's abstract gives every M5 strap three rectangles,
the strap and a short stub at each end, so a third of the current enters
at each end of the strap and a third at its middle. From there it runs
along the way's own 0.12 um straps to the nearest via stack of the top.
With M5 set to a near-zero resistance, the worst VSS drop at the ways fell
from 15.7 mV to 5.5 mV, and with V5 to V7 near zero to 11.6 mV. Ten of the
16 mV are therefore wire inside the way that its own analysis already
counts against its 0.5%.

Changes
-------

M9 got seven straps of 2 um, the widest that the deck allows, at a pitch
of 3 um, and M8 straps of 2 um alternating every 3 um. Via stacks got six
rows of cuts. A stack over the whole M8 strap width gained 0.5 mV more on
VSS, but its M6 landing would be 2 um across the layer's direction, where
the deck allows 0.64 um. The cut pitch is 0.078 um from M5 to M8 and
0.114 um from M8 to M9.

.. list-table::
   :header-rows: 1

   * - Grid
     - Ways, VDD
     - Ways, VSS
     - Spine cells, VDD
     - Spine cells, VSS
   * - first
     - 2.22%
     - 3.20%
     - 1.33%
     - 1.39%
   * - six rows of cuts on the way stacks
     - 1.60%
     - 2.67%
     - 1.33%
     - 1.41%
   * - as built
     - 2.10%
     - 2.25%
     - 1.11%
     - 1.23%

The middle of each way strap now lies under an M8 strap of VSS and 1.4 um
from one of VDD, which moved the ways' VDD drop up and their VSS drop down
against the grid with six rows. The spine's worst cells stand at the east end of the rows cut by the
sensor keep-out, 4 um of M1 rail from the nearest M5 strap, and at the
foot of the channel between ``u_way0`` and ``u_way1``. ``VDD_SENS`` dropped
0.26% to the sensor's pins.

Sign-off
--------

The first sign-off run of the routed top missed VSS by 0.03% at a clock
buffer at the end of a channel row, 4.5 um of M1 rail from its next VSS
strap. The spine's M5 straps were then set to alternate every 1.35 um, half
the ways' pitch, as *Top routing and first sign-off runs* records. The run
after that read 0.88% on VDD, 0.58% on VSS and 0.24% on ``VDD_SENS``.

Open points
-----------

In those runs the ways drew no current, because the top takes each way's
power from the way's own sign-off run, which had not been made. With the
estimated 60 mW a way the ways' pins read 2.1% on VDD and 2.25% on VSS, for
the reason above. Splitting each supply strap of the way's abstract into
short rectangles would spread the current as the way draws it.
