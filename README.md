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

## Status

Both levels are synthesized, scanned and placed on their designed floorplans at full size. Clock tree,
routing, GDS and the full sign-off are not done yet, so nothing is signed off. The table gives each
target with the run and commit that measured it; runs/ holds the records.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput, sustained workload | 32.0 GB/s | 32.0 GB/s | top bench workload, c759cd4 |
| engine latency, word port to token port | 15 cycles | 12 cycles | engine bench latency, c759cd4 |
| March C- over 64 macros from the start beat | 20,000 cycles | 2,644 cycles (RTL) | top bench bist, c759cd4 |
| largest offset accepted | 32,735 | 32,720 seen | top bench matches, c759cd4 |
| engine setup WNS at SS after placement | -50 ps at placement | +20.9 ps (TNS 0) | R04, c759cd4 |
| top setup WNS at SS after placement | -50 ps at placement | +182.4 ps (TNS 0) | R04, c759cd4 |
| engine utilization | 52% | 50.3% | R04, c759cd4 |
| top outline | 3:1 | 800.9 x 272.2 um, 2.94:1 | R04, c759cd4 |
| channels between engines | 10 um | 9.936 um | R04, c759cd4 |
| scan chains, balance | 8 per engine, 6 top, 1.1 x mean | 8 of 954-955, 6 of 833-834 (1.001 x mean) | R04, c759cd4 |
| SLVT share | 32% | 0.2% engine, 0 top | R04, c759cd4 |
| engine cells (planned 27,000) | 81,000 (sign-off size bar) | 73,446 | R03, c759cd4 |
| hold at SS and FF, clock tree, IR drop, DRC, LVS | see plan | not run yet | |

Figures that rest on the SRAM timing views are estimates, since those views are typical only.

## Known misses

- The block of 96-byte records gives 6 copies instead of the one that the design review expects (DR-4).
  A row write in its second try takes the bank that the continuation at offset 96 needs in every fourth
  word. The design and the specification agree, and the run stays in the bench as a listed failure
  (tb/pending).
- The engine's mutants pass their bars (27 of 30 over all modules, 18 of 20 in control logic on the
  retimed RTL). Four survivors of that draw (row writer next_valid, grant fit_short, filter
  floor_mark, a collar's func_ce) have not been analysed yet. The hash banks' `~cfg` term in the insert
  slot is redundant and no test can catch it.
- The four-state reset check (`make dft-reset-x`) fails on the current RTL: Icarus 13 rejects two
  constant expressions in the bank grant and the candidate filter. It passed on the RTL before the
  retiming. The scan shift check at the top reads only the top's own flops; the engines' chains are
  judged at the top's ports.
- The engine's global route does not converge yet (run record R05), so routing, GDS and sign-off are
  not reached at either level.
- The top's mutants do not run yet, because the top bench has the listed records failure.
- The top's early sign-off run in CI has no engine Liberty, so paths into the engines are not judged there.
- A select in the candidate filter (the first try's window for hash entries left over after the 16-bit
  positions wrap) matters so rarely at `COMPARE_BYTES` = 9 that no bench run is known to exercise it.
  A deliberate fault there went unseen for 2.3 million cycles of random traffic.

## Tools

The project needs the machine's `signoff` command, which is the sign-off of record: only its SIGNOFF
PASS signs a level off. The flow runs Yosys (with its built-in slang reader), OpenROAD and OpenSTA, and
the benches run in Verilator. The ASAP7 platform of OpenROAD-flow-scripts is read from `$FLOW_HOME`
(default /opt/orfs/flow); nothing of the kit is copied here.

## Test and build

The test command, which `.ci/run` calls after installing make and Tcl where they are missing:

    make -j3 -Otarget ci NUM_THREADS=8

It runs `signoff run --only lock,design,bench` on both levels and the engine's mutants, takes the engine
through synthesis, scan, floorplan, power grid and global placement with its own checks (an
unconstrained endpoint, an SDC object that matches nothing, an unfixed or misplaced macro or an
unconnected supply pin stops it), holds the placed engine to the floorplan targets, shows each of those
checks refusing a bad input from tests/cases, and runs `signoff run --early` on both levels.

Other targets: `make engine-place`, `make engine-views`, `make top-place`, `make check-floorplan`,
`make engine-cts`, and the netlist checks `make dft-checks DFT_ODB=...` with their bad inputs in
`make test-dft`. A CI run (commit ebed733, 4 threads, three jobs) took 11 min 26 s and passed.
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
| scripts/ | floorplan and constraint checks |
| signoff/ | sign-off configurations and the locked limits |
| designs/ | design descriptions for the sign-off command |
| tests/cases/ | bad inputs for the project's own checks |
| runs/ | run table and records |
