# expect: MISS 1 used spares not found among the spare cells
# expect: MISS 1 spare outputs drive a net
# expect: spare spare_c13_inv_9/Y drives status_bit2_terms
# A used inverter under another name counts as free, and its connections
# fail the free spare's rules
[$block_db findInst spare_c13_inv_0] rename spare_c13_inv_9
