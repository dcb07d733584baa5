R10: top outline, power grid, port clocks and ECO stage
======================================================

This run reworked the top around the routed engine of R08 (380.16 x 121.5 um): the outline, the grid
above M6, the clock leaves of the port registers, the global-route layer adjustments and a repair
stage after detailed routing. It was built from synthesis to detailed routing with 4 threads from
commit a7aba6f, with the first version of the port leaves. The second version of the port leaves was
taken to global route in a side run from the same placement (commit 247545a).

Outline
-------

The floorplan now derives the width from the height at 3:1, snapped down to the 0.432 um grid so the
area stays within the die-area goal, and shares what the engines and the channel leave between the
two columns beyond their planned 20 and 10 um:

::

    outline: 816.480 x 272.160 um, engines 380.160 x 121.500, west column 28.080, channel 9.936,
    east column 18.144, spine band 29.160

==================  ======================  ======================
figure              R09                     R10
==================  ======================  ======================
outline             800.9 x 272.2 um        816.48 x 272.16 um
aspect ratio        2.94:1                  3.000:1
die area            218,005 um2             222,213 um2 (goal 222,300)
==================  ======================  ======================

check_floorplan now holds the ratio to 0.5% instead of 0.1:1. The case
tests/cases/floorplan/top_outline_short.tcl cuts the placed die by 2% and is refused for its outline
alone (``outline 816.5 x 266.7 um is 3.061:1, 2.04% off 3.0:1 (at most 0.5%)``).

Power grid
----------

R09's ir files show where the drop built. Sign-off hangs each engine's current on the centre of every
pin rectangle of its abstract, so all 188 mA of an engine leave the top's grid along the engine's
middle line, on its 23 M6 straps of each rail. The nearest M7 straps stood 2.6 and 7.6 um away:

::

    M6,207.7760,120.4640,M6,210.3840,120.4640,1.492e-02      (15 mA over 2.6 um of 0.288 um M6)
    M8,597.1300,40.4680,M8,599.2590,40.6270,3.154e-02        (32 mA on an M8 strap)

That M6 segment is 1.32 ohm/um, so the worst of them alone dropped 51 of R09's 93 mV. The grid was
resized with OpenROAD's own drop analysis on the power grid database, at sign-off's sheet and cut
resistances and with each engine at 131.6 mW (top cells left out, so these are estimates):

=====================================================================  ==========  ==========
grid                                                                   VDD         VSS
=====================================================================  ==========  ==========
R09 straps on the R10 outline                                          11.9%       \-
M7 every 2.56 um, M8 and M9 2 um every 6 um                            2.1%        \-
the same, bump columns about the engines' middles                      2.1%        2.3%
M8 0.496 um every 1.072 um                                             1.8%        \-
M8 as above, 12-strap M7 column at each engine's middle (chosen)       1.0%        1.1%
the chosen grid with bump columns on the plain 40 um grid              1.5%        \-
M8 and M9 2 um every 6 um with the M7 column                           1.2%        1.4%
=====================================================================  ==========  ==========

Setting one layer's resistance to zero at a time on the third row gave the shares: M8 0.77 points of
2.08, M7 0.54, M9 0.43, V7 and V8 together 0.30, V6 0.13. M8 is at its 2 um maximum width there, so
narrow straps at the 0.04 um spacing were the way to more metal. The chosen grid costs many cuts:
2.0 million V7 and 4.9 million V8 cuts, against 150,000 and 51,000 in R09.

Sign-off's ir check on the routed top (``signoff run ... --only ir``), with each engine at the
131.6 mW of its R08 run:

::

    Total power      : 5.40e-01 W
    Worstcase IR drop: 7.63e-03 V
    Percentage drop  : 1.09 %            (VDD)
    Worstcase IR drop: 8.62e-03 V
    Percentage drop  : 1.23 %            (VSS)

==================  ==============  ==============
rail                R09             R10
==================  ==============  ==============
VDD                 13.2%           1.09%
VSS                 13.7%           1.23%
==================  ==============  ==============

This worktree holds no sign-off run of the engine, so the run took the engine's power from a
configuration of its own with ``macro_mw.lzc_engine = 131.614`` (the R08 run's power_mw), on a final
database written from the detailed route without the ECO rounds. The largest currents are now 6.6 mA
through a V6 array and 5.2 mA along an M9 strap, where R09 had 15 mA on an engine's M6 strap and
32 mA on an M8 strap.

Port registers and clocks
-------------------------

The flow now finds the registers on the stream and token ports by their fan-in and fan-out (912 of
them). The free ones leave the clock net while the tree is built and get leaves near their pins
afterwards. The first version fed those leaves from the clock pin (west) and the trunk's last buffer
(east):

::

    clock: 6 west port registers on 1 leaves, 0 repeaters from clk
    clock: group clock_ports_west of 6 registers, 55 delay buffers

The 55 delay buffers were inserted at one point and measured there, but legalization then spread them
over the west column, and those registers came 200 ps late of the registers' mean at SS (1,206 ps
against 1,008 ps). The tree stage ended at -118.2 ps of setup at SS and -157.6 ps of hold at FF. A
trim that delays port registers more than 20 ps early of the mean found none to move.

