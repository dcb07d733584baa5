# LZ match stage

`lzc_top` is the match and copy path of an inline LZ77 compressor in ASAP7 at 1.0 GHz. A 256-bit
AXI4-Stream of data blocks enters at the west edge, a spine deals each block to one of four hardened
engines (`lzc_engine`), and four 80-bit token streams of literals and residue-checked copies leave at
the east edge, 32 GB/s in all. Each engine holds 16 SRAM macros (64 in the block) behind BIST collars,
and both levels carry scan chains. The specification is in `doc/`: the plan (floorplan, clocking,
budgets), the interface specification (ports, registers, tokens, every ordering rule), the design review
table and the integration notes.

![Routed top with its four engines, the final database of run R24 (written by flow/picture_final.tcl)](doc/images/top_final_R24.png)

## Status

Neither level is signed off. The sign-off runs of record are those of run R24, in runs/signoff.csv: the
engine routed to its final database with no ECO round, and the top built from synthesis on that engine's
views, with the reset and BIST status repair (d303408). Both end in SIGNOFF FAIL.

- Engine (R24; global route of R23 at bd4cde4, route and final by the flow of c6abf3c,
  `make ECO_ROUNDS=0`): the detailed route ended with 31 markers after its 21 iterations (4 h 1 min on
  eleven threads), and they went on to the ECO stage. Its extraction counted 1,671 misses, and no ECO
  round ran, since a round of that size did not converge in R21. SIGNOFF FAIL with 23 checks passed.
  Routing and LVS (5 shorts) fail on the 31 markers at the macro groups' inner edges. Setup is -154.9 ps
  at SS on 901 endpoints and hold -30.0 ps at FF on 294; 321 pins are over the slew limit at SS, and 20
  clock pins over 60 ps at TT (85.9 ps). DRC in its sampled windows, port skew (33.7 ps), IR drop (0.48%),
  power (131.4 mW), the bench, coverage, mutants, equivalence and the logic checks pass.
- Top (R24; commit 1e63e0d to its global route, 7aee305 to its final database, `make ECO_ROUNDS=0`):
  built on the routed engine's views with the token stage fences and with repeater chains on the east
  engines' scan outputs (flow/lzc_top/place.tcl). It routed with no violation in 43 minutes.
  SIGNOFF FAIL with 23 checks passed. DRC fails on two M4 spacing markers (M4.S.1) at (688.72, 162.01)
  um in 460 of 2,296 sampled windows. Setup is -15.9 ps at SS on 135 endpoints, all on the token ready
  paths, and hold -8.0 ps at SS on one endpoint (met at FF). 654 of 1,243 port registers are more than
  50 ps from the mean (75.4 ps at worst), and 64 pins at SS are over the slew limit. IR drop (1.49% VDD,
  1.33% VSS), power (540.0 mW), LVS, routing, clock slew (35.0 ps), the bench, coverage, equivalence
  and the logic checks pass. Mutants stay open (24 of 30, listed), and levels is open because the
  engine's own run fails.
- Own checks on R24's final databases: the scan shift passes through all 8 chains of the engine and
  all 38 chains at the top's ports; March C- passes on the netlists in 2,644 cycles; the floorplan and
  chain check passes at the top and fails at the engine on utilization (55.5% against 52% within 2
  points); SLVT is 2.4% in the engine and 2.3% in the top with its engines. The four-state reset check
  fails on the netlists (four-state pessimism, below), and flat timing misses by the engines' own
  slack and on two boundary paths (below). The scan and BIST maps are in build/handoff, and the flat
  timing excerpt in runs/flat_timing.rst.
  `make handoff` gathered the 26 hand-off views of R24, and its six SDCs give the project's slacks in
  plain OpenSTA to 0.00 ps in all 18 checks.

