# CLOCK TREE PADDING
# The tree builder balances every branch of core_clk to its slowest, and pads the faster
# branches with chains of delay buffers. Its own delay model puts each delay buffer about
# 6 ps under what the timer then gives it, so a branch with many of them ends late. In run
# multihost-3 the latest branch built without a delay buffer (page-table bank 0's write
# gate, on the far west tap) reached 291.7 ps in the tree stage's estimate, while the
# centre tap's register tree, which the short trunk to the centre had made the fastest,
# carried seven delay buffers and reached 330.4 ps; routed, it held the 304.1 ps worst
# insertion.
#
# With KW_TRIM_PADDING set, a delay buffer is taken out again when the latest register
# below it would still be no more than half the buffer's delay earlier than the latest
# register with no delay buffer on its path (the target). The buffer with the most
# registers below it goes first, and the clock is timed again after each one, so that a
# branch keeps the shape that the builder balanced and moves as a whole, and each branch
# ends with its latest register within half a delay buffer of the target. A first rule
# that also kept every register at or after the clock's earliest stopped 23 ps over the
# target on multihost-4's placement (306.8 against 283.6 ps in the tree stage's estimate).

proc trim_arrival {inst pin} {
  set name "[string map {\\ ""} [$inst getName]]/$pin"
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    utl::error FLW 941 "clock padding: no clock arrival at $name"
  }
  return $arrival
}

proc trim_clock_padding {} {
  set block [ord::get_db_block]
  set core_net [[$block findBTerm core_clk] getNet]
  set_propagated_clock [all_clocks]
  set removed 0
  set removed_delay 0.0
  for {set round 0} {$round < 200} {incr round} {
    estimate_parasitics -placement
    set arrivals {}
    foreach inst [registers_below $core_net] {
      dict set arrivals $inst [trim_arrival $inst CLK]
    }
    set padded {}
    set below {}
    foreach inst [$block getInsts] {
      if {![string match delaybuf_* [$inst getName]]} continue
      set registers [registers_below [[$inst findITerm Y] getNet]]
      dict set below $inst $registers
      foreach register $registers {
        dict set padded $register 1
      }
    }
    set target ""
    set earliest ""
    set latest ""
    dict for {inst arrival} $arrivals {
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
      }
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
      if {![dict exists $padded $inst] && ($target eq "" || $arrival > $target)} {
        set target $arrival
      }
    }
    if {$target eq ""} {
      utl::error FLW 942 "clock padding: every core_clk register has a delay buffer on its path"
    }
    if {$round == 0} {
      puts [format "Clock padding: registers %d, %d behind delay buffers, latest %.1f ps, target %.1f ps, earliest %.1f ps" \
        [dict size $arrivals] [dict size $padded] $latest $target $earliest]
    }
    set best ""
    set best_count 0
    dict for {inst registers} $below {
      if {![llength $registers]} continue
      set delay [expr {[trim_arrival $inst Y] - [trim_arrival $inst A]}]
      set late ""
      set early ""
      foreach register $registers {
        set arrival [dict get $arrivals $register]
        if {$late eq "" || $arrival > $late} {
          set late $arrival
        }
        if {$early eq "" || $arrival < $early} {
          set early $arrival
        }
      }
      if {$late - $delay >= $target - $delay / 2.0 && [llength $registers] > $best_count} {
        set best $inst
        set best_count [llength $registers]
        set best_delay $delay
      }
    }
    if {$best eq ""} {
      puts [format "Clock padding: %d delay buffers taken out (%.1f ps), latest %.1f ps against target %.1f ps, earliest %.1f ps" \
        $removed $removed_delay $latest $target $earliest]
      return
    }
    set input [[$best findITerm A] getNet]
    set output [[$best findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $best} continue
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$load findITerm $pin] connect $input
    }
    odb::dbInst_destroy $best
    odb::dbNet_destroy $output
    incr removed
    set removed_delay [expr {$removed_delay + $best_delay}]
  }
  utl::error FLW 943 "clock padding: no end after 200 rounds"
}
