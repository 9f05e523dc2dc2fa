# Hold margin into the SRAMs
# Repair keeps one hold margin for the whole design. The macros' clock pins get
# a larger hold uncertainty on top of it, because the SRAM hold arcs move more
# with extraction than the cells' do.
set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $block(macros)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || [string match *_CLK [[$iterm getMTerm] getName]]} {
      lappend sram_pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
set sram_uncertainty [expr {$block(hold_uncertainty) + $block(sram_hold_margin) - $block(hold_margin)}]
foreach mode {func link shift} {
  set_mode $mode
  set_clock_uncertainty -hold $sram_uncertainty $sram_pins
}
set_mode func
puts "hold margins: [llength $sram_pins] SRAM clock pins at $sram_uncertainty ns hold uncertainty"
