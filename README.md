# LZ match stage

`lzc_top` is the match and copy path of an inline LZ77 compressor in ASAP7 at 1.0 GHz. A 256-bit
AXI4-Stream of data blocks enters at the west edge, a spine deals each block to one of four hardened
engines (`lzc_engine`), and four 80-bit token streams of literals and residue-checked copies leave at
the east edge, 32 GB/s in all. Each engine holds 16 SRAM macros (64 in the block) behind BIST collars,
and both levels carry scan chains. The specification is in `doc/`: the plan (floorplan, clocking,
budgets), the interface specification (ports, registers, tokens, every ordering rule), the design review
table and the integration notes.

![Routed top with its four engines (run record R22)](doc/images/top_final_R22.png)

## Status

Neither level is signed off. The sign-off runs of record are in runs/signoff.csv: R21 for the engine on
the redrawn floorplan and R22 for the top, built on the views of R21's routed engine. The top's RTL has
changed since R22 (the reset and BIST status repair, d303408), so the top needs a new layout on a routed
engine and a new sign-off. Neither has run yet.

Where each level stands now (run records in runs/, newest first):

- Engine global route (R23, commit bd4cde4): rebuilt from an empty build folder to its global route in
  1 h 42 min on eight threads. The stage ends at +10.0 ps of setup at SS, -19.3 ps of hold at FF, 108
  slew pins on its own estimate and no overflow, exactly as run E5 of R22. The clock nets are held to M5
  and M6 (f67625e), and the last round repairs slew to 25% under the limit and then sizes (f41478b).
  Its detailed route (eleven threads) had 659 violations after iteration 10, against 369 for P1g's
  route in R18, and had not ended when this was written.
- Top on the repaired RTL (R23): built to its global route on views of the engine's clock-tree
  database. The repair's new paths meet with at least 27.6 ps of setup and 35.7 ps of hold. Without
  the token stage fences the worst setup is on the token streams' ready paths (-73.8 ps at the global
  route stage); with them, on engine 2's scan outputs (below).
- Engine, sign-off of record (R21, commit fdd53c0): marker round 2's route, through the ECO stage with
  no round (`ECO_ROUNDS=0`), final, GDS and views. SIGNOFF FAIL with 22 checks passed. Routing, DRC and
  LVS fail on the 38 router markers, all in one window at the west macro group's inner edge (x 123 to
  126 um, y 79 to 83 um). Setup is -114.7 ps at SS on 468 endpoints and hold -43.8 ps at FF on 204.
  1,587 pins are over the slew limit. Port skew is 51.6 ps against 50, and clock slew 105.5 ps against
  60 on 16 pins. IR drop (0.49%), power, the bench, coverage, mutants, equivalence and the logic checks
  pass.
- Top, sign-off of record (R22, commit 5c00a56), on the RTL before the repair: built on the views of
  R21's routed engine and routed with no violation. SIGNOFF FAIL with 22 checks passed. DRC fails on two
  M5 spacing markers at one point (148.43, 190.83 um, M5.S.2) in 460 sampled windows. Setup is -44.5 ps
  at SS on 328 endpoints, all on the token streams' ready paths, and hold is -20.4 ps at FF on 108. Port
  skew is 57.1 ps against 50 on one of 1,242 port registers, and clock slew up to 87.0 ps against 60 on
  285 pins. 23 pins are over the slew limit. IR drop (1.49% VDD, 1.33% VSS), LVS, routing, power
  (539.2 mW), the macros, the bench, coverage, equivalence and the logic checks pass.
- Top ready paths (R21 to R23): the 5% derate on about 900 ps of insertion takes 90 to 108 ps of the
  500 ps input budget, with no reconvergence credit against the reference register, and the placer
  drew the west streams' output stages 290 um from their pins. Each hop of a west stream now has a
  fence across the band (T7): stage 0 at the engines' token pins, stage 1 midway, the output stage at
  the pins. At the global route stage on the tree views, all four ready paths meet (+9.9 ps at worst,
  from -73.8 ps) and the setup TNS falls from -14.14 ns to -0.39 ns, but five scan outputs of engine 2
  miss by up to 128.3 ps in `func`. No routed top has these fences yet.

