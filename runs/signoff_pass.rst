Both levels signed off
======================

After the way's slew ECO (Way slew ECO and recorded sign-off), the top was
rebuilt on the way's new GDS and views and both levels were taken through a
whole sign-off run with ``--record``, the way first. Both runs ended in
SIGNOFF PASS. Each wrote its figures to ``runs/signoff.csv``, against which
the record check of every later run compares.

Top rebuild
-----------

``make top-final top-views`` rebuilt the top from its floorplan in about a
minute and a half, since its stages take the way's timing views as inputs.
The flow's last stage gave +89 ps of setup slack at SS and +42 and +15 ps
of hold slack at SS and FF. At SS the SRAM clocks came within 12.1 ps of the
registers' mean latency of 401 ps, and the ways' registers within 14.2 ps.

The same make wrote the top's hand-off abstract and its timing views, one
corner a session. The views leave out exceptions with ``-through`` or
``-to``, as the router warns, so they are tighter than the layout. The
area that the Liberty views state is the timing model's own figure, from the
cells' areas (70,621.7 um2 for the top, 15,622.3 um2 for the way), not the
outline's; the LEF abstracts give the outlines.

Top whole run
-------------

``signoff run signoff/mfib.toml -j 12 -D way_views=build/mfib_way/views
--record`` took 18 minutes, drc 1,083 s of it.

.. code-block:: text

   PASS  slack   setup/func/SS 0.088574 ns, u_trie.g_level[2].u_sram.u_ram/rd_out[33]
                   to u_trie.g_level[3].u_sram.u_ram/addr_in[3]
                 hold/func/FF and hold/shift/FF 0.015073 ns
   PASS  electrical  slew/func/SS: 0 pins over; worst u_way1/far_key_data[216] 0.2503 ns (at most 0.32)
   PASS  ir      drop/VDD 0.84157 % (at most 1.5), 5.89 mV at hold8525 (547.83, 203.85)
                 drop/VSS 0.49929 % (at most 1.5), 3.49 mV at clkbuf_0_sram_clock4439 (585.9, 204.66)
                 drop/VDD_SENS 0.24371 % (at most 1.5), 1.71 mV at u_sensor (531.18, 105.864)
   PASS  drc     ran 258 rules, 0 violations in 467 of 2332 windows
   PASS  lvs     7 of 7 items passed
   PASS  levels  mfib_way: build/signoff/mfib_way/report.json says PASS
   SIGNOFF PASS mfib: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Way
     - Top
   * - setup slack, func SS
     - +0.088 ns
     - +0.089 ns
   * - hold slack, FF
     - +0.013 ns
     - +0.015 ns
   * - worst data slew, SS
     - 0.237 ns
     - 0.250 ns
   * - clock skew, clock slew at TT
     - 22.2 ps, 22.7 ps
     - 23.5 ps, 19.8 ps
   * - port skew
     - 10.8 ps
     - 10.6 ps
   * - drop
     - VDD 0.28%, VSS 0.34%
     - VDD 0.84%, VSS 0.50%, VDD_SENS 0.24%
   * - power at TT
     - 63.40 mW
     - 288.5 mW, the four ways 253.6 mW of it
   * - cells after synthesis
     - 7,099
     - 6,977 in the spine

The top's worst VDD point moved from a clock buffer of the trie's SRAMs
(0.54% in the first whole run) to a hold buffer on the north edge, 0.3 mm
from the nearest way, in this rebuild; the bound is 1.5%.

Own checks on the final levels
------------------------------

``make checks`` then passed on the same layouts: the way's utilization 55.44%
(planned 54%, within 53.5 to 57.0%), the die 1,058.40 x 211.68 um at 5.000 to
1, channels of 10.00 um, SLVT shares of 7.3% in the way, 4.7% in the spine
and 6.6% over the engine, the sensor's keep-out, supply, drop (0.244% from
the run above) and interface, flat timing in both modes at SS and FF (worst
setup +0.079 ns in func at SS, worst hold +0.014 ns at FF) and the clock
report, whose worst offset at a partition boundary was 21.5 ps at SS against
45 (registers of the key path from ``u_way1`` to ``u_way0``; an earlier copy of
this record gave 17.2 ps, the figure of the result path from ``u_way0`` to
``u_way1``, which is not the worst).

Clean rebuild
-------------

``make signoff NUM_CORES=8`` then ran on a checkout of commit aec126c with an
empty build folder, on 8 threads, and took 51 minutes: the way to GDS in 6,
its whole run in 11, the top to GDS in 2, its whole run in 31 (drc 1,836 s
at ``-j 8``), then the scan shift and four-state simulations and the own
checks. Every step passed.

.. code-block:: text

   PASS  frozen       8 of 8 items passed
           note: placement: frozen.except allows 1 changes
   PASS  record       19 of 19 items passed
   SIGNOFF PASS mfib_way: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS mfib: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   scan shift: mfib_way, 5 chains of up to 526 flip-flops, 579 bits each
   mfib_way: 5 passed, 0 failed
   scan shift: mfib, 28 chains of up to 526 flip-flops, 602 bits each
   mfib: 28 passed, 0 failed
   xprop: mfib_way has no unknown output after reset
   xprop: mfib has no unknown output after reset

Both record checks compared the rebuilt figures with ``runs/signoff.csv`` and
found them equal: the slacks, power, areas and wire lengths above came out
the same to the last digit, since every stage pins its thread count. The
flat timing and clock reports gave the figures of Own checks on the final
levels again (worst setup +0.079 ns, worst hold +0.014 ns, worst offset at a
partition boundary 21.5 ps at SS against 45).

Not checked
-----------

The notes of the Top whole sign-off run still hold: the SRAMs' and the sensor's
timing and power views are typical only or estimates, the deck ran on a
fifth of the windows, and lvs traced the ways' GDS to their pins. Neither run
had a ``[[fault]]`` to plant. The recorded runs wrote the first record; the
clean rebuild is the first run to compare one.
