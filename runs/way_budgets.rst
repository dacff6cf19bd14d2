Way budgets from the top
========================

Until release 1.1 the way was built against early input budgets of 0 ps,
output hold budgets of 0 ps and scan budgets of 4 ns on each side of the
shift cycle. Flat timing of the release 1.0 layouts showed that the top and
the neighbouring way deliver the inputs much later than 0 ps, that the way
held them with 516 hold cells, and that the top could not keep the scan
budgets. This record derives the budgets from the top, gives the builds that
followed and what each changed, and sets the layouts of release 1.0 against
those of release 1.1. The RTL and the testbench are those of release 1.0
(``git diff b80e48f -- rtl tb`` is empty), and ``signoff run --only lock``
passes at both levels.

Derivation (run budget-0)
-------------------------

``scripts/port_budgets.tcl`` now gives, for each way input in flat timing,
the delay of its data from the clock pin of the latest-clocked register
that launches it, and for each output its own earliest arrival from its
way's mean. Run budget-0 is ``make port-budgets`` on the layouts of release
1.0 (build of commit b80e48f) with that script, at FF:

.. list-table::
   :header-rows: 1

   * - Way pins
     - Earliest flat arrival from the capturing way's mean (ps)
     - Delay from the launching clock pin (ps)
     - Budget: delay less 30 ps bound less 10 ps, rounded down (ps)
   * - ``near_key_`` of the outer ways (from the inner way's ``far_key_``)
     - 97.4
     - 74.1
     - 34.1, so 30
   * - ``near_key_`` of the inner ways (from the spine)
     - 72.9
     - 82.4
     - 42.4
   * - ``near_key_rst_n``
     - 83.6
     - 90.7
     - 50.7, the key's 30 taken
   * - ``far_res_`` of the inner ways (from the outer way's ``near_res_``)
     - 45.3
     - 55.4
     - 15.4, so 15

The outputs' hold budgets are the receiving input's budget plus the 30 ps
bound: ``far_key_`` 60 ps and ``near_res_`` 45 ps. The release 1.0 way
delivered 71.7 ps and 59.8 ps from its mean in flat timing, against the
68 ps and 53 ps (with the 8 ps hold uncertainty) that these budgets ask.

The budgets that the change proposed, about 50 ps for the key and 20 ps for
the result, set the worst offsets of the clock report (21.8 ps spine to way,
16.7 ps) against the earliest arrivals. The delays show that the launching
registers of the earliest paths stood 9.5 ps before (inner keys) to 23.2 ps
after (outer keys) the capturing way's mean, so under a 30 ps bound the
outer ways' keys could come as early as 44 ps, and the key budget is 30 ps.

The clock report at FF and SS on the release 1.0 layouts gave at most
21.8 ps across a boundary, so the bound of 30 ps holds with 8 ps to spare;
``make test-clock-report`` makes it fail on u_way1's cells 20% slow on late
paths (34.0 ps between u_way0 and u_way1 on the release 1.0 layouts and
34.3 ps on those of release 1.1, which 45 ps passes).

Builds
------

Each build ran from synthesis on commit 0e35677's constraints or their
predecessors, with 8 threads, in one build folder. The sign-off figures are
those of the whole runs on build v3.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Way hold cells
     - Top hold cells
     - ``make port-budgets``
   * - v1
     - the derived budgets and the 30 ps bound (commit 9b11aab)
     - 610
     - 1,279
     - not run to the end: the way's ECO stage failed first, then the
       flow's clock balance guard at 30 ps failed the top's tree
   * - v2
     - way hold repair 5 ps over the port budgets; ECO frees a knot of
       violations; guard back at 45 ps
     - 204
     - 995
     - 3 misses: three key bits of u_way2 up to 16.7 ps after 450 ps, and
       the func ``scan_out`` of u_way0 needed 56.0 ps before 370 ps
   * - v3
     - the top's setup repair holds way pins to their budgets (commit
       0e35677)
     - 204
     - 998
     - no miss in either mode, at both ends of each net

v1, outputs. With the derived budgets alone, the way's key inputs needed no
cell at the tree stage, but 133 at global routes, and its outputs 340: 268
of the key outputs and most result outputs had less than the flow's 15 ps
hold margin. Each end of a way-to-way net takes the whole 30 ps bound, its
own uncredited 5% derates of the way's clock against the mean reference,
and the repair margin, so the net's hold went to the other end instead of
away. On the routed v1 way at FF, without their hold cells, the key outputs
would have had -8.7 ps at worst and 15.1 ps at the median over their
budget, and the key inputs with cells stood at 15.3 ps or more, 0.3 ps over
the margin that global-route repair had given them.

v1, ECO. The way's ECO stage sized five drivers for slew (the router led
their nets round the SRAMs), and detailed routing then left 16 violations
in one spot of the band (75, 84.5 um) that routing the named nets again did
not clear. The stage now frees the nets of all cells within 2 um, then 4 um,
of such violations; v1's ECO then closed on its third route. The v2 and v3
ways had no slew miss, and the stage changed nothing.

v1, top. The flow's guard on the ways' clock balance, tightened to 30 ps,
failed the top's tree (u_way0 40.0 ps before the spine's mean at SS). It
reads each way's registers as its clock pin plus the one insertion figure
of its timing view, which in release 1.0 read u_way1 32.8 ps after the
spine at FF where flat timing gave 21.8 ps across its boundaries. The guard
went back to 45 ps, and ``make clock-report`` holds the routed top to 30 ps.

