# Top pins: streams beside their partitions, the rest on the south edge within the spine

set block [ord::get_db_block]

proc height_span { name } {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return "[ord::dbu_to_microns [$box yMin]]-[ord::dbu_to_microns [$box yMax]]"
}

# Receive ports
set_io_pin_constraint -pin_names [get_ports rx0_*] -region left:[height_span u_port0]
set_io_pin_constraint -pin_names [get_ports rx1_*] -region left:[height_span u_port1]
set_io_pin_constraint -pin_names [get_ports rx2_*] -region right:[height_span u_port2]
set_io_pin_constraint -pin_names [get_ports rx3_*] -region right:[height_span u_port3]

# Receive pins off the grid's straps
# The grid's M6 straps run out to the west and east edges, and the pin placer set receive pins on
# the M6 tracks that abut them, 12 shorts in run T11's sign-off. Each strap's end, widened by
# PIN_STRAP_CLEARANCE, takes no pin.
set die [$block getDieArea]
set strap_clearance [ord::microns_to_dbu $::env(PIN_STRAP_CLEARANCE)]
set excluded 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "M6" } {
        continue
      }
      if { [$box xMin] == [$die xMin] } {
        set edge left
      } elseif { [$box xMax] == [$die xMax] } {
        set edge right
      } else {
        continue
      }
      set low [ord::dbu_to_microns [expr {max([$box yMin] - $strap_clearance, [$die yMin])}]]
      set high [ord::dbu_to_microns [expr {min([$box yMax] + $strap_clearance, [$die yMax])}]]
      exclude_io_pin_region -region $edge:$low-$high
      incr excluded
    }
  }
}
if { $excluded == 0 } {
  error "pins.tcl: no M6 strap reaches the west or east edge"
}

# Spine ports
# The spine's south edge ends PIN_EDGE_CLEARANCE um short of each partition. On the last M5
# tracks beside a partition (12 and 60 nm from its edge in run T9) the router's M4 access to a pin
# touched the partition, a marker that no iteration could remove.
set edge_clearance [ord::microns_to_dbu $::env(PIN_EDGE_CLEARANCE)]
set spine_west [expr {[[[$block findInst u_port1] getBBox] xMax] + $edge_clearance}]
set spine_east [expr {[[[$block findInst u_port3] getBBox] xMin] - $edge_clearance}]
set spine_ports {}
set output_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [string match idft_* $name] } {
    lappend output_ports [get_ports $name]
  } elseif { ![string match rx* $name] && $name != "clk" } {
    lappend spine_ports [get_ports $name]
  }
}
set_io_pin_constraint -pin_names $spine_ports \
  -region bottom:[ord::dbu_to_microns $spine_west]-[ord::dbu_to_microns $spine_east]

# IDFT output
# The output pins stay west of the filter table and its escape band. Under the table they drew the
# output stage into the strip between the table and the south edge, where global routing
# overflowed and the stage lost 470 ps to detours (run T6).
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x64" } {
    set table_west [[$inst getBBox] xMin]
  }
}
set output_east [expr {$table_west - [ord::microns_to_dbu 6.0]}]
set_io_pin_constraint -pin_names $output_ports \
  -region bottom:[ord::dbu_to_microns $spine_west]-[ord::dbu_to_microns $output_east]

# Core clock
# clk sits on the spine's centerline, where the trunk starts north to the central tap.
set center [ord::dbu_to_microns [expr {($spine_west + $spine_east) / 2}]]
place_pin -pin_name clk -layer M5 -location [list $center 0] -pin_size {0.024 0.24} \
  -force_to_die_boundary
