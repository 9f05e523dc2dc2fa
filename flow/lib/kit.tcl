# IHP SG13G2 views, found under the installed kit at run time

set kit(platform) $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit(sram) $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set kit(tech_lef) $kit(platform)/lef/sg13g2_tech.lef
set kit(cell_lef) $kit(platform)/lef/sg13g2_stdcell.lef
set kit(site) CoreSite
set kit(row_height) 3.78
set kit(site_width) 0.48

# Corner names as the Liberty files end
set kit(cells,slow) sg13g2_stdcell_slow_1p08V_125C
set kit(cells,typ) sg13g2_stdcell_typ_1p20V_25C
set kit(cells,fast) sg13g2_stdcell_fast_1p32V_m40C
set kit(macros,slow) slow_1p08V_125C
set kit(macros,typ) typ_1p20V_25C
set kit(macros,fast) fast_1p32V_m55C

# Never mapped or used by repair
set kit(dont_use) {
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_*
}

proc kit_macro_lef {master} {
  global kit
  foreach folder [list $kit(platform)/lef $kit(sram)/lef] {
    if {[file exists $folder/$master.lef]} {
      return $folder/$master.lef
    }
  }
  error "no LEF for macro $master"
}

# The kit's own macro Liberty is taken, because the flow platform's copies
# state the read data's capacitance limit in the wrong unit.
proc kit_macro_lib {master corner} {
  global kit
  set path $kit(sram)/lib/${master}_$kit(macros,$corner).lib
  if {![file exists $path]} {
    error "no $corner Liberty for macro $master"
  }
  return $path
}

# Hardened partitions come from their own build folder
proc kit_read_views {macros corner {partitions {}}} {
  global kit
  read_lef $kit(tech_lef)
  read_lef $kit(cell_lef)
  foreach master $macros {
    read_lef [kit_macro_lef $master]
  }
  foreach part $partitions {
    read_lef [kit_partition_lef $part]
  }
  foreach lib [kit_corner_libs $macros $corner $partitions] {
    read_liberty $lib
  }
}

# Partition views, as the partition's own flow writes them, or from the
# folder that FLOW_PARTITION_BUILD names
proc kit_partition_dir {part} {
  if {[info exists ::env(FLOW_PARTITION_BUILD)]} {
    return $::env(FLOW_PARTITION_BUILD)
  }
  return build/$part
}

proc kit_partition_lef {part} {
  return [kit_partition_dir $part]/$part.lef
}

proc kit_partition_lib {part corner} {
  return [kit_partition_dir $part]/${part}_$corner.lib
}

proc kit_corner_libs {macros corner {partitions {}}} {
  global kit
  set libs [list $kit(platform)/lib/$kit(cells,$corner).lib]
  foreach master $macros {
    lappend libs [kit_macro_lib $master $corner]
  }
  foreach part $partitions {
    lappend libs [kit_partition_lib $part $corner]
  }
  return $libs
}

proc kit_wire_rc {} {
  global kit
  source $kit(platform)/setRC.tcl
}

# The kit's extraction rules are nominal only. The corners scale capacitance
# by the spread of its other rule sets, as sign-off does.
set kit(extraction_rules) $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set kit(capacitance_scale,slow) 1.12
set kit(capacitance_scale,fast) 0.88
set kit(capacitance_scale,typ) 1.0

# Kit files that the layout and the GDS merge take
set kit(cell_gds) $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set kit(layer_tech) $kit(platform)/sg13g2.lyt
set kit(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set kit(decap_cells) {sg13g2_decap_8 sg13g2_decap_4}
set kit(antenna_cell) sg13g2_antennanp
set kit(clock_buffer) sg13g2_buf_8

proc kit_macro_gds {master} {
  global kit
  set path $kit(sram)/gds/$master.gds
  if {![file exists $path]} {
    error "no GDS for macro $master"
  }
  return $path
}

# Tracks on the cells' grid: 0.48 um across and 0.42 um up on every layer
# from Metal1 to Metal5. The platform's own tracks miss the cell pins.
proc kit_make_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1
  make_tracks TopMetal2
}
