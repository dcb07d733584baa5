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

Detailed routing of that database (make engine-route, 12 threads) finished clean: 31,130 markers after
the first pass, 0 after the fifth, in 59 minutes and 35 GB.

The ECO stage (flow/eco.tcl) was then run on the routed engine. On extracted parasitics it read
-706 ps at SS (TNS -52.8 ns) and -79 ps of hold at FF on 1,905 endpoints. Repair took setup to
-109 ps on 23 endpoints, and hold to +5 ps with 5,483 buffers, in about ten minutes. The incremental
global route of the 12,162 changed nets took 17 minutes. The detailed route that followed reported
1.2 million markers at 40% of its first pass and had grown to 37 GB, so it was stopped. New cells
dropped among routed wires appear to make the router rip up most of their neighbourhood. The ECO
stage is kept as make engine-eco, out of the chain to final, and the engine's final database is the
routed one.

Final figures (make engine-handoff, 8 threads, from the routed database, extracted parasitics):

============================================  ========================
figure                                        value
============================================  ========================
cells without fill                            88,201
utilization                                   52.4%
SLVT share                                    3.1%
setup WNS / TNS at SS                         -706 ps / -52.8 ns
hold WNS / TNS at FF                          -79 ps / -33.7 ns
register insertion at SS, min/mean/max        357/465/655 ps
register skew at SS / FF                      298 / 201 ps
pins over the 320 ps slew limit (SS)          747
detailed route markers                        0
============================================  ========================

The worst setup paths are the filter's reach registers behind the hash bank 0 cone described above.
The worst slew is the scan enable of bank 2's high half: a placement buffer at x 216 um in the centre
drives 45 loads in the channel east of that macro, 2.18 ns at SS, since its wire climbs over the
macro. The hold misses are scan hops between registers on leaves about 200 ps apart at FF.

What failed or was not run: the ECO stage's detailed route (stopped), hold repair at global route
(stopped), and settling every cell (stopped). The side runs' figures are from global routing without
repair and are not sign-off figures.

Next steps, in order:

- Settle the placement buffers. They come from timing-driven global placement, which keeps its
  resizer's changes (4,249 buffers in its first timing iteration and 329 in its second, "virtual:
  false" in the placement log), and not from repair_design after it, which added 31 in a side run.
  The scan-enable and select trees are built there. Either settle them after global placement or
  keep the placer's repair virtual and buffer after the settle, and judge it at global route with
  repair.
- Open the macro row at its foot, so that a channel is reached from both ends, or keep the logic of
  the hash banks and the filter out of the channels of the data banks by soft blockages.
- For the ECO, place hold buffers before detailed routing (at global route, on placement estimates),
  or route the ECO with the unchanged nets' wires held.

A last side run settled every buffer right after global placement (1,179 moves among 5,989
buffers) and placed at +18.4 ps at SS, against +21.1 ps without. It was not taken to global route.
