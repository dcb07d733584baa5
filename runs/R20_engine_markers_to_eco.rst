R20: marker round 2, markers handed to the ECO stage, a split ECO round, clock-slew leaves, and the top's test registers
========================================================================================================================

R19 left P1g's route after marker round 1 with 18 router markers, and a sign-off probe of that route
read -112.4 ps of setup at SS, -44.0 ps of hold at FF, 1,582 pins over the slew limit, 105 ps of
clock slew on 16 register pins and 52 ps of port skew. This record runs marker round 2, changes how
the route and ECO stages hand work to each other, adds a clock-slew repair to the ECO round, and
fixes the top's test-register clock leaves. Every timing figure rests on the SRAMs' typical-only views
and is an estimate.

Marker round 2 on P1g's route
-----------------------------

Round 2 ran on round 1's route_unfilled.odb with the route stage of 91d5cb4 (``ROUTE_ROUND=2``, twelve
threads, ``route_marker_steps`` 4). It released the nets of round 1's 18 markers (the clock gates'
output nets ``clknet_0_u_pipe/_1858_`` to ``_1861_``, ``clknet_0_u_rows/_2900_``, their enables and
aligner 3's ``net25692``) and routed step by step:

=====================================  ========  ==========
step                                   markers   time
=====================================  ========  ==========
1, incremental (released nets only)    555       27 min 37 s
2, DRC rows, offset 0                  185       25 min 57 s
3, DRC rows, offset -1                 69        5 min 38 s
4, DRC rows, offset -2                 38        46 min 28 s
=====================================  ========  ==========

The round took 1 h 52 min (6,730 s) at a peak of 43.0 GB, within 4 GB of the machine's memory. Step
4 used one core for most of its 46 minutes (CPU time 48 min): one tile held the router. The read-back
markers of step 1 differ from round 1's: besides M1 and M2 spacing (50 and 170) they include shorts,
spacing and end-of-line keep-outs on M3 to M6 from the released clock nets, which the round routed
again on the clock layers (M4 up).

All 38 markers left lie in one window, x 120 to 130 um and y 80 to 90 um (36 of them), at the west
macro group's inner edge: 12 end-of-line keep-outs on M4 and M5, 6 shorts on M2 and M5, 8 spacing
markers on M2 to M6, 3 cut-spacing on V3. They name history and hash nets (``u_history/_0158_``
in 8, ``u_hash/_0312_`` in 6) and one clock gate net (``clknet_0_u_pipe/_1859_``, 4). Round 1's 15
clock-gate markers stood in the same window. So two rounds have moved markers around one congested
spot without clearing it; its cause is the demand at that edge (R19: M4 filled to 80% to 95% of its
tracks there), which no routing round removes.

Markers handed to the ECO stage
-------------------------------

Each session that reads the engine's database spends about 35 minutes on pin access and on the
incremental step that builds every tile before it repairs a marker, and the ECO stage's route does the
same. A third marker round followed by the ECO's route would pay that twice. The route stage may now
hand the last round's markers to the ECO stage (``route_markers_to_eco``, flow/route.tcl): it copies
the marker report to route_eco_markers.rpt, checks antennas, fills and writes route.odb with the
markers listed in route.rpt. The ECO stage counts them as misses of round 0 (flow/eco_extract.tcl),
and its round 0 takes the wires off their nets with the nets that it changes (flow/eco.tcl). Its
route still fails on any marker left. An antenna round in the route stage routes every tile again,
so after one the stage takes no markers forward. The engine now runs two marker rounds and hands on
(flow/lzc_engine/route.tcl).

Round 2 had run with the earlier script, which allowed a third round. Its database was finished by
hand with the tail of the committed flow/route.tcl (a script outside the repository: hand on the 38
markers, check antennas, 0 nets, fill, write route.odb and route.rpt; 3 minutes), and make took it
from there as route_drt.odb (``make -o build/lzc_engine/route_drt.odb NUM_THREADS=12 engine-eco``).

A split ECO round
-----------------

