R11: engine floorplan redrawn around the data flow
===================================================

Run R08 traced the engine's setup, hold, skew and slew misses to its floorplan. Cells that have
nothing to do with a macro's pins were placed in the channels and in the pockets at both ends of the
macro row, and reached the rest of the logic only over a macro column. The floorplan is now the one
in the plan, section Floorplan: the macros in two groups pushed against the ends of the core, the hash
stacks beside a centre column, and each channel an exclusive region (a fence) that holds only the
collars whose macros face it. A review of the drawing before its first run is in the design review,
section Engine floorplan review.

We judged the drawing on the engine of R08's RTL (side runs A and B, commit ab35fec and after), and
then built the engine with the row-write change on it (run D, section below).

Fences in placement
-------------------

The placer treats a fence's area as free for every other cell, and the legalizer moves a cell at most
100 rows. The first placements failed (DPL-0036 on 377 and then 18 cells): aligner cells left in the
channels, and repair buffers over a hash stack, which the first fix moved above the hash bank and so
into the parity macro stacked on it. Before each legalization the flow now moves every cell to its own
side of each fence, and a cell over a macro to the band above the column
(``settle_fences`` in flow/lib/detours.tcl).

Cells that the flow adds join a fence when every load they drive is in it. Taken before global
placement too, this puts the write-data selects and the write-mask ties in their channels. A cell
that joined only after placement was first pulled into its channel from wherever it stood, which
undid a repair buffer's position (section Global route).

Timing-driven placement
-----------------------

R08 found most detour buffers came from timing-driven global placement, so side run B placed without
it. It read -797.6 ps after legalizing and -168.8 ps after setup repair, against -102.7 and +21.5 ps
with it (A). Timing-driven placement stays.

=====================================  ============  ==============  ============
after placement                        A (timing)    B (no timing)   R08
=====================================  ============  ==============  ============
setup WNS at SS, legalized             -102.7 ps     -797.6 ps       -172.8 ps
setup WNS at SS, repaired              +21.5 ps      -168.8 ps       +21.1 ps
hold WNS at FF                         -8.8 ps       -11.5 ps        -6.5 ps
=====================================  ============  ==============  ============

Clock tree
----------

The tree builder balances each clock gate's registers apart from the free ones. The engine has 63
clock gates, and the sign-off counts 1,413 registers on port paths spread over nearly all of them, so
the spread between groups is the port skew. After the tree every group is now brought to the latest
group's mean by delay buffers ahead of its heads, in rounds that update the timing once
(``balance_clock_groups`` in flow/lib/clock.tcl). A first version that updated the timing after
every buffer had not finished 64 groups in ten minutes.

=====================================  ============  ============  ============
after the tree, late at SS             R08           A             D
=====================================  ============  ============  ============
register skew                          298 ps        72.1 ps       67.1 ps
register mean arrival                  465 ps        472.0 ps      417.3 ps
delay buffers ahead of groups          \-            284           152
setup WNS after repair                 +6.6 ps       -56.1 ps      -9.0 ps
hold WNS at FF after repair            -3.9 ps       +3.5 ps       +4.5 ps
=====================================  ============  ============  ============

Insertion stays above the planned 300 ps. Its target is the latest group's mean, and the groups in
the far channels set it.

Global route
------------

Global routing of A's clock-tree database without repair read -201.5 ps of setup at SS (TNS -26.4
ns) and -33.0 ps of hold at FF, against -571 and -303 ps for R08's. Congestion was 48% on M2 and 43%
on M3 with no overflow.

Repair reached +10.0 ps of setup (74 buffers, 1,046 resized cells) and +5.0 ps of hold (568
buffers). After legalizing and rerouting, the stage read -304.8 ps at SS and -110.5 ps at FF. The
worst path shows why::

  u_history/_2715_/Y            AO21x2      (129.1, 61.8)   1139.7 ps
  u_history/load_slew28728/A    BUFx16f     (276.2, 73.4)   1399.6 ps   channel_3
  ...
  u_history/g_bank[3].u_parity/g_parity.u_ram/u_macro/wd_in[9]      1675.1 ps

