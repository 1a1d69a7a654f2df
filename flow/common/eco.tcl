# Routed hold ECO: delay cells on the nets that feed the failing data pins, timed one corner a session

source $::env(SCRIPTS_DIR)/util.tcl

# One corner a session
# The constraints pick the input budgets' reference register from the clock arrivals of the
# corners loaded, and with both loaded they read the stream inputs 2.2 ps worse at FF than
# sign-off does. Each step therefore loads one corner, as sign-off does.
set step $::env(ECO_STEP)
set timing_corner $::env(CORNERS)
if {[llength $timing_corner] != 1} {
  error "ECO: step $step needs one corner, not $timing_corner"
}
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)

proc read_lines {name} {
  if {![file exists $name]} {
    error "ECO: $name is missing"
  }
  set file [open $name]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  return $lines
}

# Database, parasitics and constraints
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {$step eq "check"} {
  log_cmd read_db $::env(RESULTS_DIR)/6_final.odb
  set spef $::env(RESULTS_DIR)/6_final.spef
} else {
  log_cmd read_db $::env(ECO_DATABASE)
  log_cmd remove_fillers
  set spef $::env(ECO_SPEF)
}
foreach file [list $spef $::env(LEVEL_SDC_FILE)] {
  if {![file exists $file]} {
    error "ECO: $file is missing"
  }
}
# Parasitics go in ahead of the constraints, since the budgets follow the extracted clock arrivals,
# and again after them, as in sign-off.
log_cmd read_spef $spef
set ::env(SDC_MODE) func
set ::env(SDC_ROLE) [dict get {WC slow BC fast} $timing_corner]
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
log_cmd read_spef $spef
set block [ord::get_db_block]

# Resizes
# The resize step (below) writes one line a cell: its name, its master before and after, and why.
# Every later step makes the same swaps before it times anything, and the check step reads the
# finished database, which holds them. A level without a resize step names no file.
proc resize_lines {} {
  if {![info exists ::env(ECO_RESIZE_FILE)] || $::env(ECO_RESIZE_FILE) eq ""} {
    return {}
  }
  return [lrange [read_lines $::env(ECO_RESIZE_FILE)] 1 end]
}
proc resize_setup {} {
  if {![info exists ::env(ECO_RESIZE_FILE)] || $::env(ECO_RESIZE_FILE) eq ""} {
    return ""
  }
  lassign [lindex [read_lines $::env(ECO_RESIZE_FILE)] 0] word value
  if {$word ne "setup" || ![string is double -strict $value]} {
    error "ECO: $::env(ECO_RESIZE_FILE) does not begin with the setup slack"
  }
  return $value
}
# A swap line names a cell, its master before and after, and why; a split line names the driver
# of a net, the buffer's master, the loads that it takes over, its name, its net's name and its
# place. Cells that grew and split buffers are placed and routed anew in the edit step.
proc apply_resize {line} {
  set block [ord::get_db_block]
  set kind [lindex $line 0]
  if {$kind eq "swap"} {
    lassign $line kind cell_name before after reason
    set cell [get_cells $cell_name]
    if {[get_property $cell ref_name] ne $before} {
      error "ECO: $cell_name is [get_property $cell ref_name], not $before as the resize step found it"
    }
    replace_cell $cell $after
    set inst [sta::sta_to_db_inst $cell]
    return [expr {[[[ord::get_db] findMaster $before] getWidth] != [[$inst getMaster] getWidth] ? $inst : ""}]
  }
  if {$kind eq "split"} {
    lassign $line kind driver master loads buffer_name net_name x y
    set cell [insert_buffer -buffer_cell $master -load_pins [get_pins $loads] -location [list $x $y] \
                -buffer_name eco_slew_ -net_name eco_slew_net_]
    set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
    if {[get_full_name $cell] ne $buffer_name || [get_full_name [get_nets -of_objects $output]] ne $net_name} {
      error "ECO: the split of $driver made [get_full_name $cell], where the resize step made $buffer_name"
    }
    return [sta::sta_to_db_inst $cell]
  }
  if {$kind eq "reclock"} {
    lassign $line kind cell_name pin_name before after
    set iterm [$block findITerm [string map {\\ {}} $cell_name]/$pin_name]
    if {$iterm eq "NULL"} {
      set iterm [[$block findInst $cell_name] findITerm $pin_name]
    }
    if {[[$iterm getNet] getName] ne $before} {
      error "ECO: $cell_name/$pin_name is on [[$iterm getNet] getName], not $before as the resize step found it"
    }
    $iterm disconnect
    $iterm connect [$block findNet $after]
    lappend ::reclocked_nets $before $after
    return ""
  }
  error "ECO: unknown resize line: $line"
}
set ::reclocked_nets {}
set resized_cells {}
if {$step ni {resize check}} {
  foreach line [resize_lines] {
    set inst [apply_resize $line]
    if {$inst ne ""} {
      lappend resized_cells $inst
    }
  }
  puts "ECO: [llength [resize_lines]] resizes applied, [llength $resized_cells] cells to place anew"
}
report_worst_slack -min -digits 2
report_worst_slack -max -digits 2

# The smaller of a non-inverting cell's rise and fall delays at the corner loaded
proc cell_delay_min {cell} {
  set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
  set delays {}
  foreach edge {rise fall} {
    set before [get_property $input arrival_min_$edge]
    set after [get_property $output arrival_min_$edge]
    if {[string is double -strict $before] && [string is double -strict $after]} {
      lappend delays [expr {$after - $before}]
    }
  }
  if {![llength $delays]} {
    error "ECO: no arrival at [get_full_name $cell]"
  }
  return [tcl::mathfunc::min {*}$delays]
}

# One path a group, so the worst of them
proc worst_slack {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    error "ECO: no $delay path $args"
  }
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