The table gives each target with the run and commit that measured it.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput, sustained workload | 32.0 GB/s | 32.0 GB/s | top bench workload, c759cd4 |
| engine latency, word port to token port | 15 cycles | 12 cycles | engine bench latency, 21a96a9 |
| March C- over 64 macros from the start beat | 20,000 cycles | 2,644 cycles on the RTL and on the final netlists | top bench bist, d303408; make bist-netlist on R24's databases |
| largest offset accepted | 32,735 | 32,720 seen | top bench matches, c759cd4 |
| engine coverage, lines and branches | 90% | 100%, 100% | signoff --only coverage, 9323fc9 |
| engine mutants caught | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 (survivors listed below) | signoff --only mutants, d85b339 |
| top coverage, lines and branches | 90% | 99.45%, 99.07% | signoff --only coverage, 086250d |
| top mutants caught | 26 of 30, 14 of 20 | 24 of 30, 18 of 20 (listed below) | signoff --only mutants, 086250d |
| engine setup WNS at SS, sign-off | 0 | -154.9 ps (901 endpoints), route with no ECO round | R24, flow of c6abf3c |
| engine hold WNS at FF, sign-off | 0 | -30.0 ps (294 endpoints) | R24, flow of c6abf3c |
| engine clock insertion at SS (plan 300 ps) | see plan | 391.3 ps mean port register arrival (sign-off) | R24, flow of c6abf3c |
| engine utilization | 52% | 52.2% after placement (R23, bd4cde4), 55.5% in the final database, outline held to the 46,600 um2 goal; check_floorplan fails on the final database | R24, flow of c6abf3c |
| engine DRC, LVS, IR drop | no error beyond a stock block's | DRC passes in 102 of 507 sampled windows, LVS fails (5 shorts on the router's markers), IR drop 0.48% passes | R24, flow of c6abf3c |
| SLVT share | 32% | 2.4% engine, 1.0% top alone, 2.3% top with its engines (vt_share on the final databases) | R24 |
| top setup WNS at SS, top's own sign-off | 0 | -15.9 ps (135 endpoints, the token ready paths) | R24, 7aee305 |
| top hold WNS at FF, top's own sign-off | 0 | met at FF; -8.0 ps at SS on one endpoint | R24, 7aee305 |
| flat timing, both final netlists, every mode | 0 | -154.9 ps setup at SS and -30.1 ps hold at FF (the engines' own); at the engine pins -66.3 ps setup into engine 2, -3.7 ps hold into engine 1 | make flat-timing on R24's databases |
| top clock insertion at SS (plan 650 ps) | see plan | 826.1 ps mean, 167.8 ps skew (flat timing) | R24, 7aee305 |
| top outline | 3:1 | 816.5 x 272.2 um, 3.000:1, 222,213 um2 | R10, 2c5a2cc |
| channels between engines | 10 um | 9.936 um | R04, c759cd4 |
| scan chains, balance | 8 per engine, 6 top, 1.1 x mean | 8 of 1,024 or 1,025 flops per engine, 6 of 833 or 834 at the top, longest 1.000 of the mean | check_floorplan and make handoff-maps on R24's databases |
| scan shift through every chain, final netlists | pass | pass: 8 chains of the engine, 38 at the top's ports with the engines linked | make dft-scan-shift on R24's databases |
| engine cells (planned 27,000) | 81,000 (sign-off size bar) | 75,359 synthesized, 87,247 placed (R23, bd4cde4), 91,813 in the final database | R24 |
| top IR drop, engines at their own runs' power | 2% top share | 1.49% VDD, 1.33% VSS | R24, 7aee305 |
| top DRC (sampled windows), LVS | no error beyond a stock block's | DRC fails on 2 M4 spacing markers in 460 of 2,296 windows, LVS passes | R24, 7aee305 |
| four-state reset check, final netlists | no unknown control output | fails: token valids unknown from 180 cycles after reset, traced to four-state pessimism in the engine's netlist; the RTL check passes in CI | make dft-reset-x-netlist on R24's databases |
| hand-off SDC in plain OpenSTA against the project's timing, 6 SDCs | within 3 ps | 0.00 ps in all 18 checks; the SDC without its clock is refused | make handoff test-handoff-sdc on R24's databases |

Figures that rest on the SRAM timing views are estimates, since those views are typical only.

## RTL freeze

The RTL is frozen as it stands since commit c759cd4 (declared at this README's commit). Later RTL changes need a
reason from a report, a review or a failing test. The engine bench, its coverage and its mutants ran
on this RTL.

One change has been made against the freeze. A row write is now tried in every slot up to that of its
own last word, waiting in one of two pending-row registers, and gives way to the continuation until
that last try (interface specification, sections Row writes and Bank grant). The reason is the failing
records run: a second-try write took the bank that the continuation at offset 96 needs in every fourth
word, which gave 6 copies where DR-4 expects one. The row writer, bank grant, candidate filter and
history write select changed (c9105d1), and the reference model and benches follow the specification
(37f98c0 to 21c8439). Both benches pass with it, the records run gives one copy, and the engine grew
from 73,446 to 75,359 cells and from 7,634 to 8,199 flops in synthesis.

A second change, in the top alone, was made against the freeze (d303408). The reason is two failing
top bench runs. In short_resets, a reset of one or two cycles in mid-traffic let `m_tok3_valid` rise
three cycles after the reset edge with a token of a block from before the reset, because the band's
reset register released the band before the engines had taken their reset. In bist_restart, a
BIST_START beat behind open packets left `test_bist_done` and `test_bist_fail` at the last run's
result until the dealer took the beat, 4 cycles later with the sinks ready and up to 412 cycles later
behind a stalled sink. The bist run, whose start beat stands behind an open block, failed with the same
check. The band's reset now holds until the engines' port registers have taken theirs,
and the BIST status falls at the edge after the start beat's take at the pins (interface
specification, Reset and Memory BIST). All ten top bench runs pass with it, and the figures of the
other runs did not move. The top was then built again from synthesis to GDS with the change, on the
routed engine's views, and signed off (R24).

## Known misses

- The top's mutants catch 24 of 30 against 26 (control logic 18 of 20), listed in tb/pending. Two
  survivors hold a BIST fail bit low, and the top has no way to fail a macro, so only the engine
  bench's failing pass catches them. Two more change nothing we can see at the ports (a
  `test_bist_fail` write while the fail bits are clear, and an E2 lookup valid bit of a configuration
  word that E3 clears), and two need a case no run reaches. None of this is proved.
