# expect: MISS 1 spare flops in a scan chain
# The spare flop is spliced into a chain ahead of a functional scan flop
set spare [$block_db findInst spare_c05_flop_0]
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" && [[$inst findITerm SCD] getNet] ne "NULL"} {
    set flop $inst
    break
  }
}
set chain_net [[$flop findITerm SCD] getNet]
[$flop findITerm SCD] disconnect
[$spare findITerm SCD] disconnect
[$spare findITerm SCD] connect $chain_net
set spliced [odb::dbNet_create $block_db spare_case_spliced]
[$spare findITerm Q] connect $spliced
[$flop findITerm SCD] connect $spliced
