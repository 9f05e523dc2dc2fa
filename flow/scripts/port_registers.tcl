# Output registers beside their pins
# Each output named in block(port_registers) is driven by a register that must
# stand against its pin, because the port's outside budget leaves little of
# the period for wire. The register is fixed in the nearest row to the pin
# before global placement, so that its own input logic is placed towards it,
# and is free again for legalization afterwards.
set block_db [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set port_registers {}
foreach name $block(port_registers) {
  set bterm [$block_db findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "port registers: no port $name"
  }
  set register ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set register [$iterm getInst]
    }
  }
  if {$register eq "" || [[$register getMaster] findMTerm Q] eq "NULL"} {
    error "port registers: $name is not driven by a register"
  }

  # Nearest row to the pin, and the site in it nearest to the pin
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [[$register getMaster] getWidth]
  set best ""
  foreach row [$block_db getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $width} {
      continue
    }
    set site [[$row getSite] getWidth]
    set x [expr {min(max($pin_x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
    set x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
    set distance [expr {abs($x + $width / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x [$box yMin] [$row getOrient]]
    }
  }
  lassign $best distance x y orient
  $register setOrient $orient
  $register setLocation $x $y
  $register setPlacementStatus FIRM
  lappend port_registers $register
  puts [format "port registers: %s at (%.2f, %.2f) um, %.1f um from %s" [$register getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($distance) / $dbu}] $name]
}
