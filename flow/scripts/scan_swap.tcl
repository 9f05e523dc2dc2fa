# Scan flop swap
# Each flop is rebuilt as its scan twin under the same name with the same
# nets. This runs before the power grid, because a master swap after the grid
# stops the session on this kit.

set block_db [ord::get_db_block]
set scan_enable [$block_db findNet $block(scan_enable)]
if {$scan_enable eq "NULL"} {
  error "scan enable net $block(scan_enable) not found"
}

set swapped 0
foreach inst [$block_db getInsts] {
  set twin [scan_twin_of [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block_db [[ord::get_db] findMaster $twin] $name]
  foreach {pin net} $pins {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"
if {$swapped == 0} {
  error "no flop was swapped for its scan twin"
}
