source flow/lib/common.tcl
source flow/lib/checks.tcl

# A placed level with its scan chains, read against one SDC. Warnings of the SDC read are judged by make
# from the log, since OpenSTA reports an unmatched object only as a warning.
read_db $::env(CHECK_ODB)
read_timing_views
set sdc_file $::env(CHECK_SDC)
puts "check: reading $sdc_file"
read_constraints
puts "check: SDC read"
check_constrained
