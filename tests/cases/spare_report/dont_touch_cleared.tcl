# A spare gate, a revision cell and a spare flop with dont_touch the wrong way round
set block_db [ord::get_db_block]
[$block_db findInst spare_c05_nand2_0] setDoNotTouch 0
[$block_db findInst {u_regs.u_revision.g_bit\[2\].u_tielo}] setDoNotTouch 0
[$block_db findInst spare_c05_flop_0] setDoNotTouch 1
