R05: engine clock tree and first global route
=============================================

The engine's clock tree, global route, detailed route and final stages were written (``make
engine-cts``, ``engine-grt``, ``engine-route``, ``engine-final``). Two builds ran: build 1 on the
working tree of about 06:00 (446 x 103.7 um outline), build 2 on commit c759cd4's RTL with the 380.2 x
121.5 um outline, 6 threads each.

The tree is built on M5 wires with BUFx12, the SRAM clock pins are detached before the tree and hung on
the nearest ungated leaf after it, and setup and then hold are repaired with both corners loaded.

===============================================  ==================  ==================
figure                                           build 1             build 2
===============================================  ==================  ==================
setup WNS at SS, before repair                   -132 ps             not recorded
hold WNS at FF, before repair                    -83 ps              not recorded
setup WNS at SS, after repair                    +1.2 ps             +6.8 ps
hold WNS at FF, after repair                     -0.6 ps (1 end)     -2.6 ps (1 end)
hold WNS at SS, after repair                     +3.5 ps             +5.1 ps
register insertion delay at SS (min/mean/max)    334/415/475 ps      334/382/454 ps
register skew at SS / FF                         141 / 101 ps        120 / 70 ps
SLVT                                             0.6%                0.9%
stage runtime                                    24 min              11.5 min
===============================================  ==================  ==================

Most hold misses before repair (2,518 of about 2,940 endpoints) were scan shift paths whose chains cross
clock branches; repair added 5,402 hold buffers in build 1 (1.7% of area). The tree misses the plan's
300 ps engine target (mean 382 ps). Balancing the leaves with extra buffers cut skew from 144 to 82 ps
but cost 3,100 buffers and 40 ps of setup, and splitting each clock gate into clones of 24 registers
lost 225 ps of setup, so neither was kept.

Global route failed on both builds: it had not cleared its overflow after 82 (build 1) and 55 (build 2)
extra iterations, over two and three hours, and both runs were stopped. A side run on build 1 with
congestion allowed gave 116 overflowing edges at 28% average use (M2 12, M3 1, M4 29, M5 46, M6 28), so
the problem is local. Two causes are suspected and not yet confirmed: every engine pin stood 0.12 um
outside the die (the router warned on each), which the floorplan now fixes by ending each pin shape at
the edge, and the channels facing the SRAM pins, which carry the hold buffers. The next run reads the
congestion map before any further change.

The final, GDS and view scripts ran only on an unrouted copy: KLayout streamed a GDS with no orphan cells
(the kit has no SRAM layout, so those cells are empty), and the LEF and an FF view were written. No SPEF,
routed database or sign-off result exists yet. The hand-off views therefore still come from the placed
database.
