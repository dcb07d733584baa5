R19: the router on a database read from disk, a marker round for P1g's route, and the top's test-register hold
==============================================================================================================

R18 left P1g's detailed route with one marker and concluded that a detailed route run on a database
read from disk routes every net again, which would have made both the marker and the ECO rounds a
five-hour route each. This record reads how the router treats a database with wires, corrects that
conclusion, adds marker rounds to the route stage and runs one on P1g's route. Every timing figure
rests on the SRAMs' typical-only views, so all of them are estimates.

How the router treats wires it reads
------------------------------------

Read in the router's public source (OpenROAD, src/drt: io::Parser::updateNetRouting, FlexDR::main,
FlexDRWorker's net set-up), not in the installed build's own source, which is not on this machine:

- A net that the database holds with routed wires is read with those wires and marked as having an
  initial routing.
- If any net is so marked, the router's first three iterations, which rip up everything in a fresh
  route, run in incremental mode instead: a tile routes only the nets that have no wires, and keeps
  every other net.
- Track assignment still runs on every guide, and every iteration still builds every tile of the
  level.

The installed build behaved that way. With one net's wires taken off P1g's route_unfilled.odb, the
first iteration reported 0 violations at 10% and 20% of its tiles, as R18's probes had too. So those
probes were not full reroutes. What made them look like one was the cost of building every tile:
about 28 minutes and 38 GB on twelve threads, the same as the fresh route's first iteration. R18's
reading, "a detailed route after reading a routed database from disk does not keep the other nets'
wires", is withdrawn. The ECO rounds' incremental route rests on the same behaviour and is sound in
that respect.

A standard detailed route from disk would then run three such iterations (about 1.5 hours) before its
first repair of markers. The route stage's marker rounds and the ECO rounds therefore drive the router
step by step (``detailed_route -single_step_dr`` and ``drt::step_dr``, flow/lib/eco.tcl,
``incremental_detailed_route``): one incremental iteration, as the first row of the router's own
schedule, then the rows of that schedule from its fourth on that repair only tiles with markers (DRC
and near-DRC rows; the rows that rip up every tile are left out), up to a number of steps. The router
documents single-step mode as meant for work on its algorithm; the flow uses it only to choose which
rows of the router's schedule run.

Marker rounds in the route stage
--------------------------------

flow/route.tcl now runs in rounds, each in a session of its own (``route_rounds`` in
flow/backend.mk). Round 0 routes the guides. A round that ends with markers writes route_unfilled.odb
and ``route_next``, and the next round reads that database, takes the wires off every net that a
marker names (``release_marker_nets``, which refuses a marker that names an unknown net or none; CI
shows both refusals) and routes incrementally. The engine's route stops after iteration 20
(flow/lzc_engine/route.tcl) and allows three marker rounds.

Round 1 on P1g's route
----------------------

P1g's route_unfilled.odb after iteration 20 (R18) was round 0. Round 1 ran on twelve threads on it,
with this record's flow/route.tcl and flow/lib/eco.tcl (``ROUTE_ROUND=1``, flow/route.tcl), with aligner 3's net
``net25692`` released.

A first attempt used the standard detailed route. Its first iteration stood at 337 violations at 80%
of its tiles after 30 minutes when the kernel's out-of-memory killer stopped it at 38.7 GB, because a
probe of the router's own DRC check on the same database (``drt::check_drc``, 12 GB at that moment)
ran beside it. That probe, run again alone on fourteen threads, was itself stopped at 49 GB. So an
engine-sized router session leaves no room for another large job on this machine, and no marker count
of the database as read from disk exists apart from the router's iterations.

The round that completed ran the steps above:

A first stepped run allowed 20 steps; it went from 427 markers to 46, 20, 18 and 18 and was stopped
in its fifth step, after 1 h 30 min. The engine's marker rounds now stop after four steps
(``route_marker_steps``, flow/lzc_engine/route.tcl) and hand the markers left to the next round.
Round 1 then ran again with four steps (the same route to the marker, as the router is deterministic
with its thread count pinned):

=====================================  ========  ==========  ===========
step                                   markers   time        peak memory
=====================================  ========  ==========  ===========
pin access, guides, track assignment   \-        6 min       3.5 GB
1, incremental (released nets only)    427       27 min 45 s 38.6 GB
2, DRC rows, offset 0                  46        28 min 25 s 39.5 GB
3, DRC rows, offset -1                 20        13 min 38 s 39.7 GB
4, DRC rows, offset -2                 18        10 min 39 s 39.7 GB
=====================================  ========  ==========  ===========

The round took 1 h 28 min (5,257 s) with a peak of 40.6 GB and wrote route_unfilled.odb and its
report. The stage then stopped on an error of its own: flow/route.tcl ended the session with a
``return`` at its top level, which OpenROAD refuses. The database and ``route_next`` were written
before it; the script now ends the session with ``exit 0``.

The incremental iteration found 427 markers where the route in memory had ended with one: 142 metal
spacing on M1 and 271 on M2, 3 end-of-line and 6 shorts on M2 to M4, 3 end-of-line keep-outs on M3.
Only one net had been routed again, so these are markers of the wires as read back from the
database, which the route in memory had not counted. Their cause was not traced.

The 18 markers left (route_drc.rpt after round 1):

- 14 in one cluster at x 124 to 126 um, y 74 to 92 um, at the west group's inner edge, and one more
  at (143.70, 79.66) um: metal spacing on M1 and M2 between the VSS or VDD rails and the clock nets
  that clock gates drive (``clknet_0_u_pipe/_1858_`` to ``_1861_``, ``clknet_0_u_rows/_2900_``), and
  between those nets and the signal nets beside them. The router rips up clock nets only reluctantly,
  which may be why its repair steps left them; the next round takes their wires off.
