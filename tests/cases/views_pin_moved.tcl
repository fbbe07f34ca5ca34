set handle [open $::env(VIEW)]
set lines [split [read $handle] \n]
close $handle

# obs_tag[3] moves 0.5 um east along the north edge
set inside 0
set moved 0
set out [open $::env(BAD_VIEW) w]
foreach line $lines {
  if {[string trim $line] eq {PIN obs_tag[3]}} {
    set inside 1
  } elseif {$inside && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead x1 y1 x2 y2]} {
    set line [format "%s%.3f %s %.3f %s ;" $lead [expr {$x1 + 0.5}] $y1 [expr {$x2 + 0.5}] $y2]
    set inside 0
    incr moved
  }
  puts $out $line
}
close $out
if {$moved != 1} {
  puts "obs_tag\[3\] has no RECT in $::env(VIEW)"
  exit 1
}
