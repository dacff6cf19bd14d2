Flat timing of both levels
==========================

The routed top and the routed way of the recorded runs signoff-1 and
signoff-2 were timed flat in both modes at SS, TT and FF (``make
flat-timing``). Each session links both final netlists with the hierarchy
kept, reads the top's SPEF for the top and the way's SPEF into each of
``u_way0`` to ``u_way3``, and applies the top's constraints of its mode. Every
loaded net carried parasitics in every session. The sessions ran in the
router's timer, about five seconds each, and their reports stand in
``build/flat``. These figures are to be renewed on the release layouts.

Results
-------

Every session met setup and hold.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup (ns)
     - Worst hold (ns)
   * - func
     - SS
     - +0.079
     - +0.042
   * - func
     - TT
     - +0.234
     - +0.023
   * - func
     - FF
     - +0.286
     - +0.014
   * - shift
     - SS
     - +0.644
     - +0.042
   * - shift
     - TT
     - +0.767
     - +0.023
   * - shift
     - FF
     - +0.834
     - +0.014

.. code-block:: text

   worst setup func SS +0.079 ns from u_way0/g_channel[1].u_channel.g_memory[0].u_bank.g_group[3]
     .g_used.bucket[11]$_DFF_P_/QN to u_way0/near_res_data[16]$_DFF_P_/D
   worst hold func FF +0.014 ns from u_way0/probe_key[246]$_DFF_P_/QN
     to u_way0/g_channel[1].u_channel.g_key[209].g_copy.copy$_DFF_P_/SI
   worst setup func TT +0.234 ns from req_valid to u_request.u_request_gate.u_icg/ENA
   worst setup shift SS +0.644 ns from u_update.u_apb.g_stage[5].held[24]$_DFF_P_/QN
     to u_update.u_core.g_data[5].held[24]$_SDFF_PP0_/D

The worst functional paths at SS and FF lie inside ``u_way0``: the slot
compare into the result register, and a key copy of a channel at FF. The way's
own timing on the same SPEF gives them +78.7 ps and +14.4 ps (*Hand-off
package*, section Check of the constraints). In shift the worst setup path is
a bounded crossing from ``pclk`` to ``clk``, and the worst hold path in both
modes at SS is a scan link between two registers of the command row in the
spine.

Partition crossings
-------------------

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
     - +0.265
     - +0.504
     - +0.633
     - +0.238
     - +0.165
     - +0.121
   * - result back, inner way to spine
     - +0.359
     - +0.564
     - +0.678
     - +0.224
     - +0.157
     - +0.114
   * - far key forward, inner way to outer way
     - +0.426
     - +0.595
     - +0.680
     - +0.231
     - +0.159
     - +0.115
   * - far result in, outer way to inner way
     - +0.522
     - +0.668
     - +0.749
     - +0.156
     - +0.110
     - +0.081
   * - far result back, inner way to spine
     - +0.283
     - +0.512
     - +0.635
     - +0.313
     - +0.218
     - +0.158

In shift every crossing has the same hold slack and about 9 ns more setup
slack, because the clocks run at 10 ns.

.. code-block:: text

   key out setup func SS +0.265 ns from u_request.west_key_data[122]$_DFF_P_/QN
     to u_way1/key_data[122]$_DFF_P_/D
   far result back setup func SS +0.283 ns from u_way1/near_res_pass_data[8]$_DFF_P_/QN
     to u_way_merge.way0_data[8]$_DFF_P_/D
   far result in hold func FF +0.081 ns from u_way0/near_res_data[6]$_DFF_P_/QN
     to u_way1/near_res_pass_data[6]$_DFF_P_/D

``make view-crossings`` times the same crossings on the routed top with the
ways as their timing views. At SS, TT and FF in func the views came within
6 ps of these figures on every crossing, so the way's views stand closely for
its netlist at the boundary. ``make port-budgets`` takes the time of every way
pin from the same kind of session. The spine's key buses reach ``u_way1`` up to
31 ps after the way's 450 ps input budget at SS while the paths meet
(*Integration notes*, section Partition port budgets).

History
-------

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
     - This run, signoff-2 top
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
-------

Flat timing has no crosstalk, no power and no static drop. The SRAMs and the
sensor are read through their typical or estimated views at every corner, so
paths through them are estimates. The sessions read the top's constraints in
the router's timer, which times the top's referenced output delays against
the early clock arrival, more tightly than the sign-off (*Tools*, section
Notes). The release layouts, with the wider way and the narrower spine, have
not yet been timed flat.