v2. The way's hold repair reads ``constraints/mfib_way_hold_repair.sdc``,
which takes the port budgets 10 ps later, so the port paths stop 5 ps over
their true budgets while the rest keeps 15 ps. The way's hold cells fell to
204. The top, built on the new views, missed two way budgets by its own
timing: it times the ways by their views, whose arcs are their own delays,
so its paths may use up a budget that the view does not show.

v3. In the top's setup repair, each way pin whose budget binds within the
repair margin gets a max delay that moves its required time onto the
budget, calibrated on its own path and checked, and removed after the
repair. The way's slow view records the mean register arrival from its clk
pin for it. 6 way pins at the tree stage and 29 at global routes were held
so, and setup repair resized 174 cells to meet them.

Before and after
----------------

Release 1.0 is the recorded build of runs signoff-3 and signoff-4, equal to
release-1. Release 1.1 figures are from build v3 and its whole runs.

.. list-table:: Hold cells by group (``make hold-groups``)
   :header-rows: 1

   * - Level
     - Group
     - Release 1.0
     - v1
     - Release 1.1 (v3)
   * - way
     - ``near_key_*`` inputs
     - 444
     - 133
     - 4
   * - way
     - ``far_res_*`` inputs
     - 72
     - 38
     - 24
   * - way
     - scan inputs and shift links
     - 14
     - 65
     - 27
   * - way
     - SRAM pins
     - 0
     - 20
     - 14
   * - way
     - output ports
     - 0
     - 340
     - 124
   * - way
     - flip-flops
     - 47
     - 14
     - 11
   * - way
     - total
     - 577
     - 610
     - 204
   * - top
     - ``req_*`` inputs
     - 580
     - 777
     - 526
   * - top
     - scan inputs and shift links
     - 235
     - 256
     - 270
   * - top
     - SRAM pins
     - 170
     - 123
     - 123
   * - top
     - flip-flops
     - 44
     - 123
     - 79
   * - top
     - total
     - 1,029
     - 1,279
     - 998
   * - engine
     - four ways and the top
     - 3,337
     - 3,719
     - 1,814

The cells that stay in the way keep these causes. The 24 result inputs and
4 key inputs: their budgets (15 ps and 30 ps) leave their port registers,
whose clock arrives after the mean reference and carries the 5% derates
uncredited, short of the 5 ps port margin; the result's budget is small
because the outer way's result registers launch only 55 ps before it
arrives. The 124 output cells (62 key and 24 result outputs): the hold
budgets of 60 and 45 ps ask more than the way's port register and driver
give at FF with the same derates; the kit's smallest delay cell gives about
35 ps, so the outputs that have one stand 21 ps or more over their budget.
Shift links and SRAM pins hold as in release 1.0 (run record Hold cells).
The top's request inputs keep their cells and their cause (run record Hold
cells); their count follows the top's tree, whose request registers stood
9.5 ps after the mean at SS in v3 and 18.4 ps in v1.

.. list-table:: Flat arrivals at the way pins, from the capturing way's mean (``make port-budgets``)
   :header-rows: 1

   * - Pins
     - Budget 1.0
     - Release 1.0
     - Budget 1.1
     - Release 1.1
   * - ``near_key_``, earliest at FF
     - 0
     - 72.9
     - 30
     - 77.6
   * - ``far_res_``, earliest at FF
     - 0
     - 45.3
     - 15
     - 72.3
   * - ``near_key_``, latest at SS
     - 450
     - 438.6
     - 450
     - 428.4
   * - ``scan_in``, latest in shift at SS
     - 4,000
     - 4,585.9
     - 5,000
     - 4,602.4
   * - ``scan_out``, needed in shift at SS
     - 5,970
     - 5,479.7
     - 4,970
     - 5,483.4
   * - ``far_key_``, own earliest at FF
     - 8
     - 71.7
     - 68
     - 77.3
   * - ``near_res_``, own earliest at FF
     - 8
     - 59.8
     - 53
     - 62.1

.. list-table:: Sign-off figures (whole runs)
   :header-rows: 1

   * - Figure
     - Way 1.0
     - Way 1.1
     - Top 1.0
     - Top 1.1
   * - setup slack, func SS
     - +54.5 ps
     - +73.8 ps
     - +112.8 ps
     - +116.9 ps
   * - hold slack, FF
     - +15.8 ps
     - +11.1 ps
     - +13.9 ps
     - +11.9 ps
   * - power at TT on the workload
     - 63.43 mW
     - 63.46 mW
     - 288.34 mW
     - 288.29 mW
   * - cell area
     - 1,848.5 um2
     - 1,836.1 um2
     - 1,986.67 um2
     - 1,973.7 um2
   * - wire length
     - 278,378 um
     - 277,849 um
     - 362,269 um
     - 360,868 um
   * - utilization
     - 53.94%
     - 53.90%
     -
     -
   * - static drop, VDD and VSS
     - 0.40%, 0.25%
     - 0.40%, 0.27%
     - 0.70%, 0.48%
     - 1.06%, 0.48%

Both whole runs on build v3 ended in SIGNOFF PASS (way 29 checks, top 30
with levels, goals and record). The way's hold slack fell from 15.8 to
11.1 ps because its port paths are now repaired to 5 ps over their budgets.
Flat timing, in which the ports are no check of their own, gives +12 ps
worst hold at FF and +63 ps worst setup at SS.

The top's VDD drop rose from 0.70% to 1.06% (limit 1.5%). Its worst point
moved from an SRAM clock buffer at x = 474 um to another at x = 548 um, both
on the north edge, where the SRAM clock buffers, their tree buffer and a
hold cell stand in a short row by the trie memories. The cause was not
looked into further, since the limit holds.

Not tried: sizing the way's output drivers into delay cells in place of a
driver and a hold cell, and a bound that is looser in the direction in which
the inner and outer ways' clocks actually stand apart.
