# expect: MISS 1 spare cells not fixed
# A spare buffer left free for the legalizer
[$block_db findInst spare_c05_buf_0] setPlacementStatus PLACED
