# LZ match stage

`lzc_top` is the match and copy path of an inline LZ77 compressor in ASAP7 at 1.0 GHz. A 256-bit
AXI4-Stream of data blocks enters at the west edge, a spine deals each block to one of four hardened
engines (`lzc_engine`), and four 80-bit token streams of literals and residue-checked copies leave at
the east edge, 32 GB/s in all. Each engine holds 16 SRAM macros (64 in the block) behind BIST collars,
and both levels carry scan chains. The specification is in `doc/`: the plan (floorplan, clocking,
budgets), the interface specification (ports, registers, tokens, every ordering rule), the design review
table and the integration notes.

![Placed engine](doc/images/engine_place.png)

![Placed top](doc/images/top_place.png)

![Routed engine (run record R08)](doc/images/engine_route.png)

![Routed top with the routed engines (run record R09)](doc/images/top_route.png)

## Status

Both levels are routed with no DRC marker and streamed to GDS, and each has a full sign-off run
recorded in runs/signoff.csv (engine R08, top R09). Neither is signed off. The engine passes 24 checks,
among them equivalence, DRC, LVS, IR drop, power and routing, and fails slack, clocks and the slew
limit: its worst paths cross the macro row, where only M6 runs over the SRAMs (R08). The top passes 18,
among them DRC, LVS, equivalence and routing. It misses hold at its input port registers and IR drop
now that each engine counts with its own power, and it was built against the engine's clock-tree
views, so its engine abstract differs from the routed engine's (R09). The top's GDS holds the routed
engine. Run record R10 reworks the top around the routed engine: a 3:1 outline, a grid above M6 sized
for the engines' own power, port registers clocked at the registers' mean and slew repair after
routing. Sign-off's ir check passes on its routed top (1.09% VDD, 1.23% VSS); the rest of its
figures are the flow's own. RTL freeze is declared below. The table gives each target with the run and commit that
measured it; runs/ holds the records.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput, sustained workload | 32.0 GB/s | 32.0 GB/s | top bench workload, c759cd4 |
| engine latency, word port to token port | 15 cycles | 12 cycles | engine bench latency, 21a96a9 |
| March C- over 64 macros from the start beat | 20,000 cycles | 2,644 cycles on the RTL and on the final netlists | top bench bist, R08, R09 |
| largest offset accepted | 32,735 | 32,720 seen | top bench matches, c759cd4 |
| engine coverage, lines and branches | 90% | 100%, 100% | signoff --only coverage, 9323fc9 |
| engine mutants caught | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 (survivors listed below) | signoff --only mutants, d85b339 |
| top coverage, lines and branches | 90% | 99.2%, 98.6% | signoff --only coverage, d85b339 |
| top mutants caught | 26 of 30, 14 of 20 | 24 of 30, 18 of 20 (listed below) | signoff --only mutants, d85b339 |
| engine setup WNS at SS, sign-off | 0 | -706 ps (729 endpoints) | R08 |
| engine hold WNS at FF, sign-off | 0 | -79 ps (1,350 endpoints) | R08 |
| engine clock insertion at SS (plan 300 ps) | see plan | 465 ps mean, 298 ps skew | R08 |
| engine utilization | 52% | 52.4% | R08 |
| engine DRC, LVS, IR drop | no error beyond a stock block's | pass, pass, pass | R08 |
| SLVT share | 32% | 3.4% engine, 0.3% top alone, 3.1% top with engines | R08, R09 |
| top setup WNS at SS, top's own sign-off | 0 | -5.4 ps (6 endpoints) | R09 |
| top hold WNS at FF, top's own sign-off | 0 | -106 ps (210 endpoints) | R09 |
| flat timing, both final netlists, every mode | 0 | setup -706 ps at SS, hold -99 ps at SS and -125 ps at FF | R09 |
| top clock insertion at SS (plan 650 ps) | see plan | 921 ps mean, 206 ps skew | R09 |
| top outline | 3:1 | 816.5 x 272.2 um, 3.000:1, 222,213 um2 | R10, 2c5a2cc |
| channels between engines | 10 um | 9.936 um | R04, c759cd4 |
| scan chains, balance | 8 per engine, 6 top, 1.1 x mean | 8 of 954-955, 6 of 833-834 (1.001 x mean) | final databases, R08, R09 |
| scan shift through every chain, final netlists | pass | pass, 8 engine chains and 38 through the top | R08, R09 |
| engine cells (planned 27,000) | 81,000 (sign-off size bar) | 73,430 synthesized, 88,201 placed | R08 |
| top IR drop, engines at their own runs' power | 2% top share | 1.09% VDD, 1.23% VSS (13.2% and 13.7% in R09) | R10, a7aba6f |
| top DRC (sampled windows), LVS | no error beyond a stock block's | DRC passes on 454 of 2,268 windows, LVS passes | R09 |
| four-state reset check, final netlists | no unknown control output | pass | R09 |
| hand-off SDC in plain OpenSTA against the project's timing, 6 SDCs | within 3 ps | 0.00 ps | R08, R09 |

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
- Forcing the candidate filter's left-over window select to "first try refused" fails the wrap run,
  but forcing it the other way fails no run. That fault is believed harmless and is not proved.
