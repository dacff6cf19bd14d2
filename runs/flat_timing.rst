Flat timing, first routed top
=============================

The routed top and the routed way were timed flat, with both final netlists
linked and the hierarchy kept, the top's SPEF on the top and the way's SPEF
read into each of ``u_way0`` to ``u_way3``. Each mode and corner ran in a
router session of its own (``make flat-timing``), with the top's constraints
of that mode, about five seconds a session. The top had been routed before the
last run of the way, so its layout was built against the earlier way views,
while the flat sessions take the way's current netlist and parasitics. Every
loaded net carried parasitics. The drivers left without them are unused adder
carries and buffers whose outputs drive nothing.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup (ns)
     - Worst hold (ns)
     - Result
   * - func
     - SS
     - +0.067
     - +0.034
     - met
   * - func
     - FF
     - +0.264
     - +0.013
     - met
   * - shift
     - SS
     - +0.649
     - -0.013
     - hold missed at 2 endpoints
   * - shift
     - FF
     - +0.835
     - -0.008
     - hold missed at 3 endpoints

Worst paths
-----------

.. code-block:: text

   setup func SS +0.067 ns from u_way3/g_channel[1].u_channel.g_memory[1].u_bank.g_group[2]
     .g_used.bucket[13]$_DFF_P_/QN to u_way3/near_res_data[17]$_DFF_P_/D
   hold func SS +0.034 ns from u_way0/key_data[244]$_DFF_P_/QN
     to u_way0/g_channel[1].u_channel.g_key[213].g_copy.copy$_DFF_P_/SI
   setup func FF +0.264 ns from req_rpf_iif[2] to u_request.request_rpf_iif[2]$_DFF_P_/D
   hold func FF +0.013 ns from u_way2/g_channel[2].u_channel.g_key[61].g_copy.copy$_DFF_P_/QN
     to u_way2/g_channel[1].u_channel.g_memory[3].u_bank.g_group[0].g_used.bucket[16]$_DFF_P_/SI
   setup shift SS +0.649 ns from u_update.u_apb.g_stage[6].held[31]$_DFF_P_/QN
     to u_update.u_core.g_data[6].held[31]$_SDFF_PP0_/D
   hold shift SS -0.013 ns from scan_in[20] to u_request.east_key_data[23]$_DFF_P_/SI
   hold shift FF -0.008 ns from scan_in[20] to u_request.east_key_data[23]$_DFF_P_/SI

The functional worst paths are the way's slot compare at SS and a channel
key copy at FF, both inside a way. They lie within 11 ps of the way's own
sign-off figures (+0.078 ns setup at SS, +0.013 ns hold at FF).

Shift hold at the spine's scan inputs
-------------------------------------

In shift mode the heads of three spine chains miss hold.

.. code-block:: text

   SS  -13.2 ps  scan_in[20] -> u_request.east_key_data[23]$_DFF_P_/SI
   SS   -1.7 ps  scan_in[21] -> u_way_merge.way2_data[28]$_DFF_P_/SI
   FF   -8.3 ps  scan_in[20] -> u_request.east_key_data[23]$_DFF_P_/SI
   FF   -5.2 ps  scan_in[21] -> u_way_merge.way2_data[28]$_DFF_P_/SI
   FF   -4.7 ps  scan_in[22] -> u_way_merge.inner_data[27]$_DFF_P_/SI

The scan inputs have a minimum delay of zero from the mean register arrival.
Flat, that mean covers the registers of the spine and the four ways, and
the reference register is one of ``u_way0`` at 406.5 ps (early, SS). The
first flip-flop of chain 20 sits behind the east key clock gate and is
clocked at 466.3 ps, and the port buffer and wire give only 61 ps against
the 60 ps of clock offset, 8 ps of uncertainty and 7 ps of hold time. A
sign-off timing run of the top alone reports the same three endpoints in
shift mode at SS (-21.9, -13.2 and -9.1 ps), so the miss is not made by the
flat view. It has not been fixed. The scan inputs need hold padding against
the shift constraints at the top, as the way received after its first
sign-off.

Not checked
-----------

The TT corner was not run flat. The top was not rebuilt against the current
way views before these sessions, and the sessions must be repeated on the
layouts that are handed over.
