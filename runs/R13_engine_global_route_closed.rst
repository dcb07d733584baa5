R13: engine global route without overflow, and its timing
===========================================================

Run R11 left the redrawn engine with a global route that did not converge (run D, 168 overflows) and
a clock tree with 183 ps of register skew that had not been traced (run D3b). This record traces both,
tries four changes side by side at four threads each, and builds the engine on the ones that held
(run M, commit f003190). Every figure here is the flow's own, on estimated or global-route
parasitics with the SRAMs' typical-only timing views, so all of them are estimates. No detailed route
was run, and no sign-off judged these databases.

Skew after the tree (D3b)
-------------------------

The late group of D3b was bank 3's low data collar: its 128 registers arrived at 556 to 567 ps,
against 412 ps for the other groups' mean. The clock gate stands in channel F at (362.3, 21.9) um and
its own input arrives in step with bank 2's, but the tree below it ran up to the channel's mouth and
down again::

  u_history/g_bank[3].u_low/_961_/CLK           ICGx1      (362.3, 21.9)   311.4 ps
  clkbuf_0_u_history/g_bank[3].u_low/_418_/A    BUFx12     (363.6, 84.8)   418.2 ps
  clkbuf_3_7_0_.../A                            BUFx12     (362.4, 31.9)   496.9 ps
  read_q[47]_reg/CLK                                       (363.3, 14.9)   567.0 ps

The tree builder had put the subtree's root at the centre of its sinks, inside channel F. The fence
rule lets a placed cell join a fence only when it stands in the channel or at its mouth, and one of
the buffers below it stood 0.04 um east of the channel's edge, so none of the chain joined, and the
fences' settling moved them all to the mouth. Ninety-nine added cells were so left out. A cell whose
loads are all in a fence now joins it when its driver is in the fence too or when it stands within
2 um of the channel, and a joined cell that stands outside its fence moves to the centre of its loads
(``fence_new_cells`` in flow/lib/detours.tcl). In run F, D3b's flow with that rule alone, the late
registers' spread fell to 144 ps (384 to 528 ps), and bank 3's group to the common mean.

Global-route congestion
-----------------------

Run D's congestion report put most of its overflow at the mouths of the east data channels E and F,
under the token FIFO. A count of the cells in the band over the east group found 770 um2 of
``u_fifo`` there, drawn by the token pins at the die's east end. Four changes were tried from D3b's
flow:

======  =====================================================  =================================================
run     change                                                 result
======  =====================================================  =================================================
F       fence rule above                                       extra iterations went on (22 of 50, stopped)
P       F, and token pins moved to the east group's inner end   still iterating at 35 of 50 (stopped)
Q       P, and each scan chain's ends at its pins              still iterating at 14 of 50 (stopped)
W       Q, with the data channels 12.96 um wide                -121.4 ps at SS after the tree (stopped)
Z       Q, with adjustments 0.25 on M2, 0.15 on M3, 0 above    no overflow after 11 extra iterations
======  =====================================================  =================================================

A short route of three iterations on F's and P's trees (a probe, not the stage) showed where the
first routes overflow: horizontally below the band at the inner edges of both groups, where every
wire of a group's channels crosses the hash stacks on M6 alone (x 80 to 120 um and 240 to 280 um,
y 0 to 60 um). The router then moves them up into the band, whose vertical access over the channels
is what was left over in D. The adjustments of 0.10 on M4 to M6 kept a tenth of M6 from the only
layer that crosses the macros, and Z, with M3 at 0.15 and M4 to M6 whole, converged.

Wider data channels (W) let the placer spread the logic over the whole band, and the filter's
reach paths grew to -121.4 ps after the tree, against -26.0 ps for Q; W was stopped and the
channels stay 9.72 um wide.

Run M: the engine on the changes that held
------------------------------------------

