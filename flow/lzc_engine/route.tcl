# Settings of the detailed-route stage (flow/route.tcl).

# P1g's route fell to one marker in 21 iterations (0 to 20) and 5 h 8 min on twelve threads, and the
# last iterations each took 20 to 35 minutes (R18). The router stops after iteration 20, and the
# markers left go to marker rounds, which route only the nets that they name again.
set route_end_iteration 20
set route_marker_rounds 3
