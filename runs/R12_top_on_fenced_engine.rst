R12: top rebuilt around the 383.2 um engine
============================================

The engine of run R11 (run D) is 3 um wider than R08's, so the top was rebuilt from synthesis with
the floorplan, grid, port clocks and ECO stage of run R10. It was placed and routed against the
engine's views from D's clock-tree database, which ``make engine-views ENGINE_VIEW_STAGE=cts``
writes. The engine's abstract is the same at every stage now that its obstructions cover the whole
outline (R11), so the macro check that failed R09 has nothing to find there. Its timing views are
the clock-tree stage's, with the engine's insertion at 393.6 ps late and 259.3 ps early in the SS and
FF views.

The top was built in its own folder from commit 338920b while the engine's global routes ran. The outline follows the
engine: 816.480 x 272.160 um (3.000:1, 222,213 um2), with a west column of 25.056 um, a channel of
9.936 um and an east column of 15.120 um. The bump sources were regenerated for the new engine
middles (VDD 120 pads, VSS 133) and committed.

=====================================  ============  ============  ============  ============
stage                                  placement     clock tree    global route  detailed
=====================================  ============  ============  ============  ============
setup WNS at SS                        -59.0 ps      -125.3 ps     -93.9 ps      \-
hold WNS at FF                         -27.4 ps      +9.0 ps       -4.8 ps       \-
cells                                  22,358        31,588        32,329        \-
cell area                              2,886 um2     3,679 um2     3,736 um2     \-
runtime, threads                       4.4 min, 6    9.7 min, 6    30.4 min, 6   45.1 min, 6
=====================================  ============  ============  ============  ============

The detailed route ended with no violation after its fourth pass, in 45 minutes on six threads and
10.8 GB. At global route the register tree reads 904.9 ps mean late arrival with 250.2 ps of skew,
and the engines' taps stand within 8.4 ps (late) and 46.5 ps (early) of the registers' mean.

The setup misses are the engines' scan outputs, timed in ``func`` as every output is::

  test_so[22] (output)    1521.40   1588.54   -67.14 (VIOLATED)
  test_so[23] (output)    1521.40   1561.37   -39.97 (VIOLATED)

The engine's chains end at their last flop by location, and in the new floorplan that flop can stand
in the centre column, about 100 um from the engine's west-end scan pins.

Not run
-------

The ECO rounds and the final stage were started on the routed database with the clock-tree views.
The GDS and sign-off need the routed engine, which R11 has not produced, so sign-off has not judged
this top.