The table gives each target with the run and commit that measured it.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput, sustained workload | 32.0 GB/s | 32.0 GB/s | top bench workload, c759cd4 |
| engine latency, word port to token port | 15 cycles | 12 cycles | engine bench latency, 21a96a9 |
| March C- over 64 macros from the start beat | 20,000 cycles | 2,644 cycles on the RTL; not run on a final netlist of the current RTL (tb/pending) | top bench bist, d303408 |
| largest offset accepted | 32,735 | 32,720 seen | top bench matches, c759cd4 |
| engine coverage, lines and branches | 90% | 100%, 100% | signoff --only coverage, 9323fc9 |
| engine mutants caught | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 (survivors listed below) | signoff --only mutants, d85b339 |
| top coverage, lines and branches | 90% | 99.45%, 99.07% | signoff --only coverage, 086250d |
| top mutants caught | 26 of 30, 14 of 20 | 24 of 30, 18 of 20 (listed below) | signoff --only mutants, 086250d |
| engine setup WNS at SS, sign-off | 0 | -114.7 ps (468 endpoints), route with no ECO round | R21, fdd53c0 |
| engine hold WNS at FF, sign-off | 0 | -43.8 ps (204 endpoints) | R21, fdd53c0 |
| engine clock insertion at SS (plan 300 ps) | see plan | 387 ps mean register arrival (sign-off) | R21, fdd53c0 |
| engine utilization | 52% | 52.2% after placement, 53.8% after the tree, 55.5% after the global route, outline held to the 46,600 um2 goal | R23, bd4cde4 |
| engine DRC, LVS, IR drop | no error beyond a stock block's | DRC fails (M4 and M5 spacing in one of 102 sampled windows), LVS fails (5 shorts), IR drop 0.49% passes | R21, fdd53c0 |
| SLVT share | 32% | not measured on a final database of the current RTL (tb/pending) | |
| top setup WNS at SS, top's own sign-off | 0 | -44.5 ps (328 endpoints) | R22, 5c00a56 |
| top hold WNS at FF, top's own sign-off | 0 | -20.4 ps (108 endpoints) | R22, 5c00a56 |
| flat timing, both final netlists, every mode | 0 | not run on the current RTL (tb/pending) | |
| top clock insertion at SS (plan 650 ps) | see plan | 883.2 ps mean, 139.6 ps skew (flow's estimate after final) | R22, 5c00a56 |
| top outline | 3:1 | 816.5 x 272.2 um, 3.000:1, 222,213 um2 | R10, 2c5a2cc |
| channels between engines | 10 um | 9.936 um | R04, c759cd4 |
| scan chains, balance | 8 per engine, 6 top, 1.1 x mean | not counted on a final database of the current RTL (tb/pending) | |
| scan shift through every chain, final netlists | pass | not run on the current RTL (tb/pending) | |
| engine cells (planned 27,000) | 81,000 (sign-off size bar) | 75,359 synthesized, 87,247 placed, 98,342 after the global route | R23, bd4cde4 |
| top IR drop, engines at their own runs' power | 2% top share | 1.49% VDD, 1.33% VSS | R22, 5c00a56 |
| top DRC (sampled windows), LVS | no error beyond a stock block's | DRC fails on 2 M5 spacing markers in 460 of 2,296 windows, LVS passes | R22, 5c00a56 |
| four-state reset check, final netlists | no unknown control output | not run on the current RTL's netlists (tb/pending); the RTL check runs in CI | |
| hand-off SDC in plain OpenSTA against the project's timing, 6 SDCs | within 3 ps | not made from final databases of the current RTL (tb/pending) | |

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
other runs did not move.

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
- The engine misses timing at sign-off by 114.7 ps of setup and 43.8 ps of hold on the redrawn
  floorplan's route without an ECO round (R21, tb/pending). On the redrawn floorplan the detailed route does not reach zero markers: the route in
  memory ended with one (R18), the database read back showed 427 and then 555 markers whose cause was
  not traced, and marker rounds 1 and 2 left 18 and 38, all at the west macro group's inner edge (R19,
  R20). Sign-off's routing, DRC and LVS fail on them (R21). A routing round does not remove the demand
  at that edge; spreading the logic there or widening the band would, at the cost of a new placement
  and route.
- The global route stage of P1g ended with 133 slew pins on its own estimate and -43.0 ps of hold at FF
  (R17, R21), and the detailed route took the slew misses to 1,587 pins. The hold came from clock wires
  that the global router put on M3 and M4 against the tree's M5 estimate; with the clock held to M5 and
  M6 the stage ends at -15.8 ps of hold (R22, E1). Its new last round repairs slew to 25% under the
  limit and then sizes: +10.0 ps of setup, -19.3 ps of hold at FF and 108 slew pins on its own
  estimate (E5). No detailed route has run on it. The rounds' hold repair on global-route parasitics
  stalls (G1, E2), so hold is left to the ECO stage.
- The top's token ready paths (a stream's ready into its output stage's skid registers) missed setup
  at sign-off by 44.5 ps on 328 endpoints (R22). The token stage fences (T7, R23) meet them at the
  global route stage, but engine 2's scan outputs (`test_so[22]` to `test_so[27]`) then miss by up to
  128.3 ps in `func` on a long unbuffered run from the engine's pin, not traced.
