# expect: MISS 1 spare flops off the core_clk tree
# The spare flop moves behind a clock gate
foreach inst [$block_db getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    break
  }
}
set clock [[$block_db findInst spare_c05_flop_0] findITerm CLK]
$clock disconnect
$clock connect $gated