Run M builds commit f003190 from synthesis: the fence rule, the token pins at the east third of the
pin edge, the BIST fail bits beside ``clk`` in the middle, the scan chain ends at their pins, and Z's
adjustments. In P and Q the worst path after the tree had been ``bist_fail[11]`` at -26 ps, bank 3's
fail register 370 um from its pin at the west end; with the fail bits in the middle it is gone.

=====================================  ============  ============  ==============  ==============
run M, at SS unless noted              placement     clock tree    global route    after repair
=====================================  ============  ============  ==============  ==============
setup WNS                              +7.0 ps       -43.5 ps      -167.4 ps       -187.2 ps
setup TNS                              0             \-            -26.37 ns       -3.60 ns
hold WNS at FF                         -10.4 ps      +3.5 ps       -83.8 ps        -24.1 ps
utilization                            51.99%        53.81%        54.06%          55.13%
register mean, skew (late)             \-            455.9, 112.5  \-              477.4, 140.8
=====================================  ============  ============  ==============  ==============

The global route converged with no overflow; the stage, two repair rounds included, took 51 minutes
on four threads. The first repair round read -237.5 ps (TNS -12.1 ns) and the second -187.2 ps (TNS
-3.6 ns). Its worst paths run from the channels at the west end to the centre column::

  u_history/g_bank[0].u_high/read_q[108]_reg/QN   SDFHx1                   629.3 ps
  u_history/g_bank[0].u_high/_440_/Y              INVx2    43.0 fF  352 ps slew    751.2 ps
  g_lane[0].u_aligner/wire24712/Y                 BUFx12f  37.2 fF         972.2 ps
  g_lane[0].u_aligner/wire24711/Y                 BUFx12f  16.0 fF        1172.3 ps
  g_lane[0].u_aligner/source8[60]_reg/D                                   -178.0 ps slack

  u_rows/higher_source[1]_reg -> ... -> u_history/wire37160 (222.7 ps) -> ...
  u_history/g_bank[0].u_high/g_data.u_ram/u_macro/wd_in[11]               -187.2 ps slack

Two causes show in them. The read register's inverter drives a 43 fF wire at 352 ps of slew, over
the 320 ps limit, and the wire segments behind it take about 200 ps each: these are wires that the
router moved from the row to the band, and repair at global route did not rebuffer them. And the launching clock of channel A's
collar arrives at 541.6 ps, 64 ps after the mean, behind five delay buffers whose first hangs 160 ps
from its leaf.

Repair at global route
----------------------

With global-route parasitics, repair_design legalizes the buffers that it inserts itself. In run Z
a long-wire buffer over a macro column (``u_history/wire32210``) found no site within the
legalizer's 100 rows and 500 sites, and the stage stopped (DPL-0036); run M's repair_design was given
``-max_wire_length 1000`` so that it left wire length alone, which let the stage finish and left the
detours above unbuffered. The stage now catches a stopped repair_design, legalizes by the flow's own
rules (a cell over a macro goes to the band, with the whole core in reach) in an incremental route of
its own, and repairs again (``repair_design_legal`` in flow/grt.tcl). Run T1 repeated M's global route
with it and with wire repair back on. On M's placement repair_design did not stop (794 buffers, 128
resized), and the stage ended at the same figures as M to 0.1 ps: -187.2 ps at SS, TNS -3.60 ns, and
-24.1 ps of hold at FF, in 60 minutes. So the detours are not a matter of wire-length repair: the
next step is to shorten them, by a copy of the grant's and the row writer's outputs at each group's
inner edge or a stage of their own (plan, section Floorplan), and to bring channel A's clock group
back to the mean.

Not run
-------

No detailed route was started: the threshold for one is about 30 ps of setup and 50 ps of
hold at global route after repair, and M reads -187 ps. The ECO rounds, now shared by both levels
(flow/eco.tcl, flow/eco_extract.tcl) and in the chain to final at both, have not run on a routed
engine. Sign-off has not judged this floorplan; its latest figures are still R08's and R09's.