The leaves now hang on the input net of the nearest leaf buffer of the free tree, as deep in the tree
as that leaf, and delay_group legalizes before it measures each round:

::

    clock: 6 west port registers on 1 leaves, fed from clknet_4_0__leaf_clk_regs
    clock: group clock_ports_west_0 of 6 registers, 15 delay buffers
    clock: port registers trimmed, 1 of 912 over 20.0 ps late of the mean 954.5 ps

Port register arrivals at SS, latest edge, against the mean of all 5,006 registers (the flow's own
estimate, placement wires after the tree and global-route wires after global route):

==========================  ==================  ==================  ==================
database                    registers' mean     port registers      worst from mean
==========================  ==================  ==================  ==================
clock tree, first version   1,008 ps            994 to 1,220 ps     +212 ps
clock tree, second version  959 ps              945 to 979 ps       +20 ps
global route, second        1,007 ps            994 to 1,041 ps     +34 ps
==========================  ==================  ==================  ==================

======================================  ==============  ==============  ==============
figure                                  R09             R10 first       R10 second
======================================  ==============  ==============  ==============
setup WNS at SS after the tree          \-              -118.2 ps       -51.9 ps
hold WNS at FF after the tree           \-              -157.6 ps       +1.8 ps
setup / hold WNS at global route        -1.4 / -147 ps  -63.9 / -5.1    -3.6 / -2.9 ps
======================================  ==============  ==============  ==============

The second version ran as a side run in a scratch folder from the same placement (commit 247545a).
Sign-off has not judged its port skew or hold.

Routing
-------

R09's detailed route took 93 minutes on 3 threads and 8.9 GB. Its first pass ended with 7,672
markers, 4,273 of them on M2, and the next two passes took 41 minutes to clear them. M2 carried
120 mm of the 266 mm of wire, though the plan keeps M2 for the cells and puts the band's long wires on
M4 and M6. The global-route adjustments are now 0.6 on M2, 0.25 on M3 and 0.15 from M4 to M7, in
place of a flat 0.25. The first pass of R10's route (4 threads, first clock version):

==================================  ==================  ==================
detailed route                      R09 (3 threads)     R10 (4 threads)
==================================  ==================  ==================
first pass markers, all / M2        7,672 / 4,273       6,695 / 2,959
markers after passes 1, 2, 3        975, 592, 9         828, 547, 7
wire on M2 / M4                     120 / 80 mm         88 / 107 mm
router time, elapsed                70.0 min            62.5 min
router time, CPU                    2 h 55 min          3 h 52 min
stage time, peak memory             93 min, 8.9 GB      67 min, 10.8 GB
final markers                       0                   0
==================================  ==================  ==================

The adjustments moved a quarter of M2's wire to M4 and cut the first pass's M2 markers by a third,
but the router's CPU time rose by a third, so the stage's gain in elapsed time comes from the fourth
thread. The cells fill 2% of the die, but each pass walks every gcell of it, and the new grid adds
7 million V7 and V8 cuts to what the router loads, which may account for the rest and for the
memory. The adjustment is kept because it follows the plan's use of M2, not for speed.

On extracted wires (final stage, first version of the port leaves) the top read -9.7 ps of setup at
SS, -67.3 ps of hold at SS and -13.0 ps at FF, and 31 pins over the 320 ps slew limit at SS, the worst
at 385 ps.

ECO stage
---------

make top-eco repairs slew and capacitance on the routed top in rounds, places the new cells in the
sites that the fillers free and routes only the nets whose pins changed. Its first version extracted
and repaired in one session. On R09's routed database it found the 15 slew misses, inserted 8 buffers
and resized a cell, but its detailed route then counted 305,738 markers at 30% of the first pass:
extraction drops the router's patches from the database in memory, the same cause as the engine
ECO's 1.2 million markers in R08. Each round now extracts in a session of its own that never writes
the database. On the same database the round's route then counted 77 to 344 markers through its
first pass, which took 17.9 minutes on 4 threads, and 528 at the start of the second. We stopped it
there, so that the run's own detailed route would not overlap it. An ECO round therefore costs about
a first pass of the top's router, since the router walks the whole die even for 17 nets.

Not run
-------

For about half an hour from 03:45 the machine's memory was taken by several thousand simulator builds
of another worktree (0 GB available, and the kernel killed processes). The ECO rounds have not run on
R10's route, so make top-final was not run and the chain's own final database and GDS are not built.
Sign-off has judged only the ir check; the second version of the port leaves and the ECO rounds wait
for a route of their own.