# Final check
# The routed ECO is timed on its own extraction: hold meets at both corners, and setup meets, or
# with a resize step is no worse than that step left it; endpoints below the hold margin are
# counted.
if {$step eq "check"} {
  set hold [worst_slack min]
  set setup [worst_slack max]
  set short [llength [find_timing_paths -path_delay min -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max $hold_margin]]
  puts [format "ECO: %s hold %.2f ps, setup %.2f ps, %d endpoints below the %s ps hold margin" \
          $timing_corner $hold $setup $short $hold_margin]
  # A level with a resize step may keep setup misses that no swap could mend: the ECO then fails
  # only where it made setup worse than the resize step left it, by more than the setup margin.
  set setup_floor 0
  set resized [resize_setup]
  if {$resized ne "" && $timing_corner eq "WC" && $resized < 0} {
    set setup_floor [expr {$resized - $setup_margin}]
  }
  # Hold must meet; the endpoints still below the margin are counted above, since the cells in
  # front of their pins were chosen on an estimate (hold step).
  if {$setup < $setup_floor || $hold < 0} {
    report_checks -path_delay min_max -format full_clock_expanded -digits 2
    error "ECO: the routed ECO misses timing at $timing_corner"
  }
  exit
}

# Resize step at SS
# Slew first: the driver of each net with a load over the slew limit less ECO_SLEW_MARGIN ps
# grows to the smallest larger size of its kind and threshold voltage that clears its loads, in
# rounds, since a larger driver loads the net ahead of it. Then setup: every cell on the worst path
# to each endpoint below the setup margin takes the SLVT twin of its master, whose layout differs
# only in its threshold-voltage layers, so it keeps its place and its wires. Clock cells and the
# hardened blocks have no twin here. Rounds repeat while swaps remain and endpoints stay below.
if {$step eq "resize"} {
  set resizes {}
  # Port buffers into the partitions
  # A partition's constraints drive each input from a BUFx4, and its timing view gives an input
  # one setup time whatever its slew, so neither level sees a slow edge at a partition pin. Run
  # R1's top drove scan inputs of its partitions through HB3 delay cells as port buffers, with a
  # 303 ps slew at the pin, and flat timing missed setup by 43.6 ps behind them (design review,
  # finding C20). The input buffer of each port named in ECO_PLAIN_PORTS that is a delay cell and
  # drives a pin of a hardened block becomes the BUFx4 of its threshold voltage. The hold step
  # times the result at FF and puts a delay cell in front of a pin that then misses.
  if {[info exists ::env(ECO_PLAIN_PORTS)] && $::env(ECO_PLAIN_PORTS) ne ""} {
    set ports [get_ports -quiet $::env(ECO_PLAIN_PORTS)]
    if {![llength $ports]} {
      error "ECO: ECO_PLAIN_PORTS ($::env(ECO_PLAIN_PORTS)) names no port"
    }
    set plain 0
    foreach port $ports {
      set bterm [$block findBTerm [get_full_name $port]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "ECO: port [get_full_name $port] has no net"
      }
      foreach load [[$bterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        set before [[$inst getMaster] getName]
        if {![regexp {^HB\dxp67_ASAP7_75t_(R|L|SL)$} $before -> vt]} {
          continue
        }
        set block_pins 0
        foreach iterm [$inst getITerms] {
          if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
          }
          foreach pin [[$iterm getNet] getITerms] {
            if {[$pin isInputSignal] && [[[$pin getInst] getMaster] isBlock]} {
              incr block_pins
            }
          }
        }
        if {!$block_pins} {
          continue
        }
        set cell [get_cells [string map {\\ {}} [$inst getName]]]
        set after BUFx4_ASAP7_75t_$vt
        replace_cell $cell $after
        lappend resizes [list swap [get_full_name $cell] $before $after port]
        puts "ECO: port buffer [get_full_name $cell] of [get_full_name $port] $before -> $after, $block_pins partition pins"
        incr plain
      }
    }
    puts "ECO: $plain port buffers of [llength $ports] ports made plain buffers"
  }
  # A net is repaired when a load is over the limit less ECO_SLEW_MARGIN; the driver that grows
  # is then sized to clear the limit less ECO_SLEW_FIX_MARGIN where a size does, since the grown
  # cell and its net are placed and routed anew.
  set slew_target [expr {$::env(ECO_SLEW_LIMIT) - $::env(ECO_SLEW_MARGIN)}]
  set fix_target [expr {$::env(ECO_SLEW_LIMIT) - $::env(ECO_SLEW_FIX_MARGIN)}]
  set_max_transition $slew_target [current_design]
  proc slew_violators {{target ""}} {
    if {$target ne ""} {
      set_max_transition $target [current_design]
    }
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
      if {[regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+([-\d.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
        dict set pins $pin $slack
      }
    }
    if {$target ne ""} {
      set_max_transition $::slew_target [current_design]
    }
    return $pins
  }
  set ::slew_target $slew_target
  proc larger_masters {master} {
    if {![regexp {^([A-Z0-9]+)x(\d+)(f?)_(ASAP7_75t_[A-Z]+)$} $master -> kind size fast suffix]} {
      return {}
    }
    set larger {}
    foreach cell [get_lib_cells -quiet */${kind}x*_$suffix] {
      set name [get_name $cell]
      if {[regexp "^${kind}x(\\d+)(f?)_${suffix}\$" $name -> other] && $other > $size} {
        lappend larger [list [get_property $cell area] $name]
      }
    }
    return [lmap item [lsort -real -index 0 -unique $larger] {lindex $item 1}]
  }
  for {set round 1} {$round <= 4} {incr round} {
    set violators [slew_violators]
    puts "ECO: slew round $round, [dict size $violators] pins over $slew_target ps at SS"
    if {![dict size $violators]} {
      break
    }
    set drivers {}
    dict for {pin_name slack} $violators {
      # An output port's load is named as the port
      set load [get_pins -quiet $pin_name]
      if {$load ne ""} {
        set net [get_nets -of_objects $load]
      } elseif {[get_ports -quiet $pin_name] ne ""} {
        set net [get_nets $pin_name]
      } else {
        error "ECO: the slew report names $pin_name, which is neither a pin nor a port"
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        puts "ECO: $pin_name: its net [get_full_name $net] has no cell driver"
        continue
      }
      set driver_cell [get_cells -of_objects $driver]
      set cell_of([get_full_name $driver_cell]) $driver_cell
      dict lappend drivers [get_full_name $driver_cell] $pin_name
    }
    set changed 0
    dict for {cell_name loads} $drivers {
      set cell $cell_of($cell_name)
      set before [get_property $cell ref_name]
      set chosen ""
      set cleared ""
      foreach master [larger_masters $before] {
        replace_cell $cell $master
        set left [dict filter [slew_violators] script {pin_name slack} {expr {$pin_name in $loads}}]
        set chosen $master
        if {![dict size $left] && $cleared eq ""} {
          set cleared $master
        }
        set tight [dict filter [slew_violators $fix_target] script {pin_name slack} {expr {$pin_name in $loads}}]
        if {![dict size $tight]} {
          break
        }
      }
      # Without a size that clears the tighter target, the smallest that clears the repair target
      if {$chosen ne "" && [dict size $tight] && $cleared ne ""} {
        replace_cell $cell $cleared
        set chosen $cleared
        set left {}
      }
      if {$chosen eq ""} {
        puts "ECO: $cell_name ($before) has no larger size for [llength $loads] loads"
        continue
      }
      puts "ECO: $cell_name $before -> $chosen for [llength $loads] loads,\
        [dict size $left] still over"
      lappend resizes [list swap $cell_name $before $chosen slew]
      incr changed
    }
    if {!$changed} {
      break
    }
  }
  # Nets that the largest driver does not clear hand their loads over the limit to a buffer
  # placed among them.
  set left [slew_violators]
  set drivers {}
  dict for {pin_name slack} $left {
    # Ports stay on their driver's net
    if {[get_pins -quiet $pin_name] eq ""} {
      puts "ECO: $pin_name is a port and keeps its driver"
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"]
    if {[llength $driver] == 1} {
      dict lappend drivers [get_full_name $driver] $pin_name
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  dict for {driver loads} $drivers {
    set xs {}
    set ys {}
    foreach pin_name $loads {
      set box [[[sta::sta_to_db_pin [get_pins $pin_name]] getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set x [format %.3f [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
    set y [format %.3f [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set cell [insert_buffer -buffer_cell $::env(ECO_SPLIT_BUFFER) -load_pins [get_pins $loads] \
                -location [list $x $y] -buffer_name eco_slew_ -net_name eco_slew_net_]
    set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
    lappend resizes [list split $driver $::env(ECO_SPLIT_BUFFER) $loads [get_full_name $cell] \
                       [get_full_name [get_nets -of_objects $output]] $x $y]
    puts "ECO: [get_full_name $cell] takes [llength $loads] loads of $driver at $x $y um"
  }
  # The new nets have no parasitics yet: the edit step's extraction times them.
  set left [slew_violators]
  puts "ECO: [dict size $left] pins over $slew_target ps at SS after the slew rounds"

  # Clock pins and branches, for the moves of registers between leaf nets below
  proc clock_pin_of {inst} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "POWER" && [[$iterm getMTerm] getSigType] ne "GROUND"
          && [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        return $iterm
      }
    }
    return ""
  }
  # The timer's pin of a database pin: the database escapes bus brackets in names, the timer not
  proc iterm_pin {iterm} {
    return [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
  }
  # The clock gate or root that a clock net hangs from, through buffers
  proc clock_branch {net} {
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return [$net getName]
      }
      set inst [$driver getInst]
      if {![string match *BUF* [[$inst getMaster] getName]]} {
        return [$inst getName]
      }
      set net [[$inst findITerm A] getNet]
    }
    return ""
  }
  # Port registers
  # Sign-off holds the clock arrival of each register on a port path within ECO_PORT_SKEW ps of
  # their mean, at every corner. A register further off than that less ECO_PORT_SKEW_MARGIN moves
  # its clock pin to the nearest leaf net of its own branch (the same clock gate, or none) whose
  # sinks arrive nearest the mean, within ECO_RECLOCK_REACH um. The hold and verify steps time it.
  if {$::env(ECO_PORT_SKEW) > 0} {
    set limit [expr {$::env(ECO_PORT_SKEW) - $::env(ECO_PORT_SKEW_MARGIN)}]
    set reach [$block micronsToDbu $::env(ECO_RECLOCK_REACH)]
    # The registers at the ends of timed paths from the inputs and to the outputs
    set port_pins {}
    foreach path [find_timing_paths -path_delay max -from [all_inputs -no_clocks] \
                    -group_path_count 100000 -endpoint_path_count 1] {
      lappend port_pins [get_full_name [get_property $path endpoint]]
    }
    foreach path [find_timing_paths -path_delay max -to [all_outputs] \
                    -group_path_count 100000 -endpoint_path_count 100] {
      lappend port_pins [get_full_name [get_property $path startpoint]]
    }
    set port_registers {}
    foreach name [lsort -unique $port_pins] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[[$inst getMaster] isBlock] || [clock_pin_of $inst] eq ""} {
        continue
      }
      dict set port_registers [$inst getName] $inst
    }
    # Arrivals by clock, from each register's clock pin
    set arrivals {}
    dict for {name inst} $port_registers {
      set iterm [clock_pin_of $inst]
      set pin [iterm_pin $iterm]
      set clocks [get_property $pin clocks]
      set arrival [get_property $pin arrival_max_rise]
      if {[llength $clocks] != 1 || ![string is double -strict $arrival]} {
        continue
      }
      dict lappend arrivals [get_name $clocks] [list $inst $arrival]
    }
    dict for {clock entries} $arrivals {
      set values [lmap entry $entries {lindex $entry 1}]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "ECO: %d registers on %s port paths, arrivals %.1f to %.1f ps, mean %.1f ps" \
              [llength $values] $clock [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
      foreach entry $entries {
        lassign $entry inst arrival
        if {abs($arrival - $mean) <= $limit} {
          continue
        }
        set iterm [clock_pin_of $inst]
        set own [$iterm getNet]
        set branch [clock_branch $own]
        set box [$inst getBBox]
        set best ""
        foreach net [$block getNets] {
          if {[$net getSigType] ne "CLOCK" || $net eq $own} {
            continue
          }
          set driver [$net getFirstOutput]
          if {$driver eq "NULL" || ![string match *BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
          }
          set sink ""
          foreach other [$net getITerms] {
            if {[$other isInputSignal] && ![string match *BUF* [[[$other getInst] getMaster] getName]]} {
              set sink $other
              break
            }
          }
          if {$sink eq ""} {
            continue
          }
          set sink_box [[$sink getInst] getBBox]
          set distance [expr {abs([$sink_box xMin] - [$box xMin]) + abs([$sink_box yMin] - [$box yMin])}]
          if {$distance > $reach || [clock_branch $net] ne $branch} {
            continue
          }
          set other_arrival [get_property [iterm_pin $sink] arrival_max_rise]
          if {![string is double -strict $other_arrival]} {
            continue
          }
          set off [expr {abs($other_arrival - $mean)}]
          if {$best eq "" || $off < [lindex $best 1]} {
            set best [list $net $off $other_arrival]
          }
        }
        if {$best eq "" || [lindex $best 1] >= abs($arrival - $mean)} {
          puts [format "ECO: %s on %s at %.1f ps, %.1f ps from the mean, has no nearer leaf net" \
                  [$inst getName] $clock $arrival [expr {$arrival - $mean}]]
          continue
        }
        lassign $best net off other_arrival
        set line [list reclock [$inst getName] [[$iterm getMTerm] getName] [$own getName] [$net getName]]
        apply_resize $line
        lappend resizes $line
        puts [format "ECO: %s moves from %s (%.1f ps) to %s (%.1f ps), mean %.1f ps" [$inst getName] \
                [$own getName] $arrival [$net getName] $other_arrival $mean]
      }
    }
  }

  # Sink window
  # The specification bounds the skew of every core sink of both levels, flat, at 100 ps. Run R1's
  # flat timing read 115.5 ps at SS, from a few sinks at each end: in the partition one register
  # hung on a trunk net 20 ps ahead of every other flop, and in the spine 98 registers came before
  # 425.6 ps and 20 after 520 ps (design review, finding C19). ECO_SINK_WINDOW ("LO HI", ps at SS)
  # is the window for the registers of ECO_SINK_CLOCK about their median arrival. It is relative,
  # since a partition alone is timed with the BUFx4 of its SDC at its clock pin, which makes every
  # arrival there about 36 ps later than under the top's tree. A register outside it moves its
  # clock pin to the nearest leaf net of its own branch, within ECO_SINK_REACH um (Manhattan, from
  # the leaf's first register), whose registers arrive inside the window less
  # ECO_SINK_WINDOW_MARGIN at each end; a leaf net takes at most ECO_SINK_WINDOW_LOADS moved
  # registers, so that its own arrival stays. Memories and clock gates stay where they are. The
  # hold and verify steps time the moves, and the check step and flat timing judge them.
  if {[info exists ::env(ECO_SINK_WINDOW)] && $::env(ECO_SINK_WINDOW) ne ""} {
    lassign $::env(ECO_SINK_WINDOW) low high
    set margin $::env(ECO_SINK_WINDOW_MARGIN)
    if {![string is double -strict $low] || ![string is double -strict $high] || $high - $low <= 2 * $margin} {
      error "ECO: ECO_SINK_WINDOW is not a window: $::env(ECO_SINK_WINDOW)"
    }
    set clock_name $::env(ECO_SINK_CLOCK)
    # A clock gate is a clock cell, not a sink: it drives a clock net.
    proc clock_cell {inst} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          return 1
        }
      }
      return 0
    }
    set reach [$block micronsToDbu $::env(ECO_SINK_REACH)]
    # Leaf nets: clock nets driven by a buffer with a register among their loads, with the arrival
    # of their first register, its place and their branch; and the registers, with their arrivals
    proc window_sinks {clock_name} {
      set block [ord::get_db_block]
      set leaves {}
      set registers {}
      foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match *BUF* [[[$driver getInst] getMaster] getName]]} {
          continue
        }
        set first ""
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]
              || [clock_cell $inst]} {
            continue
          }
          set pin [iterm_pin $iterm]
          set clocks [get_property $pin clocks]
          set arrival [get_property $pin arrival_max_rise]
          if {[llength $clocks] != 1 || [get_name $clocks] ne $clock_name || ![string is double -strict $arrival]} {
            continue
          }
          lappend registers [list $inst $iterm $arrival]
          if {$first eq ""} {
            set box [$inst getBBox]
            set first [list $arrival [$box xMin] [$box yMin]]
          }
        }
        if {$first ne ""} {
          dict set leaves [$net getName] [concat $first [list [clock_branch $net] 0]]
        }
      }
      return [list $leaves $registers]
    }
    lassign [window_sinks $clock_name] leaves registers
    set arrivals [lsort -real [lmap register $registers {lindex $register 2}]]
    if {![llength $arrivals]} {
      error "ECO: no register of $clock_name on a buffered clock net"
    }
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    set low [expr {$median + $low}]
    set high [expr {$median + $high}]
    puts [format "ECO: %d registers of %s at %.1f to %.1f ps at SS, median %.1f ps, window %.1f to %.1f ps" \
            [llength $registers] $clock_name [lindex $arrivals 0] [lindex $arrivals end] $median $low $high]

    # Early leaf nets
    # A leaf net with a register before the window takes a smaller driver of its kind: the largest
    # that brings its registers inside the window less the margin, or else the smallest that keeps
    # its latest register inside the window less the margin and the slew at its registers' clock
    # pins within the largest that any register of the clock had before.
    set slew_cap 0.0
    set leaf_registers {}
    foreach register $registers {
      set iterm [lindex $register 1]
      set slew_cap [expr {max($slew_cap, [get_property [iterm_pin $iterm] slew_max_rise])}]
      dict lappend leaf_registers [[$iterm getNet] getName] $iterm
    }
    proc smaller_masters {master} {
      if {![regexp {^([A-Z0-9]+)x(\d+)(f?)_(ASAP7_75t_[A-Z]+)$} $master -> kind size fast suffix]} {
        return {}
      }
      set smaller {}
      foreach cell [get_lib_cells -quiet */${kind}x*_$suffix] {
        set name [get_name $cell]
        if {[regexp "^${kind}x(\\d+)(f?)_${suffix}\$" $name -> other] && $other < $size} {
          lappend smaller [list [get_property $cell area] $name]
        }
      }
      return [lmap item [lsort -real -decreasing -index 0 -unique $smaller] {lindex $item 1}]
    }
    proc leaf_timing {iterms} {
      set arrivals [lmap iterm $iterms {get_property [iterm_pin $iterm] arrival_max_rise}]
      set slews [lmap iterm $iterms {get_property [iterm_pin $iterm] slew_max_rise}]
      return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::max {*}$slews]]
    }
    set slowed 0
    dict for {name iterms} $leaf_registers {
      lassign [leaf_timing $iterms] first last slew
      if {$first >= $low} {
        continue
      }
      # A net that also drives clock buffers is a trunk: its registers move instead.
      set trunk 0
      foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isInputSignal] && [clock_cell [$iterm getInst]]} {
          set trunk 1
        }
      }
      if {$trunk} {
        continue
      }
      set driver [[[$block findNet $name] getFirstOutput] getInst]
      set cell [get_cells [string map {\\ {}} [$driver getName]]]
      set before [get_property $cell ref_name]
      set chosen ""
      foreach master [smaller_masters $before] {
        replace_cell $cell $master
        lassign [leaf_timing $iterms] first last slew
        if {$last > $high - $margin || $slew > $slew_cap} {
          break
        }
        set chosen [list $master $first $last $slew]
        if {$first >= $low + $margin} {
          break
        }
      }
      if {$chosen eq ""} {
        replace_cell $cell $before
        puts [format "ECO: leaf net %s (%s) has no smaller driver that keeps it inside" $name $before]
        continue
      }
      lassign $chosen master first last slew
      replace_cell $cell $master
      lappend resizes [list swap [get_full_name $cell] $before $master window]
      incr slowed
      puts [format "ECO: leaf net %s: %s -> %s, %d registers at %.1f to %.1f ps, slew %.1f ps (at most %.1f)" \
              $name $before $master [llength $iterms] $first $last $slew $slew_cap]
    }
    if {$slowed} {
      lassign [window_sinks $clock_name] leaves registers
    }
    set outside 0
    set moved 0
    foreach register [lsort -real -index 2 $registers] {
      lassign $register inst iterm arrival
      if {$arrival >= $low && $arrival <= $high} {
        continue
      }
      incr outside
      set own [$iterm getNet]
      set branch [clock_branch $own]
      set box [$inst getBBox]
      set best ""
      dict for {name leaf} $leaves {
        lassign $leaf leaf_arrival x y leaf_branch taken
        if {$name eq [$own getName] || $leaf_branch ne $branch || $taken >= $::env(ECO_SINK_WINDOW_LOADS)
            || $leaf_arrival < $low + $margin || $leaf_arrival > $high - $margin} {
          continue
        }
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 1])} {
          set best [list $name $distance $leaf_arrival]
        }
      }
      if {$best eq ""} {
        puts [format "ECO: %s at %.1f ps has no leaf net inside the window within reach" [$inst getName] $arrival]
        continue
      }
      lassign $best name distance leaf_arrival
      set line [list reclock [$inst getName] [[$iterm getMTerm] getName] [$own getName] $name]
      apply_resize $line
      lappend resizes $line
      dict set leaves $name [lreplace [dict get $leaves $name] 4 4 [expr {[lindex [dict get $leaves $name] 4] + 1}]]
      incr moved
      puts [format "ECO: %s moves from %s (%.1f ps) to %s (%.1f ps), %.1f um away" [$inst getName] \
              [$own getName] $arrival $name $leaf_arrival [$block dbuToMicrons $distance]]
    }
    puts "ECO: $outside registers outside the window, $moved moved"
  }

  proc vt_twin {master} {
    if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $master -> base]} {
      return ""
    }
    set twin ${base}_ASAP7_75t_SL
    return [expr {[llength [get_lib_cells -quiet */$twin]] ? $twin : ""}]
  }
  set swapped {}
  for {set round 1} {$round <= 8} {incr round} {
    # A search for paths frees the paths of the one before, so the worst slack comes first.
    set worst [worst_slack max]
    set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                 -slack_max $setup_margin]
    puts [format "ECO: setup round %d, %d endpoints below %s ps at SS, worst %.2f ps" $round \
            [llength $paths] $setup_margin $worst]
    if {![llength $paths]} {
      break
    }
    # The paths' points are read in full first, since a swap invalidates the paths found.
    set candidates {}
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_pins -quiet [get_full_name [get_property $point pin]]]
        if {$pin eq "" || [get_property $pin direction] ne "output"} {
          continue
        }
        set db_net [[sta::sta_to_db_pin $pin] getNet]
        if {$db_net eq "NULL" || [$db_net getSigType] ne "CLOCK"} {
          dict set candidates [get_full_name [get_cells -of_objects $pin]] 1
        }
      }
    }
    set count 0
    foreach cell_name [dict keys $candidates] {
      set cell [get_cells $cell_name]
      if {[dict exists $swapped $cell_name]} {
        continue
      }
      set before [get_property $cell ref_name]
      set twin [vt_twin $before]
      if {$twin eq ""} {
        continue
      }
      replace_cell $cell $twin
      dict set swapped $cell_name 1
      lappend resizes [list swap $cell_name $before $twin setup]
      incr count
    }
    puts "ECO: setup round $round swapped $count cells to SLVT"
    if {!$count} {
      break
    }
  }
  set setup [worst_slack max]
  set file [open $::env(ECO_RESIZE_FILE) w]
  puts $file [list setup [format %.2f $setup]]
  foreach line $resizes {
    puts $file $line
  }
  close $file
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 2
  puts [format "ECO: %d resizes, setup at SS %.2f ps, %d pins over %s ps" [llength $resizes] $setup \
          [dict size $left] $slew_target]
  exit
}

