source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

set step $::env(VIEWS_STEP)
set results $::env(VIEWS_RESULTS)
set out $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)

# DESIGN AND LIBERTY
# The session loads the corners in CORNERS, except for a timing model, below.
if {$step ni {slow fast}} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $results/6_final.odb
}

# NETLISTS AND ABSTRACT
if {$step eq "layout"} {
  write_verilog -remove_cells [find_physical_only_masters] $out/$design.v
  # Taps and decaps stay in the supply netlist, since they join the rails. Only fill goes.
  write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $out/${design}_pg.v
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  exit
}

# DERATED LIBERTY AND PARASITICS
# write_timing_model sets the SDC's derates aside while it measures. A model's session
# therefore reads copies of the corner's Liberty and of the SPEF scaled by the SDC's late
# derates for max analysis and by its early ones for min, so that every arc carries them.
if {$step in {slow fast}} {
  if {[llength $::env(CORNERS)] != 1 || $step ne $::env(CORNERS)} {
    utl::error FLW 951 "a timing model needs its own corner alone, not '$::env(CORNERS)'"
  }
  set libs $::env([string toupper $step]_LIB_FILES)
  set derated $::env(MODEL_DERATED)/$step
  foreach edge {late early} {
    puts [exec python3 scripts/derate_views.py --sdc $::env(MODEL_SDC) --edge $edge \
      --out $derated/$edge --spef $results/6_final.spef {*}$libs]
  }
  define_corners $step
  foreach lib $libs {
    set name [file tail [string map {.gz ""} $lib]]
    read_liberty -corner $step -max $derated/late/$name
    read_liberty -corner $step -min $derated/early/$name
  }
  read_db $results/6_final.odb
  read_spef -corner $step -max $derated/late/6_final.spef
  read_spef -corner $step -min $derated/early/6_final.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/6_final.spef
  }
}
set ::clock_tree_built 1

# CONSTRAINTS BY MODE
# The port budgets count from a register chosen against the routed clock tree, and
# write_sdc gives that register by name, so the written file stands without the
# sign-off helper.
if {$step in {func shift}} {
  source constraints/$step.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out/${design}_$step.sdc
  exit
}

