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

![Routed top, engines as placed (run record R07)](doc/images/top_route.png)

## Status

The top is routed with no DRC marker and streamed to GDS, and its first sign-off run is recorded
(R07). The engine is placed, clocked and globally routed at full size, but its detailed route stopped
at once because the SRAM pins stood off the M4 tracks (R06). The floorplan now puts them on the
tracks; the engine has not been rebuilt on it yet, so the engine has no GDS and no sign-off run, and
the top's engine cells hold the placed engine. Neither level is signed off. RTL freeze is declared
below. The table gives each target with the run and commit that measured it; runs/ holds the records.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput, sustained workload | 32.0 GB/s | 32.0 GB/s | top bench workload, c759cd4 |
| engine latency, word port to token port | 15 cycles | 12 cycles | engine bench latency, 21a96a9 |
| March C- over 64 macros from the start beat | 20,000 cycles | 2,644 cycles (RTL) | top bench bist, c759cd4 |
| largest offset accepted | 32,735 | 32,720 seen | top bench matches, c759cd4 |
| engine coverage, lines and branches | 90% | 100%, 100% | engine bench, 21a96a9 |
| engine mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | engine mutants, 21a96a9 |
| engine setup WNS at SS after the clock tree | 0 | +3.0 ps (TNS 0) | R06, 22fba1a |
| engine hold WNS at FF after the clock tree | 0 | -5.2 ps | R06, 22fba1a |
| engine global route overflow | 0 | 0 | R06, 22fba1a |
| engine setup WNS at SS, global-route parasitics | 0 | -972 ps (-85 ps before the incremental route) | R06, 22fba1a |
| engine clock insertion at SS (plan 300 ps) | see plan | 416 ps mean, 149 ps skew | R06, 22fba1a |
| engine utilization | 52% | 50.3% at placement | R06, 22fba1a |
| SLVT share | 32% | 4.5% engine at global route, 0.3% top | R06, R07 |
| top setup WNS at SS, top's own sign-off | 0 | -23 ps (4 endpoints); test_so outputs -64 ps | R07, 22fba1a |
| top hold WNS at FF, top's own sign-off | 0 | -73 ps (12 endpoints) | R07, 22fba1a |
| top clock insertion at SS (plan 650 ps) | see plan | 785 ps mean, 202 ps skew | R07, 22fba1a |
| top outline | 3:1 | 800.9 x 272.2 um, 2.94:1 | R04, c759cd4 |
| channels between engines | 10 um | 9.936 um | R04, c759cd4 |
| scan chains, balance | 8 per engine, 6 top, 1.1 x mean | 8 of 954-955, 6 of 833-834 (1.001 x mean) | R04, c759cd4 |
| engine cells (planned 27,000) | 81,000 (sign-off size bar) | 73,446 | R03, c759cd4 |
| top IR drop (engines as placed) | 2% top share | 1.10% (7.7 mV) | R07, 22fba1a |
| top DRC (sampled windows), LVS | no error beyond a stock block's | DRC passes on 454 of 2,268 windows; LVS fails on wells | R07, 22fba1a |
| engine DRC, LVS, IR drop | see plan | not run yet (no routed engine) | |

Figures that rest on the SRAM timing views are estimates, since those views are typical only.

## RTL freeze

The RTL is frozen as it stands since commit c759cd4 (declared at this README's commit). Later RTL changes need a
reason from a report, a review or a failing test. The engine bench, its coverage and its mutants ran
on this RTL; the top's coverage and mutants wait for the records run below.

## Known misses

- The block of 96-byte records gives 6 copies instead of the one that the design review expects (DR-4).
  A row write in its second try takes the bank that the continuation at offset 96 needs in every fourth
  word. The design and the specification agree, and the run stays in the bench as a listed failure
  (tb/pending). Coverage at the top is counted only when every run passes, so it is pending too; without
  that run the other seven cover 99.4% of the lines and 98.8% of the branches.
- The top's mutants do not run yet, for the same reason.
- The hash banks' `~cfg` term in the insert slot is redundant, so its mutant survives: the lookup valid
  bit already folds `~cfg` in. The row writer's `next_valid` mutant is set aside by the tool (it only
  moves RAM pins while idle), and the grant's `fit_short` mutant cannot be shown, because a short grant
  happens only where no hash candidate exists.
