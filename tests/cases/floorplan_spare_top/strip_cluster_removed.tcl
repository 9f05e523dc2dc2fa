# expect: MISS 0 spare clusters in the input strip beside u_adc1, expected 1
# The input strip loses the cluster beside u_adc1
set part [[$block_db findInst u_adc1] getBBox]
set doomed {}
foreach inst [$block_db getInsts] {
  set box [$inst getBBox]
  if {[string match spare_* [$inst getName]] && [$box xMax] <= [$part xMin]
      && [$box yMin] >= [$part yMin] && [$box yMax] <= [$part yMax]} {
    lappend doomed $inst
  }
}
foreach inst $doomed {
  odb::dbInst_destroy $inst
}
