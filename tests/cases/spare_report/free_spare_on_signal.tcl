# A free spare of the used cluster takes a signal that a used spare reads
set block_db [ord::get_db_block]
set spare [$block_db findInst spare_c13_nand2_0]
set tie [$block_db findNet spare_c13_low_1]
$spare setDoNotTouch 0
$tie setDoNotTouch 0
[$spare findITerm A] disconnect
[$spare findITerm A] connect [$block_db findNet u_link_fifo.error]
$spare setDoNotTouch 1
$tie setDoNotTouch 1
