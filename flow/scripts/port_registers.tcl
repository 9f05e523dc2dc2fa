# Registers fixed beside their pins or macros
# Each output named in block(port_registers) is driven by a register that must
# stand against its pin, because the port's outside budget leaves little of
# the period for wire. Each register named in block(macro_registers) stands at
# the read data pins of the SRAM of its own scope. Such a register is fixed in
# the nearest row before global placement, so that its own logic is placed
# towards it, and is free again for legalization afterwards.
set block_db [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set port_registers {}

proc fix_register {register x y label} {
  global block_db dbu port_registers
  set width [[$register getMaster] getWidth]
  set best ""
  foreach row [$block_db getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $width} {
      continue
    }
    set site [[$row getSite] getWidth]
    set left [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
    set left [expr {[$box xMin] + ($left - [$box xMin]) / $site * $site}]
    set distance [expr {abs($left + $width / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $left [$box yMin] [$row getOrient]]
    }
  }
  lassign $best distance left bottom orient
  $register setOrient $orient
  $register setLocation $left $bottom
  $register setPlacementStatus FIRM
  lappend port_registers $register
  puts [format "port registers: %s at (%.2f, %.2f) um, %.1f um from %s" [$register getName] \
    [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] [expr {double($distance) / $dbu}] $label]
}

proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm Q] ne "NULL"}]
}

# Output registers at their pins
if {[info exists block(port_registers)]} {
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
    if {$register eq "" || ![is_register $register]} {
      error "port registers: $name is not driven by a register"
    }
    set pin [$bterm getBBox]
    fix_register $register [expr {([$pin xMin] + [$pin xMax]) / 2}] \
      [expr {([$pin yMin] + [$pin yMax]) / 2}] $name
  }
}

# Registers at the read data pins of their scope's SRAM
if {[info exists block(macro_registers)]} {
  set found 0
  foreach inst [$block_db getInsts] {
    set name [$inst getName]
    if {![string match $block(macro_registers) $name] || ![is_register $inst]} {
      continue
    }
    set scope [string range $name 0 [expr {[string last . $name] - 1}]]
    set macro [$block_db findInst $scope.u_sram.u_macro]
    if {$macro eq "NULL"} {
      error "port registers: no SRAM in the scope of $name"
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$macro getITerms] {
      if {[string match *DOUT* [[$iterm getMTerm] getName]]} {
        set box [$iterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    fix_register $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}] "the read data of [$macro getName]"
    incr found
  }
  if {!$found} {
    error "port registers: no register matches $block(macro_registers)"
  }
}
