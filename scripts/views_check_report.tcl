set views $::env(VIEWS_DIR)
set work $::env(VIEWS_CHECK_DIR)
set failures 0
set lines {}
proc line {{text ""}} { lappend ::lines $text }

line "Read-back of the views in $views"
line "Written from $::env(VIEWS_RESULTS) (6_final.odb sha256 [expr {$::env(ODB_SHA) eq "" ? "not readable" : "$::env(ODB_SHA)..."}])"
if {$::env(ODB_SHA) eq ""} {
  incr failures
}

# VIEWS
# A view that make did not build is listed with the first error of its session.
line
line "VIEWS"
set sessions {.v layout _pg.v layout .lef layout _func.sdc sdc_func _shift.sdc sdc_shift _slow.lib model_slow
  _fast.lib model_fast _slow_early.lib model_slow _fast_early.lib model_fast}
foreach suffix {.gds .v _pg.v .lef _func.sdc _shift.sdc _slow.lib _fast.lib _slow_early.lib _fast_early.lib _slow.spef
    _fast.spef _pins.csv _scan_chains.txt} {
  set file kittiwake$suffix
  if {[file exists $views/$file] && [file size $views/$file] > 0} {
    line [format "  %-26s %d bytes" $file [file size $views/$file]]
    continue
  }
  set reason "not built by make views"
  if {[dict exists $sessions $suffix]} {
    set log $::env(VIEWS_LOGS)/[dict get $sessions $suffix].log
    if {![file exists $log]} {
      append reason ", and its session never ran ($log)"
    } else {
      set handle [open $log]
      set errors [lsearch -all -inline -regexp [split [read $handle] \n] {^\[ERROR|^Error}]
      close $handle
      append reason [expr {[llength $errors] ? ": [lindex $errors 0]" : ", and its session log $log gives no error"}]
    }
  }
  line [format "  %-26s FAIL %s" $file $reason]
  incr failures
}

# STEPS
set steps {
  pins "PINS AGAINST THE PIN ORDER FILE"
  top_slow "ABSTRACT AND SLOW MODEL IN A TOP"
  top_fast "ABSTRACT AND FAST MODEL IN A TOP"
  func "FUNCTIONAL MODE SDC ON THE NETLIST"
  shift "SHIFT MODE SDC ON THE NETLIST"
  spef_slow "SLOW CORNER SPEF ON THE NETLIST"
  spef_fast "FAST CORNER SPEF ON THE NETLIST"
  ports_slow "SLOW MODELS AGAINST THE BLOCK'S OWN PORT TIMING"
  ports_fast "FAST MODELS AGAINST THE BLOCK'S OWN PORT TIMING"
}
dict for {step title} $steps {
  line
  line $title
  set file $work/$step.txt
  if {![file exists $file]} {
    line "  FAIL the step wrote no result, see its session log (check_$step)"
    incr failures
    continue
  }
  set handle [open $file]
  set results [split [string trim [read $handle]] \n]
  close $handle
  if {[lindex $results end] ne "STEP DONE"} {
    line "  FAIL the step stopped before its end, see its session log (check_$step)"
    incr failures
  }
  set rows {}
  foreach result [lrange $results 0 end-1] {
    set kind [lindex [split $result] 0]
    switch -- $kind {
      PASS - NOTE {
        line "  $result"
      }
      FAIL {
        line "  $result"
        incr failures
      }
      ROW {
        lappend rows [lrange $result 1 end]
      }
      default {
        line "  FAIL unparsed result line '$result'"
        incr failures
      }
    }
  }
  if {[llength $rows]} {
    line
    line "  Model minus block in slack, ps, with the worst port (positive is optimism of the model)"
    line [format "  %-12s %5s  %-26s %-26s %-26s %-26s" interface ports "input setup" "input hold" "output, latest" "output, earliest"]
    foreach row $rows {
      line [format "  %-12s %5s  %-26s %-26s %-26s %-26s" {*}$row]
    }
  }
}

line
if {$failures} {
  line "VIEWS CHECK FAIL: $failures failures"
} else {
  line "VIEWS CHECK PASS"
}
set handle [open $views/views_check.rpt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
