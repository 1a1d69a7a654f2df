# Power grid
# M1 and M2 follow the rows, M5 and M6 carry straps, and the M6 straps reach the outline as the
# block's supply pins, where the top's M7 straps land. Each net's straps are symmetric about the
# outline's center line, with VDD outermost and VSS half a pitch between, so every orientation of
# the block offers the top the same grid. The SRAMs get a denser M5 grid over their M4 supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Straps of one layer, VDD outermost and VSS half a pitch between, centered on the die and kept
# 1 um inside the core. pdngen counts an offset from the core's edge to a strap's center.
proc add_straps {grid layer die_low die_high core_low core_high pitch width args} {
  set center [expr {($die_low + $die_high) / 2.0}]
  set room [expr {min($center - $core_low, $core_high - $center) - 1.0 - $width / 2}]
  set intervals [expr {int(floor(2 * $room / $pitch))}]
  foreach net {VDD VSS} count [list [expr {$intervals + 1}] $intervals] {
    set first [expr {$center - ($count - 1) / 2.0 * $pitch}]
    set offset [format %.3f [expr {$first - $core_low}]]
    add_pdn_stripe -grid $grid -layer $layer -nets $net -width $width -pitch $pitch \
      -offset $offset -number_of_straps $count {*}$args
  }
}

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_straps core M5 [expr {double([$die xMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] \
  [expr {double([$core xMin]) / $dbu}] [expr {double([$core xMax]) / $dbu}] 5.376 0.12 \
  -extend_to_boundary
add_straps core M6 [expr {double([$die yMin]) / $dbu}] [expr {double([$die yMax]) / $dbu}] \
  [expr {double([$core yMin]) / $dbu}] [expr {double([$core yMax]) / $dbu}] 4.352 0.288 \
  -extend_to_boundary
# Row ends beside the SRAMs. The rows east of the second SRAM column begin between x = 49.0 and
# 50.1 um, while the nearest VSS strap over them stands at 53.9 um, so the rails' first 4 um hang
# from one end. Run P8's sign-off read its worst drop there: 0.75129% on VSS at a BUFx24 of the
# clock tree at the row's west end. One more VSS strap just east of the latest row start feeds
# those rail ends. It is the only strap that breaks the M5 grid's symmetry; the block's supply
# pins, and so what the top sees, are its M6 straps alone.
set row_start 0
foreach row [$block getRows] {
  set x [expr {double([[$row getBBox] xMin]) / $dbu}]
  if {$x > 40.0 && $x < 60.0 && $x > $row_start} {
    set row_start $x
  }
}
if {$row_start == 0} {
  error "pdn: found no row that begins east of the second SRAM column"
}
# Center on an M5 track (0.024 + k * 0.048 um) at least 0.3 um east of the latest row start
set end_strap [expr {0.024 + 0.048 * ceil(($row_start + 0.3 - 0.024) / 0.048)}]
add_pdn_stripe -grid core -layer M5 -nets VSS -width 0.12 -pitch 5.376 -number_of_straps 1 \
  -offset [format %.3f [expr {$end_strap - double([$core xMin]) / $dbu}]] -extend_to_boundary
puts "pdn: VSS strap at x = [format %.3f $end_strap] um beside row starts up to $row_start um"
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram7_128x64 \
  -halo {0 0 0 0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.688 -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
