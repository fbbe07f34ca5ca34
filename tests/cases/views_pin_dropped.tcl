set handle [open $::env(VIEW)]
set text [read $handle]
close $handle

# cpl_error leaves the model, so the top finds no Liberty pin for it
set start [string first {pin("cpl_error")} $text]
if {$start < 0} {
  puts "no pin cpl_error in $::env(VIEW)"
  exit 1
}
set depth 0
for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
  switch -- [string index $text $index] {
    "\{" { incr depth }
    "\}" {
      incr depth -1
      if {!$depth} break
    }
  }
}
set out [open $::env(BAD_VIEW) w]
puts -nonewline $out [string replace $text $start $index]
close $out
