R17: the spread placement's repair stop at global route, and V2's detailed route mapped
=======================================================================================

R16 left two open threads in the engine. Run P1 (placer density 0.54 in place of 0.60) spread the
cells of the hot bins and read -33.6 ps of setup at SS before repair, but its first repair_design
stopped in the resizer's incremental route on GRT-0183 (a heap underflow in the 3D maze router) on a
net that repair had just made. Run V2 (density 0.60, macro clock buffers at the tree) closed its
global route at +10.1 ps and -1.1 ps, and its detailed route was stopped after two iterations. This
record looks for the cause of the stop in P1's repair, and runs V2's detailed route with its markers
written after every iteration. Every figure before detailed routing is the flow's own, on placement
or global-route parasitics with the SRAMs' typical-only views, so all of them are estimates.

The build folder had survived from the last session, so no stage was built again. Each trial below
starts from P1's tree database (``make -o build/lzc_engine/cts.odb engine-grt``, a worktree of commit
94df7f1 with density 0.54) and changes only the global-route stage's settings.

The repair stop in P1's global route
------------------------------------

The sign-off command's closing notes tie GRT-0183 during repair to the tree's non-default rules, and
a known fault of the router's 3D maze stage concerns edges left unrouted under the resistance-aware
assignment. Each trial takes one of the two away:

===========  ==========================================  ===========  ===========  =====================
run          change at global route                      route        before       result
                                                         (threads)    repair SS
===========  ==========================================  ===========  ===========  =====================
P1 (R16)     none                                        20 min (7)   -33.6 ps     GRT-0183, stopped
P1a          non-default rule off the tree's 137 nets    23 min (7)   \-           GRT-0183, stopped
P1b          resistance-aware assignment off             17 min (7)   -172.2 ps    -143.7 ps after the
                                                                                   first setup repair
P1c          both off                                    14 min (3)   -157.5 ps    -130.0 ps after the
                                                                                   first setup repair
P1d          P1a with a tenth of M4 to M6 kept back      > 70 min     \-           stopped in the
                                                                                   overflow iterations
P1e          resistance-aware in the first route only    28 min (4)   -33.6 ps     GRT-0183, stopped
P1g          first wire repair on placement parasitics,  23 min (4)   -33.6 ps     +10.1 ps, hold -43.0
             then the whole design routed again                                    ps at FF (below)
===========  ==========================================  ===========  ===========  =====================

- The non-default rules are not the cause: without them (P1a) the same repair stopped on GRT-0183 at
  u_history/net32767, a net that repair_design had just made, like P1's u_history/net32822.
- Without the resistance-aware assignment (P1b, P1c) repair_design runs through: P1b's first round
  fixed the slew misses with 963 buffers. But the route then reads -172.2 ps (P1b) and -157.5 ps
  (P1c) of setup before repair, against -33.6 ps with it, and the first round's setup repair ended at
  -143.7 ps and -130.0 ps on bank 2's SRAM write data. Both were stopped there: they are far outside
  the 30 ps within which a detailed route may start.
- Turning the assignment off after the first route, for the resizer's incremental routes alone
  (``grt::set_resistance_aware 0``, P1e), did not help: the repair stopped on the same net
  u_history/net32822. So the fault lies in the state that the resistance-aware route leaves for the
  incremental router, not in the incremental routes' own assignment.
- P1d kept a tenth of M4 to M6 back for the detailed router (adjustments 0.25, 0.15, 0.10). Its
  global route was still in its overflow iterations (25 of them) after 70 minutes on three threads,
  where the others converged within 30 minutes, so the band has no tenth to spare on those layers
  at this floorplan. It was stopped.

The first repair round without an incremental route (P1g)
---------------------------------------------------------

``grt_first_repair_design placement`` (flow/lzc_engine/routing.tcl, read by flow/grt.tcl alone) runs
the first round's repair_design on placement parasitics, legalizes its buffers, and routes the whole
design again with the same settings before the round's timing repair, so that no incremental route
runs inside that repair_design. Every later step is the flow's as before. P1g's stage took 95 minutes
on four threads and 3.8 GB:

=====================================  ============  ============  ============  ============  ============
at SS unless noted                     first route   routed again  round 1       round 2       end of stage
=====================================  ============  ============  ============  ============  ============
setup WNS                              -33.6 ps      -32.9 ps      +2.7 ps       -76.5 ps      +10.1 ps
setup TNS                              \-            -2.84 ns      0             -1.90 ns      0
hold WNS at FF                         -12.1 ps      -11.2 ps      +4.7 ps       -43.0 ps      -43.0 ps
hold TNS at FF                         \-            -0.27 ns      0             -3.35 ns      -3.35 ns
utilization                            \-            53.82%        53.90%        54.46%        54.46%
cells                                  \-            95,013        95,467        96,375        96,375
=====================================  ============  ============  ============  ============  ============

- On placement parasitics repair_design found 18 slew misses (25 buffers); the router's detours are
  not in that estimate, so the rerouted design still had 579 slew misses for the second round.
- Round 1's setup repair ended at +10.0 ps and its hold repair added 358 buffers (+5.0 ps); after
  legalizing and rerouting the round read +2.7 ps and +4.7 ps.
