R04: both levels placed at full size
====================================

Commit c759cd4, a clean build with ``make top-place NUM_THREADS=6``, which runs the engine from
synthesis to placement, writes its abstract and one timing view per kit corner from the placed
database, and takes the top from synthesis to placement against them. Ideal clocks and placement
parasitics. This is the first run on the 3:1 outline and the retimed RTL.

=============================  ===============  ===============
figure                         ``lzc_engine``   ``lzc_top``
=============================  ===============  ===============
outline                        380.2 x 121.5    800.9 x 272.2 (2.94:1)
utilization                    50.3%            86.5% (engines counted)
cells after placement          80,386           22,221 (own, with taps)
SLVT                           0.2%             0
setup WNS at SS, legalized     -95.6 ps         +179.8 ps
setup WNS at SS, after repair  +20.9 ps         +182.4 ps
setup TNS at SS                0                0
hold WNS at FF                 -4.2 ps          -6.6 ps
scan chains                    8 of 954-955     6 of 833-834
placement runtime              572 s            194 s
=============================  ===============  ===============

The engine's worst endpoints after repair are a history macro address pin (+20.9 ps, from the row
writer's registered bank request) and the filter's representatives (+21.1 ps). The top's worst is a
clock gate enable in the token return path (+182.4 ps). Hold waits for the clock tree; the misses are
all scan inputs of neighbouring flops.

Before this run, with the first flow and the RTL of 7fe4805, the engine missed by 709 ps (R02). Three
changes closed it: the retimed E4 and E5 logic (R03), the removal of ABC's buffers before global
placement, and setup repair after legalization. On the intermediate outline (103.7 um high) the top
missed by 41 ps on scan inputs and a single reset register that reached 930 um; the reset copy for the
band and the scan-input multicycle (commit f422beb) gave +57 ps there.

The floorplan check passed on both placed databases: pins on their edges, layers, tracks and groups,
the engine's utilization within 2 points of 52%, the top at 2.94:1 within 0.1 of 3:1, channels of
9.936 um, keep-outs, macro and engine orientation, engine pins and straps on the top's tracks in R0 and
MX, and chains at 1.001 and 1.000 of their means. On the earlier 957 x 238 um top the same check failed
on its 4.03:1 outline.

Not run: clock tree, routing, sign-off timing with parasitics, IR drop.
