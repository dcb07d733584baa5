R08: engine routed on the corrected floorplan
=============================================

The engine was rebuilt on the floorplan that puts every SRAM pin on an M4 track (R06). Placement gave
+21.1 ps at SS, as before. We then measured why global routing costs so much more than placement
estimates: a side run routed the clock-tree database globally with no repair and read -571 ps at SS
(TNS -160 ns) and -303 ps of hold at FF, against +6.6 ps and -3.9 ps after the tree.

A count over the clock-tree database found the cause. Each macro column blocks M1 to M5 from its foot
to its top at 84.5 um, so a net between two points below the top on either side of a column must climb
over it. Counting that climb for every driver and load below the top, 8,820 pairs on nets of up to 40
pins needed one, 818 mm of extra wire in all. Most of it sat on buffers from placement repair
(250 mm) and on clock buffers: the resizer and the tree builder drop a cell where a straight wire
would put it, often on a macro, and the legalizer then pushes it out of whichever side is nearer. The
largest groups ran from the channel of bank 1 into the centre (109 mm) and from the outer channels to
the strips west and east of the macro row (80 and 77 mm).

The clock leaves that clocked the hash registers 400 ps late at FF were of this kind: leaf buffers
of the hash tree stood in the channel east of bank 2's high half while their registers were in the
centre.

The flow now counts that climb (flow/lib/detours.tcl). A cell with a detour is moved to the pin of
its nets that makes them shortest, the climb included, and is legalized there. After the tree, this
is done for the tree's buffers (113 moves among 1,160 cells). At global route it is done for the cells
that repair added (167 moves among 1,452).

Side runs from the same clock-tree database, global route without repair:

=====================================  =============  ============  ============
cells settled before global route      setup WNS SS   TNS SS        hold WNS FF
=====================================  =============  ============  ============
none                                   -571 ps        -160 ns       -303 ps
every buffer (1,360 moved)             -785 ps        -277 ns       -132 ps
clock tree buffers (the flow)          -764 ps        -172 ns       -78 ps
every cell, three rounds               not finished   \-            \-
=====================================  =============  ============  ============

Settling every cell did not converge (3,900 moves in its second round, with more congestion), so it
was stopped. Settling data buffers cost setup on the aligners' wide selects, where a buffer that
drives twenty loads followed its loads away from its driver, so only the clock tree is settled after
the tree. Hold improved from -303 to -78 ps.

Setup repair at global route took WNS from -225 ps (after repair_design) to -28.3 ps on 6
endpoints. The incremental global route after it reads -674 ps at SS again (TNS -28 ns). The worst
path shows why: the hash bank 0's forward-hit register was placed in bank 1's channel, and its cone
crosses the row four times (channel C to channel B, B to the centre, the centre to C and back), with a
placement buffer in channel C between two points in the centre. Those cells were placed by global
placement and are not settled, and repair estimates the nets it builds as straight wires. Hold repair
on global-route parasitics ran 15 minutes without a first iteration and was stopped, so the engine's
hold is repaired on the routed database.
