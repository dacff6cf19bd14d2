Sensor inputs on the falling edge
=================================

The sensor samples ``en``, ``start`` and ``trim`` on the rising edge of
``sens_clk`` and needs them held 0.5 ns after it. The registers of
``mfib_sensor_if`` that drive these pins launched on the same edge, so the
hold repair had to make up about half a nanosecond on each of the eight
nets. In the top's build before this change the tree stage began its hold
repair at the sensor:

.. code-block:: text

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -465.967 | -11246.385 | u_sensor/start

The repair left 12 or 13 delay cells (``HB1xp67`` to ``HB4xp67``) on each
sensor input, and the routed top had 15 to 17, counted from each ``tvsense``
pin back through single-input cells to its flip-flop. Each net also holds
the inverter that follows the flip-flop's ``QN``.

Change
------

``sensor_enable``, ``sensor_start`` and ``sensor_trim`` now load on the
falling edge of ``sens_clk``, with the same synchronous reset from the
sensor domain's reset and the same conditions. ``control_acknowledge`` stays
on the rising edge. The path into the sensor now has half a period of hold,
and 10 ns less the sensor's 1.5 ns setup for clock to output and wire.
Synthesis maps the three registers to eight ``DFFLQNx1``, which the scan
swap turns into ``SDFLx1``.

The sensor samples a control write one ``sens_clk`` cycle earlier than
before. With edge C the first ``sens_clk`` edge that sees the write's
request, the sensor samples it at C + 2 instead of C + 3, raises ``done`` at
C + 18 instead of C + 19, and the codes reach ``SENSOR_DATA`` 20 ns
earlier. *Interface*, section Sensor, now gives these edges. Before, it gave
no edge for the crossing, which is why two control mutants of this unit
survived every draw.

Scan order
----------

The stitch collected only ``SDFH`` flip-flops, and would have left the new
ones off every chain. It now takes ``SDFL`` as well, finds their domain
through the same ``CLK`` pin, and puts a domain's falling-edge flip-flops at
the ``scan_in`` end. In a chain that holds both kinds only the rising-edge
part may turn round to end nearer ``scan_out``. On the placed top:

.. code-block:: text

   scan: chain 27 on sens_clk, 34 flip-flops, 8 of them on the falling edge, 64 um between them

Chain 27 starts with ``sensor_start``, ``sensor_enable`` and
``sensor_trim[2]``, ``[0]``, ``[3]``, ``[5]``, ``[4]``, ``[1]``, all
``SDFLx1``, followed by the two stages of ``u_sync_control_request`` and
then the rising-edge flip-flops. The synchronizer pairs stay together and no
chain ends on a first stage (``make check-top-floorplan`` meets every
target).

The shift check compared ``scan_out`` and changed ``scan_in`` exactly at
the falling edge. A chain with its falling-edge flip-flops at the tail still
gave every bit on time there, because the comparison saw their outputs from
the cycle before. It now compares and drives 1 ns after the falling edge,
when both kinds have shifted, and a falling-edge flip-flop behind a
rising-edge one then shows as a chain one bit short. ``make
test-scan-edge-sim`` stitches chain 27 of a copy of the placed top again
with the eight falling-edge flip-flops at its tail, and expects the check to
fail that chain alone.

Results
-------

The way was not built again. Its views and placed netlist were held with
``make -o``, because ``NUM_CORES=4`` and the changed stitch script change
the way's stage sums.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make test``
     - 12 of 12 runs pass, 55 s
   * - ``signoff run signoff/mfib.toml --only bench,coverage,mutants``
       (``--out build/signoff/mfib.function``), RTL change alone
     - bench passes, 100% of 458 lines and 177 branches, 30 of 30 mutants
       and 18 of 20 in control, the same two sensor survivors as before
   * - the same, with the sensor timing part of the bench
     - bench passes, 100% of 458 lines and 177 branches, 30 of 30 mutants
       and 20 of 20 in control
   * - ``--only mutants --seed 1``, ``2`` and ``3``, with that part
     - 30 and 20, 29 and 19, 27 and 18 (all, control), no survivor in the
       sensor interface
   * - synthesis of the top
     - 7,003 cells, 8 of them ``DFFLQNx1``
   * - ``make equiv-top``
     - equivalent (exit 0)
   * - ``make top-place``
     - setup +113 ps at SS, ideal clocks
   * - ``make scan-top-sim``
     - 28 of 28 chains pass, 602 bits each
   * - ``make xprop-top-sim``
     - no unknown output after reset
   * - ``make test-scan-edge-sim``
     - chain 27 fails with 408 of 602 bits wrong, 27 passed and 1 failed,
       as required
   * - ``make scan-way-sim test-scan-sim``
     - 5 of 5 chains pass, and the cut chain still fails
   * - ``make top-cts``
     - setup +101 ps at SS, hold +48 ps at SS and +20 ps at FF

The shift check as it was passed the planted netlist (28 of 28 chains), and
it also passed the correct one. As a check of the equivalence run, a copy of
the netlist with the eight ``DFFLQNx1`` replaced by ``DFFHQNx1`` was proved
not equivalent (exit 1), with the sensor registers named as suspects.

