# The map lists the flops at positions 200 and 201 of chain 5 in the wrong order.
set flops [lindex $chains 5 3]
lset chains 5 3 [lreplace $flops 200 201 [lindex $flops 201] [lindex $flops 200]]
