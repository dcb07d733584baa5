R22: clock wires held to M5 and above, and the top's port clocks on the redrawn engine's views
===============================================================================================

R21 traced the engine's worst hold at global route to the hash banks' register-file write clock,
100 to 113 ps after the clocks of the registers that write it, and the top's worst port path to the
5% derate on its unshared insertion. This record finds why the engine's macro clocks come late at
global route, fixes it in the routing layers, and rebuilds the top on the views of R21's routed
engine up to the tree stage and the global route. Every timing figure rests on the SRAMs'
typical-only views and is an estimate.

Why the engine's macro clocks come late at global route
-------------------------------------------------------

A probe (OpenROAD, two threads) read every macro clock pin on P1g's tree database (placement
estimates, clock wires at M5's resistance, as the tree stage sizes them) and on P1g's global route
database (global-route parasitics), at SS late and FF early:

====================================  =============  =============  ==========
macro clock pins                      FF, tree       FF, global     hold FF,
                                      stage (ps)     route (ps)     global route
====================================  =============  =============  ==========
hash banks 0 and 1                    247.9, 249.6   251.7, 252.0   +6.1, +7.4
hash bank 2                           224.6          273.3          -42.6
hash bank 3                           247.8          290.1          -43.0
history banks 0 and 1 (6 macros)      224.8 - 245.9  230.3 - 246.5  +4.9 - +11.3
history bank 2 (3 macros)             219.4 - 227.2  262.0 - 271.2  -33.6 - -20.7
history bank 3 (3 macros)             218.5 - 239.4  261.9 - 282.9  -18.0 - -15.2
====================================  =============  =============  ==========

The west macros move by 5 ps or less; every east macro comes 42 to 49 ps later than the tree stage
estimated, and every hold miss of the engine's global route is there. The registers' mean moves by
5 ps (208.9 to 214.0 ps at FF). A second probe took each clock net's wire delay (driver output to its
latest sink, SS) on both databases. The nets that grew most lead to the east macros:

===========================  ==========================  =========  ===========  ======================
net                          box (um)                    tree (ps)  global (ps)  global route's wires
===========================  ==========================  =========  ===========  ======================
clknet_1_1_1_clk_regs        (228.5, 77.4)-(315.7,105.2)  12.6       47.7         M4 123.7 um, M5 80.4 um
clknet_leaf_4_clk_regs       (20.2, 60.3)-(66.2, 85.5)    14.0       33.7         M3 36.5 um, M4 64.4 um
clknet_leaf_11_clk           (315.7, 20.1)-(362.9, 85.2)  22.6       36.2         M4 43.3 um, M5 84.9 um
net25911                     (264.5, 64.4)-(320.1, 85.2)  10.3       23.7         M4 61.0 um, M5 64.4 um
clknet_3_4_0_clk_regs        (280.9, 30.1)-(283.1, 77.6)   9.2       16.2         M3 58.7 um
===========================  ==========================  =========  ===========  ======================

The tree is sized and balanced on M5's resistance, but the clock nets were allowed M4 to M6, and the
global router put long runs on M4 and, in the channel between hash banks 2 and 3, on M3
(``clknet_3_4_0_clk_regs``, whose buffer and nine leaf buffers the tree builder stacked in that
channel). So the routed tree is slower than the one the tree stage balanced and repaired hold on.

Fix: the clock nets are routed on M5 and M6 in the engine and on M5 to M7 in the top
(``clock_min_layer M5`` in flow/lzc_engine/setup.tcl and flow/lzc_top/setup.tcl, commit f67625e).

Engine global route with the clock on M5 and M6 (runs E1 and E2)
---------------------------------------------------------------