- Forcing the candidate filter's left-over window select to "first try refused" fails the wrap run,
  but forcing it the other way fails no run. That fault is believed harmless and is not proved.
- The engine is not routed (R06). Its SRAM pins stood off the M4 tracks, which the floorplan now
  corrects; clock leaves that cross a macro are routed around the macro row and clock channel
  registers up to 480 ps late, so hold at global route is left unrepaired in the engine; and the
  incremental global route after repair undoes most of the setup repair (-972 ps). The engine's
  sign-off run, flat timing, the scan shift and four-state checks on final netlists, and the BIST run on
  the final netlist therefore have not run.
- The top misses timing by small margins and fails port skew, clock slew and the slew limit
  (tb/pending, R07). Its n-wells are reported without a tap reach (105,168), not analysed yet.
- The top's clock trunk buffers drive nets of their own name. The final stage renames those nets,
  since netlist readers stop on the clash.
- The top's timing views are written with the SDC's input drivers, so their arcs include the driver.
- The top was balanced against engine views from the engine's clock-tree database, not its final one
  (run record R07).

## Tools

The project needs the machine's `signoff` command, which is the sign-off of record: only its SIGNOFF
PASS signs a level off. The flow runs Yosys (with its built-in slang reader), OpenROAD and OpenSTA, and
the benches run in Verilator. The ASAP7 platform of OpenROAD-flow-scripts is read from `$FLOW_HOME`
(default /opt/orfs/flow); nothing of the kit is copied here.

## Test and build

The test command, which `.ci/run` calls after installing make and Tcl where they are missing:

    make -j3 -Otarget ci NUM_THREADS=8

It runs `signoff run --only lock,design,bench,coverage` on both levels and the engine's mutants, takes
the engine through synthesis, scan, floorplan, power grid and global placement with its own checks (an
unconstrained endpoint, an SDC object that matches nothing, an unfixed or misplaced macro or an
unconnected supply pin stops it), holds the placed engine to the floorplan targets, runs the four-state
reset check on the RTL, shows each of those checks refusing a bad input from tests/cases, and runs
`signoff run --early` on both levels.

A CI run (commit eb7e290, 4 threads, three jobs, from a fresh clone) took 5 min 47 s and passed.

`make signoff` rebuilds both levels from synthesis to GDS and views (`engine-handoff`, `top-final`),
runs `signoff run` on the engine and then on the top, and then the project's own checks on the final
databases: floorplan targets, chains and SLVT share (`check_floorplan`, `vt_share`), the scan shift
through every chain, the four-state reset check on the final netlists and flat timing over both levels
in every mode at SS and FF (`make flat-timing`). `make -k signoff` goes on past a failing check. The
engine alone takes about two hours on 8 threads, most of it in repair at global route and in detailed
routing; the top's detailed route takes about 45 minutes on 4.

Other targets: each stage by name (`engine-place`, `engine-cts`, `engine-grt`, `engine-route`,
`engine-final`, `top-place` to `top-final`), `make top-bumps` to regenerate the bump sources,
`make dft-checks DFT_ODB=...` with their bad inputs in `make test-dft`, and `make test-flat-timing`.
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
| scripts/ | floorplan, constraint, scan shift, reset, SLVT and flat timing checks |
| signoff/ | sign-off configurations and the locked limits |
| designs/ | design descriptions for the sign-off command |
| tests/cases/ | bad inputs for the project's own checks |
| runs/ | run table and records |
