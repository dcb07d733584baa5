R02: first engine placement
===========================

Commit 7fe4805 at ``COMPARE_BYTES`` = 12, ``make engine-place`` with 4 threads. The stage then ran
timing-driven global placement, scan stitching, ``repair_design`` and legalization, with no setup repair.

=====================  ============
figure                 value
=====================  ============
scan netlist WNS, SS   -446 ps (ideal wires, ``test_se`` held at 0)
placed WNS, SS         -709 ps
placed TNS, SS         -1,162 ns
placed hold WNS, FF    -7.0 ps (before the clock tree)
utilization            52.3%
cells                  101,111
SLVT                   0
placement runtime      1,122 s
=====================  ============

Before placement, 1,840 endpoints missed by more than 20 ps. The worst group (about 420 endpoints) was
the candidate filter's E5 representatives, whose path runs from the word pipeline through the row
writer's written-rows count and the bank grant into the filter in one cycle. The history SRAM inputs
missed by 222 ps, the row writer by 197 ps, the grant by 136 ps and the compare tree's start outputs by
103 ps. About 300 ps of the worst path was chains of BUFx2 that ABC put on wide fanouts.

The next run removes the synthesis buffers before global placement and repairs setup at SS after
legalization, and the RTL of the E4 and E5 stages is restructured.
