# Pin slots beside the supply pins
# The block's supply pins are the ends of its M6 straps on the east and west edges, and the pin
# placer sets signal pins on the M6 tracks between them. In run T9 the top's router reached one
# such pin (sp_m_lo_re[59] of the south-west copy) with a shape that touched the neighbouring
# strap just inside the outline, a short that stood through every later iteration, since both
# shapes are fixed. The slots within PIN_STRAP_CLEARANCE um of a supply pin are kept free, so that
# a signal pin lies at least two M6 tracks from every strap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set clearance [expr {round($::env(PIN_STRAP_CLEARANCE) * $dbu)}]
set excluded 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M6"} {
        continue
      }
      if {[$box xMax] == [$die xMax]} {
        set edge right
      } elseif {[$box xMin] == [$die xMin]} {
        set edge left
      } else {
        continue
      }
      set low [expr {double(max([$box yMin] - $clearance, [$die yMin])) / $dbu}]
      set high [expr {double(min([$box yMax] + $clearance, [$die yMax])) / $dbu}]
      exclude_io_pin_region -region $edge:$low-$high
      incr excluded
    }
  }
}
if {$excluded == 0} {
  error "pin_clearance.tcl: no M6 supply pin on the east or west edge"
}
puts "pin_clearance.tcl: $excluded supply pin slots kept free of signal pins"