- Three of the engine's mutants survive in the row writer's requests for the next slot: `next_short`
  stuck low, and the stage-move terms of `next_valid` and `next_e1_valid`. The hash banks' `~cfg` term
  in the insert slot is redundant, so its control mutant survives: the lookup valid bit already folds
  `~cfg` in.
- The top bench has no way to fail a macro, so `test_bist_fail` is 0 before every start beat, and its
  fall from 1 at the next start beat is not exercised.
- At the engine port, `word_ready` is high for 4 cycles between the fall of `bist_sel` and `bist_end`,
  before the hash bank clear holds it low. The top offers no word then, because its input is held
  until the edge of `bist_end`, with no cycle to spare. The engine port rules do not forbid a word
  there.
- Forcing the candidate filter's left-over window select to "first try refused" fails the wrap run,
  but forcing it the other way fails no run. That fault is believed harmless and is not proved.
- The engine misses timing at sign-off by 154.9 ps of setup and 30.0 ps of hold, with 321 pins over the
  slew limit, on R23's global route routed without an ECO round (R24, tb/pending). The global route
  stage's own estimate read +10.0 ps and 108 slew pins on the same database, so the routed wires are
  slower than it estimates, on the history banks' write data and the aligners' long wires. On the redrawn
  floorplan the detailed route does not reach zero markers: R18's route in memory ended with one, marker
  rounds left 18 and 38 (R19, R20), and R24's route 31 after 21 iterations, at the macro groups' inner
  edges and at x 310 um. Routing and LVS fail on them. A routing round does not remove the demand at
  those edges; spreading the logic there or widening the band would, at the cost of a new placement and
  route.
