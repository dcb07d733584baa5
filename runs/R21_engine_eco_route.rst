R21: the ECO round's global route ends with its overflow, the round's route, and the top's port paths under the derate
======================================================================================================================

R20's ECO round 0 repaired round 2's route but its incremental global route ran 2 h 7 min without
ending, and a probe of the same repair ended a full global route on one track of overflow in 162
gcells. This record lets the round's global route end with that overflow, runs the round's route, and
traces the top's worst port path. Every timing figure rests on the SRAMs' typical-only views and is an
estimate.

The ECO round's global route ends with its overflow
---------------------------------------------------

Without ``-allow_congestion``, once a pass leaves overflow, the global router's incremental route
adds the nets through overflowed gcells to its dirty nets and routes them again, round after round;
that is where R20's round stood for two hours (its dirty-net rounds, seen in a stack sample). The round now ends its
incremental route with ``global_route -end_incremental -allow_congestion`` (flow/eco.tcl, commit
2731722): one pass, and the overflow it leaves goes to the detailed router, which has the real
tracks.

A round whose route leaves markers used to fail, so a long round left no database for the next round
or for sign-off. The markers that a round's route leaves now go on as the next round's misses
(flow/eco_route.tcl writes eco_markers_N.rpt, flow/eco_extract.tcl counts it, flow/eco.tcl takes the
wires off their nets, flow/lib/eco.tcl ``eco_marker_report``), and the stage keeps the round with the
fewest misses as before.

ECO round 0 on round 2's route, again
-------------------------------------

``make -o build/lzc_engine/route_drt.odb NUM_THREADS=12 engine-eco`` on the same input as R20
(round 2's route with its 38 handed-on markers). The extraction and repair sessions gave R20's
figures again (38 markers, 1,605 slew pins, 18 clock pins over 60 ps at SS, 469 setup and 262 hold
endpoints; 4 clock buffers, 654 slew buffers, 1,290 hold buffers, 2,237 cells new or changed, 4,352 +
27 nets released). The repair session ran with eco.tcl of 2731722's change to the global route only;
the route session started after 2731722 was written and ran its scripts. The behaviour of round 0 is
the same under both.

The incremental global route now ended after 39 minutes (04:52 to 05:31) with GRT-0115 (finished with
congestion); the route ran without ``-verbose``, so its overflow was not printed, and the congestion
report file is not written by the incremental route.

The route session (twelve threads) read the repaired database and routed step by step:

=====================================  ========  ==========
step                                   markers   time
=====================================  ========  ==========
1, incremental (released nets only)    47,210    36 min 37 s
=====================================  ========  ==========

Step 1 left 47,210 markers, against 555 in round 2's step 1, which released 27 nets: 19,822 shorts
(4,669 on M2, 5,509 on M3, 4,411 on M4, 2,384 on M5, 2,095 on M6, 754 on vias), 10,386 end-of-line
keep-outs and 2,143 end-of-line spacing, 3,795 metal spacing, 3,680 cut spacing on V3 to V5 and 7,384
rechecks. The released nets were routed through the wires that the incremental mode keeps fixed, so
the DRC steps that follow rip up both.
Step 2 (DRC rows, offset 0) stood at 40,850 markers at 50% of its tiles after 43 minutes, about
three times as long per tile as round 2's DRC steps, and was stopped at 07:00. At that rate the four
DRC steps would have taken about six hours, more than the time left for the run, and four DRC steps took
round 2's 555 markers only to 38, so they would not have cleared 47,210. No ECO'd route exists.

What follows from it: the repair's 2,237 new and changed cells cannot go into the routed engine as an
ECO. The misses that the ECO had to repair come from the global route stage, which ends with misses
that the detailed route keeps or enlarges (below), so they have to be repaired there, before the
detailed route.

The engine's route judged by sign-off (run of record)
-----------------------------------------------------

With no ECO'd route, ``make -o build/lzc_engine/route_drt.odb ECO_ROUNDS=0 NUM_THREADS=8
engine-handoff`` (commit fdd53c0) took round 2's route through the ECO stage with no round (its
extraction counted the same misses and kept round 0), final (5 min 47 s), GDS and views, and
``signoff run signoff/lzc_engine.toml --out build/signoff/lzc_engine --record -j 8`` judged it in
56 minutes. This is the first sign-off run of record on the redrawn floorplan; runs/signoff.csv holds
its figures. SIGNOFF FAIL: 22 checks passed; routing, DRC and LVS failed; slack, clocks and
electrical are open (tb/pending).

==================================  ==========================================================
check                               result
==================================  ==========================================================
routing                             14 rule items fail, every marker at x 123 to 126 um, y 79 to
                                    83 um (the 38 handed-on markers)
DRC (102 of 507 windows)            M4.S.2 and M5.S.2, two each, in the same window
LVS                                 5 shorts, the same window's nets
setup at SS, func                   -114.7 ps, 468 of 18,038 endpoints (worst from the row
                                    writer to history bank 1's macro write data; in bist mode
                                    history bank 0 to aligner 3)
