# Patched netlist with the 1.0 scan structure, so that the database keeps its
# chains when it takes on the new logic
# Registers of 1.0 become the same scan flops with the same scan sources,
# the lockup latches and scan outputs come back, and each new register
# becomes a scan flop that shifts its own output until it is stitched.

source flow/lib/stage.tcl
kit_read_views $block(macros) slow $block(partitions)
read_verilog $::env(ECO_NETLIST)
link_design $block(name)
set db_block [ord::get_db_block]
set db_libs [[ord::get_db] getLibs]

proc eco_master {name} {
  foreach lib $::db_libs {
    set master [$lib findMaster $name]
    if {$master != "NULL"} {
      return $master
    }
  }
  error "eco_master: no cell $name"
}

proc eco_net {source} {
  global db_block
  lassign $source kind name pin
  switch $kind {
    port {
      return [[$db_block findBTerm $name] getNet]
    }
    pin {
      set inst [$db_block findInst $name]
      if {$inst == "NULL"} {
        error "eco_net: $name is not in the patched netlist"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net == "NULL"} {
        set net [odb::dbNet_create $db_block "${name}_$pin"]
        $iterm connect $net
      }
      return $net
    }
    const {
      set tie [odb::dbInst_create $db_block [eco_master [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}]] \
        "eco_tie_[incr ::tie_count]"]
      set net [odb::dbNet_create $db_block "eco_tie_net_$::tie_count"]
      [$tie findITerm [expr {$name ? "L_HI" : "L_LO"}]] connect $net
      return $net
    }
  }
}

# Replace a cell by another master under the same name, keeping its nets
proc eco_swap {inst master} {
  global db_block
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $db_block [eco_master $master] $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

set tie_count 0
set old_flops {}
set records [split [string trim [read [open $::env(ECO_SCAN_FILE)]]] \n]

# Lockup latches first, since flops shift from them
foreach record $records {
  if {[lindex $record 0] != "latch"} {
    continue
  }
  set name [lindex $record 1]
  set inst [odb::dbInst_create $db_block [eco_master [lindex $record 2]] $name]
  foreach {pin source} [lrange $record 3 8] {
    [$inst findITerm $pin] connect [eco_net $source]
  }
  set net [odb::dbNet_create $db_block [lindex $record 10]]
  [$inst findITerm Q] connect $net
}

foreach record $records {
  if {[lindex $record 0] != "flop"} {
    continue
  }
  lassign $record kind name master scan_data scan_enable
  set inst [$db_block findInst $name]
  if {$inst == "NULL"} {
    error "register $name of 1.0 is not in the patched netlist"
  }
  dict set old_flops $name 1
  set inst [eco_swap $inst $master]
  [$inst findITerm SCD] connect [eco_net $scan_data]
  [$inst findITerm SCE] connect [eco_net $scan_enable]
}

# Scan outputs of the top's chains, which the patched netlist ties low
foreach record $records {
  if {[lindex $record 0] != "out"} {
    continue
  }
  lassign $record kind port source
  set bterm [$db_block findBTerm $port]
  set old_net [$bterm getNet]
  set source_net [eco_net $source]
  if {$old_net == $source_net} {
    continue
  }
  foreach iterm [$old_net getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_tielo [[$inst getMaster] getName]]} {
      error "scan output $port is driven by [$inst getName] in the patched netlist"
    }
    odb::dbInst_destroy $inst
  }
  $bterm disconnect
  $bterm connect $source_net
  odb::dbNet_destroy $old_net
}

# New registers as scan flops, each shifting its own output for now
set new_list [open $::env(ECO_NEW_FLOPS) w]
foreach inst [$db_block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_dfrbp* $master] || [dict exists $old_flops [$inst getName]]} {
    continue
  }
  set inst [eco_swap $inst [string map {sg13g2_dfrbp sg13g2_sdfrbp} $master]]
  [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCE] connect [[$db_block findBTerm scan_en] getNet]
  puts $new_list [$inst getName]
}
close $new_list

write_verilog $::env(ECO_SCAN_NETLIST)
