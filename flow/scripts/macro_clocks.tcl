# Macro clock branches
# An SRAM's read data leaves its clock pin an access time later, and that is
# the whole of the read path's budget. Each SRAM therefore takes its clock from
# an earlier net of the tree than the registers that its data reaches, through
# one buffer of its own beside the clock pins: the read registers are then
# clocked block(macro_clock_lead) later than the macro. The buffer drives only
# the macro's clock pins, so the edge at the pin is sharp, since the access time
# in the timing model grows with clock slew. Every net up the tree to the first
# cell that is not a buffer (a test mux or a clock gate) is tried, with each
# buffer size and with and without a second buffer at the pins, and the best
# lead inside the bounds is kept.
set block_db [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign $block(macro_clock_lead) lead_min lead_max

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_clock_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc pin_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

set report [open [stage_report macro_clocks.rpt] w]
puts $report [format "%-44s %8s %8s %8s %8s  %s" macro macro_ns reads_ns lead_ns slew_ns "branch net"]
# Macros first, since a branch can remove a leaf buffer
set macros {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] in $block(macros)} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set clock_pins {}
  set data_pins {}
  foreach iterm [$inst getITerms] {
    set mterm [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {[string match *CLK $mterm]} {
      lappend clock_pins $iterm
    } elseif {[string match *DOUT* $mterm]} {
      lappend data_pins [sta::find_pin "$name/$mterm"]
    }
  }
  set clock [lindex $clock_pins 0]
  set box [$clock getBBox]
  set pins {}
  foreach iterm $clock_pins {
    lappend pins [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
  }

  # Earliest clock among the registers behind the read data
  set reads {}
  foreach end [get_fanout -from $data_pins -endpoints_only] {
    set cell [get_cells -of_objects $end]
    set register_clock [get_pins -quiet [get_full_name $cell]/CLK]
    if {$register_clock ne ""} {
      lappend reads [get_property $register_clock arrival_max_rise]
    }
  }
  if {![llength $reads]} {
    error "macro clocks: no register takes the read data of $name"
  }
  set reads [tcl::mathfunc::min {*}$reads]

  # The macro's own buffer: the leaf driver when it serves these pins alone,
  # else a new one beside the first clock pin
  set net [$clock getNet]

  # The tree may share a macro's clock pins out over two leaves. They join
  # the first pin's net, and a leaf buffer left without loads goes.
  foreach iterm $clock_pins {
    set other [$iterm getNet]
    if {$other eq $net} {
      continue
    }
    puts "macro clocks: [[$iterm getMTerm] getName] of $name moves from [$other getName] to [$net getName]"
    $iterm disconnect
    $iterm connect $net
    set left [net_driver $other]
    if {[llength [$other getITerms]] == 1 && $left ne "" && [is_clock_buffer [$left getInst]]} {
      set unused [$left getInst]
      $unused setDoNotTouch 0
      odb::dbInst_destroy $unused
      odb::dbNet_destroy $other
    } elseif {[llength [$other getITerms]] < 2} {
      error "macro clocks: [$other getName] is left without loads"
    }
  }
  set driver [net_driver $net]
  set own [expr {$driver ne "" && [is_clock_buffer [$driver getInst]] \
    && [llength [$net getITerms]] == [llength $clock_pins] + 1}]
  if {$own} {
    set buffer [$driver getInst]
    $buffer setDoNotTouch 0
  } else {
    set buffer [insert_buffer -buffer_cell $block(macro_clock_buffer) -load_pins $pins \
      -location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
        [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]] \
      -buffer_name macro_clock -net_name macro_clock]
    set buffer [$block_db findInst [get_full_name $buffer]]
  }
  set input [$buffer findITerm A]

  # Every net up the tree, with each of the buffer's sizes, and without and
  # with a second buffer at the pins. The largest lead inside the bounds with
  # a sharp edge (block(macro_clock_slew)) wins, else the one nearest to them.
  set nets [list [$input getNet]]
  while {1} {
    set upper [net_driver [lindex $nets end]]
    if {$upper eq "" || ![is_clock_buffer [$upper getInst]]} {
      break
    }
    lappend nets [[[$upper getInst] findITerm A] getNet]
  }
  set best ""
  set buffer_sta [sta::find_instance [$buffer getName]]
  foreach second {0 1} {
    if {$second} {
      set pin_buffer [insert_buffer -buffer_cell $block(macro_clock_buffer) -load_pins $pins \
        -location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
          [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]] \
        -buffer_name macro_clock_pin -net_name macro_clock_pin]
    }
    foreach master $block(macro_clock_masters) {
      replace_cell $buffer_sta $master
      foreach net $nets {
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set lead [expr {$reads - [pin_arrival $clock]}]
        set slew [get_property [sta::find_pin "$name/[[$clock getMTerm] getName]"] slew_max_rise]
        set miss [expr {max($lead_min - $lead, $lead - $lead_max, 0.0) + max($slew - $block(macro_clock_slew), 0.0)}]
        set score [expr {$miss > 0 ? $miss : -$lead}]
        if {$best eq "" || $score < [lindex $best 0]} {
          set best [list $score $second $master [$net getName]]
        }
      }
    }
  }
  lassign $best score second master net
  replace_cell $buffer_sta $master
  $input disconnect
  $input connect [$block_db findNet $net]
  if {$second} {
    set_dont_touch $pin_buffer
  } else {
    remove_buffers [list [get_full_name $pin_buffer]]
  }
  estimate_parasitics -placement
  set lead [expr {$reads - [pin_arrival $clock]}]
  set_dont_touch [sta::find_instance [$buffer getName]]
  set slew [get_property [sta::find_pin "$name/[[$clock getMTerm] getName]"] slew_max_rise]
  puts $report [format "%-44s %8.3f %8.3f %8.3f %8.3f  %s" $name [pin_arrival $clock] $reads $lead $slew \
    [[$input getNet] getName]]
  if {$lead < $lead_min || $lead > $lead_max} {
    puts "WARNING macro clocks: $name leads its read registers by [format %.3f $lead] ns"
  }
}
close $report
detailed_placement
estimate_parasitics -placement
