# usage: tclsh scripts/reset_x_vt_cells.tcl OUTPUT MODEL_FILE...
lassign $argv output
set models [lrange $argv 1 end]

# The kit's Verilog models exist for RVT only. Each LVT and SLVT cell is written as a module of its
# own name around the RVT model, since the three differ only in timing.
set channel [open $output w]
puts $channel "`timescale 1ns/1ps"
set cells 0
foreach file $models {
  set source [open $file r]
  set text [read $source]
  close $source
  foreach body [split [string map [list endmodule \x01] $text] \x01] {
    if {![regexp -indices {module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;} $body header name ports]} continue
    set name [string range $body {*}$name]
    set ports [string range $body {*}$ports]
    set body [string range $body [lindex $header 0] end]
    set ports [lmap port [split $ports ,] {string trim $port}]
    set declarations [regexp -all -inline -line {^\s*(?:input|output)\s+[^;]+;} $body]
    foreach vt {L SL} {
      if {$ports eq ""} {
        puts $channel "module ${name}_ASAP7_75t_$vt;\nendmodule\n"
        continue
      }
      puts $channel "module ${name}_ASAP7_75t_$vt ([join $ports {, }]);"
      foreach declaration $declarations {
        puts $channel "  [string trim $declaration]"
      }
      puts $channel "  ${name}_ASAP7_75t_R rvt ([join [lmap port $ports {string cat .$port ($port)}] {, }]);"
      puts $channel "endmodule\n"
    }
    incr cells
  }
}
close $channel

if {$cells == 0} {
  puts "reset_x_vt_cells: no RVT cell models in $models"
  exit 1
}
puts "reset_x_vt_cells: $cells cells, each in LVT and SLVT"
