# expect: MISS 22 spare clusters, expected 23
# expect: MISS largest distance to a spare cluster
# The cluster nearest the middle of the core goes, with its tie nets
set core [$block_db getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set nearest ""
foreach inst [$block_db getInsts] {
  if {[regexp {^spare_(c[0-9]+)_} [$inst getName] -> cluster]} {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set removed $cluster
    }
  }
}
set doomed [lsearch -all -inline -glob [lmap inst [$block_db getInsts] {$inst getName}] spare_${removed}_*]
foreach name $doomed {
  odb::dbInst_destroy [$block_db findInst $name]
}
foreach net [$block_db getNets] {
  if {[string match spare_${removed}_* [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
