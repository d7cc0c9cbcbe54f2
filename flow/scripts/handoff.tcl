# ==================================================================
# handoff.tcl : block timing model at one corner
# ==================================================================

# Only the corner of the view is loaded. With several corners in one
# session the fast view took the slow clock-to-output.
set corner $::env(AGG_HANDOFF_CORNER)
define_corners $corner
foreach library $::env(AGG_HANDOFF_LIBS) {
  read_liberty -corner $corner $library
}

read_db $::env(AGG_HANDOFF_ODB)
read_spef -corner $corner $::env(AGG_HANDOFF_SPEF)

# ------------------------------------------------------------------
# Mode constraints
# ------------------------------------------------------------------

# The model would count the SDC's port driver into every arc, so
# set_driving_cell is skipped and the top applies its own drivers. Port
# delays are only noted with their clock, because the arcs below are
# measured from the clock edge.
set port_clocks {}
proc note_port_delay {arguments} {
  set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
  foreach port [lindex $arguments end] {
    dict set ::port_clocks [get_full_name $port] [get_full_name $clock]
  }
}

foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename $command agg_$command
}
proc set_driving_cell {args} {}
proc set_input_delay {args} { note_port_delay $args }
proc set_output_delay {args} { note_port_delay $args }
read_sdc $::env(AGG_HANDOFF_SDC)
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename $command {}
  rename agg_$command $command
}

set_propagated_clock [all_clocks]

set model $::env(AGG_HANDOFF_LIB)
write_timing_model -library_name agg_top_$corner -cell_name agg_top $model.raw

# ------------------------------------------------------------------
# Arcs with the derates
# ------------------------------------------------------------------

# write_timing_model leaves out set_timing_derate (5% OCV here, 10% on the
# SRAMs), which made input setup and hold up to 38 ps optimistic at SS in
# run 008, and it gives each output one clock-to-output table, from the
# latest register. Every constraint and clock-to-output table is measured
# again with the derates, from the clock edge with no uncertainty, and the
# earliest clock-to-output goes into a second library for the top's -min
# analysis.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

set inputs {}
set outputs {}
dict for {name clock} $port_clocks {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock [get_clocks $clock] $port
    lappend inputs $name
  } else {
    set_output_delay 0 -clock [get_clocks $clock] $port
    lappend outputs $name
  }
}

# {pin timing_type table} values
set measured {}
foreach name $inputs {
  set port [get_ports $name]
  set period [get_property [get_clocks [dict get $port_clocks $name]] period]
  foreach edge {rise fall} {
    set setup [get_property $port slack_max_$edge]
    set hold [get_property $port slack_min_$edge]
    if {abs($setup) < 1e20} {
      dict set measured [list $name setup_rising ${edge}_constraint] [format %.5f [expr {$period - $setup}]]
    }
    if {abs($hold) < 1e20} {
      dict set measured [list $name hold_rising ${edge}_constraint] [format %.5f [expr {-$hold}]]
    }
  }
}

set input [open $model.raw]
set raw [read $input]
close $input

# Every load that indexes a table. A table may carry its own index in
# place of its template's.
set loads {}
foreach {match index} [regexp -all -inline {index_1\("([^"]+)"\)} $raw] {
  lappend loads {*}[split [string map {" " ""} $index] ,]
}
set loads [lsort -real -unique $loads]
if {![llength $loads]} {
  error "handoff: no load index in the timing model"
}

# OpenSTA keeps the parasitics it reduced for the first load it timed, so
# the SPEF is read again after each new load.
set late {}
set early {}
foreach load $loads {
  set_load -pin_load $load [get_ports $outputs]
  read_spef -corner $corner $::env(AGG_HANDOFF_SPEF)
  foreach name $outputs {
    set port [get_ports $name]
    set period [get_property [get_clocks [dict get $port_clocks $name]] period]
    foreach edge {rise fall} {
      dict set late [list $name cell_$edge $load] \
        [format %.5f [expr {$period - [get_property $port slack_max_$edge]}]]
      dict set early [list $name cell_$edge $load] [format %.5f [get_property $port slack_min_$edge]]
    }
  }
}

# ------------------------------------------------------------------
# Late and early libraries
# ------------------------------------------------------------------

# Output pins get no capacitance, because the tables are indexed by the
# load outside the block and already hold its own wire. Supply pins are
# left to the LEF.
proc write_library {raw path name constraints delays} {
  set lines {}
  set pin ""
  set type ""
  set table ""
  set index {}
  set skip 0
  set output 0
  foreach line [split $raw "\n"] {
    if {$skip} {
      incr skip [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      continue
    }
    if {[regexp {^\s*pin\("(VDD|VSS)"\)} $line]} {
      set skip 1
      continue
    }
    if {[regexp {^(\s*library \()[^)]+(\).*)$} $line -> head tail]} {
      set line "$head$name$tail"
    }
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {^\s*timing_type : (\S+);} $line -> type
    regexp {^\s*(\w+)\((\w+)\) \{} $line -> table
    if {[regexp {^\s*index_1\("([^"]+)"\)} $line -> loads]} {
      set index [split [string map {" " ""} $loads] ,]
    }
    if {[regexp {^\s*direction : output;} $line]} {
      set output 1
    } elseif {[regexp {^\s*direction : } $line]} {
      set output 0
    }
    if {$output && $pin ne "" && [regexp {^(\s*)capacitance : } $line -> indent]} {
      set line "${indent}capacitance : 0.0000;"
    }
    if {[regexp {^(\s*)values\(} $line -> indent]} {
      set values {}
      if {[dict exists $constraints [list $pin $type $table]]} {
        set values [dict get $constraints [list $pin $type $table]]
      } elseif {$type eq "rising_edge"} {
        foreach load $index {
          if {[dict exists $delays [list $pin $table $load]]} {
            lappend values [dict get $delays [list $pin $table $load]]
          }
        }
      }
      if {[llength $values]} {
        set line "${indent}values(\"[join $values ,]\");"
      }
    }
    lappend lines $line
  }
  set file [open $path w]
  puts -nonewline $file [join $lines "\n"]
  close $file
}

write_library $raw $model agg_top_$corner $measured $late
write_library $raw [file rootname $model]_early.lib agg_top_${corner}_early $measured $early
file delete $model.raw
