# Settings of the detailed-route stage (flow/route.tcl).

# P1g's route fell to one marker in 21 iterations (0 to 20) and 5 h 8 min on twelve threads, and the
# last iterations each took 20 to 35 minutes (R18). The router stops after iteration 20, and the
# markers left go to marker rounds, which route only the nets that they name again.
set route_end_iteration 20
# A marker round reads the database (28 minutes for its incremental step on twelve threads) and then
# repairs markers step by step, 10 to 25 minutes a step. On P1g's route the repair steps went from 427
# markers to 46, 20, 18 and 18 (R19), so a round stops after three repair steps and gives what is
# left to the next round, which routes those nets again from their guides.
set route_marker_steps 4
# Round 2 (R20) read 555 markers back and stood at 185 after its first repair step, mostly on the
# released clock-gate nets on M4 to M6. Each round spends 35 minutes reading the database and building
# every tile before it repairs anything, and the ECO stage's first round does the same, so the markers
# of the last round go to the ECO's first round, which routes their nets again with the nets it changes.
set route_marker_rounds 2
set route_markers_to_eco 1
# R23's round 0 ended with 31 markers at the macro groups' inner edges. A marker round spends about
# 35 minutes reading the database and building every tile before its first repair step, and the ECO
# stage's first round does the same and routes the markers' nets again with the nets that it changes,
# so a round that leaves 50 markers or fewer hands them to the ECO stage at once.
set route_markers_to_eco_at 50
