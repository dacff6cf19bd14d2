Hold cells
==========

Hold repair runs twice in the flow of each level, once on the built tree
(margin 20 ps at the top and 15 ps in the way) and once on global routes
(15 ps at both levels), each time at SS and FF. Every cell that it adds is
named ``hold<N>`` and is one of the kit's delay cells HB1xp67 to HB4xp67 or
a BUFx2. This record counts these cells in the layouts of the sign-off runs
signoff-1 (way) and signoff-2 (top), gives the cause of each group, and
describes the change of scan stitching that removes most of them. The After
columns count the layouts of run all-2 (commit 8b28065), which have the new
chains and the sensor's falling-edge launch.

Counting
--------

``make hold-groups`` counts the cells of the final layouts. A cell counts if
its name is ``hold<N>`` and its master is a buffer or delay cell with one
input and one output. Its output is followed through further hold cells and
logic to the pins that end its paths, and its input back to the ports and
registers that start them. The cell goes to the first of these groups that
fits:

#. sensor, where a path ends at a pin of the sensor macro
#. scan inputs, where a path ends at a scan input (SI) or starts at a
   ``scan_in`` port
#. request inputs, where a path starts at a data input port
#. internal, where a path runs from a register or memory to a register,
   memory or way pin

Cells present in the tree stage's database count as tree cells, the others
as added on global routes. At the top, 225 cells feed paths of two groups:
189 shift-link cells whose net also feeds functional logic, 32 sensor cells
and 4 request cells. In the way no cell does.

.. list-table:: Hold cells of signoff-1 and signoff-2, and of run all-2 (After)
   :header-rows: 1

   * - Level
     - Group
     - Subgroup
     - Tree
     - Global routes
     - Total
     - After
   * - top
     - request inputs
     - ``req_*``
     - 496
     - 8
     - 504
     - 580
   * - top
     - request inputs
     - ``apb_*``, ``presetn``
     - 0
     - 0
     - 0
     - 0
   * - top
     - scan inputs
     - ``scan_in`` ports
     - 0
     - 9
     - 9
     - 11
   * - top
     - scan inputs
     - shift links
     - 796
     - 269
     - 1,065
     - 224
   * - top
     - sensor
     - ``en``, ``start``, ``trim``
     - 99
     - 29
     - 128
     - 0
   * - top
     - internal
     - way pins
     - 0
     - 0
     - 0
     - 0
   * - top
     - internal
     - SRAM pins
     - 93
     - 118
     - 211
     - 170
   * - top
     - internal
     - flip-flops
     - 171
     - 938
     - 1,109
     - 44
   * - top
     - all
     -
     - 1,655
     - 1,371
     - 3,026
     - 1,029
   * - way
     - request inputs
     - ``near_key_*``
     - 270
     - 0
     - 270
     - 444
   * - way
     - request inputs
     - ``far_res_*``
     - 34
     - 0
     - 34
     - 72
   * - way
     - scan inputs
     - ``scan_in`` ports
     - 1
     - 0
     - 1
     - 2
   * - way
     - scan inputs
     - shift links
     - 161
     - 41
     - 202
     - 12
   * - way
     - internal
     - flip-flops
     - 0
     - 3
     - 3
     - 47
   * - way
     - all
     -
     - 466
     - 44
     - 510
     - 577

The top's cells are 1,882 HB1xp67, 439 HB2xp67, 398 HB3xp67, 251 HB4xp67
and 56 BUFx2, the way's 308 HB1xp67, 185 HB2xp67 and 17 HB3xp67. Each
sensor input carries 16 cells. The top clock tree record gives about 1,530
cells at the tree and 220 on global routes, which the layouts of signoff-2
do not match.

Causes at the tree
------------------

Each tree-stage database was opened at SS and FF with its own hold cells
removed. Wires were estimated as the stage estimates them, with clock wires
on M5, and the constraints were read on these estimates, so that the
reference register of the port budgets sits at the mean arrival. The worst
paths of each group were reported with their clock paths expanded.