- Round 2's repair_design ran its incremental route through without GRT-0183 and fixed the 579 slew
  misses with 907 buffers. Its hold repair added one buffer (+5.0 ps), but legalizing and rerouting
  those 907 buffers took setup to -76.5 ps and hold at FF to -43.0 ps. The sizing round brought setup
  back to +10.1 ps; it does not repair hold.
- The ten hold misses left at FF are the write address and data inputs of hash banks 2 and 3's
  register files (worst -43.0 ps at bank 3's ``waddr_in[1]``) and one scan input in the history's
  bank 2 (-39.8 ps). The macros' late arrivals lie 69 ps after the registers' mean (489.0 against
  420.5 ps, register skew 103.3 ps).

P1g meets the criteria for starting a detailed route (setup within about 30 ps and hold within about
50 ps at global route), with less hold margin than V2 (-1.1 ps) and, after R16's counts, a fifth to a
half less cell area in the bins where V2's markers lie. Its settings are committed with this record:
density 0.54 and the first repair on placement parasitics. P1g ran in a worktree of 94df7f1 with those
two settings and this record's flow/grt.tcl; the worktree's place.tcl also held an unused branch
for partial blockages (R16's P2a), which takes no part without its setting. The hold misses are left
to the ECO rounds on the routed database; a hold round after the last legalization would be the next
change at this stage.

V2's detailed route, iterations one to three
--------------------------------------------

V2's global-route database (R16) went into the detailed route again (``make -o
build/lzc_engine/grt.odb engine-route``, ten threads), to map where its markers stay. It repeated
R16's figures: 57,989 violations after the first iteration (50 minutes on ten threads) and 21,796 after the
second (54 minutes, 37.8 GB peak). The third left 21,505 after 41 minutes: the count has stalled. Its
markers (build/lzc_engine/route_drc.rpt-2.rpt, counted by scripts/drc_map.py) lie where the second
iteration's did::

  bin (x, y) um     iteration 2   iteration 3
  310, 80                 1,599         1,568   channel 4's mouth
  320, 80                   719           863
  310, 90                 1,197           842
  130, 70                 1,109           961   west group's inner edge
  110, 70                   791           917
  120, 70                   787           915
  110, 80                   613           766
  260, 80                   400           694   east group's inner edge

By rule the third iteration's leaders are end-of-line keep-outs on M4 (3,573) and M2 (2,232), metal
spacing on M3 (1,903) and shorts on M4 (1,667). The fourth iteration stood at 14,222 at 60% when the
route was stopped, 1 h 55 min in, to free the memory for P1g's route. No routed database of V2 exists.

P1g's detailed route
--------------------

P1g's database went into the detailed route on twelve threads (``make -o build/lzc_engine/grt.odb
engine-route`` in its worktree). Pin access found an access point for every pin. The first iteration
left 42,389 violations after 34 minutes at a peak of 34.4 GB, against V2's 57,989 on its repaired
database: 27% fewer, from a database of about the same size (96,375 cells against 96,987). The second
left 13,508 after another 42 minutes at a peak of 38.3 GB, against V2's 21,796 (38% fewer). Its
markers (route_drc.rpt-1.rpt, scripts/drc_map.py) no longer gather at channel 4's mouth; the west
group's inner edge leads::

  bin (x, y) um     V2, iteration 2   P1g, iteration 2
  310, 80                     1,599      not among the eight busiest (under 250)
  110, 70                       791        604   west group's inner edge
  120, 70                       787        364
  110, 80                       613        313
  270, 100                        \-        320   east group's inner edge
  260, 70                         \-        305

By rule: end-of-line keep-outs on M4 (2,222) and M2 (1,794), metal spacing on M3 (1,792), shorts on M4
(1,058). The route was still running in its third iteration when this record was written, so P1g
has no routed database yet.

The top's port-fed clock gates (trials T2 and T3, not taken)
-------------------------------------------------------------

R16's worst top path runs from ``m_tok0_ready`` to the enable of a clock gate whose clock comes 221 ps
before the registers' mean. Synthesis gives a gate to every set of four or more registers with one
enable, and the gated sets include the port stages: the input stage's 291 beat registers and 291 skid
registers (enable from ``s_axis_tvalid``), and each output stage's 80 token and 80 skid registers
(enable from ``m_tok*_ready``). The top was built again on V2's early views (worktree, four threads):

- T2 left those ten sets ungated (Yosys ``dffunmap -ce-only`` on them before ``clockgate``; 28 gates
  in place of 38). After the tree no gate stood among the ten worst setup endpoints, and the worst path ran from
  ``m_tok1_ready`` through the enable's select tree to the D pin of output stage 1's skid registers:
  -84.8 ps at SS (TNS -26.3 ns), since those registers hang on the ordinary tree's east end at 791.9 ps,
  166 ps before the registers' mean of 957.9 ps. Only registers on the ports named in
  ``clock_port_inputs`` (``rst_n``, ``s_axis_*``) and ``clock_port_outputs`` get port leaves.
- T3 added ``m_tok*_ready`` to ``clock_port_inputs``, which made 1,240 port registers in place of 912
  (652 on 28 east leaves). The tree stage then stopped in the group balancing
  (``clock: delay buffers ahead of clock_delay_clock_ports_east_26 add no delay``, flow/lib/clock.tcl)
  after the group before it had taken 34 delay buffers for its four registers.

Neither change is committed; the top's port leaves need their balancing reworked first. The top waits
for the routed engine's views in any case.