E1 is the flow of commit 3668646 with that setting (the engine's flow of f67625e), on P1g's placement (the placement stage does not
read the clock layers): the tree stage again, then the global route stage, four threads. The tree
stage gave P1g's report figure for figure (it routes no wire). E2 is E1 with the global route stage's
last round on (``grt_last_rounds 1``: slew and capacitance to 25% under the limits, hold to 10 ps,
flow/lib/routed.tcl), on E1's tree database, four threads beside E1.

==========================================  ===========  ===========
global route stage (SS setup, FF hold)      P1g (R17)    E1
==========================================  ===========  ===========
first global route, before repair           -33.6 ps,    -31.4 ps,
                                            -12.1 ps     -10.5 ps
after round 1                               +2.7, +4.7   +7.6, +5.0
after round 2 (slew buffers legalized)      -76.5,       -60.0,
                                            -43.0        -15.8
end of stage (after sizing)                 +10.1 ps,    +10.0 ps,
                                            -43.0 ps     -15.8 ps
hold TNS at FF, end of stage                -3.35 ns     -0.53 ns
slew pins over the limit, end of stage      133          197
round 2's repair_design                     907 buffers  1,799 buffers
cells                                       96,375       97,208
macro clock pins at FF, mean and latest     259.0, 290.1 245.5, 262.3
macro clock skew at FF                      59.7 ps      30.8 ps
register clock skew at FF (SS)              72.7 (103.3) 70.1 (101.1)
stage time                                  95 min,      129 min,
                                            6 threads    4 threads
==========================================  ===========  ===========

So with the clock on M5 and M6, the macro clocks come out of the global route as the tree stage
balanced them, and the stage's hold at FF is -15.8 ps (TNS -0.53 ns) where P1g's was -43.0 ps
(-3.35 ns). The worst hold endpoints left are hash bank 3's write data (``wdata_in[21]``, -15.8 ps)
and aligner 3's scan inputs (-15.5 ps). Setup at the stage's end is the same, and the registers'
skew barely moves: the register leaves were not the nets that the router had put on M3 and M4.
Round 2's wire repair found 1,242 slew pins (P1g: 579, with 907 buffers) and added 1,799
buffers, and 197 pins are over the slew limit at the stage's end on its own estimate.

E2's last round ran the slew repair (``repair_design`` with 25% margins) and then the hold repair on
global-route parasitics: 1,641 endpoints under its 10 ps margin, down to -19.4 ps. After 13 minutes
without a second progress line a stack sample showed the same loop as G1 (R21):
``RepairHold::makeHoldDelay`` calls ``EstimateParasitics::updateParasitics``, which routes the dirty
nets again (``GlobalRouter::updateDirtyRoutes``, ``FastRouteCore::run``) after each buffer. E2 was
stopped. The last round may now leave hold out (``grt_last_hold 0``, flow/lib/routed.tcl), so that
the ECO stage repairs what is left, here -15.8 ps.

E3 ran the last round without its hold repair on E1's global route database (``last_rounds`` with
``grt_last_hold 0``, four threads, 8 minutes): the slew repair to 25% under the limit found 897 pins
and added 1,131 buffers on 777 nets; after legalizing them and routing their nets again, 40 pins are
over the slew limit (197 before), setup is -46.5 ps at SS (TNS -0.29 ns, the aligners' history
inputs ``g_lane[0].u_aligner/source8[27]_reg`` and ``g_lane[3].u_aligner/source8[62]_reg``), hold
-19.3 ps at FF and -18.9 ps at SS, 98,339 cells. E4 ran one sizing-only setup round on E3's database
(``sizing_round``, now in flow/lib/routed.tcl and called by the stage's own sizing step too; six
threads, 3 minutes): 26 endpoints, 25 cells resized, setup +10.0 ps (TNS 0), hold unchanged. The slew
pins were not counted again after E4; resizing 6 cells up and 19 to a faster threshold adds no load.

So the engine's global route stage now ends, as E1, E3 and E4 in sequence, at +10.0 ps of setup,
-19.3 ps of hold at FF and 40 slew pins: within the criteria for starting a detailed route (setup
within about 30 ps and hold within about 50 ps, R17). The engine takes the last round with its sizing
round and without hold repair (flow/lzc_engine/routing.tcl).

