# ENGINE LATENCY
# An engine view gives the latency from its clk pin to its registers as clock tree path arcs, and the
# midpoint of their rising edges stands for its port registers. A view written before the engine's tree
# exists has a minimum of zero, because its arcs count from an ideal clock, so such a view adds none.
proc engine_latency_ps {lib_file} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set found {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \x7b\s*values\("([-0-9.e]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "clock: no $side clock tree path in $lib_file"
    }
    dict set found $side $value
  }
  if {[dict get $found min] == 0.0} {
    return 0.0
  }
  return [expr {([dict get $found min] + [dict get $found max]) / 2.0}]
}
