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
# The stage ends with one last round on the rerouted wires (flow/lib/routed.tcl, last_rounds): slew
# and capacitance repaired to 25% under their limits, since the detailed route took two history read
# nets from 409 and 427 ps on the global route's estimate to 586 and 568 ps extracted (R20), then a
# sizing round. With the clock on M5 and M6 the stage ended at +10.0 ps of setup, -15.8 ps of hold at
# FF and 197 slew pins (run E1); the last round's 1,131 buffers left 40 slew pins and -46.5 ps of
# setup (run E3), and the sizing round brought setup back to +10.0 ps with 25 resized cells (run E4),
# hold -19.3 ps at FF (R22). Its hold repair stalled on global-route parasitics in runs G1 (R21) and E2
# (R22), so hold is left to the ECO stage.
set grt_last_rounds 1
set grt_last_hold 0
set grt_slew_margin_pct 25
set grt_cap_margin_pct 25
set grt_hold_margin_ps 10
