R14: top on run M's clock-tree views, routed, first ECO round stopped
=====================================================================

The top was rebuilt from synthesis around the abstract and clock-tree views of the engine of run M
(R13, commit f003190), in a folder of its own, with the engine views held by ``make -o``. The
engine's token pins now stand at the east third of its pin edge, its BIST fail bits in the middle,
and each engine scan chain ends at the flop nearest its scan output pin. The outline is unchanged:
816.480 x 272.160 um.

=====================================  ============  ============  ============  ============
stage, at SS unless noted              placement     clock tree    global route  ECO round 0
=====================================  ============  ============  ============  ============
setup WNS                              +24.0 ps      -55.5 ps      -76.9 ps      -48.1 ps
setup TNS                              0             -1.67 ns      -0.24 ns      \-
hold WNS at FF                         -42.3 ps      -86.5 ps      +1.2 ps       -55.4 ps
cells                                  22,659        34,686        35,644        \-
runtime, threads                       3.5 min, 4    7.5 min, 4    6.0 min, 4    41 min route, 6
=====================================  ============  ============  ============  ============

The engines' scan outputs, which missed by 94 ps at R12's global route, now miss by 8.6 ps
(``test_so[25]``). The worst path is ``m_tok1_ready`` into the clock gate ``_20755_`` (-76.9 ps):
the token ready enters at the east edge and gates the dealer's beat buffers at the west, with the
500 ps input budget. The engines' clock pins stand within 4.9 ps (late) and 24.2 ps (early) of the
registers' mean at global route.

The detailed route ended with no violation. The ECO rounds (flow/eco.tcl, now with setup and hold
repair) began on the extracted route with 6 slew, 1 capacitance, 6 setup and 311 hold misses (hold
-55.4 ps at FF against the clock-tree views). The round's incremental detailed route stopped::

  [ERROR DRT-1231] Pin u_dealer.g_lane\[1\].u_beat_buffer.entry1\[37\]_reg/SI does not have access point

The router finds no access point on a pin whose net the round did not change. The known way on is
to release the wires of such nets too and route again; that is not in flow/eco.tcl yet, so the ECO
stage has not converged at the top and the top has no final database on these views.
