# Flat timing of sheki_eq at one corner in one mode, run in sta by flat_timing.py
set data [open $::env(FLAT_DATA) w]
fconfigure $data -translation lf
puts $data [join [list session $::env(FLAT_CORNER) $::env(FLAT_MODE) $::env(FLAT_ROLE)] \t]

proc record {args} {
  puts $::data [join $args \t]
}

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

# Liberty of one corner
foreach lib $::env(FLAT_LIBERTY) {
  read_liberty $lib
  record liberty $lib
}

# Netlists, partition first
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
  record netlist $netlist
}
link_design sheki_eq

# Cells without a timing model
# Physical-only cells (taps) come in as black boxes with no pins. A black box with pins would
# hide its paths, so it is recorded and fails the run.
set physical 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical] || [$inst liberty_cell] ne "NULL"} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $inst]]} {
    record unlinked [get_full_name $inst] [get_property $inst ref_name]
  } else {
    incr physical
  }
}
record physical $physical

# Parasitics
# The top's file first, then each partition copy's under its instance.
proc read_parasitics {} {
  foreach {path file} $::env(FLAT_SPEF) {
    if {$path eq "-"} {
      read_spef $file
    } else {
      read_spef -path $path $file
    }
  }
}
read_parasitics
foreach {path file} $::env(FLAT_SPEF) {
  record spef $path $file
}

# Constraints
set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
set ::env(SIGNOFF_ROLE) $::env(FLAT_ROLE)
set ::env(SIGNOFF_CORNER) $::env(FLAT_CORNER)
set ::clock_tree_built 1
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Partition memories
# The top's constraints see each partition as one macro. Flat, the partitions' memories get the
# derates that the partition's own constraints give them, since they have only a typical view.
set memories [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
set_timing_derate -early 1.10 -cell_check $memories
set_timing_derate -late 1.10 -cell_check $memories

foreach name [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $name ,] clock pin
  record reference $clock $pin
}

# Annotation
if {[llength $::env(FLAT_SPEF)]} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set loaded 0
  set unloaded 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [$pin net]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      record unannotated $name unknown
      incr loaded
      continue
    }
    set loads 0
    if {$net ni {"" NULL}} {
      set pins [$net connected_pin_iterator]
      while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
          incr loads
        }
      }
      $pins finish
    }
    if {$loads} {
      record unannotated $name loaded
      incr loaded
    } else {
      incr unloaded
    }
  }
  regexp {Found (\d+) partially unannotated drivers} $text -> partial
  record annotation $loaded $unloaded $partial
}

# Setup and hold
proc record_check {name side} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set violators [sta::endpoint_violation_count $side]
  if {$worst > 1e20} {
    record check $name none [ps $total] $violators - -
    return
  }
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  record check $name [ps $worst] [ps $total] $violators $start $end
}
record_check setup max
record_check hold min

