R18: P1g's detailed route run towards its end, the global route's demand at the inner edges, and the top's port leaves
=====================================================================================================================

R17 left P1g's detailed route in its third iteration (13,508 violations after the second) when the
session stopped, with no routed database. This record runs the route again from P1g's global-route
database, maps its markers against the global route's own demand, and tries once more to give the top's
output stages port leaves (T3). Every figure before detailed routing is the flow's own, on placement
or global-route parasitics with the SRAMs' typical-only views, so all of them are estimates.

P1g's detailed route, from its global-route database
----------------------------------------------------

P1g's stage databases (floorplan to global route, built in R17 from a worktree whose engine flow does
the same as commit 147e9b4) were copied into the main build, and the route ran there on twelve threads
(``ROUTE_END_ITER=20 make NUM_THREADS=12 -o build/lzc_engine/grt.odb engine-route``). The limit of 20
iterations was set so that a route that stalls still leaves a database to study (flow/route.tcl).
The first three iterations repeated R17's figures to the marker, so the route is the same one.
Iterations are numbered from 0, as the router numbers them.

=========  ==========  ===========  ===========
iteration  violations  time         peak memory
=========  ==========  ===========  ===========
0          42,389      35 min       32.5 GB
1          13,508      48 min       34.5 GB
2          12,234      32 min
3          1,850       20 min
4          986         6 min
5          787         4 min
6          584         4 min
7          564         4 min
8          532         5 min
9          434         6 min
10         369         9 min
11         203         9 min
12         112         22 min
13         83          52 min
14         60          12 min
15         60          14 min
16         36          14 min
17         173         5 min
18         1           4 min
19         1           under 1 min
20         1           under 1 min
=========  ==========  ===========  ===========

Unlike V2's route, which stalled near 21,500 after its third iteration (R17), P1g's falls by a factor
of six in iteration 3 and keeps falling. From then on the markers stay where they stood after
iteration 2 (scripts/drc_map.py on route_drc.rpt-N)::

  bin (x, y) um      after iteration 2   after 3   after 12
  110, 70                          532       407         40   west group's inner edge
  120, 70                          436       203          8
  110, 80                          381       157          8
  260, 70                          400       256         13   east group's inner edge
  260, 80                          387        79          1
  270, 10                           \-        49         29   M6 over the east group's foot

After iteration 12 the leading rules are metal spacing on M3 (19) and shorts on M6 (17).

The router stopped at the limit after iteration 20, 5 h 8 min in, at a peak of 37.9 GB, with one
marker left: metal spacing on M2 at (269.663, 57.276) um, between the obstruction of history bank 2's
parity macro and a wire of aligner 3's net ``g_lane\[3\].u_aligner/net25692``, at the east group's
inner edge. Iterations 18 to 20 did not clear it. The antenna check found nothing, and the stage kept
its databases as route_unfilled.odb and route_markers.odb and stopped on the marker, as the flow
requires (flow/route.tcl). So the engine still has no routed database that the ECO rounds, final and
sign-off accept. Its picture, doc/images/engine_route_P1g.png, was drawn from
route_unfilled.odb by flow/picture_final.tcl (``PICTURE_ODB``, ``PICTURE_PNG``).

One attempt to clear the marker did not work and is not committed. The net's wires were taken off in
a new session on route_unfilled.odb, and detailed_route was run again. The router ran track assignment
on every guide (402,708 vertical wires, as in the full route), and its iteration 0 went at the full
route's pace (10% at 2 min 15 s, 16.3 GB). So a detailed route on a database read from disk routes
every net again rather than the one without wires. It was stopped. A second probe did as the ECO rounds do
(flow/eco.tcl): it took the net's wires off between ``global_route -start_incremental`` and
``-end_incremental`` and then ran detailed_route. It gave the same track assignment and the same pace
(10% of iteration 0 at 2 min 11 s, 17.1 GB), and was stopped too. So on this build of the router a
detailed route after reading a routed database from disk does not keep the other nets' wires. That
bears on the ECO rounds as well, whose incremental route rests on it; it was not looked into further.
(Withdrawn in R19: the router keeps the wires it reads and routes only the released net in its first
three iterations; what looked like a full route was the cost of building every tile.)