- The global route stage of P1g ended with 133 slew pins on its own estimate and -43.0 ps of hold at FF
  (R17, R21), and the detailed route took the slew misses to 1,587 pins. The hold came from clock wires
  that the global router put on M3 and M4 against the tree's M5 estimate; with the clock held to M5 and
  M6 the stage ends at -15.8 ps of hold (R22, E1). Its last round repairs slew to 25% under the limit
  and then sizes: +10.0 ps of setup, -19.3 ps of hold at FF and 108 slew pins on its own estimate (E5,
  R23), which the route took to 321 slew pins and -30.0 ps of hold (R24). The rounds' hold repair on
  global-route parasitics stalls (G1, E2), so hold is left to the ECO stage.
- The top's token ready paths miss setup at sign-off by 15.9 ps on 135 endpoints (`m_tok1_ready` into
  `m_tok1_data[57]_reg`), under sign-off's derates, while the flow's own analysis meets them by 10.6 ps
  at the global route stage and 13.0 ps in the final database (R24). The token stage fences (T7) took
  the miss from 44.5 ps (R22). The east engines' scan outputs, which missed by up to 128.3 ps with the
  fences (T7c), meet with fixed repeater chains (+32.1 ps at the global route stage, R24).
- The top's port registers spread too far at SS: 654 of 1,243 are more than 50 ps from the mean, the
  worst (`m_tok0_data[60]_reg`) 75.4 ps before it (R24). In R22 one register was over (57.1 ps), and the
  285 clock pins over the 60 ps slew limit then now pass. The whole east port group (token output
  registers and output stages) arrives at 744 to 754 ps at SS against the registers' mean of 826.1 ps,
  which also shortens the ready paths; why the tree stage's port trim leaves it that early after routing
  has not been traced. 64 pins at SS are over
  the slew limit and one endpoint misses hold by 8.0 ps at SS, since the top's ECO stage ran no round.
  Two M4 spacing markers (M4.S.1) at (688.72, 162.01) um fail the top's DRC in its 460 sampled
  windows; their cause was not traced.
- The engine's clock insertion after the tree is 458 ps at SS with the macro clock buffers (V2) and
  411 ps with the placer's lower density (P1), against the plan's 300 ps, because every clock group is
  raised to the latest group's mean (R11, R16).
- The ECO rounds are in the chain to final at both levels (flow/eco.tcl, flow/eco_route.tcl,
  flow/eco_extract.tcl), but have not converged on any routed database. At the top (R14) the first
  round's incremental detailed route stopped on DRT-1231, a pin without access point on a net the round
  did not change, and in R15 the round's fallback, every net routed again from its guides, left 463
  markers in the spine. On the engine of the first floorplan (R08) the detailed route after 5,483 hold
  buffers was stopped at 1.2 million markers. On the redrawn engine (R21) the route after 1,944 repair
  buffers left 47,210 markers after its first step and was stopped in its second. On R24's routed
  engine, with 1,671 misses, no round was run; R24's top ran none either.
- The clock groups' rebalance on the routed wires (G2, G3) stopped the next repair on EST-0104 and
  stays off (R15). The macro clock buffers now come with the tree (R16) instead.
- Two placement changes against the router's hot spots failed in the placer and are not kept (R16):
  density caps on eight strips (`create_blockage -max_density`) made it diverge (GPL-0305), and its
  routability estimate from the global router (`-routability_use_grt`) stopped on signal 8 in the
  resizer.
- The top's timing views are written with the SDC's input drivers, so their arcs include the driver.
- check_floorplan traces a scan hop through at most 32 buffers at either level. The routed engine
  needed more than 8 on some hops over the macro row. The scan shift through every chain passes on
  R24's final netlists.