Repair had split the parity write net from the centre into one buffer for each channel, and the
fence rule then pulled each buffer into its channel, 147 um from its driver. A placed cell now joins
only the fence that it stands in or at the mouth of, and the engine repairs a second time on the
rerouted wires. One cell also found no site within 100 rows after the first round, so the legalizer
now tries again with the whole core in reach.

Run D: the row-write change
---------------------------

Run D builds the RTL with two pending-row registers (interface specification, section Row writes).
Synthesis counts 75,359 cells against 73,446 and 8,199 flops against 7,634. At 52% the scan netlist
needs a 387.9 um die, 47,134 um2, over the 46,600 um2 goal of the sign-off limits, so the width is
held at 383.184 um and the utilization rises to 52.1% after placement and 53.6% after the tree.

A side run C of the same RTL on a 387.9 um die was stopped in its global route's overflow
iterations (29 of 50 after 40 minutes), since its outline was over the goal in any case.

=====================================  ============  ============
run D, at SS unless noted              placement     clock tree
=====================================  ============  ============
setup WNS                              +14.9 ps      -9.0 ps
hold WNS at FF                         -9.9 ps       +4.5 ps
utilization                            52.10%        53.56%
cells                                  86,756        93,234
=====================================  ============  ============

D's global route did not converge. After 50 extra iterations (58 minutes) it stopped with 168
overflows (M5 111, M3 53, M4 1, M6 3) and 1.50 m of wire. Run A, on the old RTL, had converged
after 13 iterations with 1.21 m, and R08 with 1.04 m::

  M3   1066734   541738   50.78%   0 / 1 / 53
  M5   1040908   323830   31.11%   0 / 2 / 111
  [ERROR GRT-0116] Global routing finished with congestion.

Counted by place in the congestion report, about 35 overflows lie in the bottom row of global-route
cells, where the margin blockage on M1 to M6 took every track, and most of the rest are vertical, at
the mouths of the east group's channels (x 310 to 380 um, y 70 to 90 um), on the read data of banks 2
and 3 and the write data buffers climbing out of channels E and F. The blockage is now on M1 alone.
The mouths are review finding F-6 seen in the router: the channels' reads and writes leave through
about 470 vertical tracks, and the band above the east group also holds the token FIFO. A side run D2
of D's clock-tree database with lower layer adjustments (0.15 on M2 and M3, 0.05 on M4 to M6)
also ended after 50 iterations, with 103 overflows, so the adjustments stay.

Run D4 kept a corridor 6 um tall and 2 um wider than each channel free of cells above each mouth.
Made at the floorplan, the blockage stopped global placement: the placer's fence regions counted it
as taken (GPL-0301, 598% in channel 0). Made after global placement, it left 84 cells off the rows
after legalizing (DPL-0033), with 1,828 setup endpoints that repair could not close. The corridors
were taken out again, and the congestion at the mouths is open.

The abstract is also taken from the whole outline now. R09's top failed its macro check because
routed wires in the engine's south margin moved the abstract's obstruction edge from 0.517 um at the
tree to 0.031 um in the final database. A routing blockage on M1 to M6 along the margin below the
rails makes the obstructions cover the whole outline at every stage.

Not run
-------

No detailed route was run on the new floorplan, so no sign-off has judged it: the latest sign-off
figures are still R08's. Run D3b, with the margin blockage on M1 alone and the fence rule for placed cells, read +21.6 ps
after placement and -11.3 ps of setup and -5.6 ps of hold at FF after the tree, at 54.0%
utilization. Its register skew after the tree is 182.8 ps late (384 to 567 ps), against D's 67 ps,
and was not traced. Its global route was not run. The
review's findings on insertion (F-2) and on the address path (F-3) wait for a global route with no
overflow.
