R23: the engine rebuilt from an empty build to its global route, and the top on the repaired reset and BIST status
==================================================================================================================

The build folder started empty, so nothing of R21 or R22's databases was at hand. This record rebuilds
the engine from synthesis to its global route with the committed flow, tries the top with the reset and
BIST status repair (d303408) on early engine views from that build, and runs the scan shift and SLVT
share on these databases. Every timing figure rests on the SRAMs' typical-only views and is an estimate.

The engine from an empty build
------------------------------

``make NUM_THREADS=8 engine-grt`` at commit bd4cde4 (the engine's flow and RTL have not changed since
f41478b) ran every stage from synthesis in 1 h 42 min:

==============  ==========  ========  ==================================================
stage           time        memory    result
==============  ==========  ========  ==================================================
synthesis       70 s        0.3 GB    75,359 cells
scan            17 s        1.1 GB    8 chains, 1,024 or 1,025 flops (8,199)
floorplan       4 s         0.2 GB    383.184 x 121.5 um; cells 9,317 um2 x 1.12 would need
                                      387.5 um, over the die goal
power grid      69 s        1.3 GB
placement       7 min 18 s  2.2 GB    87,247 cells, 52.15%, +20.4 ps setup at SS
clock tree      8 min 32 s  2.2 GB    94,988 cells, +4.6 ps setup at SS, +4.3 ps hold at FF
global route    82 min      4.0 GB    98,342 cells, no overflow, +10.0 ps setup at SS,
                                      -19.3 ps hold at FF, -18.9 ps at SS, 108 slew pins
==============  ==========  ========  ==================================================

The global route stage ends on exactly E5's figures (R22), which ran the same stage on E1's tree
database: its last round starts with 197 slew pins and -15.8 ps of hold at FF and ends with 108 slew
pins, -19.3 ps at FF (TNS -0.58 ns) and -18.9 ps at SS. So the committed flow rebuilds the engine's
global route from nothing, and the stage takes 82 minutes on eight threads (129 minutes for E1 on
four).

Its detailed route
------------------

``make NUM_THREADS=11 engine-route`` started on this global route beside the top's runs. Iterations are
numbered from 0, as the router numbers them, and compared with P1g's route (R18, twelve threads).

=========  ==========  ==========  ===============
iteration  violations  time        P1g (R18)
=========  ==========  ==========  ===============
0          49,105      20 min      42,389, 35 min
1          19,569      33 min      13,508, 48 min
2          17,661      26 min      12,234, 32 min
3          4,862       23 min      1,850, 20 min
4          2,771       11 min      986, 6 min
5          2,195       9 min       787, 4 min
6          1,988       8 min       584, 4 min
7          1,695       8 min       564, 4 min
8          1,467       8 min       532, 5 min
9          1,178       9 min       434, 6 min
10         659         10 min      369, 9 min
=========  ==========  ==========  ===============

Its first four iterations ran faster than P1g's and the later ones slower, and each left more
violations. Its peak
memory was 39.4 GB, in iteration 1. After iteration 5 the markers stood where R18's did, at the two
macro groups' inner edges (x 105 to 135 um and 260 to 280 um), and also at x 60 to 70 um and
300 to 320 um (scripts/drc_map.py on route_drc.rpt-5; busiest 10 um bins at (110, 70) with 425
markers and at (310, 90) with 408). Most are end-of-line keep-outs and shorts on M2 to M4. The route
was still running when this record was written, so no routed engine came from it.

The top on the repaired RTL
---------------------------

The top's RTL now holds the band's reset until the engines' port registers have taken theirs, and
registers the start beat's take at the pins for the BIST status (d303408). With no routed engine, the
top was built on views of the engine's clock-tree database (``make ENGINE_VIEW_STAGE=cts NUM_THREADS=4
top-grt``): propagated clocks over placement-estimated wires, which give the engine a clock latency of
381.3 ps at SS (384 ps in R21's routed views). The top's registers came out at a mean of 905 ps at SS
(R22: 883 ps). These views are not R21's routed ones, so the figures below judge the new paths, not the
top's closure.

==========================================  ==========  ==========
top (SS setup, FF hold)                     setup       hold
==========================================  ==========  ==========
clock tree stage                            -61.5 ps    +2.5 ps
global route stage                          -73.8 ps    +6.8 ps
``rst_n`` to ``band_reset_q_reg``           +27.6 ps    +35.7 ps
``engine_q1``, ``engine_q2`` to             +631.5 ps   \-
``band_reset_q_reg``
pins to ``start_seen_reg``                  +57.9 ps    \-
``start_seen_reg`` to the BIST status       +675.3 ps   \-
==========================================  ==========  ==========

The repair's paths all meet with margin (OpenSTA on the global route database, global-route
parasitics). The worst setup endpoints are still the output stages' skid registers behind the token
streams' ready ports, as in R22.

Token stage fences at the top (T7)
----------------------------------

Where the stages of a west engine's token stream stand after the global route (cell centres):

