Flat timing of both levels
==========================

Release 1.1 (run v3)
--------------------

The routed top and the routed way of run v3 (commit 0e35677) were timed
flat in both modes at SS, TT and FF (``make flat-timing``), in sessions set
up as for release 1.0 below but with eight threads. These layouts take the
way's budgets of release 1.1 (inputs held 30 ps at ``near_key_`` and 15 ps at
``far_res_``, outputs held 60 ps at ``far_key_`` and 45 ps at ``near_res_``,
and 5 ns on each side for the scan ports in shift). The way's hold repair
stops 5 ps over those budgets, and the top's setup repair holds the way pins
to them (run record *Way budgets from the top*). The outlines and the
placement of the blocks are those of release 1.0. Every loaded net carried
parasitics in every session.

Results
~~~~~~~

Every session met setup and hold.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup (ns)
     - Worst hold (ns)
   * - func
     - SS
     - +0.063
     - +0.034
   * - func
     - TT
     - +0.226
     - +0.022
   * - func
     - FF
     - +0.273
     - +0.012
   * - shift
     - SS
     - +0.678
     - +0.034
   * - shift
     - TT
     - +0.792
     - +0.022
   * - shift
     - FF
     - +0.854
     - +0.012

.. code-block:: text

   worst setup func SS +0.063 ns from u_way1/g_channel[1].u_channel.g_memory[1].u_bank.g_group[3]
     .g_used.bucket[29]$_DFF_P_/QN to u_way1/near_res_data[25]$_DFF_P_/D
   worst hold func SS +0.034 ns from u_reset.u_sync.stage2$_DFF_P_/QN to u_trie.g_level[0].live$_SDFF_PP0_/SI
   worst hold func TT +0.022 ns from u_way1/key_data[162]$_DFF_P_/QN to u_way1/key_data[204]$_DFF_P_/SI
   worst setup func FF +0.273 ns from req_rpf_iif[1] to u_request.request_rpf_iif[1]$_DFF_P_/D
   worst hold func FF +0.012 ns from u_reset.u_sync.stage2$_DFF_P_/QN to u_trie.g_level[0].live$_SDFF_PP0_/SI
   worst setup shift SS +0.678 ns from u_update.u_apb.g_stage[6].held[6]$_DFF_P_/QN
     to u_update.u_core.g_data[6].held[6]$_SDFF_PP0_/D

