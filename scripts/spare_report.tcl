# Spare and revision cells of a routed level, for whoever makes a metal-only change
# Run in the layout tool with FLOW_BLOCK, FLOW_BUILD and SPARE_REPORT set, and
# SPARE_CASE for a bad-input case. Exits 1, after writing the report, when a
# spare gate or tie, a revision cell or one of their nets has lost
# dont_touch, or a spare flop has gained it. After a metal-only change,
# SPARE_USED names the change's list of spares taken into the logic (the
# edit stage's Tcl lists, eco(used)). The signal nets of a used spare are
# ordinary logic and need no dont_touch, but the cell keeps its own.

source flow/lib/kit.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl
kit_read_views $block(macros) slow $block(partitions)
read_db $::env(FLOW_BUILD)/6_final.odb

# A bad-input case edits the database here
if {[info exists ::env(SPARE_CASE)] && $::env(SPARE_CASE) ne ""} {
  source $::env(SPARE_CASE)
}

set block_db [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lines {}
set faults {}

# Used spares, read in a safe interpreter since the list file is Tcl
set used_spares [dict create]
set used_source ""
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  set used_source $::env(SPARE_USED)
  set handle [open $used_source]
  set reader [interp create -safe]
  $reader eval [read $handle]
  close $handle
  foreach name [$reader eval {set eco(used)}] {
    dict set used_spares $name 1
  }
  interp delete $reader
}

proc um {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

# Pin state: the tie net a pin is held on, open, or the net it drives
proc pin_state {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return open
  }
  if {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    return open
  }
  return [$net getName]
}