# Boundary paths
# A through list of hierarchical pins that the tool dropped would return the design's worst path,
# so each path is also checked to cross the copy's boundary on a net of those pins.
proc crosses {path_end partition direction net_pins} {
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_full_name [get_property $point pin]]
    if {$previous ne "" && [dict exists $net_pins $previous] && [dict exists $net_pins $pin]} {
      set from_inside [string match $partition/* $previous]
      set to_inside [string match $partition/* $pin]
      if {$direction eq "input" && !$from_inside && $to_inside} {
        return yes
      }
      if {$direction eq "output" && $from_inside && !$to_inside} {
        return yes
      }
    }
    set previous $pin
  }
  return no
}

set boundary_start [clock milliseconds]
foreach partition {u_port0 u_port1 u_port2 u_port3} {
  foreach {interface patterns} $::env(FLAT_BOUNDARY) {
    set pins [get_pins -quiet [lmap pattern $patterns {string cat $partition/ $pattern}]]
    foreach direction {input output} {
      set through {}
      set net_pins {}
      foreach pin $pins {
        if {[get_property $pin direction] ne $direction} {
          continue
        }
        lappend through $pin
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
          dict set net_pins [get_full_name [$connected next]] 1
        }
        $connected finish
      }
      if {![llength $through]} {
        continue
      }
      set paths [find_timing_paths -through $through -path_delay min_max -group_path_count 1 -sort_by_slack]
      foreach side {max min} name {setup hold} {
        set worst ""
        foreach path $paths {
          if {[$path min_max] eq $side} {
            set worst $path
            break
          }
        }
        if {$worst eq "" || [$worst slack] > 1e20} {
          record boundary $partition $interface $direction [llength $through] $name none - - -
          continue
        }
        set start [get_full_name [get_property $worst startpoint]]
        set end [get_full_name [get_property $worst endpoint]]
        record boundary $partition $interface $direction [llength $through] $name [ps [$worst slack]] \
          $start $end [crosses $worst $partition $direction $net_pins]
      }
    }
  }
}
record duration boundary [format %.1f [expr {([clock milliseconds] - $boundary_start) / 1000.0}]]

# Sinks
# Each flop and memory clock pin gets the early and late arrival of its active edge from the
# clock port, less the edge's time in the clock's waveform.
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

# {early late}, each {clock seconds}, or ideal
proc clock_arrivals {vertex edge} {
  set early {}
  set late {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} {
        continue
      }
      if {$kind eq "ideal"} {
        $paths finish
        return ideal
      }
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
      if {$side eq "min"} {
        if {![dict exists $early $clock] || $time < [dict get $early $clock]} {
          dict set early $clock $time
        }
      } elseif {![dict exists $late $clock] || $time > [dict get $late $clock]} {
        dict set late $clock $time
      }
    }
    $paths finish
  }
  return [list $early $late]
}

proc record_sink {pin kind} {
  set name [get_full_name $pin]
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  if {$edge eq ""} {
    record unclocked $name $kind no_active_edge
    return
  }
  set arrivals [clock_arrivals $vertex $edge]
  if {$arrivals eq "ideal"} {
    record unclocked $name $kind ideal_clock
    return
  }
  lassign $arrivals early late
  if {![dict size $late]} {
    record unclocked $name $kind no_arrival
    return
  }
  dict for {clock time} $late {
    if {![dict exists $early $clock]} {
      record unclocked $name $kind no_early_arrival
      continue
    }
    record sink $name $kind $clock [ps [dict get $early $clock]] [ps $time]
  }
}

set flops 0
set memories 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  if {[string match fakeram* $cell]} {
    record_sink $pin sram
    incr memories
  } else {
    record_sink $pin flop
    incr flops
  }
}

# Partition clock pins
# A hierarchical pin has no timing node, so each partition's clock entry is timed at the cells
# that its clock net reaches first, the latest of them.
foreach partition {u_port0 u_port1 u_port2 u_port3} {
  set entry_early ""
  set entry_late ""
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $partition/clk]] {
    if {![$pin is_leaf] || ![$pin is_load]} {
      continue
    }
    set arrivals [clock_arrivals [lindex [$pin vertices] 0] rise]
    if {$arrivals eq "ideal" || ![dict exists [lindex $arrivals 1] clk]} {
      continue
    }
    set early [dict get [lindex $arrivals 0] clk]
    set late [dict get [lindex $arrivals 1] clk]
    if {$entry_late eq "" || $late > $entry_late} {
      set entry_early $early
      set entry_late $late
    }
  }
  if {$entry_late ne ""} {
    record entry $partition [ps $entry_early] [ps $entry_late]
  }
}

# Register count by cell name, for the record
set flop_cells [llength [get_cells -hierarchical -quiet -filter "ref_name =~ *DFF* || ref_name =~ SDF*"]]
set memory_cells [llength [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"]]
record registers $flops $memories $flop_cells $memory_cells

record end
close $data