The worst functional setup path at SS is again the slot compare of a bucket
register into the result register, now inside ``u_way1``. The way's own
timing on the same SPEF gives it +63.3 ps (*Hand-off package*, section Check
of the constraints), and its last cell is again a hold cell (``hold4616``,
35.1 ps at SS). The worst hold path at SS and FF is the scan link from the
second stage of the core reset synchronizer to the first trie level in the
spine (+12.2 ps at FF in the top's own timing), and at TT a scan link
between two key registers of ``u_way1``. At TT and FF the worst setup path
runs from the ``req_rpf_iif`` input into its capture register, and in shift
it is the bounded crossing from ``pclk`` to ``clk``.

Partition crossings
~~~~~~~~~~~~~~~~~~~

The crossings are those of release 1.0 below, each the worst path through
the way pins of one bus over both sides of the die.

.. list-table::
   :header-rows: 1

   * - Crossing, func
     - Setup SS (ns)
     - Setup TT (ns)
     - Setup FF (ns)
     - Hold SS (ns)
     - Hold TT (ns)
     - Hold FF (ns)
   * - key out, spine to inner way
     - +0.362
     - +0.570
     - +0.684
     - +0.155
     - +0.106
     - +0.070
   * - result back, inner way to spine
     - +0.278
     - +0.502
     - +0.626
     - +0.222
     - +0.159
     - +0.116
   * - far key forward, inner way to outer way
     - +0.425
     - +0.602
     - +0.672
     - +0.188
     - +0.142
     - +0.111
   * - far result in, outer way to inner way
     - +0.463
     - +0.649
     - +0.749
     - +0.176
     - +0.114
     - +0.076
   * - far result back, inner way to spine
     - +0.281
     - +0.506
     - +0.626
     - +0.285
     - +0.210
     - +0.159

In shift every crossing has the same hold slack and 9 ns more setup slack.

.. code-block:: text

   result back setup func SS +0.278 ns from u_way1/near_res_err$_DFF_P_/QN to u_way_merge.way1_err$_DFF_P_/D
   far result back setup func SS +0.281 ns from u_way2/near_res_pass_data[12]$_DFF_P_/QN
     to u_way_merge.way3_data[12]$_DFF_P_/D
   key out hold func FF +0.070 ns from u_reset.west_rst_n$_DFF_P_/QN to u_way1/key_rst_n$_DFF_P_/D
   far result in hold func FF +0.076 ns from u_way3/near_res_data[5]$_DFF_P_/QN
     to u_way2/near_res_pass_data[5]$_DFF_P_/D

``make view-crossings`` on the routed top with the ways as their timing views
came within 6 ps of these figures on all 30 crossing checks (func at SS, TT
and FF). ``make port-budgets`` finds no port group of the way over its
budget in either mode, and the latest near key input arrives at 428.4 ps
(``u_way1/near_key_data[34]``, SS), 21.6 ps inside its 450 ps (*Integration
notes*, section Partition port budgets).

Against release 1.0
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (all-2)
     - Release 1.1 (v3)
   * - worst setup, func SS
     - +0.048 ns, ``u_way2``
     - +0.063 ns, ``u_way1``
   * - worst setup, func TT
     - +0.220 ns
     - +0.226 ns
   * - worst setup, func FF
     - +0.270 ns
     - +0.273 ns
   * - worst hold, func SS
     - +0.037 ns
     - +0.034 ns
   * - worst hold, func TT
     - +0.026 ns
     - +0.022 ns
   * - worst hold, func FF
     - +0.015 ns
     - +0.012 ns
   * - worst setup, shift SS
     - +0.674 ns
     - +0.678 ns
   * - least crossing slack, setup
     - +0.248 ns (far result back, SS)
     - +0.278 ns (result back, SS)
   * - least crossing slack, hold
     - +0.084 ns (far result in, FF)
     - +0.070 ns (key out, FF)
   * - key out hold, FF
     - +0.112 ns
     - +0.070 ns
   * - near key inputs against 450 ps
     - 438.6 ps, 11 ps inside
     - 428.4 ps, 21.6 ps inside
   * - views against flat, 30 crossing checks
     - within 6 ps
     - within 6 ps

The crossings into the ways lost hold slack as the way's input hold cells
went (on the key inputs 4 cells against 444, on the result inputs 24
against 72, run record *Way budgets from the top*), and they keep at least
70 ps at FF. The worst hold at FF fell by 3 ps and moved from the two stages
of the reset synchronizer to the scan link from its second stage. The slot
compare path gained 15 ps at SS.

Not run
~~~~~~~

The limits of release 1.0 below hold unchanged: no crosstalk, power or
static drop, typical or estimated views for the SRAMs and the sensor, and
the router's timer with the top's referenced output delays. The whole
sign-off runs on the layouts of run v3 passed at both levels, with +73.8 ps
of setup (SS) and +11.1 ps of hold (FF) in the way, and +116.9 ps and
+11.9 ps at the top.

Release 1.0 (run all-2)
-----------------------

The routed top and the routed way of the layouts of run all-2 (commit
8b28065) were timed flat in both modes at SS, TT and FF (``make
flat-timing``). In these layouts the way is 149.85 um wide at 53.94%
utilization, the spine is 15.8 um narrower than before, the sensor's inputs
launch on the falling edge of ``sens_clk``, and the scan chains are stitched
clock gate by clock gate. Each session links both final netlists with the
hierarchy kept, reads the top's SPEF for the top and the way's SPEF into each
of ``u_way0`` to ``u_way3``, and applies the top's constraints of its mode.
Every loaded net carried parasitics in every session. The sessions ran in
the router's timer with four threads, a few seconds each, and their reports
stand in ``build/flat``.

Results
~~~~~~~

Every session met setup and hold.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup (ns)
     - Worst hold (ns)
   * - func
     - SS
     - +0.048
     - +0.037
   * - func
     - TT
     - +0.220
     - +0.026
   * - func
     - FF
     - +0.270
     - +0.015
   * - shift
     - SS
     - +0.674
     - +0.037
   * - shift
     - TT
     - +0.785
     - +0.026
   * - shift
     - FF
     - +0.847
     - +0.015

.. code-block:: text

   worst setup func SS +0.048 ns from u_way2/g_channel[1].u_channel.g_memory[1].u_bank.g_group[2]
     .g_used.bucket[13]$_DFF_P_/QN to u_way2/near_res_data[24]$_DFF_P_/D
   worst hold func SS +0.037 ns from u_way0/key_data[210]$_DFF_P_/QN to u_way0/key_data[245]$_DFF_P_/SI
   worst setup func FF +0.270 ns from req_rpf_iif[2] to u_request.request_rpf_iif[2]$_DFF_P_/D
   worst hold func FF +0.015 ns from u_reset.u_sync.stage1$_DFF_P_/QN to u_reset.u_sync.stage2$_DFF_P_/D
   worst setup shift SS +0.674 ns from u_update.u_apb.g_stage[7].held[12]$_DFF_P_/QN
     to u_update.u_core.g_data[7].held[12]$_SDFF_PP0_/D

The worst functional setup path at SS lies inside ``u_way2``: the slot
compare of a bucket register into the result register, the same path as in
the earlier run but in another way. The way's own timing on the same SPEF
gives it +47.9 ps (*Hand-off package*, section Check of the constraints).
Its last cell is a hold cell added on global routes (``hold5142``, 35.0 ps
at SS), which the path can afford. The worst hold path at SS and TT is a
scan link between two key registers of a way, and at FF the two stages of
the core reset synchronizer in the spine (+14.8 ps in the top's own timing).
At TT and FF the worst setup path runs from the ``req_rpf_iif`` input into
its capture register. In shift the worst setup path is a bounded crossing
from ``pclk`` to ``clk``.

Partition crossings
~~~~~~~~~~~~~~~~~~~

Each crossing is the worst path through the way pins of one bus, over both
sides of the die. The far way's round trip is the key forward from the inner
way's key register to the outer one's, and the outer way's result into the
inner way's pass register and from there to the spine.

.. list-table::
   :header-rows: 1

   * - Crossing, func
     - Setup SS (ns)
     - Setup TT (ns)
     - Setup FF (ns)
     - Hold SS (ns)
     - Hold TT (ns)
     - Hold FF (ns)
   * - key out, spine to inner way
     - +0.256
     - +0.503
     - +0.638
     - +0.254
     - +0.167
     - +0.112
   * - result back, inner way to spine
     - +0.297
     - +0.518
     - +0.638
     - +0.197
     - +0.142
     - +0.106
   * - far key forward, inner way to outer way
     - +0.385
     - +0.554
     - +0.641
     - +0.266
     - +0.197
     - +0.149
   * - far result in, outer way to inner way
     - +0.449
     - +0.628
     - +0.724
     - +0.198
     - +0.126
     - +0.084
   * - far result back, inner way to spine
     - +0.248
     - +0.485
     - +0.613
     - +0.302
     - +0.217
     - +0.163

In shift every crossing has the same hold slack and 9 ns more setup slack,
because the clocks run at 10 ns.

.. code-block:: text

   key out setup func SS +0.256 ns from u_request.east_key_data[150]$_DFF_P_/QN
     to u_way2/key_data[150]$_DFF_P_/D
   far result back setup func SS +0.248 ns from u_way2/near_res_pass_err$_DFF_P_/QN
     to u_way_merge.way3_err$_DFF_P_/D
   far result in hold func FF +0.084 ns from u_way3/near_res_data[6]$_DFF_P_/QN
     to u_way2/near_res_pass_data[6]$_DFF_P_/D

``make view-crossings`` times the same crossings on the routed top with the
ways as their timing views. At SS, TT and FF in func the views came within
6 ps of these figures on all 30 crossing checks, so the way's views stand
closely for its netlist at the boundary. ``make port-budgets`` takes the
time of every way pin from the same kind of session. The key buses now reach
every way inside its 450 ps input budget, the latest at 438.6 ps
(``u_way2/near_key_data[171]``, SS), and only the scan ports in shift exceed
their budgets (*Integration notes*, section Partition port budgets).

History
~~~~~~~

Signoff-1 and signoff-2
^^^^^^^^^^^^^^^^^^^^^^^

The layouts of the earlier sign-off runs signoff-1 (way) and signoff-2
(top) had a way of 145.908 um at 55.44% utilization, chains stitched by
position alone and the sensor's inputs launched on the rising edge. They met
in every session.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1 and signoff-2
     - all-2
   * - worst setup, func SS
     - +0.079 ns, ``u_way0``
     - +0.048 ns, ``u_way2``
   * - worst setup, func TT
     - +0.234 ns
     - +0.220 ns
   * - worst setup, func FF
     - +0.286 ns
     - +0.270 ns
   * - worst hold, func SS
     - +0.042 ns
     - +0.037 ns
   * - worst hold, func FF
     - +0.014 ns
     - +0.015 ns
   * - worst setup, shift SS
     - +0.644 ns
     - +0.674 ns
   * - least crossing slack, setup
     - +0.265 ns (key out, SS)
     - +0.248 ns (far result back, SS)
   * - least crossing slack, hold
     - +0.081 ns (far result in, FF)
     - +0.084 ns (far result in, FF)
   * - near key inputs against 450 ps
     - 481.4 ps, 31 ps past
     - 438.6 ps, 11 ps inside

The slot compare path lost 31 ps at SS, and in these layouts it ends in a
hold cell of 35 ps. The latest near key input arrives 43 ps sooner, with the
near edge of each inner way 7.9 um nearer the centre of the die.

First run
^^^^^^^^^

The first flat run took the top of route-1, which had been built against
earlier views of the way, with the way's later netlist and parasitics, at SS
and FF only. Functional timing met, but in shift three spine chains missed
hold at their first flip-flop.

.. code-block:: text

   SS  -13.2 ps  scan_in[20] -> u_request.east_key_data[23]$_DFF_P_/SI
   SS   -1.7 ps  scan_in[21] -> u_way_merge.way2_data[28]$_DFF_P_/SI
   FF   -8.3 ps  scan_in[20] -> u_request.east_key_data[23]$_DFF_P_/SI
   FF   -5.2 ps  scan_in[21] -> u_way_merge.way2_data[28]$_DFF_P_/SI
   FF   -4.7 ps  scan_in[22] -> u_way_merge.inner_data[27]$_DFF_P_/SI

The scan inputs had a minimum delay of zero from the mean register arrival,
and the first flip-flop of chain 20 sits behind the east key clock gate, 60 ps
later than the reference register, which left the port buffer and wire short
of the clock offset, the uncertainty and the hold time. A sign-off timing run
of the top alone showed the same endpoints, so the flat view did not make the
miss. The top's layout then timed its scan inputs for hold against the shift
constraints (route-2), as the way's had been after its first sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run, route-1 top
     - signoff-2 top
   * - worst setup, func SS
     - +0.067 ns
     - +0.079 ns
   * - worst hold, func FF
     - +0.013 ns
     - +0.014 ns
   * - worst hold, shift SS
     - -0.013 ns, 2 endpoints
     - +0.042 ns
   * - worst hold, shift FF
     - -0.008 ns, 3 endpoints
     - +0.014 ns
   * - corners
     - SS, FF
     - SS, TT, FF

Not run
~~~~~~~

Flat timing has no crosstalk, no power and no static drop. The SRAMs and the
sensor are read through their typical or estimated views at every corner, so
paths through them are estimates. The sessions read the top's constraints in
the router's timer, which times the top's referenced output delays against
the early clock arrival, more tightly than the sign-off (*Tools*, section
Notes). The sign-off's own timing of these layouts comes from the recorded
runs signoff-3 and signoff-4, a clean build at commit 8b28065 with the same
DEF and GDS: +54.5 ps of setup (SS) and +15.8 ps of hold (FF) in the way,
and +112.8 ps and +13.9 ps at the top.
