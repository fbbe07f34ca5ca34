set handle [open $::env(VIEW)]
set lines [split [read $handle] \n]
close $handle

# rdr_valid's clock-to-output arc in the model moves by SHIFT ps: 150 ps early unless
# SHIFT gives another figure, such as 150 ps late in the early model.
set shift [expr {[info exists ::env(SHIFT)] ? $::env(SHIFT) : -150.0}]
set pin ""
set table ""
set changed 0
set out [open $::env(BAD_VIEW) w]
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set table ""
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)} $line -> table]} {
  } elseif {$pin eq "rdr_valid" && $table in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> lead values tail]} {
    set values [join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $shift}]}] ,]
    set line "$lead$values$tail"
    incr changed
  }
  puts $out $line
}
close $out
if {$changed != 2} {
  puts "rdr_valid has $changed delay tables in $::env(VIEW), not 2"
  exit 1
}