hold at FF, func                    -43.8 ps, 204 endpoints (worst at hash bank 2's register-file
                                    write data); -19.3 ps at SS on 6
output setup at SS                  -2.6 ps at ``bist_fail[11]`` (bank 3's ``fail_reg``)
slew at SS                          1,587 pins over 320 ps, worst 586.5 ps (``u_history/_3837_/A1``)
port skew                           51.6 ps at SS against 50, 2 of 1,415 port registers (bank 3's
                                    ``fail_reg``)
clock slew at TT                    105.5 ps against 60, 16 of 8,199 pins
                                    (``u_history/g_bank[0].u_low/sel_q_reg``)
IR drop                             0.49% VDD, 0.45% VSS against 1% (estimate: SRAM power from
                                    Liberty)
power                               131.0 mW (estimate)
bench, gate simulation, equivalence pass
coverage, mutants, crossings        pass
placement, grid, macros, corners    pass
==================================  ==========================================================

Against R08 on the first floorplan, setup went from -706 ps to -114.7 ps, hold at FF from -79 ps to
-43.8 ps (the csv's worst hold over every mode and corner from -90.3 ps to -43.8 ps), port skew from
102 ps to 51.6 ps and clock slew from 346 ps to 105.5 ps; the slew misses grew from 739 to 1,587
pins. All three failed checks sit in the one window
at the west macro group's inner edge.

Where the ECO's misses come from: the global route stage's end
-------------------------------------------------------------

The stage reports of P1g's global route (flow of R17) after each of its steps:

=================================  ==========  ==========  ==========
after                              setup SS    hold FF     hold SS
=================================  ==========  ==========  ==========
global route, before repair        -33.6 ps    -12.1 ps    -10.8 ps
repair round 1, rerouted           +2.7 ps     +4.7 ps     +10.7 ps
repair round 2, rerouted           -76.5 ps    -43.0 ps    -18.0 ps
sizing (setup only), rerouted      +10.1 ps    -43.0 ps    -18.0 ps
=================================  ==========  ==========  ==========

Round 2's repair_design found 579 slew pins and put 907 buffers on them, and its hold repair, on the
estimate before those buffers were legalized and their nets routed again, found one endpoint. After
the reroute hold at FF read -43.0 ps at the hash banks' register-file write pins, and the sizing that
follows fixes setup only. The detailed route kept it (-43.8 ps on round 2's extraction, R20).

A probe on the stage's database (grt.odb, global-route parasitics, two threads) counted 133 pins over
the slew limit at the stage's end, and read the worst pins of the routed engine's extraction there:

========================================  ============  ==========  ==========================================
pin                                       global route  extracted   net
========================================  ============  ==========  ==========================================
``u_history/_3837_/A1``                   408.6 ps      586.5 ps    BUFx3 at (200, 62) to (358, 62), 43.3 fF
``wire33737/A``                           427.3 ps      567.9 ps    INVx1 in history bank 1 at (69, 23) to
                                                                    (79, 86), 25.3 fF
``u_history/_4227_/A2``                   350.0 ps      563.5 ps    BUFx16f at (218, 73) to (357, 47), 42.3 fF
========================================  ============  ==========  ==========================================

So the stage hands the detailed route slew misses that it already sees, and the route makes them 33%
to 61% worse: the 133 pins became 1,605. The ECO round's 654 slew buffers and 1,290 hold buffers were
the repair of what the global route stage left.

The global route stage was given last rounds (flow/grt.tcl, commit 51ceb87): slew and capacitance
repaired to 25% under their limits, hold to a 10 ps margin at both corners, the new cells legalized
and their nets routed again, up to three rounds, until none of these misses is left
(flow/lzc_engine/routing.tcl). The hold margin is small since hold WNS at FF moved by 0.8 ps from
the global route to the extracted route; the slew margin covers part of the route's 33% to 61%, and
the buffers it adds shorten the longest nets.

Run G1 (commit 51ceb87, four threads, on a copy of P1g's tree database) ran the stage through its
repair rounds and sizing with P1g's figures again, then the first last round: it started with 133
slew pins and hold at -43.0 ps (FF) and -18.0 ps (SS), and its repair_design at 25% under the limits
found 936 slew pins and one capacitance pin and put 1,200 buffers on 823 nets (+1.2% area, 126 cells
resized) in about 14 minutes. The hold repair that followed found 1,697 endpoints under the 10 ps
margin (WNS -43.0 ps, TNS -3.49 ns) and ran 40 minutes without a second progress line. A stack sample
showed why: on global-route parasitics the resizer routes the dirty nets again after each hold buffer
it adds (``RepairHold::makeHoldDelay`` into ``GlobalRouter::updateDirtyRoutes``). G1 was stopped at
2 h 30 min.

Run G1b (commit 3b6471a, eight threads) then ran the last rounds with the hold repair on placement
estimates (flow/lib/routed.tcl, ``last_rounds``) on P1g's grt.odb, whose state is the stage's after
its sizing (it read the same 133 slew pins and -43.0 ps). Its repair_design gave G1's 1,200 buffers
again. On placement estimates the hold repair saw 3,476 endpoints under the margin, down to -65.6 ps
(TNS -11.4 ns, ``u_ctrl/op_write_q_reg/SE`` worst), against 1,697 and -43.0 ps on the global route's
wires, and added 4,768 hold buffers (+1.4% area). The legalization after it then crashed: signal 11
in ``GlobalRouter::addDirtyNet`` from the incremental global route's callback, as ``settle_detours``
moved a cell (15 min 12 s, 2.7 GB). So placement estimates see twice the endpoints and a 22.6 ps
worse hold than the global route's wires and ask for 4,768 buffers, and the round did not finish on
either kind of parasitics.

The engine therefore runs no last round (``grt_last_rounds 0``, flow/lzc_engine/routing.tcl, listed
with the other settings not yet taken), and the round's hold repair is back on global-route
parasitics (flow/lib/routed.tcl). The global route stage's end is still P1g's: 133 slew pins and
-43.0 ps of hold at FF. What the next attempt needs is a hold repair at this stage whose cost is
bounded: fewer endpoints under the margin (nine of the ten worst at the stage's end are hash banks 2
and 3's register-file write pins; the other 194 of sign-off's 204 at FF were not listed), or a repair
that changes the few nets that matter rather than every endpoint under the margin.

A probe on the stage's database (global-route parasitics, FF, two threads) read the two worst hold
paths. Both launch from gated register groups of the hash unit and the hash banks
(``u_hash/look3_bucket[22]_reg`` clocked at 215.5 ps, ``u_hash_banks/g_bank[2].fwd_data_q[38]_reg``
at 210.3 ps) into a register file whose write clock arrives at 328.1 ps and 310.0 ps, through
``clkbuf_3_4_0_clk_regs`` (76.1 ps at FF, driving nine loads) and the macro clock buffers
``macro_clock_1`` and ``macro_clock_2`` (about 51 fF each). With the register file's 50 ps hold time
(the kit's typical-only view) and 8 ps of uncertainty, the data, 115 to 128 ps after its clock, needs
158 to 171 ps. So the misses come from the register files' write clock standing 100 to 113 ps after
their write-data registers' clocks, which hold buffers pay for one path at a time. Bringing those
macro clocks toward the launching groups at the tree stage would remove the cause; its effect on the
register files' read paths (setup) has not been looked at.

The top's port registers and the derate (probe on T4p)
------------------------------------------------------

R20 left unexplained why ``m_tok0_data[4]_reg``, a port register that the tree stage's trim reports
within its window, is clocked 107 ps before the registers' mean in the stage's setup report. A probe
on T4p's tree database (placement parasitics, clock wires on M5, two threads) read its clock pin at SS:

=====================================================  ==========
m_tok0_data[4]_reg/CLK at SS                           arrival
=====================================================  ==========
latest arrival (late derate, what the trim reads)      985.6 ps
capture clock in the setup report (early derate)       860.7 ps
=====================================================  ==========

The register is not early of the mean at the measure the trim reads (the latest arrival). The setup
report's capture clock is its earliest arrival under the SDC's 5% OCV (``set_timing_derate`` 0.95
early and 1.05 late, on cells and nets): the 10% between the two is about 90 ps of the 125 ps gap on
an insertion of about 900 ps, and the rest of the gap was not broken down. The setup path from
``m_tok0_ready`` takes its input delay from the reference register that the port budgets use, the
register nearest the mean (``u_dealer.g_lane[2].u_beat_buffer.entry1[10]_reg``, launch clock
955.2 ps, late). Its clock and the port register's share only the clock port and the first buffer
(``wire6206``), so reconvergence pessimism removal gives back 0.0 ps, and the capture clock ends
94.5 ps before the launch clock: about a fifth of the 500 ps input budget goes to the derate on
unshared insertion. The port logic itself (the ready input through three buffers and 120 ps of wire
to the skid multiplexers) takes 382.1 ps, and the path misses by 22.1 ps on this database.

The top's insertion is set by the engines: the tree stage brings every group to the engines' tap
arrival plus their latency (446.2 ps in T3f's views), a target of 960.8 ps, so the top's own groups,
which arrived at 487 to 718 ps before them, get 13 to 23 delay buffers each (tree stage log). All of
that target but the clock port and its first buffer (64.5 ps late at SS) is unshared between a port
register and the reference register. So the port paths' setup at the top
is bound by the insertion, and the levers are the engine's latency, the top's trunk delay, and the
ready input's wire to its registers; the trim window does not reach it.