# First register that a net reaches through combinational cells, with the
# number of cells passed
proc first_register {net} {
  set front [list [list $net 0]]
  set seen [dict create]
  while {[llength $front]} {
    lassign [lindex $front 0] net depth
    set front [lrange $front 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set is_register 0
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getName] in {Q Q_N}} {
          set is_register 1
        }
      }
      if {$is_register} {
        return [list $inst $depth]
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend front [list [$out getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return {}
}

# Spare clusters
set clusters [dict create]
foreach inst [$block_db getInsts] {
  if {[regexp {^spare_(c[0-9]+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}
set masters [dict create]
set area 0.0
lappend lines "# spare cells of $block(name), from $::env(FLOW_BUILD)/6_final.odb"
if {$used_source ne ""} {
  lappend lines "# used spares from $used_source"
} else {
  lappend lines "# no list of used spares, so every spare is free"
}
lappend lines "# name, master, x and y of the lower left corner in um, orientation, dont_touch, used or free, then each pin:"
lappend lines "# an input on its cluster's tie net or an open output is free, the flop's CLK is on its clock leaf"
set used_lines {}
foreach cluster [lsort [dict keys $clusters]] {
  set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [dict get $clusters $cluster]]
  set x0 ""
  foreach inst $insts {
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  lappend lines ""
  lappend lines "cluster $cluster, [llength $insts] cells, [um $x0] [um $y0] to [um $x1] [um $y1] um"
  foreach inst $insts {
    set master [$inst getMaster]
    set master_name [$master getName]
    dict incr masters $master_name
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set used [dict exists $used_spares [$inst getName]]
    set inputs {}
    set outputs {}
    set signal_pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set state [pin_state $iterm]
      if {[$iterm isOutputSignal]} {
        lappend outputs "[[$iterm getMTerm] getName]=$state"
      } else {
        lappend inputs "[[$iterm getMTerm] getName]=$state"
      }
      set net [$iterm getNet]
      set on_signal [expr {$state ne "open" && ![string match spare_${cluster}_* $state]
        && [[$iterm getMTerm] getName] ne "CLK"}]
      if {$used && $on_signal} {
        lappend signal_pins "[[$iterm getMTerm] getName]=$state"
        continue
      }
      if {$on_signal} {
        lappend faults "free spare [$inst getName]/[[$iterm getMTerm] getName] is on $state, but the spare is not in the list of used spares"
      }
      if {$master_name ne $block(spare_flop) && $net ne "NULL" && ![$net isDoNotTouch]} {
        lappend faults "net [$net getName] of [$inst getName] is not dont_touch"
      }
    }
    if {$used && ![llength $signal_pins]} {
      lappend faults "used spare [$inst getName] has no pin on a signal net"
    }
    if {$used} {
      lappend used_lines [format "  %-24s %-16s %s" [$inst getName] $master_name [join [lsort $signal_pins] " "]]
    }
    set kept [$inst isDoNotTouch]
    if {$master_name eq $block(spare_flop) && $kept} {
      lappend faults "spare flop [$inst getName] is dont_touch, which the tree builder refuses"
    } elseif {$master_name ne $block(spare_flop) && !$kept} {
      lappend faults "spare [$inst getName] is not dont_touch"
    }
    lassign [$inst getLocation] x y
    lappend lines [format "  %-24s %-16s %9s %9s %-3s %-3s %-4s %s" [$inst getName] $master_name \
      [um $x] [um $y] [$inst getOrient] [expr {$kept ? "yes" : "no"}] [expr {$used ? "used" : "free"}] \
      [join [concat [lsort $inputs] [lsort $outputs]] " "]]
  }
}
foreach name [lsort [dict keys $used_spares]] {
  if {![regexp {^spare_(c[0-9]+)_} $name -> cluster] || ![dict exists $clusters $cluster]
      || [lsearch -exact [lmap inst [dict get $clusters $cluster] {$inst getName}] $name] < 0} {
    lappend faults "used spare $name is not a spare cell of $block(name)"
  }
}
lappend lines ""
lappend lines "# used spares: name, master, each pin off its tie and the net it has now"
if {[llength $used_lines]} {
  set lines [concat $lines $used_lines]
} else {
  lappend lines "  none"
}
lappend lines ""
lappend lines [format "spare cells: %d clusters, %d cells, %.1f um2, %d used" [dict size $clusters] \
  [tcl::mathop::+ 0 {*}[dict values $masters]] $area [llength $used_lines]]
foreach master [lsort [dict keys $masters]] {
  lappend lines [format "  %-16s %d" $master [dict get $masters $master]]
}

# Revision cells
# Each bit has a tie-high and a tie-low cell side by side. The one whose
# output has loads sets the bit, and the register is the first that its net
# reaches.
set pairs [dict create]
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  if {[string match *u_revision* $name] && [[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
    regsub {[./]?u_tie(hi|lo)$} $name {} bit
    dict lappend pairs $bit $inst
  }
}
lappend lines ""
lappend lines "# revision cells: name, master, x and y in um, orientation, dont_touch, whether it drives the bit"
lappend lines "# or its output is open, and the register that the bit reaches first"
foreach bit [lsort -dictionary [dict keys $pairs]] {
  lappend lines "bit $bit"
  foreach inst [dict get $pairs $bit] {
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    set state open
    set register ""
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set state drives
      set found [first_register $net]
      if {[llength $found]} {
        lassign $found reg depth
        set register "[$reg getName] after $depth cells"
      } else {
        set register "no register"
        lappend faults "revision bit $bit reaches no register"
      }
      if {![$net isDoNotTouch]} {
        lappend faults "revision net [$net getName] is not dont_touch"
      }
    }
    if {![$inst isDoNotTouch]} {
      lappend faults "revision cell [$inst getName] is not dont_touch"
    }
    lassign [$inst getLocation] x y
    lappend lines [format "  %-40s %-12s %9s %9s %-3s %-3s %-6s %s" [$inst getName] \
      [[$inst getMaster] getName] [um $x] [um $y] [$inst getOrient] \
      [expr {[$inst isDoNotTouch] ? "yes" : "no"}] $state $register]
  }
}
lappend lines ""
lappend lines "revision cells: [dict size $pairs] pairs"

if {![dict size $clusters]} {
  lappend faults "no spare cells"
}
if {![dict size $pairs]} {
  lappend faults "no revision cells"
}
foreach fault $faults {
  lappend lines "FAIL $fault"
}
if {[llength $faults]} {
  lappend lines "FAIL spare_report: [llength $faults] faults"
} else {
  lappend lines "PASS spare_report: dont_touch on every spare gate, tie, revision cell and their nets, none on the spare flops[expr {[llength $used_lines] ? ", [llength $used_lines] used spares on signal nets" : ""}]"
}
file mkdir [file dirname $::env(SPARE_REPORT)]
set out [open $::env(SPARE_REPORT) w]
puts $out [join $lines \n]
close $out
puts [lindex $lines end]
exit [expr {[llength $faults] > 0}]
