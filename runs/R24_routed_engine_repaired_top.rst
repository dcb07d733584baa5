R24: the engine routed to its final database and signed off, and the top with the reset and BIST status repair on it
====================================================================================================================

R23 left the engine's detailed route at the end of its round 0 with 31 markers, in a build folder that
survived into this run. This record takes that route through the ECO stage, final, GDS and views, signs
the engine off, builds the top with the reset and BIST status repair (d303408) from synthesis to GDS on
those views, signs it off, and runs the project's own checks on both final databases. Every timing
figure rests on the SRAMs' typical-only views and is an estimate.

The engine's detailed route
---------------------------

Round 0 (``make NUM_THREADS=11 engine-route`` at bd4cde4, R23) went on after R23's record was written.
Iterations are numbered from 0, as the router numbers them.

=========  ==========  =========  ==========  ==========
iteration  violations  iteration  violations  P1g (R18)
=========  ==========  =========  ==========  ==========
11         279         16         46          203 at 11
12         146         17         55
13         82          18         34
14         49          19         31
15         48          20         31          1 at 20
=========  ==========  =========  ==========  ==========

The round stops after iteration 20 (``route_end_iteration``) and ended with 31 markers after 14,469 s
(4 h 1 min) at a peak of 40,391,180 KB. They lie at the macro groups' inner edges, as in R18: 15 M3
spacing, 6 M3 shorts, 4 M4 spacing, 3 M2 shorts and 3 others, at x 110 to 135 um (14), 265 to 280 um
(9), 310 to 320 um (7) and 65 um (1), all between y 70 and 115 um (scripts/drc_map.py). The flow then
began marker round 1, which the end of R23's session stopped in its first step.

A marker round reads the database and builds every tile before its first repair step (about 35
minutes, R19), and the ECO stage's first round does the same and routes the markers' nets again with
the nets it changes. So a round that leaves 50 markers or fewer now hands them to the ECO stage at once
(``route_markers_to_eco_at``, commit c6abf3c). Round 1 was then run by hand on round 0's database, as
make runs it (``ROUTE_ROUND=1``, eight threads): it read the 31 markers, handed them on, found no antenna
net, filled, and wrote the route in 111 s. A rebuild runs the same steps in round 0's session.

The ECO stage
-------------

``make -o build/lzc_engine/route_drt.odb NUM_THREADS=8 engine-eco`` extracted the route and counted its
misses on the extracted wires:

===========================  ======================  ==================
miss                         R24 (this route)        R21 (R20's route)
===========================  ======================  ==================
router markers               31                      38
slew pins at SS              329                     1,605
clock pins over 60 ps at SS  31                      18
setup endpoints at SS        901, worst -154.9 ps    469
hold endpoints at FF         379, worst -30.0 ps     262
===========================  ======================  ==================

On the global route's own estimate the same database read +10.0 ps of setup and 108 slew pins (R23).
The extracted wires are slower: the worst setup paths run from the history banks into bank 2's macro
write data (``wd_in[30]``, -154.9 ps) and from the banks into lane 3's aligner, and the worst slews are
on the aligners' long wires (``g_lane[2].u_aligner/wire35455/A``, 661 ps).

The round's repair was started and stopped in its first step. In R21 a round on misses of this size
changed 2,237 cells, and its route stood at 47,210 markers after its first step and would have needed
about six hours. So the route went on with no ECO round, as R21's did:
``make -o build/lzc_engine/route_drt.odb ECO_ROUNDS=0 NUM_THREADS=8 engine-handoff`` (commit 642873b
with the route change above) counted the same 1,671 misses, kept round 0, and wrote the final database
(284 s, 4.0 GB), its GDS and three views, each corner in a session of its own.

============================  =====================
engine final database         R24
============================  =====================
standard cells                91,813 (and 678,761 tap, fill and decap cells)
cell area, utilization        11,786.7 um2, 55.53%
setup at SS (final report)    -154.9 ps, TNS -20.58 ns
hold at FF, at SS             -30.0 ps (TNS -2.40 ns), -18.0 ps
============================  =====================

The engine's sign-off
---------------------

``signoff run signoff/lzc_engine.toml --out build/signoff/lzc_engine --record -j 7`` on this final
database (flow of c17b596, seven threads beside the top's build, 63 minutes):

SIGNOFF FAIL, 23 checks passed; routing and LVS fail; slack, clocks and electrical are open (tb/pending).

==================================  ==========================================================
check                               result
==================================  ==========================================================
routing                             8 rule items fail on the 31 handed-on markers (13 M3
                                    spacing, 4 M4 spacing and others), at x 113 to 317 um,
                                    y 73 to 110 um
LVS                                 5 shorts, the markers' nets; 0 of 93,321 nets open
DRC (102 of 507 windows)            pass (R21: M4.S.2 and M5.S.2 in one window)
setup at SS                         func -154.9 ps, 901 of 18,038 endpoints (``u_pipe`` into
                                    history bank 2's ``wd_in[30]``); bist -138.1 ps on 624
                                    (history bank 0's ``read_q`` into lane 3's aligner)
hold                                -30.0 ps at FF on 294 endpoints (scan inputs in lane 3's
                                    aligner), -25.0 ps at TT on 90, -18.0 ps at SS on 25
slew                                321 pins over 320 ps at SS (worst 661.4 ps,
                                    ``g_lane[2].u_aligner/wire35455/A``), 191 at TT, 162 at FF
clock slew at TT                    85.9 ps against 60 on 20 of 8,199 pins
                                    (``u_history/g_bank[0].u_low/sel_q_reg``)
port skew                           pass, 33.7 ps at SS (R21: 51.6 ps)
IR drop                             0.48% VDD, 0.45% VSS against 1% (estimate)
power                               131.4 mW (estimate)
bench, gate sim., equivalence       pass
coverage, mutants, crossings        pass
placement, grid, macros, corners    pass
==================================  ==========================================================

Against R21, setup went from -114.7 to -154.9 ps and from 468 to 901 endpoints, hold at FF from -43.8
to -30.0 ps, slew misses at SS from 1,587 to 321 pins, clock slew from 105.5 to 85.9 ps, and port skew
now passes; the markers went from 38 in one window to 31 in four groups, and DRC now passes in its
sampled windows. runs/signoff.csv holds the figures (this run replaces R21's engine rows).

Engine 2's scan outputs at the top
----------------------------------

In T7c (R23) five of engine 2's scan outputs missed the ``func`` output budget by up to 128.3 ps at the
global route stage. The trace of ``test_so[26]`` on T7c's global route (tree views of the engine):

- the engine's pin ``test_so[4]`` stands on its north edge at x 440.2 um, and the port on the west
  edge at (0.8, 168.8) um, so the net runs about 490 um, through the spine band;
- launch at the engine pin 1,150 ps (the clock tap at 475 ps and 675 ps inside the engine), required
  at the port 1,442 ps, so 292 ps for the wire;
- placement and its repair left buffers at x 378, 311, 154, 154, 48 and 1 um: 156 um of wire after a
  BUFx16f (297 ps of slew at its end, 98.5 ps of wire) and 106 um after the next, and two buffers side by
  side at x 154 um; 420 ps from the pin to the port.

Probes on T7c's global route took the net's buffers off and put a chain of fixed repeaters along the
band (row y 136.6 um), then routed globally again (probe scripts outside the repository):

=========================================  ==============
repeaters on ``test_so[26]``               slack, SS
=========================================  ==============
T7c as placed and repaired                 -128.3 ps
5 BUFx12f, evenly from x 440 to 3 um       -42.3 ps
7 BUFx12f, evenly (58 um)                  -33.6 ps
6 BUFx16f, evenly                          -51.9 ps
7 BUFx12f, the first 8 um from the pin     -54.1 ps
8 INVx13, the first 8 um from the pin      -60.5 ps
6 BUFx12f, the first 8 um from the pin,    -31.7 ps
then 80 um apart
=========================================  ==============

A repeater 8 um from the pin takes the engine's output off the long wire (15 ps less inside the
engine). The segments east of x 200 um took 47 to 66 ps and those west of it 34 ps for the same
length, since the router put the east ones on lower layers. The flow now places such chains before
global placement (flow/lzc_top/place.tcl, commits c17b596 and 1e63e0d): for each output port whose
driver is a macro pin over 300 um away, BUFx12f (SLVT) 8 um from the pin and then every 80 um, one row
of the band for each net, fixed and marked do-not-touch, moved out of the token stage fences. That is
96 repeaters on the 16 scan outputs of engines 2 and 3. The first build left their supply pins
unconnected, since global_connect skips do-not-touch cells (ODB-0383), and was stopped at its global
route; the hook now connects them.

The top from synthesis on the routed engine
-------------------------------------------

``make -o build/lzc_engine/route.odb -o build/lzc_engine/route_drt.odb NUM_THREADS=8 top-grt`` at
commit 1e63e0d, with this record's engine views (clock latency 377.7 ps at SS, 225.3 ps at FF):

==============  ==========  ========  ==================================================
stage           time        memory    result
==============  ==========  ========  ==================================================
synthesis       15 s        0.1 GB
scan            16 s        0.8 GB    6 chains of 833 or 834 flops
power grid      4 min 4 s   2.8 GB
placement       4 min 15 s  2.5 GB    26,015 cells, +20.7 ps setup at SS, 96 repeaters
clock tree      912 s       1.7 GB    37,840 cells, -21.3 ps setup at SS, -80.6 ps hold at FF
global route    820 s       3.3 GB    39,243 cells, no overflow, -0.7 ps setup at SS (TNS
                                      -0.7 ps), -3.3 ps hold at FF (TNS -3.8 ps)
==============  ==========  ========  ==================================================

The tree stage's hold repair stopped after one buffer (RSZ-0064, -117.6 ps left on the scan inputs
behind ``test_si``), in both builds. The same command on the stage's database in a session of its own
reached +10.0 ps with 1,463 buffers; the global route stage, which repairs hold in its own session,
ended at -3.3 ps. The cause in the tree stage's session was not traced.

At the global route stage (OpenSTA on its database, global-route parasitics):

=============================================  ==========  ==========
path                                           setup SS    T7c
=============================================  ==========  ==========
worst scan output (``test_so[37]``)            +32.1 ps    -128.3 ps
``test_so[26]``                                +107.0 ps   -128.3 ps
``m_tok0_ready``                               +12.2 ps    +20.8 ps
``m_tok1_ready``                               +10.6 ps    +19.3 ps
``m_tok2_ready``                               +23.1 ps    +9.9 ps
``m_tok3_ready``                               +10.4 ps    +20.7 ps
``rst_n`` to ``band_reset_q_reg``              +26.1 ps    \-
``rst_n`` hold (``s_axis_tready_reg``)         +19.2 ps    \-
=============================================  ==========  ==========

T7c ran on the engine's tree views, this build on its routed views, so the columns differ in the engine
too. The routed engine's view gives ``test_so[4]`` 560.5 ps from the engine's clock pin (663 to 678 ps in
the tree views). On ``test_so[26]`` the chain's segments took 27 to 43 ps each.

The top's route and final database
----------------------------------

``make -o build/lzc_engine/route.odb -o build/lzc_engine/route_drt.odb ECO_ROUNDS=0 NUM_THREADS=8
top-final`` on that global route (commit 7aee305, whose flow is 1e63e0d's). The engine's route and
final database are held by ``-o``, so the chain does not rebuild them.

- Detailed route: 6,444, 741, 422, 17 and 0 violations in five iterations, 43 min 13 s at a peak of
  12.1 GB (R22: 6,843, 751, 461, 0 in 62 minutes). No antenna net.
- ECO stage with no round, as R22's: its extraction counted 64 slew pins, no capacitance or clock
  slew pin, no setup endpoint, one hold endpoint, +13.0 ps of setup at SS, +0.4 ps of hold at FF and
  -8.0 ps at SS.
- Final (84 s): +13.0 ps of setup at SS, +0.4 ps of hold at FF, -8.0 ps at SS on one endpoint;
  20,366 SLVT cells of 1,027,227 with fill (2.0%). The registers' mean clock arrival is 826.1 ps at SS
  with 167.8 ps of skew; the engines' registers stand 3.7 to 31.3 ps later than that mean at SS.
- GDS with the engine's layout in each of the four copies, and the top's abstract and three views,
  each corner in a session of its own.

doc/images/top_final_R24.png is this final database (flow/picture_final.tcl).

The top's sign-off
------------------

``signoff run signoff/lzc_top.toml --out build/signoff/lzc_top --record -j 8`` on this final database,
with R24's engine inside (commit 7aee305, 52 minutes):

SIGNOFF FAIL, 23 checks passed; DRC fails; mutants, slack, clocks, electrical and levels are open
(tb/pending).

==================================  ==========================================================
check                               result
==================================  ==========================================================
DRC (460 of 2,296 windows)          2 markers of M4.S.1 (M4 vertical spacing, 24 nm) at
                                    (688.72, 162.01) um, in the band above engine 2; cause not
                                    traced
setup at SS                         -15.9 ps on 135 of 10,418 endpoints, all on the token ready
                                    paths (``m_tok1_ready`` into ``m_tok1_data[57]_reg``)
hold                                -8.0 ps at SS and -0.2 ps at TT on one scan hop
                                    (``u_bist_broadcast.fail_q1[0]_reg`` into engine 2's word
                                    stage 1); met at FF (+0.4 ps)
port skew at SS                     75.4 ps against 50; 654 of 1,243 port registers over,
                                    ``m_tok0_data[60]_reg`` earliest
slew                                64 pins over 320 ps at SS (worst 432.1 ps,
                                    ``place5063/Y``), 19 at TT, 20 at FF
clock slew at TT                    pass, 35.0 ps (R22: 87.0 ps on 285 pins)
IR drop                             1.49% VDD, 1.33% VSS against 2% (estimate)
power                               540.0 mW (estimate)
routing, LVS                        pass: no violation, short or open
bench, gate sim., equivalence       pass
coverage, crossings                 pass; mutants 24 of 30, open as before
placement, grid, macros, corners    pass
levels                              open: the engine's own run fails
==================================  ==========================================================

Against R22 (the RTL before the repair, on R21's engine): setup went from -44.5 ps on 328 endpoints to
-15.9 ps on 135, hold at FF from -20.4 ps to met, clock slew from 87.0 ps to a pass, wire length from
361,204 to 312,536 um, and the DRC markers from two of M5.S.2 to two of M4.S.1. Port skew went from
57.1 ps on one register to 75.4 ps on 654, and slew from 23 pins to 64. The flow's analysis of the
final database met setup by 13.0 ps. Sign-off times these paths with a 5% late and early derate (its
effective SDC) and with its own choice of the register at the mean arrival
(``g_engine[3].g_east.u_word_stage1.skid_data[0]_reg``, 826.8 ps at SS, against the flow's
``g_engine[0].g_west.mid_valid_reg``), so the input's launch and the output stage's capture clock
(1,658.6 ps through the east port branch) stand further apart there; how much each part takes was not
split out.
runs/signoff.csv holds the figures, which replace R22's top rows.

The project's own checks on the final databases
-----------------------------------------------

Each ran on this record's two final databases (make targets of the flow at 093a13f, with the routes held
by ``-o``):

=======================================  ================================================================
check                                    result
=======================================  ================================================================
floorplan and chains, engine             fail: utilization 55.5% against 52% within 2 points; 8 chains
(check_floorplan)                        of 1,024 or 1,025 flops, longest 1.000 of the mean
floorplan and chains, top                pass: outline, channels, engine orientations, pins and straps on
                                         the top's tracks, 6 chains of 833 or 834 flops
scan shift, engine (dft-scan-shift)      pass: 8 chains, 28 loads of 1,025 shift cycles (build 195 s)
scan shift, top with engines             pass: 38 chains at the top's ports (build 345 s, shift 55 s)
SLVT share (make dft-vt-share)           engine 2.4%, top alone 1.0%, top with engines 2.3%; limit 32%
BIST on the netlists (bist-netlist)      pass: March C- over 64 macros in 2,644 cycles
four-state reset (make                   fail: token valids and data unknown from 180 cycles after
dft-reset-x-netlist)                     reset (first at cycle 185); bad input refused
flat timing (make flat-timing)           misses: -154.9 ps setup at SS and -30.1 ps hold at FF inside
                                         the engines; at the engine pins -66.3 ps setup at SS into
                                         engine 2, -3.7 ps hold at FF into engine 1
scan and BIST maps (make handoff-maps)   38 chains (5,003 top flops, 8,199 in each engine), 64 macros
=======================================  ================================================================

The four-state reset check's first unknown was traced in a dump of engine 0 (Icarus, the same netlists
and models): ``u_pipe/rel_q[4]_reg`` has no reset and is still unknown when the first word of a block
loads the register bank beside it. The synthesized ``rel_next[4]`` is
``NOR(NOR(x, AO21(open_q, ~rel_q[3], ~rel_q[4])), NOR(rel_q[4], y))``, with x and y 0 there, which is
``open_q & ~rel_q[3] & rel_q[4]``: 0 for any value of ``rel_q[4]`` while ``open_q`` is 0. The models see
``~rel_q[4] & rel_q[4]`` as X, so ``rel_q[4]`` loads X, the X runs down the word pipeline
(``stage[475]``, a word's ``rel`` field) into the row writer, and from there reaches the token valids.
This is four-state pessimism and not an unknown of the gates. Whether every later unknown has the same
kind of cause was not shown. The check's bad input had to follow the repaired status logic: the case
generator now ties the first reset input in the status flop's fan-in cone (093a13f), and the check
refuses it with ``test_bist_fail`` unknown.

The flat timing excerpt is runs/flat_timing.rst (make flat-excerpt, HANDOFF_RUN=R24).

Where the top's port registers stand
------------------------------------

After the sign-offs, the clock arrival at every register of the top's final database was read in
OpenSTA at SS with the final SPEF (the flow's analysis, without sign-off's derate; probe script outside
the repository), by group:

======================================================  ==========  ==========
registers                                               mean, ps    range, ps
======================================================  ==========  ==========
all 5,003 (flat timing, R24)                            826.1       742.5 to 910.3
east: ``m_tokN_data``, ``m_tokN_valid``, output stages  744 to 754  742.5 to 755.6
west: ``beat_data``, ``u_input_buffer``                 850.1       840.7 to 869.7
dealer                                                  856.5       819.8 to 910.3
``g_engine[0..1].g_west`` (west streams band)           762 to 780  746.6 to 865.5
======================================================  ==========  ==========

So the whole east port group, both its token output registers and the output stages behind the ready
ports, is clocked about 75 to 80 ps before the registers' mean, which is the 75.4 ps of sign-off's port
skew, and early capture there also shortens the ready paths. The flow trims port registers that come
early at the tree stage on placement-estimated wires; why the east group ends this early after routing
was not traced.
