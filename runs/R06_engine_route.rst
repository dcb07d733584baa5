R06: engine global route converges
==================================

R05's global route did not converge. We read the overflow map of a side run on the placed engine
(global route with congestion allowed, 20 extra iterations, adjustment 0.25 on every layer) before
changing anything. Of 1,387 overflowing edges, 1,100 lay in one 40 x 40 um patch: the channel of the
west half's innermost pair and the data macro east of it (bank 1, low half, x 125 to 152 um). Most
were horizontal.

Two things meet there. The macro row is a wall 84 um high, and only M6 crosses it horizontally (the
SRAMs block M1 to M4). A count of placed nets gave about 1,220 nets that cross the innermost macros
with every pin below the wall, against roughly 850 M6 tracks left over a macro at 25% adjustment. And
the placer counts a net over a macro as a straight wire, so it had left the collars of the innermost
macros on the far side of their own macro: the write data gate of bank 1's low half stood at x 162 um
and drove its pin at x 135 um over a 250 um global route that climbed around the top of the row.

Side runs, all from the same placed database unless noted:

================================================  ==========  =========================
change                                            overflow    note
================================================  ==========  =========================
none (adjustment 0.25 on M2 to M6)                1,387       20 extra iterations
M4 to M6 at 0.10                                  22          10 extra iterations
and routability-driven global placement           1           new placement, 10 iter.
collars fenced into their channels (regions)      not run     placement -427 ps, dropped
================================================  ==========  =========================

Fencing each collar into its channel put the cells where the plan draws them, but it kept every other
cell out of six channels and left the placer 25% more wire. Setup after placement repair was -119 ps
with routability on and -633 ps without, so fences were dropped. Instead, the cells on each SRAM's
signal nets (1,620 of them) are moved to the channel that the macro's pins face after global
placement and before legalization (flow/place.tcl, CELLS AT MACRO PINS). The flow now runs
routability-driven placement, and M4 to M6 keep 90% of their tracks (flow/lzc_engine/setup.tcl).

The build on these settings (make engine-handoff, 8 threads, commit 22fba1a, RTL of c759cd4):

============================================  ===================
figure                                        value
============================================  ===================
cells after placement                         80,402
setup WNS at SS after placement repair        +10.7 ps
setup WNS at SS after the clock tree          +3.0 ps
hold WNS at FF after the clock tree           -5.2 ps
register insertion delay at SS, min/mean/max  335/416/484 ps
register skew at SS / FF                      149 / 77 ps
global route overflow                         0 (13 extra iterations)
setup WNS at SS, global-route parasitics      -417.7 ps before repair
setup WNS / TNS at SS after repair            -85.2 ps / -1.28 ns, 117 endpoints
============================================  ===================

The worst paths at global route are the filter's representatives and the write data of the data
macros: single gates that drive 30 to 60 fF of wire across the macro row. Repair took WNS from -418
to -85 ps. The tree is also 116 ps over the plan's 300 ps engine insertion.

Hold at global route is not repaired in the engine. With global-route parasitics, 2,642 endpoints
missed hold at FF by up to 447 ps, nearly all scan inputs. The capture registers sit behind clock
leaves that the tree builder clustered across a macro: one leaf driven from x 154 um reached registers
at x 92 um in the hash channel, and global routing took it 625 um around the macro row, so those
registers are clocked 480 ps late at FF. Buffering the misses ran for over an hour without an end and
was stopped. Clusters of at most 20 um (in place of 50) did not cure it (hold -523 ps) and cost setup
(-260 ps after repair), so the default was kept.

After the incremental global route that follows repair, the stage report reads setup -972 ps at SS
(TNS -49 ns) and hold -378 ps at FF. The worst paths are the hash banks' write data, so the
legalized repair buffers and the rerouted nets undo most of the repair. This was not analysed further.

Detailed routing then stopped at once (DRT-0255): the router found no path to the SRAM pins. Every
SRAM pin is an M4 shape 0.060 um above a multiple of 0.048 um from the macro's origin, and the
macros stood at 0.54 um and 34.29 um, so none of the 3,276 macro pins lay on an M4 track
(0.012 + 0.048 n). The floorplan now places each macro on a multiple of 0.048 um (0.576 um, and
34.176 um for the stacked macros); a floorplan run with it puts all 3,276 pins on tracks. The
engine has not been rebuilt on it, so no routed engine, GDS or engine sign-off exists yet.

Next steps, in order: rebuild the engine on the corrected floorplan and route it; keep each clock
leaf within one side of a macro (or hang channel registers on leaves of their own); repair timing
after detailed routing on extracted parasitics as an ECO stage; add the pin-track rule to the
floorplan check.
