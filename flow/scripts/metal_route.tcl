# Metal-only change, second stage: new branches on Metal2 and Metal3 around
# wires that all stay, then checks and the final views
source flow/lib/stage.tcl
stage_open_modes 1_edit {stage_read_spef 0_start}
source flow/scripts/timing_reports.tcl
source flow/scripts/metal_eco.tcl
source $flow(build)/1_edit_nets.tcl

set block_db [ord::get_db_block]
set edited [lsort -unique [concat $eco(lost) $eco(gained)]]
set before [shape_snapshot]
set held_dont_touch [dont_touch_list]

# What the router may draw. A net that keeps its driver and gains loads is
# held whole, and a branch net takes its driver pin and the new loads, so
# that each new branch starts at the driver's pin. A tie net whose remaining
# wire may shut in a pin that the change uses goes free, if all of it lies
# on the edit layers. Every other net is held.
set branches {}
set free {}
set high_wire {}
foreach name $edited {
  set net [$block_db findNet $name]
  set elements [wire_elements $net]
  set low 1
  foreach element $elements {
    if {![element_on_layers $element $eco(edit_layers)]} {
      set low 0
    }
  }
  if {!$low} {
    lappend high_wire $name
  }
  if {![llength $elements] || $name in $eco(new_drivers)} {
    lappend free $net
  } elseif {$name in $eco(gained)} {
    set branch [odb::dbNet_create $block_db "eco_branch_[llength $branches]"]
    set moved {}
    foreach iterm [$net getITerms] {
      set key [list $name [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      if {[$iterm isOutputSignal] || $key in $eco(new_pins)} {
        lappend moved $iterm
      }
    }
    move_iterms $moved $branch
    lappend branches [list $net $branch $moved]
    lappend free $branch
  } elseif {$low} {
    lappend free $net
  }
}
set held {}
foreach net [$block_db getNets] {
  if {![$net isSpecial] && $net ni $free} {
    $net setSpecial
    lappend held $net
  }
}
puts "eco: [llength $free] nets routed, [llength $held] held, [llength $branches] of them through a branch net"

# A net with a new driver and wire above Metal3 takes no layer range, since
# with one the router would route it anew on those layers. The checks below
# still refuse any new shape on a frozen layer.
set free_names {}
foreach net $free {
  if {[$net getName] ni $eco(new_drivers) || [$net getName] ni $high_wire} {
    lappend free_names [$net getName]
  }
}
set_net_routing -layers $eco(route_layers) $free_names
stage_route_settings
global_route -start_incremental
global_route -end_incremental
detailed_route -skip_antennas -output_drc [stage_report metal_route_drc.rpt] -verbose 1
set_net_routing -reset $free_names

foreach item $branches {
  lassign $item net branch moved
  set elements [wire_elements $branch]
  move_iterms $moved $net
  wire_write $net [concat [wire_elements $net] $elements]
  odb::dbNet_destroy $branch
}
foreach net $held {
  $net clearSpecial
}
dont_touch_restore $held_dont_touch

# Stubs that the new branches left without a pin
foreach name $edited {
  wire_prune [$block_db findNet $name]
}

# Every shape of an unedited net stays, and no edited net gains or loses a
# shape on a frozen layer
set after [shape_snapshot]
set report [open [stage_report metal_branches.txt] w]
set faults 0
foreach change [shape_changes $before $after] {
  lassign $change name removed added
  if {$name ni $edited} {
    puts "eco: $name changed though the change does not edit it"
    incr faults
  }
  foreach shape [concat $removed $added] {
    if {[lindex $shape 0] in $eco(frozen_layers)} {
      puts "eco: $name: frozen shape $shape changed"
      incr faults
    }
  }
  set lengths [shape_lengths $added]
  puts $report [format "%-40s removed %3d added %3d  %s" $name [llength $removed] [llength $added] \
    [join [lmap {layer length} $lengths {format "%s %.1f um" $layer $length}] ", "]]
}
close $report
if {$faults} {
  error "eco: $faults changes outside the rules"
}

set wiring [check_wiring -verbose]
if {$wiring} {
  error "eco: $wiring wiring faults"
}

stage_save 6_final
write_def $flow(build)/final.def
write_verilog $flow(build)/final.v

stage_write_spef final
stage_read_spef final
timing_reports final
set antennas [check_antennas -report_file [stage_report final_antenna.rpt]]
detailed_route -check_only -output_drc [stage_report final_drc.rpt]

# Worst paths through the cells of the change, slow and fast
set through_report [open [stage_report metal_paths.rpt] w]
close $through_report
foreach name $eco(used) {
  foreach iterm [[$block_db findInst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins $name/[[$iterm getMTerm] getName]]
      report_checks -path_delay max -scenes {func_slow shift_slow} -through $pin \
        -fields {slew capacitance fanout} >> [stage_report metal_paths.rpt]
      report_checks -path_delay min -scenes {func_fast shift_fast} -through $pin \
        >> [stage_report metal_paths.rpt]
    }
  }
}
foreach name $eco(new_drivers) {
  report_checks -path_delay max -scenes func_slow -through [get_nets $name] >> [stage_report metal_paths.rpt]
}