# ARRIVALS AT THE OUTPUTS
# The model's SDC on the plain corner, for each output, clock and edge: the latest and
# the earliest arrival (ps) and the SDC's load on the port (fF).
if {$step eq "arrivals"} {
  source $::env(MODEL_SDC)
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  set handle [open $::env(MODEL_ARRIVALS) w]
  puts $handle "# port clock edge latest earliest (ps) load (fF), corner $::env(CORNERS), from $results/6_final.odb"
  foreach port [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]] {
    set load [format %.4f [expr {[sta::port_ext_pin_cap [get_ports $port] max] * 1e15}]]
    foreach clock [all_clocks] {
      foreach edge {rise fall} {
        # A path end lives only until the next search, so each arrival is read at once.
        set arrivals {}
        foreach side {max min} {
          set end [lindex [find_timing_paths -from $clock -${edge}_to [get_ports $port] -path_delay $side] 0]
          if {$end ne ""} {
            lappend arrivals [format %.4f [expr {[$end data_arrival_time] * 1e12}]]
          }
        }
        if {![llength $arrivals]} continue
        if {[llength $arrivals] != 2} {
          utl::error FLW 954 "$port from [get_name $clock] $edge: only one of the latest and earliest arrivals is timed"
        }
        puts $handle "$port [get_name $clock] $edge [join $arrivals] $load"
      }
    }
  }
  close $handle

  # Bounds without clock latency
  # An input bounded by set_max_delay -ignore_clock_latency gets a setup arc from
  # write_timing_model that counts the clock's insertion delay, which the bound leaves
  # out. The arc the top needs is the bound less the input's slack, with its delay set
  # to zero from the clock, as the chip's own constraint would start it.
  set handle [open $::env(MODEL_SDC)]
  set bounds {}
  foreach line [split [read $handle] \n] {
    if {![regexp {^set_max_delay\s+(\S+)\s+-ignore_clock_latency\s+-from\s+\[get_ports\s+\{([^\}]+)\}\]\s*$} $line -> bound ports]} continue
    if {![string is double -strict $bound]} {
      utl::error FLW 955 "bound '$bound' in '$line' is no number"
    }
    foreach port $ports {
      lappend bounds $port $bound
    }
  }
  close $handle
  if {![llength $bounds]} {
    utl::error FLW 958 "$::env(MODEL_SDC) bounds no input by set_max_delay -ignore_clock_latency"
  }
  set handle [open $::env(MODEL_BOUNDS) w]
  puts $handle "# port clock rise fall: setup or recovery arc (ps) of an input bounded without clock\
    latency, '-' for an edge without a timed path, from $::env(MODEL_SDC)"
  foreach {port bound} $bounds {
    set object [get_ports $port]
    set end [lindex [find_timing_paths -from $object -path_delay max] 0]
    if {$end eq ""} {
      utl::error FLW 956 "$port is bounded by set_max_delay but has no timed path"
    }
    set_input_delay 0 -clock [get_property $end startpoint_clock] $object
    set margins {}
    set clocks {}
    # An input that reaches only asynchronous clears (ring_rst_n) is checked on its release
    # alone: its other edge has no timed path and is written as '-'.
    foreach edge {rise fall} {
      set end [lindex [find_timing_paths -${edge}_from $object -path_delay max] 0]
      if {$end eq ""} {
        lappend margins -
        continue
      }
      lappend clocks [get_name [get_property $end endpoint_clock]]
      lappend margins [format %.4f [expr {$bound - [$end slack] * 1e12}]]
    }
    if {[llength [lsort -unique $clocks]] != 1} {
      utl::error FLW 957 "$port reaches registers of the clocks $clocks"
    }
    puts $handle "$port [lindex $clocks 0] [join $margins]"
  }
  close $handle
  exit
}

# TIMING MODEL OF ONE CORNER
# The SDC here has no set_driving_cell, because write_timing_model would add the clock
# port's driver to every arc. Source latency is zeroed, as it belongs to the chip clock.
source $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set model $out/${design}_$step.lib
write_timing_model -library_name ${design}_$step -cell_name $design $model

# SUPPLY PINS
# write_timing_model lists the supply ports as signal inputs, which a top would have
# to connect. They become pg_pins at the corner's nominal voltage, as in the abstract.
set handle [open $model]
set text [read $handle]
close $handle
if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;\n} $text -> voltage]} {
  utl::error FLW 952 "$model has no nom_voltage"
}
set voltage_maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$bterm getName]
  append voltage_maps "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);\n"
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set pin_group "pin\\(\"$name\"\\) \\{\[^{}\]*\\}"
  if {![regsub $pin_group $text "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }" text]} {
    utl::error FLW 953 "$model has no pin $name to turn into a pg_pin"
  }
}
regsub {nom_voltage\s*:\s*[0-9.]+\s*;\n} $text "&$voltage_maps" text
set handle [open $model w]
puts -nonewline $handle $text
close $handle

# EARLY COPY FOR MIN ANALYSIS
# write_timing_model gives each clock-to-output arc the latest arrival at the output,
# which a top would also use for hold. The arrivals session has measured, for each
# output, clock and edge, the latest and the earliest arrival as sign-off times the
# block: the corner's own Liberty and SPEF with the SDC's derates and load.
# scripts/early_model.py writes the early copy, whose clock-to-output tables give the
# earliest arrival at that load, and which the chip reads with read_liberty -min.
# The setup arcs of the inputs bounded without clock latency are set from the same
# session's figures, in the model and in the early copy.
puts [exec python3 scripts/early_model.py --model $model --arrivals $::env(MODEL_ARRIVALS) \
  --bounds $::env(MODEL_BOUNDS) --early $out/${design}_${step}_early.lib]