- The four-state reset check fails on R24's final netlists (tb/pending): once the first blocks flow,
  from 180 cycles after reset, token valids and data are unknown. The first unknown traced is four-state
  pessimism: the engine's `u_pipe/rel_q[4]` has no reset, and the synthesized `rel_next[4]` reads it on
  two paths that reconverge in one NOR and cancel for every 0 or 1 while `open_q` is 0, so the cell
  models give X where the gates give 0. Whether every later unknown has the same kind of cause is not
  shown, and the check cannot tell pessimism from a real unknown. The RTL run passes.
- Flat timing misses on two paths into the engines (R24): setup by 66.3 ps at SS from the east word
  stage into engine 2's row writer, through the engine's combinational row-done logic from its word
  pins, and hold by 3.7 ps at FF from the dealer's lane registers into engine 1's word register. Each
  level's own sign-off times these pins against its port budgets, not against the other level's
  registers; how the two budgets split these paths has not been traced.
- The engine's utilization in its final database is 55.5%, over the plan's 52% within 2 points, and
  check_floorplan fails on it (tb/pending); placement ends at 52.2%.
- The top's tree stage repairs hold with one buffer and stops (RSZ-0064), -117.6 ps left on the scan
  inputs behind `test_si`, while the same command on that stage's database in a session of its own
  reaches +10.0 ps (R24). The global route stage repairs it (-3.3 ps). The cause was not traced.

## Layout pictures

![Placed engine at density 0.54, the placement that run P1g routes (written by the placement stage, flow/place.tcl; run records R16 and R17)](doc/images/engine_place.png)

![P1g's detailed route of the engine with its one marker left, signal wires only, M6 on top (written by flow/picture_final.tcl from route_unfilled.odb; run record R18)](doc/images/engine_route_P1g.png)

![The engine's final database of R24: R23's global route, detailed route round 0 with its 31 markers, through the ECO stage with no round (ECO_ROUNDS=0), judged by sign-off (written by flow/picture_final.tcl from final.odb; run record R24)](doc/images/engine_final_R24.png)

![The top placed on R24's engine views, with the token stage fences (dark boxes in the band) and the repeater chains of the east engines' scan outputs (written by the placement stage, flow/place.tcl; run record R24)](doc/images/top_place_R24.png)

## Tools

The project needs the machine's `signoff` command, which is the sign-off of record: only its SIGNOFF
PASS signs a level off. The flow runs Yosys (with its built-in slang reader), OpenROAD and OpenSTA, and
the benches run in Verilator. The ASAP7 platform of OpenROAD-flow-scripts is read from `$FLOW_HOME`
(default /opt/orfs/flow); nothing of the kit is copied here.

## Test and build

The test command, which `.ci/run` calls after installing make and Tcl where they are missing:

    make -j3 -Otarget ci NUM_THREADS=5

Three jobs of five threads fill the machine's 15 cores, and each `signoff run` gets the same thread
count. It runs `signoff run --only lock,design,bench,coverage` on both levels and the mutants of both levels
as jobs of their own, takes the engine through synthesis, scan, floorplan, power grid and global
placement with its own checks (an unconstrained endpoint, an SDC object that matches nothing, an
unfixed or misplaced macro or an unconnected supply pin stops it), holds the placed engine to the
floorplan targets, runs the four-state reset check on the RTL and the top bench's BIST run on the RTL,
shows each of those checks and the router's marker map (scripts/drc_map.py) refusing a bad input from
tests/cases, shows the global route's guide demand map (scripts/guide_demand.tcl) refusing the placed
engine, which has no guides, shows the detailed route's marker rounds (flow/lib/eco.tcl,
`release_marker_nets`) refusing a marker that names an unknown net or no net
(scripts/test_marker_nets.tcl), and runs `signoff run --early` on both levels.

A CI run from a fresh clone of commit 5adbb1c passed in 11 min 53 s (713 s) as `.ci/run` with the
default of five threads a job and an empty HOME, alone on the machine. One from 7aee305 passed in
23 min 34 s (1,414 s) with `NUM_THREADS=2`, beside the top's detailed route on eight threads. The top's
mutants take most of a run.