E5 ran the stage in one piece with the flow of f41478b on E1's tree database (four threads): the
repair rounds gave E1's figures again (+10.0 ps, -15.8 ps, 197 slew pins after the sizing step). The
last round's slew repair found 897 pins and added 1,134 buffers on 777 nets; after they were legalized
and routed, setup stood at -79.1 ps (TNS -1.36 ns), and the sizing round brought it to +10.0 ps (TNS
0). The stage ends at +10.0 ps of setup, -19.3 ps of hold at FF, -18.9 ps at SS, 108 slew pins on its
own estimate (counted after the sizing round, which E3's 40 were not), and 98,342 cells. No detailed
route was run: one takes about five hours (R18), more than this session had left.

The top on R21's engine views
-----------------------------

The top was built from synthesis on the views of R21's routed engine (``lzc_engine.lef`` and the
three corners' Liberty of fdd53c0's final database, held with ``make -o``; engine latency 384.0 ps at
SS against 446.2 ps in T3f's views), six threads for placement, three to four for the tree.

Runs T5, T5b and T6 ran the flow of 3668646 with changes that this record describes, and T5c the
flow of f67625e. Run T5 (with the clock layers and a shared delay chain, see below): after the tree,
-56.5 ps of setup at SS and -74.0 ps of hold at FF.

- The hold miss is ``bist_op_addr[4]_reg/SI``: its three registers at the west edge were left on a
  leaf that the tree builder drove from far off (``clkbuf_4_12_0_clk_regs``), and the tree's wire
  repair put two buffers on it (``wire5947``, ``wire5946``). The register that launches into it is
  clocked 158 ps earlier at FF (461.8 against 619.6 ps). The long-leaf split (R20) looked only at the
  spread of a leaf's sinks, and these three lie within a span. A free leaf whose sinks lie within a
  span but far from their driver is now one group, hung on the nearest free leaf like the groups of a
  wide leaf (flow/lzc_top/clock.tcl, f67625e).
- The setup miss is again a token stream's ready input, ``m_tok0_ready`` into
  ``g_output[0].u_output_stage.skid_data[21]_reg``: 909.4 ps launch clock at the reference register
  (late), 801.6 ps capture clock (early), reconvergence pessimism removal 0.0 ps. The ready pin is at
  x 816 um and the output stage's logic at x 516 to 526 um; the first three buffers take 128 ps of
  wire (``input1`` at x 813.7, ``place5838`` at 740.1, ``place5837`` at 642.8 um).

T5 also tried one shared delay chain at the root of the register tree, carrying the wait that every
group needs, so that only the groups' differences stand in front of each group. The worst port path
above shows no reconvergence credit for it: a port path's launch is the reference register's
arrival, and OpenSTA gave no common-path credit between that and the port register. The run after
T5 (its changes below, with the chain) missed hold at FF by 117.9 ps on the token registers, which
were clocked 277 ps after the reference register; that was first put down to the chain, since the
port group got no delay buffer of its own there. T5b, without the chain, missed by 109.2 ps on the same
registers, and its probe found the cause below instead. The chain was taken out because it gives
the port paths nothing; it is not in the flow, and whether it harms anything was not settled.

Two more causes came out of the runs that followed (T5b is T5's second placement with the chain
taken out, three to four threads):

- The placement stage saw the port budgets at full size: with ideal clocks a port path loses nothing
  to the derate, so placement and its repair stopped at +28.9 ps on the ready paths that the tree
  then took to -56.5 ps. Before the tree, the flow's SDC now takes 100 ps off the port budgets, a
  tenth of the insertion (constraints/lzc_top.sdc, f67625e); from the tree stage on, the budgets are
  sign-off's. Placement then ended at -58.9 ps on those paths.
- T5b: the east side's 652 port registers hung on 39 leaves under one branch buffer, which drove
  167.5 fF of wire; a leaf behind it took 320.5 ps at FF, the token registers were clocked 275 ps
  after the reference register at FF, and missed hold by 109 ps. Each side's branch now drives its
  leaves through sub-branches of at most eight, cut along x (flow/lzc_top/clock.tcl, f67625e).

T6 tried a fence for the token ports: the ready inputs' fanout up to the registers and the
registers that drive the token outputs (2,422 cells, 383.5 um2) in a box at the east edge, 40 um
into the spine band. The ready paths into the output stages were short after the tree, but each
stage passes its ready on, through logic, to its engine's ``tok_ready``, and the west engines' inputs
then missed setup by 231 ps (``u_engine0/tok_ready``), with -95.3 ps of hold at FF. The output stages
belong between their pins and their engines, where the placer puts them, so the fence is not in the
flow; its code is in no commit.

=====================================  ==========  ==========  ==========  ==========
after the tree stage's repair          T5          T5b         T6          T5c
=====================================  ==========  ==========  ==========  ==========
setup WNS at SS                        -56.5 ps    -252.4 ps   -231.0 ps   -31.9 ps
setup TNS at SS                        -11.29 ns   -26.42 ns   -2.41 ns    -2.07 ns
hold WNS at FF                         -74.0 ps    -109.2 ps   -95.3 ps    -82.5 ps
hold WNS at SS                         -50.0 ps    -59.9 ps    -92.3 ps    -95.7 ps
cells                                  35,463      38,633      34,342      38,097
=====================================  ==========  ==========  ==========  ==========

T5c is T5b's placement with the tree of commit f67625e (far leaves, sub-branches). Its worst setup
paths are the ready paths again (``m_tok1_data[49]_reg``, -31.9 ps). Its worst hold is a scan input's
first flop (``test_si[3]`` into ``u_input_buffer.skid_data[229]_reg/SI``): the input's hold counts
from the reference register at 476.8 ps at FF, and the port register is clocked at 584.0 ps, 107 ps
later at FF although the trim holds the port registers within 20 ps of the mean at SS. The tree
stage's hold repair stopped at -97.7 ps with RSZ-0064. T5b's worst setup (-252.4 ps) was a scan hop
across the die (``m_tok3_data[75]_reg`` into ``u_dealer.g_lane[3].u_beat_buffer.entry0[230]_reg/SI``),
which the flow times at 1 GHz in its own mode, and the token registers behind the overloaded branch.

T5c's global route stage (flow of f67625e, six threads, 28 minutes): no overflow. Before repair,
-119.7 ps of setup at SS and -53.3 ps of hold at FF; the repair round added 1,721 hold buffers and
ended with every hold met (+2.0 ps at FF, +10.7 ps at SS), so the scan inputs' first flops, which the
tree stage's repair left at -82.5 ps, are repaired here. Setup ends at -85.8 ps (TNS -18.84 ns on
700 endpoints), all on the ready paths again (``g_output[1].u_output_stage.skid_data[29]_reg``):
the tree stage's -31.9 ps grew by 54 ps on the routed wires. 39,887 cells. The registers' clock
arrives at 940.5 ps mean (late, SS), 141.7 ps skew; the engines' taps at 545.0 ps.