- The engine misses timing at sign-off by 706 ps of setup and 79 ps of hold, and fails port skew,
  clock slew and the slew limit (R08, tb/pending). A net between cells on either side of a macro column
  climbs over the column, and global placement does not count that climb: the worst cone crosses the
  macro row four times. The flow moves clock-tree buffers and the cells that repair adds off such
  detours, but not the cells of global placement.
- Repair on the routed engine (make engine-eco) reaches -109 ps of setup and +5 ps of hold, but the
  detailed route after its 5,483 hold buffers was stopped at 1.2 million markers and 37 GB. The stage
  stays out of the chain to final.
- Hold at global route is not repaired in the engine: on global-route parasitics it ran 15 minutes
  without a first iteration.
- The top was built against the engine's views from its clock-tree database and judged with the
  routed engine's (R09). Its register tree is balanced to the former's latency, and sign-off finds
  the engine abstract that the top was made with different from the routed engine's.
- The top misses hold by 106 ps at FF at its input port registers, whose leaf stands 300 um from its
  driver behind the free group's delay buffers, which also gives 136 ps of port skew (R09). The clock
  script now gives the free port registers leaves near their pins and trims every port register to the
  registers' mean (R10); that has not yet been judged by sign-off.
- The top's timing views are written with the SDC's input drivers, so their arcs include the driver.
- check_floorplan traces a scan hop through at most 32 buffers at either level. The routed engine
  needed more than 8 on some hops over the macro row, which the scan shift on the final netlist
  confirms are intact chains.

## Tools

The project needs the machine's `signoff` command, which is the sign-off of record: only its SIGNOFF
PASS signs a level off. The flow runs Yosys (with its built-in slang reader), OpenROAD and OpenSTA, and
the benches run in Verilator. The ASAP7 platform of OpenROAD-flow-scripts is read from `$FLOW_HOME`
(default /opt/orfs/flow); nothing of the kit is copied here.

## Test and build

The test command, which `.ci/run` calls after installing make and Tcl where they are missing:

    make -j3 -Otarget ci NUM_THREADS=5

Three jobs of five threads fill the machine's 15 cores, and each `signoff run` gets the same thread
count. It runs `signoff run --only lock,design,bench,coverage` on both levels and the mutants of both
levels as jobs of their own, takes the engine through synthesis, scan, floorplan, power grid and global
placement with its own checks (an unconstrained endpoint, an SDC object that matches nothing, an unfixed
or misplaced macro or an unconnected supply pin stops it), holds the placed engine to the floorplan
targets, runs the four-state reset check on the RTL and the top bench's BIST run on the RTL, shows each
of those checks refusing a bad input from tests/cases, and runs `signoff run --early` on both levels.

A CI run (commit a428d71, 4 threads, three jobs, from a fresh clone, beside a sign-off run) took 7 min
49 s and passed, before the top's mutants joined it. Those take 12 min 41 s on 4 threads on their own
and the engine's 4 min (d85b339), so a whole run is expected to take about 15 minutes. It has not been
timed since.

`make signoff` rebuilds both levels from synthesis to GDS and views (`engine-handoff`, `top-final`),
runs `signoff run` on the engine and then on the top, and then the project's own checks on the final
databases: floorplan targets, chains and SLVT share (`check_floorplan`, `vt_share`), the scan shift
through every chain, the four-state reset check on the final netlists and flat timing over both levels
in every mode at SS and FF (`make flat-timing`), the BIST run on the RTL and on the final netlists
(`make bist-rtl bist-netlist`), and the hand-off below. `make -k signoff` goes on past a failing
check. The engine takes about two and a half hours: 29 minutes at global route on 7 threads, most of
it repair, and 59 minutes of detailed routing on 12 (35 GB). The top's global route took 15 minutes on
3 threads and its detailed route 93 (R09). A sign-off run takes about 25 minutes for the engine and an
hour for the top.

`make handoff` gathers what chip integration receives in build/handoff, as the integration notes list
it: GDS, abstracts and Liberty views of both levels, final and flat netlists, SPEF, an SDC for each
level and mode checked in a plain OpenSTA session against the project's timing (`make handoff-sdc`,
bad input `make test-handoff-sdc`), the scan and BIST maps traced through the final netlists
(`make handoff-maps`) and the flat timing reports. `make flat-excerpt` rewrites the excerpt in
runs/flat_timing.rst from those reports; `HANDOFF_RUN` names the run they come from.

Other targets: each stage by name (`engine-place`, `engine-cts`, `engine-grt`, `engine-route`,
`engine-final`, `top-place` to `top-final`), `engine-eco` for repair on the routed engine (not in
the chain to final, see Known misses), `top-route` for the top's detailed route (route_drt.odb) and
`top-eco` for the slew and capacitance rounds that the top's final stage reads, `make top-bumps` to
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
| scripts/ | floorplan, constraint, scan shift, reset, SLVT, BIST and flat timing checks; hand-off SDC, pin maps and flat netlist |
| signoff/ | sign-off configurations and the locked limits |
| designs/ | design descriptions for the sign-off command |
| tests/cases/ | bad inputs for the project's own checks |
| runs/ | run table and records |