`make signoff` rebuilds both levels from synthesis to GDS and views (`engine-handoff`, `top-final`),
runs `signoff run` on the engine and then on the top, and then the project's own checks on the final
databases: floorplan targets, chains and SLVT share (`check_floorplan`, `vt_share`), the scan shift
through every chain, the four-state reset check on the final netlists and flat timing over both levels
in every mode at SS and FF (`make flat-timing`), the BIST run on the RTL and on the final netlists
(`make bist-rtl bist-netlist`), and the hand-off below. `make -k signoff` goes on past a failing
check. The databases of record (R24) were built with `ECO_ROUNDS=0` at both levels, so
`make -k ECO_ROUNDS=0 signoff` rebuilds them; without it the ECO stage runs each level's own rounds,
which have not converged on a routed database (Known misses). The engine takes 1 h 42 min from
synthesis to its global route on eight threads, 82 minutes of it in the global route stage's repair
(R23), 4 h 1 min of detailed route on eleven threads at up to 40.4 GB, and 5 minutes to its final
database (R24). The top took 38 minutes from synthesis to its global route and 43 minutes of detailed
routing, on eight threads (R24). A sign-off run took 63 minutes for the engine and 52 for the top, each
beside other runs (R24).

`make handoff` gathers what chip integration receives in build/handoff, as the integration notes list
it: GDS, abstracts and Liberty views of both levels, final and flat netlists, SPEF, an SDC for each
level and mode checked in a plain OpenSTA session against the project's timing (`make handoff-sdc`,
bad input `make test-handoff-sdc`), the scan and BIST maps traced through the final netlists
(`make handoff-maps`) and the flat timing reports. `make flat-excerpt` rewrites the excerpt in
runs/flat_timing.rst from those reports, and `make map-records` copies the scan and BIST maps to
runs/scan_chains.rst and runs/bist_macros.rst; `HANDOFF_RUN` names the run they come from.

Other targets: each stage by name (`engine-place`, `engine-cts`, `engine-grt`, `engine-route`,
`engine-final`, `top-place` to `top-final`). At both levels `*-route` writes the detailed route as
route_drt.odb, and `*-eco` runs the ECO rounds that the final stage reads: each round extracts the
routed database in a session of its own, then splits clock leaves over the level's clock slew target
and repairs slew, capacitance, setup and hold on those wires and places the changed cells in free
sites (flow/eco.tcl), then routes only their nets again in a session of its own (flow/eco_route.tcl),
until a round starts with no miss; when the rounds run out or a round gains nothing, the stage keeps
the round with the fewest misses (flow/eco_extract.tcl); `make top-bumps` to
regenerate the bump sources, `make dft-checks DFT_ODB=...` with their bad inputs in `make test-dft`,
`make test-flat-timing`, and `make test-bist`, which plants a fault in the parity macros' models.
Stages rerun when the content of their inputs changes. `COMPARE_BYTES` (default 9) and `NUM_THREADS`
may be set on the command line.

## Layout

| path | contents |
|---|---|
| rtl/ | RTL: lzc_pkg, engine, memory wrappers and collars, top |
| sim/macros/ | simulation models of the three SRAM macros, from their Liberty pins |
| tb/ | reference model, top and engine testbenches, pending list |
| constraints/ | SDC for each level, by mode |
| flow/ | Tcl flow: shared library, a stage per file, settings per level |
| scripts/ | floorplan, constraint, scan shift, reset, SLVT, BIST and flat timing checks; hand-off SDC, pin maps and flat netlist; maps of the router's markers and of the global route's guide demand |
| signoff/ | sign-off configurations and the locked limits |
| designs/ | design descriptions for the sign-off command |
| tests/cases/ | bad inputs for the project's own checks |
| runs/ | run table and records |
