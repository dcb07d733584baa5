# GLOBAL ROUTE SETTINGS
# Read by flow/grt.tcl alone, so that changing them redoes global routing and nothing before it.

# The worst tenth of the nets go first in the congestion iterations, and the resistance-aware
# assignment moves them to the upper layers (M6 has a quarter of M2's resistance). In run G1 the
# global route before repair read -54.5 ps against run M's -167.4 ps (R15).
set grt_critical_nets_pct 10
set grt_resistance_aware 1

# The first round's wire repair runs on placement parasitics, and the whole design is then routed
# again. After the resistance-aware route of the spread placement (density 0.54), repair_design's
# incremental route stopped on a heap underflow (GRT-0183) on a net that it had just made (runs P1,
# P1a, P1e). Run P1g took this way through: +2.7 ps of setup at SS and +4.7 ps of hold at FF after
# the first round, and the second round's incremental repair ran through (R17).
set grt_first_repair_design placement

# The stage ends with a round that only resizes, after the last legalization: in run G1 it took the
# second round's -273 ps after legalizing to +2.2 ps (R15).
set grt_final_sizing 1

# Not yet taken (R15, run G4): a clock buffer beside each channel's macro clock pins, the clock groups
# balanced again on the routed wires, and repeaters kept beside their drivers in the channels.
set grt_macro_clock_buffers 0
set grt_clock_rebalance 0
set grt_clock_step_ps 20.0
set grt_driver_repeaters 0
# Not yet taken (R21, runs G1 and G1b): last rounds after the repair rounds and the sizing, on the
# rerouted wires (flow/lib/routed.tcl, last_rounds). Hold at FF read -43.0 ps after the global route
# and -43.8 ps on the detailed route's extraction (R20), so 10 ps of margin would cover the route.
# Slew moves more: two history read nets went from 409 and 427 ps on the global route's estimate to
# 586 and 568 ps extracted, so slew and capacitance would be repaired to 25% under their limits. The
# slew repair of a round took 14 minutes (1,200 buffers), but its hold repair did not finish a round
# on either kind of parasitics, so the engine runs none until hold repair at this stage is bounded.
set grt_last_rounds 0
set grt_slew_margin_pct 25
set grt_cap_margin_pct 25
set grt_hold_margin_ps 10
