R01: engine synthesis at three compare depths
=============================================

Commit 7fe4805 RTL (the depth passed as ``COMPARE_BYTES`` on make's command line), ``make engine-synth``,
one Yosys thread each, SS libraries with LVT and RVT.

=========  ==========  ===============  ==================  ==========
depth      cells       buffers and ties  cell area (um2)     runtime
=========  ==========  ===============  ==================  ==========
8          79,168      14,256           8,696               121 s
9          78,541      13,852           8,640               172 s
12         84,197      14,632           9,222               139 s
=========  ==========  ===============  ==================  ==========

The plan estimated 27,000 cells per engine. The counts are near three times that at every depth. About
8,000 of the cells are flops and another 10,000 are the inverters that follow each DFFHQN output, and
the candidate filter alone has 26,000 cells at depth 12. We correct the planned size in the plan rather
than the design.

Depth 8 has the nearest count but cannot start a match at byte 0 of a word, because a START at byte i
needs 9 - i equal bytes. At depth 8 the top bench failed two runs: the zero block of 64 KB gave no copy
(matches) and the residue injection found no match to corrupt (config). At depth 9 every run passed
except the listed records run, with the same figures as at depth 12 (throughput 32.0 GB/s, 177 split
offsets, largest offset 32,720). We chose depth 9.
