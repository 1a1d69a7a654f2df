# Repair of the markers that the detailed router leaves
#
# Run T9's route kept 15 to 18 markers from its 22nd iteration on and still 6 at its 45th: two
# spine pins that the pin placer set on the last M5 tracks beside a partition's edge, one access
# to a partition pin that sits against the partition's own M6 strap, and the rest spacings to the
# power grid's M2 to M5 via stacks in the spine's north-west corner. The pins
# move to the nearest free track at least PIN_EDGE_CLEARANCE from the partition, the wires of
# every signal net under a marker and of the cells' nets around it are taken out, and the router
# routes them again from the guides. Markers that are still there after that get a second round,
# in which the cells beside them move a few sites. The stage fails when markers remain.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/5_route_drc.rpt

# Markers of a router report: a list of {type layer x0 y0 x1 y1 sources}
proc read_markers { file } {
  set markers {}
  set stream [open $file]
  set type ""
  set sources ""
  while { [gets $stream line] >= 0 } {
    if { [regexp {^violation type: (.*)$} $line -> type] } {
      set sources ""
    } elseif { [regexp {^\s*srcs: (.*)$} $line -> sources] } {
      # split, since reading the line as a list would drop the escapes of the names
      set sources [split [string trim $sources]]
    } elseif { [regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer] } {
      lappend markers [list $type $layer $x0 $y0 $x1 $y1 $sources]
    } elseif { [string trim $line] ne "" } {
      close $stream
      utl::error FLW 931 "route repair: unparsed line in $file: $line"
    }
  }
  close $stream
  return $markers
}

# Objects named in a report
# The router writes a name as the database holds it, where the netlist's bus bits keep their
# escaped brackets (sp_set_prb\[9\]); a top port is held without them.
proc report_object { kind name } {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {"\\\[" "\[" "\\\]" "\]"} $name]] {
    set object [$block find$kind $candidate]
    if { $object ne "NULL" } {
      return $object
    }
  }
  return NULL
}

set markers [read_markers $report]
utl::info FLW 932 "route repair: [llength $markers] markers after the detailed route"
if { [llength $markers] == 0 } {
  return
}
file copy -force $report $::env(REPORTS_DIR)/5_route_drc_main.rpt
orfs_write_db $::env(RESULTS_DIR)/5_2_route_main.odb
global_route -start_incremental

# Pins beside a partition
# A top pin under a marker with a partition moves along its edge, away from the partition, to the
# nearest track whose neighbours carry no other pin.
set clearance [expr {round($::env(PIN_EDGE_CLEARANCE) * $dbu)}]
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend partitions $inst
  }
}
set pin_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_boxes [list [$bterm getName] [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
}
set moved_pins {}
foreach marker $markers {
  lassign $marker type layer x0 y0 x1 y1 sources
  set pin_names {}
  set touches_partition 0
  foreach source $sources {
    if { [regexp {^net:(.*)$} $source -> name] } {
      set bterm [report_object BTerm $name]
      if { $bterm ne "NULL" } {
        lappend pin_names [$bterm getName]
      }
    } elseif { [regexp {^inst:(.*)$} $source -> name] } {
      set inst [report_object Inst $name]
      if { $inst ne "NULL" && [[$inst getMaster] isBlock] } {
        set touches_partition 1
      }
    }
  }
  if { !$touches_partition } {
    continue
  }
  foreach name $pin_names {
    if { [lsearch -exact $moved_pins $name] >= 0 } {
      continue
    }
    set bterm [$block findBTerm $name]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set pin_layer [[$box getTechLayer] getName]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    if { [$box yMin] != [[$block getDieArea] yMin] } {
      utl::error FLW 933 "route repair: $name is not on the south edge, which is the only edge handled"
    }
    set pitch [[$box getTechLayer] getPitch]
    # direction away from the nearest partition edge
    set nearest ""
    set distance 1e12
    foreach inst $partitions {
      set inst_box [$inst getBBox]
      foreach edge [list [$inst_box xMin] [$inst_box xMax]] {
        set gap [expr {abs(([$box xMin] + [$box xMax]) / 2 - $edge)}]
        if { $gap < $distance } {
          set distance $gap
          set nearest $edge
        }
      }
    }
    set step [expr {([$box xMin] + [$box xMax]) / 2 > $nearest ? $pitch : -$pitch}]
    set x [$box xMin]
    set found 0
    for { set count 0 } { $count < 200 } { incr count } {
      set x [expr {$x + $step}]
      set centre [expr {$x + $width / 2}]
      if { abs($centre - $nearest) < $clearance } {
        continue
      }
      set free 1
      foreach other $pin_boxes {
        lassign $other other_name other_x0 other_x1 other_y0 other_y1
        if { $other_name ne $name && $other_y0 == [$box yMin] && \
               $other_x1 > $x - $pitch && $other_x0 < $x + $width + $pitch } {
          set free 0
          break
        }
      }
      if { $free } {
        set found 1
        break
      }
    }
    if { !$found } {
      utl::error FLW 934 "route repair: no free track for $name"
    }
    set location [list [expr {double($x + $width / 2) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    utl::info FLW 935 "route repair: pin $name from [expr {double([$box xMin]) / $dbu}] to [lindex $location 0] um"
    place_pin -pin_name $name -layer $pin_layer -location $location \
      -pin_size [list [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]] -force_to_die_boundary
    lappend pin_boxes [list $name $x [expr {$x + $width}] [$box yMin] [$box yMax]]
    lappend moved_pins $name
  }
}

# Nets to reroute
# Every signal net named by a marker, and the nets of the cells within REPAIR_HALO of it, so that
# the router has room to move its neighbours too.
set halo [expr {round($::env(REPAIR_HALO) * $dbu)}]
set reroute [dict create]
foreach name $moved_pins {
  dict set reroute [[$block findBTerm $name] getNet] 1
}
foreach marker $markers {
  lassign $marker type layer x0 y0 x1 y1 sources
  foreach source $sources {
    if { [regexp {^net:(.*)$} $source -> name] } {
      set net [report_object Net $name]
      if { $net eq "NULL" } {
        utl::error FLW 936 "route repair: no net $name"
      }
      if { ![$net isSpecial] } {
        dict set reroute $net 1
      }
    }
  }
  set west [expr {round($x0 * $dbu) - $halo}]
  set south [expr {round($y0 * $dbu) - $halo}]
  set east [expr {round($x1 * $dbu) + $halo}]
  set north [expr {round($y1 * $dbu) + $halo}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [[$inst getMaster] isBlock] || [$box xMax] < $west || [$box xMin] > $east || \
           [$box yMax] < $south || [$box yMin] > $north } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" } {
        dict set reroute $net 1
      }
    }
  }
}
foreach net [dict keys $reroute] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
utl::info FLW 937 "route repair: [dict size $reroute] nets rerouted, [llength $moved_pins] pins moved"

# Route again
# The router can stop at a pin without an access point (DRT-1231) on a net that was not taken out.
# That net's wires go too, and the route starts again.
# The error's own message gives only its number, so the log is read for the pin.
proc route_again { report } {
  set attempts 0
  while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/maze_repair.log \
                         -verbose 1} message]
    set log [utl::teeStringEnd]
    if { !$failed } {
      return
    }
    incr attempts
    if { $attempts > 5 || ![regexp {Pin (\S+) does not have access point} $log -> pin_name] } {
      utl::error FLW 940 "route repair: detailed route failed: $message"
    }
    set separator [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$separator - 1}]]
    set inst [report_object Inst $inst_name]
    if { $inst eq "NULL" } {
      utl::error FLW 941 "route repair: no instance for pin $pin_name"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$separator + 1}] end]]
    set net [$iterm getNet]
    utl::info FLW 942 "route repair: $pin_name without access, wires of [$net getName] taken out"
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}
route_again $report
set left [read_markers $report]

