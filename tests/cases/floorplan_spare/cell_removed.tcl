# expect: MISS 1 spare clusters with the wrong content
# One cluster loses its exclusive-or gate
odb::dbInst_destroy [$block_db findInst spare_c05_xor2_0]