=====================================  ==========  ==========
global route stage's end               T4p (R20)   T5c
=====================================  ==========  ==========
setup WNS at SS                        -58.2 ps    -85.8 ps
setup TNS at SS                        -12.93 ns   -18.84 ns
hold WNS at FF                         -70.0 ps    +2.0 ps
hold WNS at SS                         +0.3 ps     +10.7 ps
engine views                           T3f         R21 (routed)
=====================================  ==========  ==========

The ready paths stay the top's open setup class. Their cause is now in two parts: the 5% derate on
about 900 ps of insertion (a tenth of it, 90 to 108 ps), which sets the top's insertion through the
engines' latency and the trunk, and the ready input's fanout to the output stage, which the placer
keeps between the pins and the engines because the stage passes the ready on to its engine.

The top routed and signed off on R21's engine views (T5c)
---------------------------------------------------------

T5c's global route database went through the flow's detailed route, the ECO stage with no round,
final, GDS and views (``make -o build/lzc_top/grt.odb ECO_ROUNDS=0 top-final`` with the engine's views
and GDS held by ``-o``, eight threads, flow of f41478b; the global route stage's database is T5c's, made
by the flow of f67625e, whose top stages are the same). The detailed route ended with no violation
after four iterations (6,843, 751, 461, 0) in 62 minutes at a peak of 12.0 GB. The ECO stage's
extraction read 23 slew pins, -122.6 ps of setup at SS and -36.6 ps of hold at FF in its own analysis;
the final stage's report read -49.1 ps of setup at SS, -20.4 ps of hold at FF and -3.4 ps at SS.

Sign-off of record for the top (``signoff run signoff/lzc_top.toml --out build/signoff/lzc_top --record
-j 8`` at commit 5c00a56, the first on the redrawn engine):

SIGNOFF FAIL, 22 checks passed, in 88 minutes (5,308 s).

- Slack (open): setup -44.5 ps at SS in func and bist, on 328 of 10,416 endpoints, all on the token
  streams' ready paths (``m_tok1_ready`` into ``g_output[1].u_output_stage.skid_data[29]_reg/D``).
  Hold -20.4 ps at FF on 108 endpoints (``g_engine[3].g_east.mid_data[32]_reg`` into
  ``g_engine[3].g_east.u_word_stage1.skid_data[32]_reg/D``), -3.4 ps at SS on 4 and -4.4 ps at TT on 10.
- Clocks (open): port skew 57.1 ps at SS against 50, on one of 1,242 port registers
  (``u_reset_pipeline.band_reset_q_reg``); clock slew up to 87.0 ps at TT against 60 on 285 of 5,002
  clock pins (``g_output[1].u_output_stage.skid_data[12]_reg/CLK`` worst), the port leaves.
- Electrical (open): 23 pins over the 320 ps slew limit at SS (worst 362.8 ps, ``_23888_/A2``).
- DRC (fail): two markers of M5.S.2 (vertical spacing of M5, 40 nm) at (148.43, 190.83) um, in the
  north-west engine's outline; 460 of the die's 2,296 windows drawn. Their cause was not traced.
- Macros (fail): the engine's abstract now matches its routed layout, so the pending row for it fails
  as empty; the row is removed from tb/pending.
- IR drop 1.49% on VDD and 1.33% on VSS against 2%, with each engine at its own run's 131 mW; power
  539.2 mW. LVS, routing (no marker), placement, grid, parasitics, corners, power, bench, structure,
  equivalence, coverage, gatesim, crossings, RTL, constraints and exceptions pass. Mutants stay open
  (24 of 30, listed), and levels is open because the engine's own run fails.

Against R09 (the first engine floorplan): setup -5.4 to -44.5 ps, hold at FF -106.1 to -20.4 ps,
power 539.8 to 539.2 mW, wire length 265,249 to 361,204 um. runs/signoff.csv holds the figures, and
doc/images/top_final_R22.png is this run's final database (flow/picture_final.tcl).