.. list-table:: Endpoints before the tree-stage repair
   :header-rows: 1

   * - Level
     - Group
     - Corner
     - Under the margin
     - Missing hold
     - Worst slack
   * - top
     - ``req_*``
     - SS
     - 296
     - 296
     - -58.6 ps
   * - top
     - shift links
     - FF
     - 767
     - 96
     - -22.5 ps
   * - top
     - sensor
     - FF
     - 8
     - 8
     - -466.0 ps
   * - top
     - SRAM pins
     - FF
     - 159
     - 124
     - -20.5 ps
   * - top
     - flip-flops
     - FF
     - 249
     - 38
     - -8.6 ps
   * - way
     - ``near_key_*``
     - FF
     - 267
     - 213
     - -10.1 ps
   * - way
     - ``far_res_*``
     - FF
     - 34
     - 0
     - +5.7 ps
   * - way
     - shift links
     - FF
     - 161
     - 1
     - -1.3 ps

No endpoint of the APB inputs, of the way pins at the top or of the SRAM
pins in the way came within the margin. The ways' registers, which land 12
to 33 ps after the spine's at SS (Top clock tree, section Ways), therefore
cost no hold cell.

The worst path of each group splits as follows. The clock term is the
capture register's late arrival less the launch's early arrival, and the
credit is the derate on the shared clock path that the timer gives back.

.. list-table:: Worst path of each group (ps)
   :header-rows: 1

   * - Term
     - ``req_*``, top SS
     - shift link, top FF
     - sensor, top FF
     - SRAM pin, top FF
     - flip-flop, top FF
     - ``near_key_*``, way SS
   * - data path
     - 23.2
     - 29.0
     - 43.8
     - 50.3
     - 38.4
     - 44.8
   * - clock
     - -64.8
     - -42.1
     - -10.3
     - -42.7
     - -39.3
     - -38.0
   * - credit
     - 0.0
     - 4.6
     - 8.5
     - 29.9
     - 4.6
     - 0.0
   * - uncertainty
     - -8.0
     - -8.0
     - -8.0
     - -8.0
     - -8.0
     - -8.0
   * - hold time
     - -9.0
     - -6.0
     - -500.0
     - -50.0
     - -4.3
     - -8.7
   * - slack
     - -58.6
     - -22.5
     - -466.0
     - -20.5
     - -8.6
     - -9.9

Request inputs
~~~~~~~~~~~~~~

A request register sits right behind its port buffer, so its data path is
the buffer alone (23 ps). The budget counts from the early arrival of the
reference register, ``u_update.u_core.wait_count[1]``, and the capture
register behind the request clock gate is timed late:

.. code-block:: text

   441.4 ^ clkbuf_leaf_36_clk/Y (BUFx6f_ASAP7_75t_L)
   442.0 ^ u_update.u_core.wait_count[1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
   444.4 v req_iif[7] (in)
   465.2 v port_buffer3730/Y (BUFx2_ASAP7_75t_L)
   ...
   505.2 ^ clkbuf_leaf_15__04739_/Y (BUFx6f_ASAP7_75t_L)
   506.8 ^ u_request.request_iif[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     0.0 clock reconvergence pessimism

Without derates the capture register arrives 17 ps after the reference. The
other 47 ps are the 5% derates on two clock paths of about 470 ps, which
share only the root buffer, and a port-launched path gets no credit even for
that. In the way the key registers hang five buffers deep on the ungated
part of the tree and arrive 10 ps after the mean and 18 ps after the
reference, which sits behind a bucket clock gate. Their derates add 20 ps,
16.6 ps of it on a shared path up to ``clkbuf_leaf_3_clk`` that is not
credited. The ``far_res_*`` endpoints met hold before repair, and their 34
cells serve the margin alone.

The budgets and the reference register are fixed, so this group follows
from the latency of the tree, which the ways' insertion delay sets, and from
where the capture registers sit in it.

Shift links
~~~~~~~~~~~

The chains were stitched by position alone. At the top 991 of the 2,725
links join flip-flops behind different clock gates, and these gates part at
the root buffer. Such a link has the clock-to-output delay of its flip-flop
as its data path and pays the derates on two branches of about 280 ps at
FF, with 4.6 ps of credit for the root:

.. code-block:: text

   244.6 ^ u_tag_shift.g_stage[2].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   270.1 ^ u_tag_shift.g_stage[2].tag[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   299.1 v u_tag_shift.g_stage[2].tag[13]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   299.1 v u_trie.index_after1[10]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
   ...
   267.4 ^ u_trie.g_level[1].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   312.2 ^ u_trie.index_after1[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    -4.6 clock reconvergence pessimism

Of the 767 links under the margin, 632 cross clock gates, and so do all 96
that missed hold. In the way 439 of 2,621 links cross gates, and they make
148 of the 161 links under the margin.

Sensor, SRAM pins and flip-flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sensor's view asks 0.5 ns of hold on the same ``sens_clk`` edge that
launches its inputs, against 44 ps of data path. This comes from the
sensor's interface, not from the tree or the placement.

The memories' typical view asks 50 ps of hold at every pin and corner. Their
clock branches come 13 ps after the registers that feed them once the shared
path is credited, and a write-data path of a register and one NOR gate
(50 ps) is short of both.

The flip-flop endpoints that missed are short pipeline paths between
registers behind different clock gates, such as ``u_request.request_tag`` to
``u_tag_shift.g_stage[2].tag``, whose branches part at the root. Most of the
group's cells came on global routes, for the reason below.

Cells added on global routes
----------------------------

The tree-stage database was timed on its placement estimates and again on a
global route of the same netlist. At FF the hold slack of a
register-to-register endpoint changed by -28 to +18 ps at the top, and 5%
of those under 30 ps lost more than 17 ps. In the way the change was -11 to
+31 ps. The tree-stage repair leaves each endpoint that it touched at about
its margin, so an endpoint whose capture branch became slower on the routes
fell under the 15 ps margin again. One example at FF:

.. code-block:: text

   placement estimate
   271.2 ^ u_request.request_src[24]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   314.3 ^ u_request.east_key_data[152]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    24.9   slack (MET)
   global routes
   269.2 ^ u_request.request_src[24]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   330.5 ^ u_request.east_key_data[152]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     8.3   slack (MET)

The repair of slew on global routes then added 2,060 buffers and sized 1,020
cells. When the hold repair began, 308 endpoints were under the margin, the
worst at +0.1 ps, and none missed hold. It added 1,307 cells, and the setup
repair before it 64. Every cell of this stage therefore serves the margin.
In the way the same happened on a smaller scale: 17 endpoints under the
margin, 43 cells. From global routes to the extracted layout an endpoint
lost at most 9.6 ps at the top and 18.7 ps in the way, and 1% of them more
than 3.9 and 8.5 ps, so the 15 ps margin on global routes is about what the
way needs.

The route stage reads the constraints before any wire is estimated, and its
reference register is the one nearest the mean without wires. On global
routes that register sat 14 ps before the mean at the top and 9 ps after it
in the way.

Scan chains by clock gate
-------------------------

The stitching now groups the flip-flops of each clock domain by the clock
gate behind them, or by the clock port where none is. Groups are taken in
serpentine order of their centres, each group is walked in serpentine order
and starts from the end nearer the last flip-flop before it. Chain lengths,
the synchronizer rule and the chain ends stay as they were. A chain
therefore crosses from one gate to the next once per group.

Both levels were built again in a scratch folder from the grid-stage
databases of signoff-1 and signoff-2 with this change, through extraction,
the top with the way views of signoff-1. Rebuilt in the same way with the
flow as it was, both levels gave exactly the counts of the layouts.

.. list-table:: Hold cells before and in the trial build
   :header-rows: 1

   * - Level
     - Group
     - Before
     - Trial
     - After
   * - top
     - ``req_*``
     - 504
     - 529
     - 580
   * - top
     - ``scan_in`` ports
     - 9
     - 4
     - 11
   * - top
     - shift links
     - 1,065
     - 228
     - 224
   * - top
     - sensor
     - 128
     - 122
     - 0
   * - top
     - SRAM pins
     - 211
     - 233
     - 170
   * - top
     - flip-flops
     - 1,109
     - 176
     - 44
   * - top
     - all
     - 3,026
     - 1,292
     - 1,029
   * - way
     - ``near_key_*``
     - 270
     - 421
     - 444
   * - way
     - ``far_res_*``
     - 34
     - 73
     - 72
   * - way
     - ``scan_in`` ports
     - 1
     - 5
     - 2
   * - way
     - shift links
     - 202
     - 17
     - 12
   * - way
     - flip-flops
     - 3
     - 53
     - 47
   * - way
     - all
     - 510
     - 569
     - 577

The change touches only the scan nets and the link buffers, but legalizing
the buffers moves flip-flops, so the tree is built anew and drifts in
another way on global routes. The other groups moved by amounts of that
order. At the top the capture branch of ``east_key_data[152]`` became 19 ps
faster on global routes instead of 16 ps slower, and the flip-flop group fell
by 933. In the way 179 of the request cells came on global routes. Only the
shift links, 837 cells fewer at the top and 185 in the way, are claimed for
the change.

The scan wire grew from 5,435 to 7,475 um at the top, with 67 link buffers
instead of 24, and from 5,142 to 5,434 um in the way, with 29 instead of 24.
In the trial the floorplan and scan check passed at both levels, the scan
shift simulation passed all 5 chains of the way and all 28 of the top on the
placed netlists, detailed routing ended with no violation, and the way's ECO
stage found no slew miss.

Other trials
------------

The same scratch builds tried the margins and the place of the repair. Hold
slack is from the flow's extraction, with the constraints read after the
parasitics so that the reference register is taken on extracted wires, as
the sign-off takes it. On the layouts of signoff-2 this gives +41.7 and
+14.8 ps at SS and FF, where the sign-off gave +41.1 and +15.1 ps.

.. list-table:: Trial builds (hold cells, hold slack at FF and SS)
   :header-rows: 1

   * - Trial
     - Top cells
     - Top hold
     - Way cells
     - Way hold
   * - flow as it was
     - 3,026
     - +14.8, +41.7 ps
     - 510
     - +14.5, +32.4 ps
   * - chains by clock gate
     - 1,292
     - +14.5, +38.8 ps
     - 569
     - +16.2, +38.2 ps
   * - no hold repair at the tree
     - 2,596
     - +13.2, +34.8 ps
     - not built
     -
   * - tree margin 5 ps, global-route margin 10 ps
     - 2,740
     - +10.4, +28.3 ps
     - not built
     -
   * - budgets read again on global routes
     - 3,198
     - +14.9, +41.7 ps
     - 597
     - +13.8, +31.5 ps
   * - chains by gate, no hold repair at the tree
     - 1,203
     - +14.4, +38.2 ps
     - 600
     - +15.0, +38.1 ps
   * - chains by gate, budgets again on global routes
     - 1,234
     - +14.3, +39.8 ps
     - 471
     - +15.7, +37.7 ps
   * - the same, tree margin 0 ps
     - 1,178
     - +14.5, +30.1 ps
     - 558
     - +14.0, +24.6 ps
   * - the same, tree stage timed on global routes
     - 1,523
     - +16.1, +43.0 ps
     - failed
     -

With the old chains, dropping the tree-stage repair saved 430 cells, mostly
shift links that the two repairs had each padded. With the new chains the
place of the repair and the tree margin moved the totals by 89 cells or less
in either direction. Reading the budgets again on global routes put the
reference register at the mean but moved the count by -98 to +172. Timing
the tree stage on global routes removed the later cells (83 at the top) but
the request inputs then took 783. None of these is adopted, and the margins
stay at 20 and 15 ps at the tree and 15 ps on global routes. In the last
trial the way's ECO stage stopped with 4 router violations left.

Not tried
---------

The memories' write paths have at least 120 ps of setup at SS, and the paths
that they launch at least 165 ps of hold at FF. If the SRAM clock buffers
were built 15 ps before the register mean instead of on it, the delay that
the top's SRAM pins need at FF would fall from 4,260 to 2,035 ps over 133
endpoints instead of 159, which is about 100 of the 211 cells. The tree
builder takes such an offset only through an option of the router's own, and
the SRAMs must stay within 25 ps of the mean.

Pulling the request registers to the mean would give their inputs about
17 ps at the top and 18 ps in the way. The same registers launch the key
copies and the tag pipeline, whose hold paths would lose as much, and the
sign-off allows port registers the larger of 5% of the period and 30 ps
from the mean, so 50 ps at 1 GHz. It was not tried.

Launching the sensor's inputs on the falling edge of ``sens_clk``, as the
top clock tree record notes, would remove its 128 cells. It needed an RTL
change, which was made later (run record *Sensor inputs on the falling
edge*).

After
-----

The layouts of run all-2 were built with the chains stitched clock gate by
clock gate and the sensor's inputs launched on the falling edge of
``sens_clk``. ``make hold-groups`` counts 1,029 hold cells at the top and
577 in the way. The top's cells are 441 HB1xp67, 192 HB2xp67, 214 HB3xp67,
157 HB4xp67 and 25 BUFx2, the way's 320 HB1xp67, 252 HB2xp67 and 5 HB3xp67.
The groups that hold cells:

.. code-block:: text

   Hold cells of mfib in build/mfib/6_final.odb, 1029 in all
   group            subgroup                 cells    tree   later endpoints
   request inputs   req_*                      580     462     118       299
   scan inputs      from scan_in ports          11       3       8         6
   scan inputs      shift links                224     219       5       224
   internal         SRAM pins                  170     112      58       129
   internal         flip-flops                  44      40       4        44
   total                                      1029     836     193

   Hold cells of mfib_way in build/mfib_way/6_final.odb, 577 in all
   group            subgroup                 cells    tree   later endpoints
   request inputs   near_key_*                 444     277     167       268
   request inputs   far_res_*                   72      45      27        34
   scan inputs      from scan_in ports           2       1       1         2
   scan inputs      shift links                 12       7       5        12
   internal         flip-flops                  47       0      47        47
   total                                       577     330     247

The shift links fell from 1,065 to 224 cells at the top and from 202 to 12
in the way, close to the trial build. A chain now crosses from one clock
gate to the next once per group, and the links inside a group share their
branch of the tree. Of the top's 224, 117 sit on nets that also feed
functional endpoints (86 of them SRAM pins, all on the held rows of
``u_update.u_core``), so between 107 and 224 of these cells are owed to the
chains.

The sensor's inputs carry no hold cell. In the final netlist each of the
eight nets into ``u_sensor`` (``en``, ``start``, ``trim[0]`` to ``[5]``)
holds only the ``INVx1`` after its ``SDFLx1``, because a falling-edge launch
leaves half a period of ``sens_clk`` for the sensor's 0.5 ns hold (run
record *Sensor inputs on the falling edge*).

The flip-flop group at the top fell from 1,109 to 44, further than in the
trial (176). As in the trial, this is not claimed for either change.

Request inputs
~~~~~~~~~~~~~~

The request inputs hold 580 cells at the top over 299 endpoints and 516 in
the way over 302, more than before. They follow from the port budgets, not
from the tree or the placement. An input's hold budget counts from the early
arrival of the reference register, the one nearest the mean, and its
capture register is timed late, with the 5% derates on both clock paths of
a long tree and no credit for the part they share, because the path is
launched at a port. Each final database was timed in a session of the
router's timer at SS, with its extracted SPEF and the constraints read after
it:

.. code-block:: text

   top  reference u_way_merge.way0_data[23]      early 396.9  late 464.2  mid 430.6
        298 req_ capture registers               early 390.9 to 394.8, late 456.0 to 461.5
   way  reference ...g_group[1].g_used.bucket[24] early 193.7  late 229.9  mid 211.8
        268 near_key_ capture registers          early 200.3 to 204.6, late 234.1 to 237.2

At the top the request registers now arrive 2.5 to 7.1 ps before the
reference on the mean of early and late (``make clock-report`` puts them 4.7
to 9.4 ps after the mean of all 12,878 registers, the ways' earlier ones
included), so the 59 to 65 ps between the reference's early arrival and a
capture register's late one is the derate alone. For ``req_src[115]`` the
two clock paths share the tree down to ``clkbuf_5_0__f_clk``, 245 ps early
and 282 ps late at SS, and none of it is credited. Its port buffer brings
the data 40.6 ps before it is needed, and one HB4xp67 (107.5 ps) makes that
up. In the way the key registers arrive 5.5 to 9.1 ps after the reference,
and the gap is 40 to 44 ps. On ``key_data[203]`` the port buffer leaves
17.7 ps to make up, and one HB2xp67 (74.0 ps) does.

A tree fix would have to pull the capture registers forward by about these
amounts. At the top that is more than the 50 ps from the mean that the
sign-off allows port registers (the larger of 5% of the period and 30 ps). In the way it would fit, but the same
registers launch the key copies of the channels and the scan links between
key registers, whose hold paths would lose as much. The group therefore
stands with the budgets and the derates, and no tree fix was tried.

SRAM pins
~~~~~~~~~

The SRAM pins at the top hold 170 cells over 129 endpoints, and the way's
SRAM pins none. The memories' typical view asks 50 ps of hold at every pin
and corner, and a write-data path of a register and one gate is shorter.
Clocking the SRAM branches about 15 ps before the register mean would save
about half the group (section Not tried). The final stage puts the SRAM
clock pins 6.4 to 14.2 ps before the mean of the top's registers at SS and
3.4 ps before to 1.9 ps after it at FF. 15 ps more would put the bitmap
memory 29.2 ps and trie level 2 26.4 ps before the mean at SS, outside the
25 ps window that the tree stage checks, so this was not taken.

Cells added on global routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

193 cells at the top and 247 in the way came on global routes, where hold
is repaired to 15 ps, the margin that extraction takes. Before that repair
the top missed hold by 2 ps at FF and the way met it by 9 ps, from the
route stage's summaries:

.. code-block:: text

   top  summary: 5_1_grt_before_repair   hold_wns_SS 0.015   hold_wns_FF -0.002
        summary: 5_1_grt                 hold_wns_SS 0.046   hold_wns_FF 0.018
   way  summary: 5_1_grt_before_repair   hold_wns_SS 0.028   hold_wns_FF 0.009
        summary: 5_1_grt                 hold_wns_SS 0.038   hold_wns_FF 0.016

The top's repair added 40, 1 and 152 cells in three passes, the way's 11 and
236 in two, and no cell of this stage came on a missed path in the way.

On the extracted layouts the worst hold at FF is +14.8 ps at the top and
+15.7 ps in the way (*Hand-off package*, section Check of the constraints).
All 47 flip-flop cells of the way came at this stage. One of them,
``hold5142`` (HB1xp67, 35.0 ps at SS), is the last cell of the engine's
worst setup path, the slot compare into ``near_res_data[24]``, which keeps
+47.6 ps of setup flat at SS in ``u_way2`` (run record *Flat timing of both
levels*).

.. list-table:: Hold cells before and after
   :header-rows: 1

   * - Level
     - signoff-1 and signoff-2
     - all-2
   * - top, at the tree
     - 1,655
     - 836
   * - top, on global routes
     - 1,371
     - 193
   * - top, all
     - 3,026
     - 1,029
   * - way, at the tree
     - 466
     - 330
   * - way, on global routes
     - 44
     - 247
   * - way, all
     - 510
     - 577

Not checked
-----------

The sign-off was not run on any trial build. The top's trials read the way
views of signoff-1, not those of the trial way. On the layouts of run all-2
the sign-off's own hold figures are +15.8 ps in the way and +13.9 ps at the
top, both at FF (recorded runs signoff-3 and signoff-4). Which shift links cross clock gates was not
counted on these layouts, and the causes at the tree were not timed again
with the hold cells removed.