- The top's port leaves exceed the 60 ps clock slew limit (87.0 ps at TT on 285 pins), one port
  register is 57.1 ps from the mean, and hold after the detailed route is -20.4 ps at FF on 108
  endpoints with 23 slew pins, since the top's ECO stage ran no round (R22). Two M5 spacing markers at
  (148.43, 190.83) um fail the top's DRC; their cause was not traced.
- The engine's clock insertion after the tree is 458 ps at SS with the macro clock buffers (V2) and
  411 ps with the placer's lower density (P1), against the plan's 300 ps, because every clock group is
  raised to the latest group's mean (R11, R16).
- The ECO rounds are in the chain to final at both levels (flow/eco.tcl, flow/eco_route.tcl,
  flow/eco_extract.tcl), but have not converged on any routed database. At the top (R14) the first
  round's incremental detailed route stopped on DRT-1231, a pin without access point on a net the round
  did not change, and in R15 the round's fallback, every net routed again from its guides, left 463
  markers in the spine. On the engine of the first floorplan (R08) the detailed route after 5,483 hold
  buffers was stopped at 1.2 million markers. On the redrawn engine (R21) the route after 1,944 repair
  buffers left 47,210 markers after its first step and was stopped in its second.
- The clock groups' rebalance on the routed wires (G2, G3) stopped the next repair on EST-0104 and
  stays off (R15). The macro clock buffers now come with the tree (R16) instead.
- Two placement changes against the router's hot spots failed in the placer and are not kept (R16):
  density caps on eight strips (`create_blockage -max_density`) made it diverge (GPL-0305), and its
  routability estimate from the global router (`-routability_use_grt`) stopped on signal 8 in the
  resizer.
- The top's timing views are written with the SDC's input drivers, so their arcs include the driver.
- check_floorplan traces a scan hop through at most 32 buffers at either level. The routed engine
  needed more than 8 on some hops over the macro row. The scan shift that would show those chains
  intact has not run on a final netlist of the current RTL (tb/pending).

## Layout pictures

![Placed engine at density 0.54, the placement that run P1g routes (written by the placement stage, flow/place.tcl; run records R16 and R17)](doc/images/engine_place.png)

![P1g's detailed route of the engine with its one marker left, signal wires only, M6 on top (written by flow/picture_final.tcl from route_unfilled.odb; run record R18)](doc/images/engine_route_P1g.png)

![The engine's final database of R21: marker round 2's route with its 38 markers, through the ECO stage with no round (ECO_ROUNDS=0), judged by sign-off (written by flow/picture_final.tcl from final.odb; run record R21)](doc/images/engine_final_R21.png)

![The top placed with the token stage fences (dark boxes in the band: stage 0, stage 1 and the output stages of the west streams), on views of the engine's clock-tree database (written by the placement stage, flow/place.tcl; run record R23, T7)](doc/images/top_place_T7.png)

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

A CI run from a fresh clone of commit df0ae90 passed in 23 min 4 s (1,384 s) as `.ci/run` with
`NUM_THREADS=2` and an empty HOME, beside the engine's detailed route on eleven threads (R23). The top's mutants take most of it. With the default of five threads a job the run is
expected near 15 minutes; that has not been timed.

`make signoff` rebuilds both levels from synthesis to GDS and views (`engine-handoff`, `top-final`),
runs `signoff run` on the engine and then on the top, and then the project's own checks on the final
databases: floorplan targets, chains and SLVT share (`check_floorplan`, `vt_share`), the scan shift
through every chain, the four-state reset check on the final netlists and flat timing over both levels
in every mode at SS and FF (`make flat-timing`), the BIST run on the RTL and on the final netlists
(`make bist-rtl bist-netlist`), and the hand-off below. `make -k signoff` goes on past a failing
check. The engine takes 1 h 42 min from synthesis to its global route on eight threads, 82 minutes of
it in the global route stage's repair (R23), and its detailed route about five hours on twelve threads
at up to 38 GB (R18). The top took 32 minutes from synthesis to its global route on four threads (R23) and 62 minutes
of detailed routing on eight (R22). A sign-off run took 56 minutes for the engine (R21) and 88 for the
top (R22).

`make handoff` gathers what chip integration receives in build/handoff, as the integration notes list
it: GDS, abstracts and Liberty views of both levels, final and flat netlists, SPEF, an SDC for each
level and mode checked in a plain OpenSTA session against the project's timing (`make handoff-sdc`,
bad input `make test-handoff-sdc`), the scan and BIST maps traced through the final netlists
(`make handoff-maps`) and the flat timing reports. `make flat-excerpt` rewrites the excerpt in
runs/flat_timing.rst from those reports; `HANDOFF_RUN` names the run they come from.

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