In shift mode ``scan_in[27]`` now feeds a falling-edge flip-flop, which
leaves 1 ns after the 4 ns input budget where a rising-edge one left 6 ns.
The placed top meets it by 873 ps at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - worst hold before repair, tree stage
     - -466 ps, ``u_sensor/start``
     - -73 ps, ``u_request.request_iif[6]``
   * - delay cells on each sensor input, tree stage
     - 12 or 13
     - 0
   * - delay cells on each sensor input, routed
     - 15 to 17
     - 0 (run all-2)
   * - worst sensor input hold, SS and FF
     - +79 ps (``trim[3]``), routed and extracted
     - +9,532 ps (``en``), tree stage, and +9,534.0 ps (``trim[2]``, FF),
       routed and extracted in run all-2
   * - worst sensor input setup, SS and FF
     - +16,850 ps (``trim[4]``), routed and extracted
     - +8,282 ps (``trim[1]``), tree stage, and +8,300.9 ps (``trim[1]``,
       SS), routed and extracted in run all-2
   * - hold buffers inserted, tree stage
     - 1,683
     - 1,357
   * - cell area, tree stage
     - 1,907.3 um2
     - 1,867.5 um2
   * - setup WNS at SS, tree stage
     - +69 ps
     - +101 ps
   * - chain 27
     - 34 flip-flops, all on the rising edge
     - 34 flip-flops, the 8 on the falling edge first
   * - control mutants, default draw
     - 18 of 20
     - 20 of 20

The sensor input slacks were read with the kit's libraries at SS and FF,
propagated clocks and the stage's parasitics (the routed top's SPEF before,
placement estimates after). Setup loses half a period to the new launch
edge and keeps more than 8 ns.

Routed top
----------

The layouts of run all-2 (commit 8b28065) route and extract the top with
this change. In its final netlist each of the eight nets into ``u_sensor``
runs from the ``QN`` of its ``SDFLx1`` through one ``INVx1`` to the sensor
pin, with no delay cell or buffer, where the routed top before the change
had 15 to 17. Neither hold repair, at the tree or on global routes, added a
cell to them.

The sensor input slacks below come from a session of the router's timer on
the final database with its extracted SPEF, the kit's libraries at SS and
FF and the functional constraints, which is the timing that ``make
check-sensor`` applies. Every input has the view's 1.5 ns setup and 0.5 ns
hold.

.. list-table:: Sensor inputs of the routed top, run all-2
   :header-rows: 1

   * - Pin
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - ``en``
     - +8,311.9
     - +9,599.0
     - +8,397.2
     - +9,544.7
   * - ``start``
     - +8,353.6
     - +9,572.7
     - +8,411.8
     - +9,534.4
   * - ``trim[0]``
     - +8,324.8
     - +9,588.5
     - +8,403.1
     - +9,539.7
   * - ``trim[1]``
     - +8,300.9
     - +9,610.3
     - +8,392.5
     - +9,549.0
   * - ``trim[2]``
     - +8,353.3
     - +9,569.4
     - +8,411.5
     - +9,534.0
   * - ``trim[3]``
     - +8,315.4
     - +9,595.7
     - +8,398.8
     - +9,543.3
   * - ``trim[4]``
     - +8,314.4
     - +9,598.1
     - +8,398.1
     - +9,544.0
   * - ``trim[5]``
     - +8,301.8
     - +9,606.8
     - +8,392.6
     - +9,548.5

The worst routed figures lie within 19 ps of the tree stage's, against
margins of more than 8 ns. ``make check-sensor`` on the same layouts, with
the drop of the recorded run signoff-4, passed every item:

.. code-block:: text

   check_sensor: pass VDD_SENS static drop (0.244%, at most 1.0%, ...)
   check_sensor: pass sensor input setup at SS (8 of 8 inputs timed, worst slack +8.301 ns, 0 with a setup under 1.5 ns)
   check_sensor: pass sensor input hold at FF (8 of 8 inputs timed, worst slack +9.534 ns, 0 with a hold under 0.5 ns)

Not run
-------

When this record was first written the top had not been routed, extracted
or signed off again on the changed RTL, and the routed count of delay cells
had no after figure. The layouts of run all-2 have since routed and
extracted it (section Routed top), and flat timing and the crossings were
timed on them (run record *Flat timing of both levels*). The whole sign-off
run of the top on the same layouts (signoff-4) passed, its crossings check
among them with the entry for the sensor's held control (9 crossings), and
its gate-level runs of all twelve bench tests, ``+test=sensor`` included.
The way's mutant draws were not run again with the new bench part.
``make test-scan-edge-sim`` needs the placed top, which CI does not build.
The way's stage sums now differ from its build (``NUM_CORES`` and the
stitch script), so the next build without ``-o`` places and routes the way
again. It has no falling-edge flip-flop. The way of run all-2 was placed
and routed again, with its chains stitched clock gate by clock gate.