=========================  ===========  =================
stage                      x, um        to the east pins
=========================  ===========  =================
token stage 0              294 to 296   520 um
token stage 1              499 to 500   316 um
output stage 0 and 1       517 to 524   292 to 299 um
output stage 2 and 3       693 to 697   120 to 123 um
=========================  ===========  =================

The placer draws each west stream's output stage up to its token stage 1, so the ready port crosses
290 um of the band, about 230 ps of buffered wire, before it reaches the stage's enables. T7 puts each hop
in a fence across the band, in the top's floorplan: stage 0 of both west streams at 270 to 310 um (the
engines' token pins stand at 281 um), stage 1 at 560 to 600 um, and the output stages of both west
streams, with the ready register that each feeds back to its stage 1, at 770 to 800 um. The east
streams are left free. The T7 runs ran the stage scripts by hand, from the floorplan on, in a folder of
their own on four threads, with the same engine views. Each fence takes the stage's registers by name,
and the flow's placement adds the cells whose loads all lie in one fence.

The first try failed to legalize 85 repair buffers. The flow's fence settling comes from the engine,
where a cell pushed out of a channel's fence goes up to the channel's mouth, and a cell over a macro
climbs to the band above it. In the top's band the first puts the cell inside the north engine, and the
second takes a cell over a north engine off the die. The legalizer's second pass, with 500 rows of
reach, then put buffers of engine 3's scan outputs at the die's north edge (``test_so[37]`` -454 ps at
placement). With a sideways exit alone, 5 buffers still failed and ``test_so[34]`` missed by 380.4 ps
at the global route stage. So a cell whose mouth stands over a macro now leaves the fence sideways,
and a cell over a macro at the core's top edge is left to the legalizer (flow/lib/detours.tcl), and
the placement legalizes in one pass (T7b). Applied to the engine as well, these rules changed its
placement (87,244 cells against 87,247, eight threads both times), so they are switched on by
``fence_band_exits``, which only the top sets. With that switch the engine's placement stage gives this build's report again, to the
cell. T7b below ran the rules without the switch. T7c ran the committed flow, with the switch, from
the same power grid database and gave T7b's placement, tree and global route reports again, to the figure.

===========================================  ==============  ==============
top, global route stage (SS setup)           no fences       T7b
===========================================  ==============  ==============
``m_tok0_ready`` to its output stage         -73.8 ps        +20.8 ps
``m_tok1_ready``                             -53.3 ps        +19.3 ps
``m_tok2_ready``                             +8.4 ps         +9.9 ps
``m_tok3_ready``                             +9.3 ps         +20.7 ps
a stage's ready register (worst)             +74.5 ps        +28.5 ps
worst ``test_so`` output                     -28.0 ps        -128.3 ps
setup TNS                                    -14.14 ns       -0.39 ns
hold at FF                                   +6.8 ps         +4.6 ps
===========================================  ==============  ==============

The ready paths of all four streams meet, and the TNS falls from -14.14 ns to -0.39 ns. Five scan
outputs of engine 2 (``test_so[22]`` to ``test_so[27]``) now miss by up to 128.3 ps in ``func``. Their
first segment, from the engine's pin at x 440 um westward, has a long unbuffered run: a BUFx6 with
2.8 fF of load takes 150.7 ps. Why the repair left that run was not traced. The fences and the settling
change are committed (f78f8b0, d8e3061), so the next top build starts from them.

.. image:: ../doc/images/top_place_T7.png

Scan shift and SLVT share on these databases
--------------------------------------------

These are not final databases, so the rows of tb/pending stay. The engine's clock-tree netlist shifts
through all 8 chains (``make dft-scan-shift dft-vt-share DFT_ODB=build/lzc_engine/cts.odb``): 28 loads of
1,025 shift cycles, none failing, and its SLVT share is 1.9% (1,691 of 88,459 cells).

The same check on the top's global route netlist, with the engine's netlist linked, did not build:
Verilator stopped on 50 errors of the kind "Instance has the same name as variable", at the top's clock
trunk, tap and port branch buffers (``clock_trunk_1``, ``clock_ports_west_11``). The top's clock script
has given each buffer's output net the buffer's own name since the trunk came in (787e5af), and Verilog
keeps instances and nets in one name space. R09's scan shift built on such a netlist; why it did then
was not looked into. The script now names the net ``<buffer>_net`` (flow/lzc_top/clock.tcl,
``create_buffer``).

With that change (6fb1a4a) the top was built again from its tree stage (same figures at the global
route, -73.8 ps of setup at SS and +6.8 ps of hold at FF), and its netlist now shifts through all 38
chains at the top's ports, with the engines' clock-tree netlists linked: 34 loads of 1,025 shift cycles,
none failing. The top's own SLVT share is 3.1%, and 2.0% with its four engines (7,776 of 386,859
cells).

What was not run
----------------

No detailed route, ECO, final database, GDS or sign-off of either level came out of this record, so the
top's repair has no layout or sign-off yet, and R21 and R22 remain the runs of record. The BIST run on
a netlist, the four-state reset check on the netlists, flat timing and the hand-off maps need final
databases and did not run.
