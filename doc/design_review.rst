Design review
=============

The plan was reviewed against the requirements alone, by working concrete cases
through it and recomputing its budgets. Rows 1 to 12 come from the review of
the first plan, rows A to C from a second review of the plan after those
fixes, rows D to G from the review of the way's budget change of release
1.1, rows H to M from the review of the reverse-path ECO of release 1.2, and
rows N to R from the review of the 1,100 MHz grade of release 1.3, and rows
S to X from the review of release 1.4, the grade's second base with spare
cells. Bench
tests are runs of the top-level testbench, selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - At the full request rate the key bus has no idle cycle. A way write waits
       without limit, and an APB transfer held until it completes would stall
       the bus.
     - serious
     - Commands are posted and show ``busy`` and ``WAIT_COUNT``. Trie and
       bitmap writes ride the (\*,G) cycle, which never meets a read.
       A way write takes the first cycle without a probe, and the parser must
       leave one.
     - ``+test=updates``
   * - 2
     - Two VRFs reach the same level-1 row. The second fails the tag there,
       walks on to a level-2 row whose tag names that level-1 row, and takes
       the result of the first VRF.
     - serious
     - A tag mismatch, a parity error or a row without a child ends the walk.
     - ``+test=trie``
   * - 3
     - All IPv4-mapped groups have zero in ``req_grp[127:96]``, so 232.0.0.0/8
       and 239.0.0.0/8 in one VRF index the same trie rows.
     - serious
     - An IPv4-mapped group indexes the trie with ``req_grp[31:0]``.
     - ``+test=trie``
   * - 4
     - At the full rate the trie result register already holds the next
       request when the priority merge reads it. A request that misses all ways
       takes the group-range result of its neighbour.
     - serious
     - The trie result is held in a second register, loaded at edge 10, until
       the priority merge takes it at edge 12.
     - ``+test=priority``
   * - 5
     - A core reset between the row writes of one slot clears the bucket, and
       the last row, with the valid bit, lands on zeros. The slot is valid with
       a wrong key or bad parity, and software is not told.
     - serious
     - Each core reset sets the sticky ``cleared`` bit, and commands are refused
       until software clears it. Commands during reset or clear end with
       ``apb_pslverr``. Status reads always complete.
     - ``+test=core_reset``
   * - 6
     - ``presetn`` clears the command and data while the core still sees the
       request, and the core issues a zeroed or torn command.
     - serious
     - ``COMMAND`` and the staging row are not reset, and the core copies them
       at the synchronized request edge.
     - ``+test=apb_reset``
   * - 7
     - The reset synchronizer delays ``rst_n`` by two or three cycles. Requests
       taken after ``rst_n`` falls are lost, and requests just after it rises
       meet logic still in reset.
     - serious
     - The cycle counts at both edges and the request port in each cycle
       between are specified. Requests in flight when the reset takes effect
       return no result. ``presetn`` is synchronous to ``pclk``.
     - ``+test=core_reset``, ``+test=apb_reset``
   * - 8
     - A 22 um band carries about 346 edge pins and 736 nets against 1,069
       horizontal tracks, before the hash wiring.
     - minor
     - The band is 30 um high, the delayed key copies stand in the channels,
       and edge pins alternate between M2 and M4.
     - global route of the way with its congestion map (Way routing: no
       overflow, M2 19%, M3 21%, M4 25%, M5 10%)
   * - 9
     - With one feed point per bump at a 50 um pitch, the memories of the ways
       alone give about 1.6% drop at the top, against a share of 1.5%.
     - minor
     - Each bump is entered as the feed points under its 16 um pad, which
       gives about 1.0 to 1.2%. The pitch over the ways falls to 40 um if that
       is not enough.
     - the sign-off drop check at the top (Top power grid: 0.88% VDD and
       0.58% VSS with the ways drawing no current; the run with the ways'
       own current has not been done)
   * - 10
     - With 4,000 um2 of cells a 170 x 190 um way is at 55.9%, and the clock
       tree and repair add 8 to 24% of cell area.
     - minor
     - The width of the way is computed from the synthesized cell area at 54%.
     - ``make check-targets`` and the way's sign-off placement figures (55.4%
       on the routed way)
   * - 11
     - A bitmap write needs 256 data bits, 6 row bits and a table select, more
       than the key bus carries.
     - minor
     - Trie and bitmap writes take their data from the staging row.
     - ``+test=updates``
   * - 12
     - With parity checked on valid slots only, a flipped valid bit removes an
       entry silently. A command naming bitmap row 64 or a ninth memory at
       ``SLOTS`` = 3 has no defined result.
     - minor
     - Parity covers the valid bit and is checked on all slots. A command
       naming a row or memory that does not exist ends with ``apb_pslverr``.
     - ``+test=parity``, ``+test=updates``
   * - A
     - A live slot is rewritten row by row. A parity group of 40 bits that
       crosses two memories is torn between the writes, and each lookup of the
       bucket reports a parity error, also on hits in its healthy slots.
     - serious
     - Groups of 32 bits, each with its parity in bit 31 and inside one
       memory row.
     - ``+test=parity``
   * - B
     - An APB reset while a way write waits for the key bus. The APB side
       accepts a later command while the core still holds the first, and the
       handshake of the first completes the later one, which is never written.
     - serious
     - After an APB reset ``busy`` stays set until refilled synchronizers show
       that the core holds no command and its acknowledge is low.
     - ``+test=apb_reset``
   * - C
     - A ``presetn`` of one ``pclk`` cycle is shorter than a ``sens_clk``
       period, and the sensor domain can miss it.
     - serious
     - The reset request is held in the ``pclk`` domain until the sensor
       domain acknowledges it, and sensor control writes wait until then.
     - ``+test=sensor``
   * - D
     - The early budgets must hold against clock movement that the kept
       bounds allow. Under a 45 ps bound, ``u_way2``'s ``far_res_`` inputs at
       45.3 ps could fall to 17 ps.
     - serious
     - The partition boundaries are bounded to 30 ps at SS and FF, and each
       early budget is the smallest delay from a launching register's clock
       pin, less that bound and 10 ps (specification, Early budgets of the
       way).
     - ``make clock-report`` (30 ps; 23.5 ps worst in run v3, and seen to
       fail at 34.3 ps on a way clocked 20% late) and ``make port-budgets``
       from flat timing at FF (run v3)
   * - E
     - A way's outputs held only 0 ps could deliver into a neighbour built for
       a 15 ps early budget.
     - serious
     - Each output is held for the receiving input's budget plus the clock
       bound: ``far_key_`` 60 ps and ``near_res_`` 45 ps.
     - the way's sign-off (output hold at every corner, run signoff-5) and
       ``make port-budgets`` at both ends of each way-to-way net (run v3)
   * - F
     - Clocking the request registers early would take the same hold from the
       paths that they launch (``request_tag`` to the tag pipeline, the
       ``iif`` links, the stage-2 clock gate enable, the trie level-0
       address).
     - minor
     - Not done. The top's request inputs keep their hold cells, with their
       cause in the run record Hold cells.
     - ``make hold-groups`` before and after the change (runs release-1 and
       v3), with the request group and its cause
   * - G
     - The run record Hold cells gave the sign-off's bound at port registers
       as 30 ps from the mean. It is the larger of 5% of the period and
       30 ps, so 50 ps.
     - minor
     - Corrected there.
     - the run record Hold cells
   * - H
     - Failing the reverse-path check on any ``res_err`` would let one flipped
       bit in a trie row of level 0, read by every lookup of its VRF, or in
       an unused slot, stop the forwarding of every (S,G) hit that reads it.
     - serious
     - Only a displaced result fails: a (\*,G) result on an (S,G) probe
       error, a group-range result on any probe or walk error.
     - bench ``parity``: a level-0 trie error under an (S,G) hit passes, and
       an error in each probe and in the walk against each winner in each
       mode (ECO configuration's bench check, run signoff-7)
   * - I
     - The bitmap memory has no parity, so a flipped bitmap bit changes a
       mode-1 check unseen, and the displaced-result rule does not cover it.
     - minor
     - Not changed. The limit is stated for integrators.
     - *Specification*, section Merge and reverse path, and *Integration
       notes*, section Trie and bitmap
   * - J
     - The ECO removes fill and decap under its new cells and adds fillers,
       and it changes the next state of three registers, which a frozen
       placement or logic check would take as changes of the design.
     - minor
     - Fill is not compared by placement, so it needs no exception. Logic is
       kept with an exception for exactly the three changed registers.
     - the ECO configuration's frozen check (run signoff-7: 8 of 8, three
       changes allowed)
   * - K
     - A bound on rerouted nets that counts only the changed nets fails when
       the router moves a neighbour, and one without a stated allowance
       bounds nothing.
     - minor
     - 26 changed nets plus two neighbours each, 78 at most, set before the
       ECO was written.
     - the ECO configuration's goals (run signoff-7: 26 nets rerouted)
   * - L
     - Decap placed after routing can break spacing to the wires of the new
       cells.
     - serious
     - The gaps take plain fillers before the route.
     - the ECO configuration's routing and DRC checks (run signoff-7)
   * - M
     - A thirteenth run for the new cases would pass the sign-off's limit of
       twelve.
     - minor
     - The cases stand inside the ``priority`` and ``parity`` runs.
     - the ECO configuration's design and bench checks (run signoff-7, and
       CI)
   * - N
     - Port delays scaled with the 909 ps clock (409, 500 and 364 ps) would
       let a unicast field that still arrives 550 ps after the clock miss in
       silicon while sign-off passes, since most of each budget is wire
       between blocks.
     - serious
     - The grade keeps 450, 550 and 400 ps, and the way keeps its 450 ps
       inputs and outputs valid 400 ps after the clock (output delay
       509 ps).
     - the grade's locked limits and its top's sdc and port checks (runs
       release-4, release-7 and release-8)
   * - O
     - Removing the 35 ps hold cell in front of ``near_res_data`` does not
       mend the short path that needs it, and the plan gave the other
       closure steps no share of the foreseen miss.
     - serious
     - The first placed and routed runs give the worst paths of each group
       and the share of each step. No hold cell stands within 85 ps of
       setup at a D pin in the grade, and the way's output hold cells and
       the tree's clock balance are the hold work.
     - run records 1,100 MHz grade: starting point and 1,100 MHz grade:
       closure
   * - P
     - A retiming stage added to the way alone would register the inner
       way's result one probe early in the spine, and applied to the ECO's
       copy it would change release 1.2's equivalence reference.
     - serious
     - No retiming patch is made: no path misses after the tree at either
       level. The grade's testbench expects 13 cycles.
     - bench: the grade's sources sign-off (13 cycles, 550 Mpps); runs
       release-4, release-6 and release-8: release 1.2's ECO configuration
       passes unchanged
   * - Q
     - Comparing the rebuilt 1.0 GHz databases with an uncommitted build, or
       with a GDS that carries a time stamp, proves nothing.
     - minor
     - The rebuild is compared with a build of 93e5c0f on the same machine,
       and the GDS is streamed without a time stamp.
     - run record 1,100 MHz grade: the 1.0 GHz rebuild (rebuild-1,
       rebuild-2, release-4, release-6 and release-8)
   * - R
     - At 909 ps the testbench's half period rounds to 455 ps.
     - minor
     - No change. The workload figure is the edge count times the period
       argument, and the RTL does not depend on the simulated period.
     - bench: the grade's workload run reads 550 Mpps (CI)
   * - S
     - The way's band at 909 ps cannot take a change of placement: in runs
       g-9 and g-10 a few added cells left 107 and 132 global-routing edges
       short and slew misses over 400 ps. About 12 spare groups placed after
       global placement beside the select, compare and channel logic would
       push band cells aside in the crowded column at x 73 to 78 um.
     - serious
     - The way's groups go into sites fixed before global placement, clear of
       the band and of that column, and are kept only if the way then routes
       without overflow and its slew ECO stage passes as in release 1.3;
       otherwise the way carries none, and the README gives the figures.
     - runs w-1 and w-2: both failed (w-1: the slew ECO stage met a 856.7 ps
       net and stopped with 1,653 routing violations; w-2: global routing
       stopped 73 edges short), so the way carries no spares and rebuilds
       byte for byte (run record Release 1.4)
   * - T
     - A spare group 40 um from ``u_result.priority_rpf`` adds 75 to 90 um of
       wire, about 80 to 95 ps at SS with a new gate and its derate, against
       the priority stage's slack at the grade. Spare buffers cannot win it
       back.
     - serious
     - Spine groups within 10 um of every register of the result and
       reverse-path unit and the tag pipeline's check stages, in LVT, and
       within 40 um of every other spine register; the base records each
       group's place, the reach and the slack of the registers near it.
     - ``make spare-reach`` (fails on a miss; ``make test-spare-reach``
       sees it fail with one group taken out) and run record Release 1.4,
       section Spare cells
   * - U
     - A metal-only change on a base first built in the same release is not a
       change on a frozen design: make would no longer rebuild release 1.3's
       grade, the new base moves cells in every row, and no released mask is
       reused.
     - serious
     - The release is split. Release 1.4 lays the grade out again for its
       own reasons (spare cells and hold cells) and says that every mask of
       the grade is new; release 1.3's grade is rebuilt from its own commit.
       The change of function follows as release 1.5, by metal only on the
       frozen 1.4 base, and with cells in free sites at 1.0 GHz. It is not
       made in release 1.4.
     - README and run record Release 1.4; release 1.5's frozen checks (not
       yet run)
   * - V
     - An aim of 1,300 hold cells at the grade's top is below what the
       delayed memories need: the clock buffer of run g-12 ahead of the trie
       level 5 and bitmap memories accounts for 338 extra cells.
     - minor
     - The memories' clocks are set in the tree's balance (the tree level
       that each memory's clock buffer hangs from), with no buffer ahead of
       them, and the aim is about 1,350 cells, judged by group.
     - ``make hold-groups`` on the new base against release 1.3 (run record
       Release 1.4, section Hold cells)
   * - W
     - The spare set named a 4-input NOR; the kit's only ones are
       ``NOR4xp25`` and ``NOR4xp75``, and the flow bars every ``*xp*`` cell.
     - minor
     - The set takes its cells from those that the flow allows, with an AND4
       in place of the NOR4.
     - the grade's sign-off of the new base (placement and structure checks
       with the spares in)
   * - X
     - The grade's configurations carry figures of the old layout (the way's
       frozen exception for its slew ECO stage and the 69.20 mW that the top
       charges each way), and the 1.0 GHz tops charge each way 63.39 mW,
       release 1.0's figure, while release 1.1's way measures 63.46 mW.
     - minor
     - The figures are taken from the layouts' own runs. The 1.0 GHz tops
       charge 63.46 mW and were recorded again. The grade's way is release
       1.3's layout (row S), so its frozen exceptions and its 69.20 mW are
       still its own runs' figures.
     - the 1.0 GHz tops' recorded runs (288.57 mW each); the grade's
       recorded runs of release 1.4

The first review also recomputed the widths of request, key, slot and result,
the memory counts for each value of ``SLOTS``, the latency and the alignment of
inner and outer results, the order of writes against lookups, the memory read
paths at SS with the 10% derate, the top port budgets, hold at FF, the
unbuffered clock hop over an inner way, chains of 700 at 100 MHz, the drop on
the sensor supply and the die arithmetic, and found them sound. The SLVT share
was not judged.