The ECO round used to repair and route in one session. On the engine the repair holds the timing
graph and both corners' parasitics of the extracted route, and the route alone peaked at 43 GB in
round 2, so one session could not hold both on this machine. A round now repairs in one session
(flow/eco.tcl, which releases the changed nets, ends the incremental global route and writes
eco_N_repaired.odb) and routes in the next (flow/eco_route.tcl, which reads it, routes step by step and
fills). The stage ends when a round starts with no miss, or when the rounds run out or a round gains
nothing, and then keeps the round with the fewest misses (eco_keep), where it used to fail and leave
no database for sign-off to judge. The engine runs one round with five route steps
(flow/lzc_engine/setup.tcl) until sign-off has judged it.

Clock leaves over the slew limit
--------------------------------

Bank 0's ``sel_q_reg``, one of R19's 16 register clock pins over 60 ps at TT, hangs on
``clknet_leaf_4_clk_regs``: a leaf buffer at (65.1, 86.7) um drives three registers, two of bank 0's
collar at x 20 um and one of bank 1's at x 66 um, so the leaf crosses a macro column (read from the
probe's final DEF). The ECO round now gives each clock net with a register clock pin over
``eco_clock_slew_ps`` a buffer at each group of its sinks (groups along x at most
``eco_clock_span_um`` wide) that holds such a pin (flow/lib/eco.tcl, ``split_slow_clock_leaves``),
before slew and timing repair, so that those repairs see the new clock arrivals. The flow times SS and
FF only; a pin is slower at SS than at TT, so the engine's target is 60 ps at SS. The extraction
session of each round counts the pins over it (eco.rpt, column clock_slew).

ECO round 0 on round 2's route
------------------------------

``make -o build/lzc_engine/route_drt.odb NUM_THREADS=12 engine-eco`` (flow of 0421f8a; the extraction
session began on the same scripts before the shared helpers were split out of them, with the same
behaviour).

The extraction session (3 min of extraction, 7 min in all) counted at the start of round 0:

=======================  ======
miss                     count
=======================  ======
route markers handed on  38
slew (320 ps)            1,605
capacitance              0
clock pins over 60 ps    18
setup endpoints at SS    469
hold endpoints at FF     262
=======================  ======

with setup WNS -114.7 ps at SS, hold WNS -43.8 ps at FF and -19.3 ps at SS, within 2.3 ps of the R19
sign-off probe's figures on round 1's route. Only 18 register clock pins are over 60 ps at SS, so the
engine's clock slew target at SS is not much stricter than sign-off's at TT.

The repair session (about 10 minutes to the release of the changed nets):

- clock leaves: 4 buffers on 3 clock nets;
- repair_design: 1,142 slew and 2 capacitance violations found, 111 cells resized and 654 buffers
  inserted on 1,139 nets;
- setup: 400 endpoints at -114.7 ps to one at -0.026 ps, on the resizer's estimate for the nets it
  changed, by 193 resizes and 23 pin swaps;
- hold: 764 endpoints, 1,290 hold buffers, +5.0 ps at the end;
- 2,237 cells new or changed, 4,352 nets released, and 27 more released for the handed-on markers.

The incremental global route of those nets (``global_route -end_incremental``) then ran on one
thread in the global router's maze routing, in its dirty-net rounds (seen in a stack sample), for
2 h 7 min without ending, and was stopped at landing. A watcher was set to stop the round's route
session as it started, so that no 43 GB route would run beside the CI run, but the round never reached
it: no repaired database was written and the ECO round produced no routed database.

Three probes on the round's input database (eco_0.odb, the route with fill; two to four threads each)
looked for where the time goes:

- A: ``global_route -start_incremental`` then ``-end_incremental`` with nothing changed: 18 s and 0 s.
- B: a full ``global_route`` with the level's layer adjustments: 15 s, then the incremental pair 16 s.
  So neither the global router's set-up nor nets that keep their wires cost the time.
- C: flow/eco.tcl's repair up to the release of the changed nets, as the round runs it (the same
  2,237 cells and 4,352 + 27 nets), then a full verbose ``global_route`` instead of the incremental
  one. It routed the 4,378 nets without wires, found overflow after its first pass and ran all 50
  extra iterations (about 40 minutes) without removing it, then stopped on GRT-0116: 179 gcells'
  worth of overflow, 3 at most horizontally and 6 vertically in one gcell, 38 on M2, 38 on M3, 28 on
  M4, 58 on M5 and 17 on M6.

