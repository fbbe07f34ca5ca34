set handle [open $::env(VIEW)]
set lines [split [read $handle] \n]
close $handle

# The functional SDC loses ring_clk and names a register that the netlist lacks
set dropped 0
set out [open $::env(BAD_VIEW) w]
foreach line $lines {
  if {[string match "create_clock -name ring_clk *" $line]} {
    incr dropped
    continue
  }
  puts $out $line
}
puts $out {set_false_path -to [get_pins {u_migrate.retired_count_reg/D}]}
close $out
if {$dropped != 1} {
  puts "no create_clock for ring_clk in $::env(VIEW)"
  exit 1
}
