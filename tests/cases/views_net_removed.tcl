set in [open $::env(VIEW)]
set out [open $::env(BAD_VIEW) w]

# The first loaded net loses its parasitics, and the second is renamed to a net that
# the netlist lacks.
set names {}
set held {}
set removed ""
set renamed ""
while {[gets $in line] >= 0} {
  if {[regexp {^\*(\d+) (\S+)$} $line -> index name] && ![llength $held]} {
    dict set names *$index $name
  }
  if {[string match {\*D_NET *} $line]} {
    set held [list $line]
    continue
  }
  if {[llength $held]} {
    lappend held $line
    if {$line ne "*END"} continue
    set net [lindex [lindex $held 0] 1]
    set loaded [llength [lsearch -all -regexp $held {^\*I \S+ I\y|^\*P \S+ O\y}]]
    if {$loaded && $removed eq ""} {
      set removed $net
    } elseif {$loaded && $renamed eq ""} {
      set renamed $net
      lset held 0 [lreplace [lindex $held 0] 1 1 kw_no_such_net]
      puts $out [join $held \n]
    } else {
      puts $out [join $held \n]
    }
    set held {}
    continue
  }
  puts $out $line
}
close $in
close $out
if {$removed eq "" || $renamed eq ""} {
  puts "fewer than two loaded nets in $::env(VIEW)"
  exit 1
}
puts "removed [expr {[dict exists $names $removed] ? [dict get $names $removed] : $removed}]"
puts "renamed [expr {[dict exists $names $renamed] ? [dict get $names $renamed] : $renamed}] to kw_no_such_net"