So the round's global route is held by overflow: the nets of the 2,237 new and changed cells (among
them 1,290 hold buffers and 654 slew buffers) do not fit in the tracks that the kept wires leave.
The congestion report of probe C lists 162 gcells, each over by one track. 52 of them lie at x 60 to
70 um and y 80 to 90 um and 24 more beside them at x 50 to 80 um (history and aligner nets in the band
above the west group), 25 at x 310 to 330 um, y 80 to 90 um (the same band above the east group), and
43 at x 270 to 280 um along the east group's inner edge, down to the south margin; many of these read
a capacity of 0, where the kept wires and the macros leave no track. The ECO round that make ran
stood in the same kind of route for 2 h 7 min before it was stopped.

What follows from it: the ECO round cannot route its changes where the routed engine has no track
left. The next round should let its global route end with this small overflow (one track in a gcell)
and leave it to the detailed router, or keep the repair's new cells out of the full gcells, and its
hold repair should prefer resizing to 1,290 buffers.

The top's test registers on the clock tree (run T4p)
----------------------------------------------------

R19 traced the top's worst hold (``bist_end_reg/SI``, -153 ps at FF on T3f's tree database) to
210 ps of clock skew. A probe on T3f's tree database (placement parasitics with the clock wires on M5,
two threads) followed ``bist_end_reg``'s clock back: the register stands at the west edge (x 20 um),
but its leaf buffer, one of the groups that the long-leaf split made, was fed from the tree buffer
that drove the original leaf at x 440 um. The wire repair after the split put three buffers on that
420 um wire (``max_length6209``, ``wire6208``, ``wire6207``), which with the wire added 160 ps at FF.

The split now hangs a group of the free tree whose leaf driver stands more than a leaf span (40 um)
away on the input net of the free leaf buffer nearest to it (flow/lzc_top/clock.tcl,
``split_long_leaves``), as deep in the tree as any leaf; a leaf driver left with no load is removed.
Run T4p (flow of commit 0421f8a) is the tree stage alone on T3f's placed database and T3f's engine views, three threads, with
this change: ten of the 21 group buffers moved.

=====================================  ==========  ==========
after the tree stage's repair          T3f         T4p
=====================================  ==========  ==========
hold WNS at FF                         -153.0 ps   -23.5 ps
hold TNS at FF                         -6.61 ns    -0.90 ns
hold WNS at SS                         -187.9 ps   -4.4 ps
setup WNS at SS                        -14.3 ps    -44.5 ps
setup TNS at SS                        -0.98 ns    -7.20 ns
cells                                  38,248      40,089
=====================================  ==========  ==========

The hold misses left at FF are on the token data registers (``m_tok2_data[20]_reg/D``, -35 ps in a
report on the stage's database). Setup got worse: the worst path now runs from the input
``m_tok0_ready`` (500 ps of input delay after its reference register, clocked at 955 ps at SS) to
``m_tok0_data[4]_reg``, a port register clocked at 860 ps, 107 ps before the registers' mean. Its
clock passes 116 ps of wire from the east branch buffer to its port leaf, and a trim buffer. The port
registers' trim only delays early ones, and the stage reported all port registers trimmed at its
own measure; why this one ends early of the mean in the report was not traced.

T4p's global route stage then ran on its tree database (flow of 0421f8a, three threads, 1 h 17 min):
no overflow; before repair -81.6 ps of setup at SS and -66.1 ps of hold at FF (T3f: -72.7 ps and
-162.2 ps); at the stage's end -58.2 ps of setup at SS (TNS -12.9 ns, ``m_tok0_data[27]_reg`` and the
output stages' skid registers behind ``m_tok0_ready``) and -70.0 ps of hold at FF (TNS -2.61 ns, the
token data registers of outputs 2 and 3, ``m_tok3_data[69]_reg`` worst), +0.3 ps of hold at SS.
The stage's hold repair ended at -75.4 ps with 5 buffers. So the test registers' hold is gone, and
the top's misses at global route are now both at the token output registers. The top has not been
routed with this change, and its engine views are T3f's, not those of a routed engine.
