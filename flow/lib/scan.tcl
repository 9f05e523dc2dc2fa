# Mux-D scan twins of the flops that synthesis maps to

array set scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc scan_twin_of {master_name} {
  global scan_twin
  if {[info exists scan_twin($master_name)]} {
    return $scan_twin($master_name)
  }
  return ""
}

proc scan_is_flop {master_name} {
  global scan_twin
  foreach twin [array names scan_twin] {
    if {$scan_twin($twin) eq $master_name} {
      return 1
    }
  }
  return 0
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[scan_is_flop [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}
