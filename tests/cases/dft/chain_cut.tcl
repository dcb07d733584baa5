# Chain 3 skips the flop at position 500: the next flop takes its scan input from the net ahead of it.
set flops [lindex $chains 3 3]
set skipped [$block findInst [lindex $flops 500]]
set next [$block findInst [lindex $flops 501]]
set scan_in [$next findITerm SI]
$scan_in disconnect
$scan_in connect [[$skipped findITerm SI] getNet]