# Second round: cells beside a marker move
# Run R2's repair rerouted 246 nets and ended with the same five markers where it started, three
# of them spacings to the grid's M3 shapes beside cells' pins. Where markers remain, the standard
# cells within REPAIR_HALO of each move REPAIR_SHIFT_SITES sites away from its centre, every other
# cell held where it is, and the nets of the moved cells, the nets named by the markers and every
# net whose wires cross a marker's halo are routed again.
if { [llength $left] > 0 } {
  utl::info FLW 943 "route repair: [llength $left] markers after the reroute, cells beside them move"
  file copy -force $report $::env(REPORTS_DIR)/5_route_drc_repair1.rpt
  global_route -start_incremental
  set shift_sites $::env(REPAIR_SHIFT_SITES)
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set boxes {}
  set movers [dict create]
  foreach marker $left {
    lassign $marker type layer x0 y0 x1 y1 sources
    set west [expr {round($x0 * $dbu) - $halo}]
    set south [expr {round($y0 * $dbu) - $halo}]
    set east [expr {round($x1 * $dbu) + $halo}]
    set north [expr {round($y1 * $dbu) + $halo}]
    lappend boxes [list $west $south $east $north]
    set centre [expr {($west + $east) / 2}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if { [$box xMax] < $west || [$box xMin] > $east || [$box yMax] < $south || [$box yMin] > $north } {
        continue
      }
      if { [[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED" } {
        continue
      }
      set step [expr {([$box xMin] + [$box xMax]) / 2 >= $centre ? 1 : -1}]
      dict set movers $inst [expr {$step * $shift_sites * $site_width}]
    }
  }
  if { [dict size $movers] == 0 } {
    utl::warn FLW 944 "route repair: no movable cell beside the [llength $left] markers"
  }
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $movers $inst] } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  dict for {inst offset} $movers {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $offset}] $y
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set reroute [dict create]
  dict for {inst offset} $movers {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" } {
        dict set reroute $net 1
      }
    }
  }
  foreach marker $left {
    foreach source [lindex $marker 6] {
      if { [regexp {^net:(.*)$} $source -> name] } {
        set net [report_object Net $name]
        if { $net ne "NULL" && ![$net isSpecial] } {
          dict set reroute $net 1
        }
      }
    }
  }
  # A net crosses a halo where one of its route guides does.
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $reroute $net] } {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set crossing 0
      foreach area $boxes {
        lassign $area west south east north
        if { [$box xMax] >= $west && [$box xMin] <= $east && [$box yMax] >= $south && [$box yMin] <= $north } {
          set crossing 1
          break
        }
      }
      if { $crossing } {
        dict set reroute $net 1
        break
      }
    }
  }
  foreach net [dict keys $reroute] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  utl::info FLW 945 "route repair: [dict size $movers] cells moved, [dict size $reroute] nets rerouted"
  route_again $report
  set left [read_markers $report]
}

if { [llength $left] > 0 } {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_markers.odb
  utl::error FLW 938 "route repair: [llength $left] markers remain ($report, database 5_2_route_markers.odb)"
}
utl::info FLW 939 "route repair: no markers left"
