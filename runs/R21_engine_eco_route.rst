R21: the ECO round's global route ends with its overflow, the round's route, and the top's port paths under the derate
======================================================================================================================

R20's ECO round 0 repaired round 2's route but its incremental global route ran 2 h 7 min without
ending, and a probe of the same repair ended a full global route on one track of overflow in 162
gcells. This record lets the round's global route end with that overflow, runs the round's route, and
traces the top's worst port path. Every timing figure rests on the SRAMs' typical-only views and is an
estimate.

The ECO round's global route ends with its overflow
---------------------------------------------------

Without ``-allow_congestion`` the global router's incremental route adds every net through an
overflowed gcell to its dirty nets and routes them again, up to 30 times, and each pass runs its 50
overflow iterations; that is where R20's round stood for two hours. The round now ends its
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
rechecks. The released nets were routed
through the wires that the incremental mode keeps fixed, so the DRC steps that follow rip up both.
Steps 2 to 5 were running when this part was written; step 2 stood at 40,850 markers at 30% of its
tiles after 21 minutes.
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
