R09: top rebuilt around the routed engine
=========================================

The top was rebuilt from synthesis with the flow of commit cf41b5c: the scan outputs now get their
port buffers where they are stitched, and register clock leaves wider than 40 um are split. The
engine's routing took an hour, so the top was placed, clocked and routed against views written from
the engine's clock-tree database (propagated clocks over estimated wires, make views with
VIEW_STAGE=cts) in a build folder of its own, while the engine was routed. Its final database was
then streamed with the routed engine's GDS in every engine cell and judged by sign-off with the routed
engine's views. The top's tree is therefore balanced to an engine latency of 459 ps at SS where the
routed engine's views give their own.

R07's clock slew misses came from the register tree's leaves: the spine's registers lie thinly along
800 um, and the tree builder stops dividing a region at 15 sinks, so one leaf drove registers 140 um
apart through three repeaters that repair_clock_nets had added, 180 ps of slew at TT. The flow now
groups the sinks of every leaf wider than 40 um along the band and gives each group a buffer
(flow/lzc_top/clock.tcl, LONG LEAVES); 19 leaves were split by 37 buffers.

Build figures (3 threads, the top's own reports with the clock-tree engine views):

============================================  ========================
figure                                        value
============================================  ========================
setup WNS at SS after placement repair        +34.9 ps
register insertion at SS, mean / skew         983 / 225 ps
setup / hold at global route (SS / FF)        -1.4 ps / -147 ps
detailed route                                0 markers, 93 minutes
setup / hold on extracted wires (SS / FF)     -23.4 ps / -110 ps
============================================  ========================

The full sign-off run (signoff run signoff/lzc_top.toml --record) compares with R07 as follows:

====================  =================================  =================================
check                 R07 (engines as placed)            R09 (routed engines)
====================  =================================  =================================
setup at SS           -23 ps, test_so outputs -64 ps     -5.4 ps on 6 endpoints, outputs met
hold at FF            -73 ps on 12 endpoints             -106 ps on 210 endpoints
port skew at SS       156 ps                             136 ps (s_axis_tready_reg)
clock slew at TT      183 ps on 50 registers             met
slew limit at SS      46 pins, worst 415 ps              1 pin, 331 ps (14 at FF)
port buffers          6 test_so ports unbuffered         met
LVS wells             105,168 n-wells without a tap      met
IR drop               1.10%                              13.2% (VDD), 13.7% (VSS)
====================  =================================  =================================

The wells were the placed engine's: without fill its cells' n-wells did not join. The IR drop is new
because each engine now counts with the 131.6 mW of its own sign-off run (106 mW of it the SRAMs'
Liberty power, an estimate), against the top's 12 mW in R07. The worst drop is at the engines'
centres, so the top's grid over the engines must carry that current down to their M6 pins.

The hold misses are the input port registers: s_axis_tready_reg is clocked 136 ps after the mean
of the port registers at SS, behind 19 delay buffers of the free group and a leaf whose driver stands
300 um away. Flat timing over both final netlists (make flat-timing) reads setup -706 ps and hold
-90 ps at SS and -111 ps at FF, all inside the engines or at those input registers; the engines'
boundary paths keep over 200 ps of setup. Shift mode reads hold -99 ps at SS and -125 ps at FF.

The run passes 18 checks, among them equivalence, DRC on 454 of 2,268 windows, LVS and routing.
It fails IR drop, and macros: the top was made with the engine abstract of the clock-tree database,
whose implant-layer obstructions differ from the routed engine's in 12 entries. Two pending rows of
R07 (wells, record) no longer apply and were removed. Bench, coverage, mutants and gatesim stay open
on the records run (DR-4), and slack, clocks, the slew limit and levels on the rows above.

Next steps: size the top's M7 to M9 grid over the engines for the engines' power; give the port
registers at the west and east ends leaves of their own near the ports; rebuild the top with the
routed engine's views once the engine closes.