The global route's demand at the groups' inner edges
----------------------------------------------------

The detailed router's markers gather in four bins, at the corners where each macro group's inner edge
meets the band. The global route reported no overflow, with 49% of M2's and 48% of M6's resources
used over the whole engine, so the map of its guides shows what it left there. scripts/guide_demand.tcl
(new with this record) sums the length of the route guides on each layer in each 10 um bin, as a share
of the length of the layer's tracks in the bin, before the flow's layer adjustments and the blockages
of macros and straps. On P1g's global-route database (888,776 guides on M2 to M6):

====================  ===============  ===============  ===============
bin x, um             M2 at y 80, 90,  M4 at y 80, 90,  M6 at y 80, 90,
                      100 um           100 um           100 um
====================  ===============  ===============  ===============
100 (west group)      71, 72, 70       82, 74, 75       78, 74, 75
110 (west inner edge) 86, 78, 69       90, 83, 84       82, 75, 73
120 (logic)           76, 67, 64       79, 76, 67       77, 66, 65
160 (logic, middle)   51, 63, 60       43, 62, 46       32, 39, 28
260 (logic)           79, 78, 76       89, 79, 80       76, 70, 73
270 (east inner edge) 89, 75, 78       95, 86, 89       83, 77, 76
280 (east group)      72, 67, 78       75, 82, 83       73, 71, 77
====================  ===============  ===============  ===============

Every horizontal layer stands at its highest in the columns of the groups' inner edges, across the
whole height of the band: all the horizontal wires between a macro group and the logic cross the
group's inner edge in the band or on M6 over the macros, and the band is the only place where M2 and
M4 can cross. The demand thins towards the groups' outer ends (M4 at 26% to 57% at x 20 to 50 um,
y 90 um), since each channel adds its wires on the way in. So the inner edges are a cut whose
horizontal supply is set by the band's height, and the global route fills it to 80% to 95% on M4
where the detailed router then needs room for pin access and vias. This agrees with R17's P1d, whose
global route did not converge once a tenth of M4 to M6 was kept back.

What this means for the floorplan (not yet tried): the cut's supply grows with the band's height, and
its demand with the wires that each group sends to the logic. A taller, narrower engine in the same
outline area would widen the cut; it changes the engine's aspect and so the top's floorplan, and needs
the plan's crossing count (plan, section Floorplan) worked again before a trial. P1g's route shows
that the present cut can be routed, at the cost of about three hours of detailed routing.

The top's port leaves for the output stages (trial T3, not taken)
-----------------------------------------------------------------

R17's T3 (the output stages ungated, as in T2, and ``m_tok*_ready`` added to ``clock_port_inputs``,
1,240 port registers) stopped in the balancing of the port leaves' groups (flow/lib/clock.tcl,
``delay_group``). The leaves' heads hang on long wires from the nearest free leaf buffer, so the first
delay buffer in front of a leaf may add nothing: east_20 went from 914.0 ps to 911.3 ps with one buffer,
and east_26 stopped the stage on such a round. Five runs of T3 on V2's early views followed, in a
worktree of commit 58f13b8 with T2's changes, three threads each; none is committed:

- T3b: a round that adds no delay no longer stops the stage at once (three such rounds in a row do).
  The balancing then ran through, but the next round sized its chain from the small step of the first
  buffer: east_18 took 122 delay buffers and reached 3,346.9 ps against a target of 960.8 ps. The tree
  stage's repair read -2,150 ps of setup at SS and stopped after 14,137 hold buffers (RSZ-0060).
- T3c: the step used to size a chain was given a floor of 12 ps. A chained delay buffer adds 17 to 20
  ps, so the chains still overshot (east_10: 25 buffers, 662.7 ps to 1,128.8 ps). Stopped.
