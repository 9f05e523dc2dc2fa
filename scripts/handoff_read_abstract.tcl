# The block's LEF and Liberty read as an integrator would, around an empty wrapper
# openroad -no_init -exit scripts/handoff_read_abstract.tcl, with HANDOFF (the hand-off folder),
# BLOCK, CORNER and REPORT (a file) set

proc fail {message} {
  puts "FAIL handoff_read_abstract: $message"
  exit 1
}

foreach name {HANDOFF BLOCK CORNER REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set handoff $::env(HANDOFF)
set block_name $::env(BLOCK)
set corner $::env(CORNER)
source flow/lib/kit.tcl

# Kit views and the block's own
set block_lef $handoff/$block_name.lef
set block_lib $handoff/${block_name}_$corner.lib
foreach path [list $block_lef $block_lib] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
read_lef $block_lef
read_liberty $kit(platform)/lib/$kit(cells,$corner).lib
read_liberty $block_lib

set db [ord::get_db]
set master [$db findMaster $block_name]
if {$master eq "NULL"} {
  fail "$block_lef has no macro $block_name"
}
set lib_cell [get_lib_cells -quiet */$block_name]
if {$lib_cell eq ""} {
  fail "$block_lib has no cell $block_name"
}

# Pins of the LEF against the Liberty
set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$mterm getName]
  } else {
    lappend signal_pins [$mterm getName]
  }
}
# A Liberty bus is listed by its name as well as by its bits
set bus_names [lsort -unique [lmap pin $signal_pins {regsub {\[[0-9]+\]$} $pin {}}]]
set lib_pins {}
foreach pin [get_lib_pins -of_objects $lib_cell] {
  set name [get_property $pin name]
  if {$name ni $signal_pins && $name in $bus_names} {
    continue
  }
  lappend lib_pins $name
}
set lef_only [lsort [lmap pin $signal_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]]
set lib_only [lsort [lmap pin $lib_pins {expr {$pin in $signal_pins ? [continue] : $pin}}]]
if {[llength $lef_only] || [llength $lib_only]} {
  fail "pins differ: LEF only [lrange $lef_only 0 9], Liberty only [lrange $lib_only 0 9]"
}
foreach supply {VDD VSS} {
  if {$supply ni $supply_pins} {
    fail "no supply pin $supply in $block_lef"
  }
}

# Pin shapes by edge and layer
set width [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]
set report [open $::env(REPORT) w]
puts $report "# $block_name abstract read at $corner: [file tail $block_lef], [file tail $block_lib]"
puts $report "size $width x $height um, [llength $signal_pins] signal pins, supply pins $supply_pins"
set counts [dict create]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
      set edge inside
      if {$x < 1.0} {
        set edge west
      } elseif {$x > $width - 1.0} {
        set edge east
      } elseif {$y < 1.0} {
        set edge south
      } elseif {$y > $height - 1.0} {
        set edge north
      }
      set kind [expr {[$mterm getSigType] in {POWER GROUND} ? [$mterm getName] : "signal"}]
      dict incr counts "$kind $edge $layer"
    }
  }
}
dict for {key count} $counts {
  puts $report "pin shapes $key: $count"
}
set obstructions [dict create]
foreach box [$master getObstructions] {
  dict incr obstructions [[$box getTechLayer] getName]
}
puts $report "obstructions by layer: $obstructions"
if {[dict size $obstructions] == 0} {
  fail "$block_lef has no obstructions"
}

# Empty wrapper around one instance, with the block's own port names
set wrapper_file [file rootname $::env(REPORT)]_wrapper.v
set buses [dict create]
foreach pin $signal_pins {
  if {[regexp {^(.*)\[([0-9]+)\]$} $pin -> base index]} {
    dict lappend buses $base $index
  } else {
    dict set buses $pin {}
  }
}
set stream [open $wrapper_file w]
puts $stream "module wrapper ([join [dict keys $buses] {, }]);"
dict for {base indices} $buses {
  set first [expr {[llength $indices] ? "$base\[[lindex $indices 0]\]" : $base}]
  set direction [get_property [get_lib_pins $block_name/$first] direction]
  set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
  puts $stream "  [expr {$direction eq {output} ? {output} : {input}}] $range$base;"
}
puts $stream "  $block_name u_block ("
puts $stream [join [lmap base [dict keys $buses] {string cat "    ." $base ( $base )}] ",\n"]
puts $stream "  );"
puts $stream "endmodule"
close $stream
read_verilog $wrapper_file
link_design wrapper

# Floorplan with the block placed
set margin 100
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 10 10 [expr {$width + 2 * $margin - 10}] [expr {$height + 2 * $margin - 10}]] -site $kit(site)
set inst [[ord::get_db_block] findInst u_block]
$inst setOrigin [expr {$margin * 1000}] [expr {$margin * 1000}]
$inst setPlacementStatus FIRM
puts $report "wrapper linked: [llength [get_cells *]] instance, [llength [get_ports *]] ports"

# Port arcs through the timing model, with the 5% OCV of sign-off
# The model holds the block's clock insertion as clock tree path arcs, which
# the timer counts only on a propagated clock.
read_sdc scripts/handoff_arcs.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set arc_ports {link0_data[0] link3_data[23] ring_in_data[0] tdi out_data[0] out_data[95] out_valid step_fire ring_out_data[0] tdo}
foreach pin $arc_ports {
  foreach delay {max min} {
    set ends [find_timing_paths -through [get_pins u_block/$pin] -path_delay $delay]
    if {[llength $ends] == 0} {
      fail "no $delay path through $pin"
    }
    set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
    puts $report [format "ARC %s %s %.4f" $pin $delay $slack]
  }
}
close $report
puts "PASS handoff_read_abstract: $block_name at $corner, see $::env(REPORT)"
