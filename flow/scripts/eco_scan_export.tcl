# Scan structure of the routed 1.0 top, written as Tcl lists that the
# patched netlist takes on before it is matched to the database
# Each source is traced back through buffers, delay cells and inverter pairs
# (the clock tree's) to the register, latch, block pin or port that drives it,
# since only those keep their names.

source flow/lib/stage.tcl
kit_read_views $block(macros) slow $block(partitions)
read_db $::env(ECO_START_ODB)
set db_block [ord::get_db_block]

proc eco_source {net} {
  set inversions 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        eco_even $net $inversions
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == ""} {
      error "eco_source: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf_|dlygate|inv_)} $master]} {
      if {[string match sg13g2_inv_* $master]} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
      continue
    }
    eco_even $net $inversions
    if {[regexp {^sg13g2_tie(hi|lo)} $master]} {
      return [list const [expr {$master == "sg13g2_tiehi" ? 1 : 0}]]
    }
    return [list pin [$inst getName] [[$driver getMTerm] getName]]
  }
}

proc eco_even {net inversions} {
  if {$inversions % 2} {
    error "eco_source: odd inversions behind net [$net getName]"
  }
}

set out [open $::env(ECO_SCAN_FILE) w]
foreach inst [$db_block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdfrbp* $master]} {
    set record [list flop [$inst getName] $master]
    foreach pin {SCD SCE} {
      lappend record [eco_source [[$inst findITerm $pin] getNet]]
    }
    puts $out $record
  } elseif {[string match sg13g2_dllrq* $master]} {
    set record [list latch [$inst getName] $master]
    foreach pin {D GATE_N RESET_B} {
      lappend record $pin [eco_source [[$inst findITerm $pin] getNet]]
    }
    lappend record Q [[[$inst findITerm Q] getNet] getName]
    puts $out $record
  }
}
foreach bterm [$db_block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    puts $out [list out [$bterm getName] [eco_source [$bterm getNet]]]
  }
}
close $out
