# Link capture against the link clock's edge at the port
# openroad -exit -no_init -threads 4 scripts/link_check.tcl, with LEVEL (dsk_adc or angara_dsk) and DESIGN (a DEF after the clock tree, or a netlist) set, and optionally SPEF_SLOW, SPEF_FAST and CASE (a Tcl file read last)

# The sign-off SDC counts the link budget from the mean arrival of the link clock at the
# capture registers. That suits a common clock, but the ADC launches its word 0 to 3.4 ns
# after the edge at our port, so the insertion delay of the link clock inside the block
# moves the capture edge away from the data. Here the input delay refers to the port edge
# instead. Before the clock tree the link clock is one unbuffered net, so the check only
# means something on a layout with its tree. The flow is expected to meet it by hold repair of the link
# inputs against this port-referenced clock (link_inputs_at_port in the SDC), while
# sign-off keeps the mean-arrival budget.

proc fail {message} {
  puts "FAIL link_check: $message"
  exit 1
}

foreach name {LEVEL DESIGN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set level $::env(LEVEL)
set design $::env(DESIGN)
if {$level ni {dsk_adc angara_dsk}} {
  fail "LEVEL is $level, not dsk_adc or angara_dsk"
}
if {![file readable $design]} {
  fail "cannot read $design"
}

# Views at both corners
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_256x16_c2_bm_bist}
if {$level eq "angara_dsk"} {
  lappend macros RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
}
set corners {slow fast}
array set cell_lib {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set macro_lib {slow slow_1p08V_125C fast fast_1p32V_m55C}

# Partition views from FLOW_PARTITION_BUILD when another release's are read
set partition_build build/dsk_adc
if {[info exists ::env(FLOW_PARTITION_BUILD)] && $::env(FLOW_PARTITION_BUILD) ne ""} {
  set partition_build $::env(FLOW_PARTITION_BUILD)
}

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_lib($corner).lib
  foreach macro $macros {
    read_liberty -corner $corner $sram/lib/${macro}_$macro_lib($corner).lib
  }
  if {$level eq "angara_dsk"} {
    set partition $partition_build/dsk_adc_$corner.lib
    if {![file readable $partition]} {
      fail "cannot read $partition"
    }
    read_liberty -corner $corner $partition
  }
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}
if {$level eq "angara_dsk"} {
  if {![file readable $partition_build/dsk_adc.lef]} {
    fail "cannot read $partition_build/dsk_adc.lef"
  }
  read_lef $partition_build/dsk_adc.lef
}

# Design
if {[file extension $design] eq ".def"} {
  read_def $design
} else {
  read_verilog $design
  link_design $level
}

# Constraints, with the link inputs counted from the clock edge at the port
set ::link_inputs_at_port 1
set ::clock_tree_built 0
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]
set period [format %g [get_property [get_clocks core_clk] period]]

# Parasitics
foreach corner $corners {
  set name SPEF_[string toupper $corner]
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    if {![file readable $::env($name)]} {
      fail "cannot read $::env($name)"
    }
    read_spef -corner $corner $::env($name)
    set spef_read 1
  }
}
if {![info exists spef_read] && [file extension $design] eq ".def"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  if {![file readable $::env(CASE)]} {
    fail "cannot read $::env(CASE)"
  }
  if {[catch {source $::env(CASE)} message]} {
    fail "$::env(CASE): $message"
  }
}

# Slack of each link input
if {$level eq "dsk_adc"} {
  set ports [get_ports {link_data* link_valid}]
} else {
  set ports [get_ports {link*_data* link*_valid}]
}
if {![llength $ports]} {
  fail "the design has no link input ports"
}

set failures 0
puts [format "%-18s %-6s %10s %10s" port corner setup_ns hold_ns]
foreach port $ports {
  set name [get_full_name $port]
  foreach corner $corners {
    set slack {}
    foreach side {max min} {
      set ends [find_timing_paths -from $port -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        fail "no timed path from $name at the $corner corner"
      }
      lappend slack [get_property [lindex $ends 0] slack]
    }
    lassign $slack setup hold
    puts [format "%-18s %-6s %10.3f %10.3f" $name $corner $setup $hold]
    if {$setup < 0 || $hold < 0} {
      incr failures
    }
  }
}

if {$failures} {
  fail "$failures link input and corner pairs have negative slack at $period ns"
}
puts "PASS link_check: every link input meets setup and hold at both corners at $period ns"