# Setup room at SS
# The worst setup slack through each driver and data pin goes to the hold step.
if {$step eq "slack"} {
  set file [open $::env(ECO_SETUP_FILE) w]
  puts $file "worst [worst_slack max]"
  foreach pins [list [get_pins -hierarchical -filter "direction == output" *] [all_registers -data_pins]] {
    foreach pin $pins {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack]} {
        puts $file [list [get_full_name $pin] $slack]
      }
    }
  }
  close $file
  exit
}

source [file join [file dirname [info script]] free_hold_cells.tcl]
set delay_cells $::env(ECO_DELAY_CELLS)

# Delay cells at FF
# Each endpoint below the margin offers every net on its worst path, from the first driver after
# the input to its own data pin. A cell on a net delays every path through it, so the net that
# covers the most endpoints is taken first, if its setup slack at SS keeps the cell's delay (the
# FF need times ECO_SLOW_RATIO) above the setup margin. The smallest cell that lifts every covered
# endpoint to the hold margin is kept, and rounds repeat while endpoints remain below it. The ratio
# is only an estimate: the verify step times each cell at SS, and a net whose cell takes setup
# below the margin is refused here the next time.
set setup_lines [read_lines $::env(ECO_SETUP_FILE)]
set setup_floor $setup_margin
if {$step eq "hold"} {
  set setup_slack {}
  foreach line [lrange $setup_lines 1 end] {
    dict set setup_slack {*}$line
  }
  set refused {}
  if {[file exists $::env(ECO_REFUSED_FILE)]} {
    set refused [read_lines $::env(ECO_REFUSED_FILE)]
  }
  set ratio $::env(ECO_SLOW_RATIO)
  set edits {}

  for {set round 1} {1} {incr round} {
    set short {}
    set paths {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $hold_margin] {
      set endpoint [get_full_name [get_property $path endpoint]]
      dict set short $endpoint [get_property $path slack]
      dict set paths $endpoint [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
    }
    puts "ECO: round $round, [dict size $short] endpoints below $hold_margin ps at FF"
    if {[dict size $short] == 0} {
      break
    }
    # Cells in front of their pins are chosen once, on the estimate below, which a second round
    # could not see.
    if {!$::env(ECO_HOLD_SHARED) && $round > 1} {
      puts "ECO: the cells of round 1 are taken on their estimate"
      break
    }
    if {$round > 3} {
      error "ECO: [dict size $short] endpoints still below the hold margin after three rounds"
    }

    # Candidate nets by their driver, or the data pin itself for a cell in front of one pin.
    # A cell after a driver takes over the net's loads on a new net, which has no parasitics
    # until the edit step's extraction, so a long net's wire delay drops out of the estimate (on
    # run T11's top, a delay cell after a scan input's buffer read 4 ps less hold than before).
    # A level with long nets (ECO_HOLD_SHARED = 0) therefore puts each cell in front of its pin.
    set covers {}
    dict for {endpoint points} $paths {
      foreach name $points {
        set pin [get_pins -quiet $name]
        if {$::env(ECO_HOLD_SHARED) && $pin ne "" && [get_property $pin direction] eq "output"
            && [llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]] == 0} {
          dict lappend covers "driver $name" $endpoint
        }
      }
      dict lappend covers "load $endpoint" $endpoint
    }

    set left [dict keys $short]
    while {[llength $left]} {
      set best ""
      dict for {candidate endpoints} $covers {
        set endpoints [lmap endpoint $endpoints {expr {$endpoint in $left ? $endpoint : [continue]}}]
        if {![llength $endpoints]} {
          continue
        }
        set need [expr {$hold_margin - [tcl::mathfunc::min {*}[lmap endpoint $endpoints {dict get $short $endpoint}]]}]
        set pin_name [lindex $candidate 1]
        if {![dict exists $setup_slack $pin_name] || $pin_name in $refused} {
          continue
        }
        set room [expr {[dict get $setup_slack $pin_name] - $setup_floor - $ratio * $need}]
        if {$room < 0} {
          continue
        }
        set rank [list [llength $endpoints] $room]
        if {$best eq "" || [lindex $rank 0] > [lindex $best_rank 0]
            || ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] > [lindex $best_rank 1])} {
          set best $candidate
          set best_rank $rank
          set best_endpoints $endpoints
        }
      }
      if {$best eq ""} {
        error "ECO: no net on the hold paths to [lindex $left 0] has setup room for a delay cell"
      }

      lassign $best kind pin_name
      if {$kind eq "driver"} {
        set loads [lmap pin [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] \
                               -filter "direction == input"] {get_full_name $pin}]
        set cell [insert_buffer -buffer_cell [lindex $delay_cells 0] -net [get_nets -of_objects [get_pins $pin_name]] \
                    -buffer_name eco_hold_ -net_name eco_hold_net_]
      } else {
        set loads [list $pin_name]
        set cell [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins $pin_name] \
                    -buffer_name eco_hold_ -net_name eco_hold_net_]
      }
      set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
      set before [tcl::mathfunc::min {*}[lmap endpoint $best_endpoints {dict get $short $endpoint}]]

      # Smallest cell that reaches the margin on the paths through it
      set chosen ""
      foreach master $delay_cells {
        replace_cell $cell $master
        if {$::env(ECO_HOLD_SHARED)} {
          set after [tcl::mathfunc::min {*}[lmap endpoint $best_endpoints {
            worst_slack min -through $output -to [get_pins $endpoint]
          }]]
        } else {
          # The cell in front of its pin takes the end of the net, whose parasitics the session
          # no longer finds, so retiming would drop the wire's delay. The estimate is the slack
          # before it plus the cell's own delay at FF; the check step times the extracted result.
          set after [expr {$before + [cell_delay_min $cell]}]
        }
        if {$after >= $hold_margin} {
          set chosen $master
          break
        }
      }
      if {$chosen eq ""} {
        error "ECO: [lindex $delay_cells end] on $pin_name leaves its endpoints at $after ps at FF"
      }
      set added [expr {$after - $before}]
      set room [expr {[dict get $setup_slack $pin_name] - $setup_floor - $ratio * $added}]
      puts [format "ECO: %-9s %-52s %-20s %2d endpoints, hold %6.2f -> %6.2f ps, SS setup %7.2f ps, room %6.2f ps" \
              $kind $pin_name $chosen [llength $best_endpoints] $before $after \
              [dict get $setup_slack $pin_name] $room]
      lappend edits [list $kind $pin_name $chosen $loads [get_full_name $cell] \
                       [get_full_name [get_nets -of_objects $output]]]
      set left [lmap endpoint $left {expr {$endpoint in $best_endpoints ? [continue] : $endpoint}}]
    }
  }
  if {![llength $edits] && ![llength [resize_lines]]} {
    error "ECO: no hold endpoint to repair"
  }
  report_worst_slack -min -digits 2
  report_worst_slack -max -digits 2
  set file [open $::env(ECO_EDITS_FILE) w]
  puts $file [join $edits "\n"]
  close $file
  puts "ECO: [llength $edits] delay cells"
  exit
}

