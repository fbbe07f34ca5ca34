set ::env(HOLD_SLACK_MARGIN) $::env(KW_ROUTE_HOLD_MARGIN)
puts "Route: hold repair margin $::env(HOLD_SLACK_MARGIN) ps"

# SLEW ESTIMATE
# The worst routed slews came out 15 to 25% over their global-route estimates (309.0 ps in
# run base-18 and 331.6 ps in run multihost-7, against repair's 272 ps), and across the
# 5,768 routed nets of multihost-7 over 20 um, extraction gave M2 to M4 1.13 to 1.50 times
# the platform's resistance. Repair after global route takes those layers at 1.2 times
# the platform's figure and aims 20% under the limit.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set scaled {}
foreach line [split [read $rc_file] \n] {
  if {[regexp {^set_layer_rc -layer (M[234]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    set_layer_rc -layer $layer -resistance [expr {1.2 * $resistance}] -capacitance $capacitance
    lappend scaled $layer
  }
}
close $rc_file
if {[llength $scaled] != 3} {
  error "setRC.tcl gave resistances for '$scaled', not M2, M3 and M4"
}
set ::env(SLEW_MARGIN) 20
puts "Route: $scaled resistance at 1.2 times the platform's, slew margin $::env(SLEW_MARGIN)%"