- T3d: floor of 18 ps. The latest port leaf ended at 980.2 ps against 960.8 ps, but 225 of the 1,240
  port registers stood more than 20 ps after the registers' mean (967.4 ps), since the trim only delays
  early registers. After the tree: -55.1 ps of setup at SS (TNS -13.95 ns) at output stage 1's skid
  registers and -175.0 ps of hold at FF (TNS -14.48 ns) at ``bist_end_reg/SI`` and ``m_tok3_data``; the
  stage took 38 minutes. At global route before repair: -148.5 ps and -262.5 ps; the first setup repair
  ended at -94.6 ps (output stage 0's skid registers), and the hold repair began at -269.6 ps. It was
  stopped there.

- T3e: as T3d, but each side's port leaves hang on one branch buffer at their centre, so that each
  side's port registers form one clock group with one chain of delay buffers (31 groups in place of
  82; west 20 delay buffers, east 8). The stage took 15 minutes less. After the tree: -47.9 ps of setup
  at SS (TNS -3.66 ns) and -153.0 ps of hold at FF (TNS -7.80 ns). Stopped at the global route.

The worst hold paths of T3e were traced on its tree database with placement parasitics (clock path
expanded, FF):

- ``m_tok2_ready`` to ``m_tok2_data[17]`` (-239.8 ps): the capture clock runs from the tree's leaf net
  ``wire6215`` over a long wire to the east branch's chain (its first delay buffer shows 159.1 ps), and
  the port leaf ``clock_ports_east_10`` drives its 24 registers over 65 fF, reaching the register's
  clock pin after 146.0 ps of wire with a slew of 440 ps. flow/lzc_top/clock.tcl cuts each side's
  port registers into runs by their height alone (half a leaf span, at most 24 registers), which holds
  for the input stage's registers along the west edge, but the output stages' registers that
  ``m_tok*_ready`` adds lie spread east and west in the spine, so a run spans a long way in x.
- ``bist_end_reg/SI`` (-153.0 ps): that register is not a port register. Its clock comes through the
  free tree's long-leaf split (``wire6208``, ``wire6207``, ``clock_leaf_56189``: 97.4, 98.5 and 82.2
  ps), while the dealer register that launches into it is clocked at 512 ps.

The tree's hold repair could not make up the difference. (This record first read from the stage's log
that it inserted one buffer; the log prints only the repair's first and last rows, and R19 withdraws
that reading.)

- T3f: as T3e, with each side's port registers cut first into columns half a leaf span (20 um) wide
  and then into runs along y (flow/lzc_top/clock.tcl, ``port_leaves``): 26 west and 35 east leaves in
  place of 25 and 28. After the tree (24 minutes): -14.3 ps of setup at SS (TNS -0.98 ns), worst at
  ``m_tok3_data[61]`` and output stage 1's skid registers, and -153.0 ps of hold at FF (TNS -6.61 ns).
  The hold misses are now those of the test registers: ``bist_end_reg`` (-153.0 ps, the long-leaf
  split above) and ``bist_op_addr[2..7]`` (-76 to -94 ps) on their scan inputs, then -47 ps and less.
  Registers' late skew 259.6 ps, mean 969.4 ps; 367 of the 1,240 port registers stand more than 20 ps
  after the mean.

  Global route of T3f (three threads): -72.7 ps of setup at SS and -162.2 ps of hold at FF before
  repair. The first setup repair ended at -72.4 ps at output stage 0's skid registers, and the first
  hold repair was still running when this record was written. The committed top read -89.1 ps at
  the end of its global-route stage (R16).

T3d and T3e do not beat the committed top's -89.1 ps of setup at global route (R16) without breaking
hold. T3f's tree is the first of the top's trials to come within 15 ps of setup with the output stages
ungated. Its changes (T2's ungated port stages, ``m_tok*_ready`` among the port inputs, the delay
chains' floor and tolerance, one branch per side and leaves cut by both coordinates) are not committed
with this record. They change the top's synthesis, and CI from a fresh clone has not run on them.
(They were committed later, with R19.)

CI
--

A CI run from a fresh clone of commit 7d628e7 (scripts/guide_demand.tcl and its refusal in CI) ran
with ``NUM_THREADS=1`` beside the route. It passed in 46 min 14 s. CI does not reach
global routing, so it runs only the map's refusal of the placed engine.