if {$step ni {verify edit}} {
  error "ECO: unknown step $step"
}

# Room for the new cells
# Each cell goes to the nearest point, from the middle of its driver and loads, where the rows within
# ECO_ROOM_WINDOW um are at most ECO_ROOM_DENSITY full. E1's cells were legalized into the densest
# part of the intake, and the router left shorts on their nets there.
set bin [$block micronsToDbu 0.54]
set occupied {}
set rows {}
proc add_area {map_name box_list} {
  upvar 1 $map_name map bin bin
  lassign $box_list x0 y0 x1 y1
  for {set i [expr {$x0 / $bin}]} {$i <= ($x1 - 1) / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= ($y1 - 1) / $bin} {incr j} {
      set width [expr {min($x1, ($i + 1) * $bin) - max($x0, $i * $bin)}]
      set height [expr {min($y1, ($j + 1) * $bin) - max($y0, $j * $bin)}]
      if {$width > 0 && $height > 0} {
        dict incr map $i,$j [expr {$width * $height}]
      }
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  add_area rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  add_area occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set reach [expr {int(ceil([$block micronsToDbu $::env(ECO_ROOM_WINDOW)] / 2.0 / $bin))}]
proc density {i j} {
  upvar 1 occupied occupied rows rows reach reach
  set used 0
  set area 0
  for {set a [expr {$i - $reach}]} {$a <= $i + $reach} {incr a} {
    for {set b [expr {$j - $reach}]} {$b <= $j + $reach} {incr b} {
      if {[dict exists $rows $a,$b]} {
        incr area [dict get $rows $a,$b]
        if {[dict exists $occupied $a,$b]} {
          incr used [dict get $occupied $a,$b]
        }
      }
    }
  }
  return [expr {$area == 0 ? 1.0 : double($used) / $area}]
}

# Edits
if {$step eq "edit"} {
  log_cmd global_route -start_incremental
}
set new_cells {}
set refused {}
set search [expr {int(ceil([$block micronsToDbu 6.0] / double($bin)))}]
foreach edit [read_lines $::env(ECO_EDITS_FILE)] {
  lassign $edit kind pin_name master loads cell_name net_name
  set points [lmap name [concat [list $pin_name] $loads] {
    set box [[[sta::sta_to_db_pin [get_pins $name]] getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set i0 [expr {$x / $bin}]
  set j0 [expr {$y / $bin}]
  set place ""
  set emptiest ""
  for {set i [expr {$i0 - $search}]} {$i <= $i0 + $search} {incr i} {
    for {set j [expr {$j0 - $search}]} {$j <= $j0 + $search} {incr j} {
      set full [density $i $j]
      set distance [expr {hypot($i - $i0, $j - $j0)}]
      if {$full <= $::env(ECO_ROOM_DENSITY) && ($place eq "" || $distance < [lindex $place 2])} {
        set place [list $i $j $distance $full]
      }
      if {$emptiest eq "" || $full < [lindex $emptiest 3]} {
        set emptiest [list $i $j $distance $full]
      }
    }
  }
  if {$place eq ""} {
    set place $emptiest
  }
  lassign $place i j distance full
  set location [list [$block dbuToMicrons [expr {$i * $bin + $bin / 2}]] [$block dbuToMicrons [expr {$j * $bin + $bin / 2}]]]
  if {$kind eq "driver"} {
    set cell [insert_buffer -buffer_cell $master -net [get_nets -of_objects [get_pins $pin_name]] \
                -location $location -buffer_name eco_hold_ -net_name eco_hold_net_]
  } else {
    set cell [insert_buffer -buffer_cell $master -load_pins [get_pins $pin_name] \
                -location $location -buffer_name eco_hold_ -net_name eco_hold_net_]
  }
  set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
  if {[get_full_name $cell] ne $cell_name || [get_full_name [get_nets -of_objects $output]] ne $net_name} {
    error "ECO: the edit on $pin_name made [get_full_name $cell], where the hold step made $cell_name"
  }
  set inst [sta::sta_to_db_inst $cell]
  lappend new_cells $inst
  set box [$inst getBBox]
  add_area occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set setup [worst_slack max -through $output]
  puts [format "ECO: %-14s %-20s at %s um, %.2f um from the middle of its pins, rows %.0f%% full, SS setup %.2f ps" \
          $cell_name $master $location [expr {$distance * 0.54}] [expr {$full * 100}] $setup]
  if {$setup < $setup_floor} {
    lappend refused $pin_name
  }
}
report_worst_slack -max -digits 2

# The verify step hands the nets whose cell takes setup below the margin back to the hold step.
if {$step eq "verify"} {
  set file [open $::env(ECO_REFUSED_FILE) a]
  foreach pin_name $refused {
    puts $file $pin_name
  }
  close $file
  puts "ECO: [llength $refused] nets refused for setup at SS"
  exit
}
# With a resize step, the delay cells may not take setup below what the resizes left.
set setup [worst_slack max]
set floor $setup_margin
set resized [resize_setup]
if {$resized ne "" && $resized < $floor} {
  set floor $resized
}
if {$setup < $floor} {
  error "ECO: setup at SS falls to $setup ps with the delay cells"
}

set new_cells [concat $new_cells $resized_cells]
# Swaps of the threshold voltage alone keep every cell in its place and its wires, so without
# new or grown cells or moved clock pins the layout is only filled again.
if {[llength $new_cells] || [llength $::reclocked_nets]} {
  # Legalization
  # Every other cell is locked, so that only the delay cells and the cells that grew move, and gets
  # its own status back. They keep a site free on both sides for the router's pin access.
  # The database escapes the brackets of bus bits in names, and the timer looks names up without.
  if {[llength $new_cells]} {
    set_placement_padding -instances [lmap inst $new_cells {string map {\\ {}} [$inst getName]}] -left 1 -right 1
  }
  foreach inst [$block getInsts] {
    set status([$inst getName]) [$inst getPlacementStatus]
    if {$inst ni $new_cells} {
      $inst setPlacementStatus LOCKED
    }
  }
  log_cmd detailed_placement
  foreach inst [$block getInsts] {
    if {$inst ni $new_cells} {
      $inst setPlacementStatus $status([$inst getName])
    }
  }
  check_placement -verbose

  # Nets to reroute: those of the new and grown cells, clock nets of a resized clock buffer too,
  # and the clock nets that gained or lost a pin
  set reroute {}
  foreach name $::reclocked_nets {
    dict set reroute $name [$block findNet $name]
  }
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]} {
        dict set reroute [$net getName] $net
      }
    }
  }

  # Wires left in place over a new cell would block its pins, since the router keeps every net that
  # it does not route as it is. Signal and clock nets with M1 or M2 shapes over the new cells are
  # rerouted too.
  set halo [$block micronsToDbu 0.2]
  set grid [$block micronsToDbu 2]
  set areas {}
  foreach inst $new_cells {
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    lassign $area x0 y0 x1 y1
    for {set i [expr {$x0 / $grid}]} {$i <= $x1 / $grid} {incr i} {
      for {set j [expr {$y0 / $grid}]} {$j <= $y1 / $grid} {incr j} {
        dict lappend areas $i,$j $area
      }
    }
  }
  set crossing 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set segment [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] || \
          [dict exists $reroute [$net getName]]} {
      continue
    }
    $paths begin $wire
    set hit 0
    while {!$hit && [$paths getNextPath $path]} {
      while {!$hit && [$paths getNextShape $segment]} {
        set shape [odb::dbWirePathShape_shape_get $segment]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [$via getBottomLayer]
        } else {
          set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > 2} {
          continue
        }
        set sx0 [$shape xMin]
        set sy0 [$shape yMin]
        set sx1 [$shape xMax]
        set sy1 [$shape yMax]
        for {set i [expr {$sx0 / $grid}]} {!$hit && $i <= $sx1 / $grid} {incr i} {
          for {set j [expr {$sy0 / $grid}]} {!$hit && $j <= $sy1 / $grid} {incr j} {
            if {![dict exists $areas $i,$j]} {
              continue
            }
            foreach area [dict get $areas $i,$j] {
              lassign $area x0 y0 x1 y1
              if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if {$hit} {
      dict set reroute [$net getName] $net
      incr crossing
    }
  }
  puts "ECO: [llength $new_cells] new or grown cells, [dict size $reroute] nets to reroute,\
    $crossing of them over the new cells"
  dict for {name net} $reroute {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # Global routing
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

  # Detailed routing
  # Every net keeps its guides, and the router routes the nets that have none of their wires left. It
  # can stop with DRT-1231 on a pin of a net that was not touched, or leave markers. The nets named
  # there lose their wires too, clock nets among them, and the router runs again. After
  # ECO_ROUTE_ATTEMPTS such runs every signal and clock wire is destroyed, the guides are kept, and
  # the block is routed once more.
  set markers $::env(REPORTS_DIR)/eco_route_drc.rpt
  set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log

  # Clock nets keep their wires but lose the tree's non-default rules. In run R3's partition ECO the
  # router flagged 46 spacing markers on the root, gated and delay nets against the M1 and M2 rails,
  # where the flow's own route of the same nets had none, and they stood through every attempt, also
  # after those nets and then every wire had been routed again. Sign-off's deck judges the drawn
  # spacing.
  set relaxed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr relaxed
    }
  }
  puts "ECO: $relaxed clock nets lose their non-default rule"
  proc destroy_wires {nets} {
    upvar 1 reroute reroute
    set count 0
    foreach net $nets {
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {![dict exists $reroute [$net getName]]} {
        dict set reroute [$net getName] $net
        incr count
      }
    }
    return $count
  }
  set attempts $::env(ECO_ROUTE_ATTEMPTS)
  set count -1
  for {set attempt 1} {$attempt <= $attempts + 1} {incr attempt} {
    if {$attempt > $attempts} {
      puts "ECO: attempt $attempt destroys every signal and clock wire and keeps the guides"
      destroy_wires [$block getNets]
    }
    file delete $markers
    set start [clock seconds]
    set failed [catch {log_cmd detailed_route -output_drc $markers -output_maze $::env(RESULTS_DIR)/eco_maze.log \
                         -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -drc_report_iter_step 1 -verbose 1} message]
    set nets {}
    if {$failed} {
      set file [open $log]
      set text "[read $file]\n$message"
      close $file
      foreach {line pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        set iterm [$block findITerm $pin_name]
        if {$iterm ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      if {![llength $nets]} {
        error "ECO: detailed routing failed: $message"
      }
      puts "ECO: attempt $attempt stopped after [expr {[clock seconds] - $start}] s: $message"
    } else {
      if {![file exists $markers]} {
        error "ECO: the router wrote no $markers"
      }
      set file [open $markers]
      set text [read $file]
      close $file
      set count [regexp -all -line {^\s*violation type:} $text]
      foreach source [regexp -all -inline {net:\S+} $text] {
        lappend nets [$block findNet [string range $source 4 end]]
      }
      puts "ECO: attempt $attempt took [expr {[clock seconds] - $start}] s and left $count markers"
      if {$count == 0} {
        break
      }
    }
    puts "ECO: [destroy_wires [lsort -unique $nets]] more nets lose their wires"
  }
  if {$count != 0} {
    error "ECO: detailed routing left markers, see $markers"
  }
  write_db $::env(RESULTS_DIR)/eco_routed.odb
  if {![design_is_routed -verbose]} {
    error "ECO: unrouted nets"
  }
  puts "ECO: [dict size $reroute] nets rerouted"

} else {
  puts "ECO: no cell to place or route"
}

# Fill and supplies
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Results
write_db $::env(RESULTS_DIR)/6_1_fill.odb