- 3 on aligner 3's net ``net25692``, the net the round released: M2 spacing to history bank 2's parity
  macro again, now at (269.66, 75.82) um, and shorts on M2 and M4 with two neighbouring nets. The net
  runs along that macro's edge.

So the round moved the one marker of the route in memory to 18 markers of the route as read back,
and its steps did not bring them to zero. Round 2 was not run in this session.

Sign-off of round 1's route, before the ECO rounds (a probe)
-----------------------------------------------------------

No marker round after round 1 and no ECO round fitted in the session, so round 1's database was taken
to sign-off by hand, to see the spread floorplan's routed engine judged for the first time. A script
outside the repository read route_unfilled.odb, checked antennas (0 nets) and filled it as the route
stage fills a clean route, and wrote route.odb (96 s). Then ``make -o build/lzc_engine/route.odb
NUM_THREADS=12 engine-handoff`` ran final, the GDS and the three views (one session a corner) from the
committed flow, and ``signoff run -j 12 signoff/lzc_engine.toml --out build/signoff/lzc_engine_r19``
judged it (about 45 minutes). The ECO rounds, which repair slew, setup and hold on the routed
database, did not run, and the route still holds the router's 18 markers, so this is not the flow's
database and the run is not recorded in runs/signoff.csv.

Final stage (flow's own report, extracted parasitics): -112.4 ps of setup at SS (TNS -9.07 ns), -44.0 ps
of hold at FF, -19.3 ps of hold at SS; utilization 54.46%. Registers' clock arrival at SS 414 ps mean,
105 ps late skew; macros 487 ps mean.

Sign-off (signoff 1.6d) passed lock, design, size, structure, equiv, bench, coverage, placement,
crossings, grid, gatesim, mutants, rtl, power, drc, macros, parasitics, corners, ir, exceptions,
constrained and sdc, and did not pass (routing had not ended; see below):

- lvs: one short, ``g_lane[3].u_aligner/_1180_`` to ``net25692`` to ``u_history/net18061``, the
  router's two shorts on the released net. drc ran on 102 of the die's 507 windows and found nothing
  beyond stock blocks' rules there; the router's spacing markers were not checked against the deck
  one by one.
- slack, setup at SS: -112.4 ps, 466 of 18,038 endpoints, 9.04 ns in all. The worst path runs from
  history bank 0's read register (``u_history/g_bank[0].u_low/read_q[8]_reg``) at the west end to
  aligner 3's ``source8[32]_reg``: two repeaters on the crossing take 126 ps and 135 ps at 230 ps and
  115 ps of slew, and the launch clock comes through bank 0's gate 59 ps after the capture's leaf.
  This is the floorplan's known long reach: aligner 3 reads banks 3 and 0 at the two ends of the row.
  One output, ``bist_fail[11]``, misses output setup by 4 ps.
- slack, hold: -44.0 ps at FF on 207 endpoints (hash banks 2 and 3's register-file write inputs and
  bank 2's scan hops, as at the global route), -19.3 ps at SS on 6, -34.3 ps at TT on 54.
- electrical: 1,582 pins over the 320 ps slew limit at SS (876 at TT, 798 at FF), worst 586 ps on the
  history's logic, which the ECO rounds' slew repair was to take.
- clocks: port skew 52.0 ps against 50 (2 of 1,415 port registers, bank 3's ``fail_reg``), and clock
  slew up to 105.5 ps against 60 at TT on 16 register pins (bank 0's ``sel_q_reg``).

The routing check had not ended when this record was written (about 70 minutes into it, at 22:20
UTC). It runs the router's own rule check tile by tile; its first ten tile reports list 380 markers,
mostly end-of-line keep-outs (234), metal spacing (50), corner spacing (44) and end-of-line spacing
(29). Its verdict, whether those rules count against the block, and the run's last line are not known
here, so the run's verdict is not given.

Against R08 (the first floorplan): setup -706 ps to -112 ps, setup endpoints 729 to 466, hold at FF
-79 ps to -44 ps, slew pins 739 to 1,582, port skew 102 ps to 52 ps, clock slew 346 ps to 105 ps.

The top's hold at the test registers (T3f)
------------------------------------------

R18 read from T3e's tree stage that hold repair inserted one buffer. The stage's log prints only the
repair's first and last rows, and the last row's buffer column reads 0; in T3f the same repair raised
the area by 0.4% and took hold TNS at FF from -148.9 ns to -6.40 ns, so it did insert buffers. That
reading is withdrawn.

A probe on T3f's tree database (placement parasitics as the stage sets them, hold repair alone with
the stage's margin and buffer limit, no setup repair before it; two threads) found bist_end_reg/SI
at -188 ps (hold at both corners counted) and brought it to -18.3 ps at FF with 16 hold buffers in
series in front of it; the worst hold left was -33.4 ps at ``m_tok3_valid_reg/D``. The path shows the
cause: the launching register of the dealer's beat buffer is clocked at 512 ps and bist_end_reg at
722 ps, so 210 ps of skew has to be made up in buffers. bist_op_addr's registers are clocked at
665 ps. These test registers hang on the free tree's long-leaf split (R18) and the tree does not bring
them to the registers' mean. The fix belongs in the tree, not in buffers; it is not made yet.

CI
--

The top's T3f flow was committed (1b9f710). CI from a fresh clone of that commit ran beside the
engine's route as ``make -j1 -Otarget ci NUM_THREADS=1`` with each process held to 7 GB of address
space (``ulimit -v``), so that the route's 40 GB kept its room; it passed in 2 h 2 min (7,321 s). That
is the README's CI targets with one job in place of three, not ``.ci/run`` as such. Later commits of
this record change the route and ECO stages, which CI does not reach, and documents.
