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
=========  ==========  ==========  ===============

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

Scan shift and SLVT share on these databases
--------------------------------------------

These are not final databases, so the rows of tb/pending stay. The engine's clock-tree netlist shifts
through all 8 chains (``make dft-scan-shift dft-vt-share DFT_ODB=build/lzc_engine/cts.odb``): 28 loads of
1,025 shift cycles, none failing, and its SLVT share is 1.9% (1,691 of 88,459 cells).

The same check on the top's global route netlist, with the engine's netlist linked, did not build:
Verilator stopped on 50 errors of the kind "Instance has the same name as variable", at the top's clock
trunk, tap and port branch buffers (``clock_trunk_1``, ``clock_ports_west_11``). The top's clock script
gave each buffer's output net the buffer's own name, and Verilog keeps instances and nets in one name
space, so every top netlist written since the trunk came in (R10) has been illegal there. The script now
names the net ``<buffer>_net`` (flow/lzc_top/clock.tcl, ``create_buffer``).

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
