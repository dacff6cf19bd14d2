1,100 MHz grade: hold cells of the second base
==============================================

Release 1.3's grade top held 2,153 hold cells, against 998 at 1.0 GHz.
Release 1.4 mends them at their causes with settings of the grade (run
record 1,100 MHz grade: the second base, runs g-15 to g-20). The
counts below are ``make GRADE=1100 hold-groups`` on the routed tops of
release-8 (release 1.3) and of release-9 (release 1.4, the layout of run
g-20), and ``make hold-groups`` on the 1.0 GHz ECO top, which make rebuilds
byte for byte.
A cell whose paths fit several groups counts in the first of sensor, scan
inputs, request inputs and internal.

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0 GHz top
     - Release 1.3 grade
     - Release 1.4 grade
   * - request inputs (``req_*``)
     - 526
     - 910
     - 493
   * - scan inputs
     - 270
     - 367
     - 71
   * - memory pins
     - 123
     - 461
     - 276
   * - between flip-flops
     - 79
     - 414
     - 43
   * - total
     - 998
     - 2,153
     - 883
   * - of which from the tree stage
     - 856
     - 1,021
     - 117

Causes, by group:

- Request inputs (493). Their input delay counts from the mean clock
  arrival, with the derates on the whole tree, so the request registers need
  delay on their inputs at FF at both grades (run record Hold cells). The
  count is at the 1.0 GHz figure. Release 1.3 had 910: the tree stage
  repaired them on placement estimates, its cells lost up to 24 ps on
  global routes, and the route stage repaired the same endpoints again. At
  the grade the tree stage now repairs no hold (``top_tree_hold`` 0), and
  the 117 cells that it still adds come from its setup repair, which guards
  hold as it sizes.
- Memory pins (276, of which 257 at the bitmap memory). A memory whose clock
  comes after the spine's registers needs hold delay on every input that they
  launch into. The tree stage now hangs each memory's clock buffer from the
  tree level nearest 10 ps before the register mean (``memory_clock_aim``),
  with no buffer ahead of it. The bitmap memory's level gives -17.4 ps at SS
  but only -2.6 ps at FF on placement estimates (at 1.0 GHz it stands 7.0 ps
  before the mean at FF, with 102 cells); the next level up would put it
  41.8 ps early at SS, against the 25 ps guard of the tree stage. Its 256
  data inputs therefore keep most of this group.
- Between flip-flops (43) and scan inputs (71). Repaired once, on global
  routes. The tree stage had added 237 shift-link cells at 1.0 GHz and 318
  in release 1.3 on placement estimates; global routes need 66.

Request inputs, before and after. Each ``req_`` input's worst slack in the
top's own timing on the final netlist and parasitics (one session a corner,
the flow's constraints), over the 297 timed inputs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (release-8)
     - Release 1.4 (release-9)
   * - hold slack at FF, least
     - +30.7 ps (``req_src[62]``)
     - +17.7 ps (``req_src[92]``)
   * - hold slack at FF, median
     - +45.0 ps
     - +34.4 ps
   * - hold slack at FF, most
     - +63.1 ps
     - +61.1 ps
   * - setup slack at SS, least
     - +25.8 ps (``req_rpf_iif[3]``, through an ``HB3xp67`` and an
       ``HB4xp67``, 191.0 ps)
     - +72.8 ps (``req_valid``); ``req_rpf_iif`` +79.0 ps (bit 2, through
       an ``HB3xp67`` and an ``HB2xp67``, 138.7 ps)
   * - setup slack at SS, median
     - +117.5 ps
     - +169.8 ps

The way. Its 406 hold cells (319 from its tree stage) were looked at for
the same cause. The route stage's 87 cells serve other endpoints than the
tree stage's: in release-8's listing one endpoint has cells of both stages,
against 461 at the grade's top. The tree stage's cells serve the far key
outputs' hold budgets (218) and the shift links (99). The way is not laid
out again in release 1.4 (its spare sites failed, run record 1,100 MHz
grade: the second base), so its tree stage is unchanged.
