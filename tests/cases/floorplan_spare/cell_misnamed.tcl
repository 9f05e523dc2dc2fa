# expect: MISS 1 spare cells misnamed
# A spare gate without its cluster in the name
[$block_db findInst spare_c05_nor2_1] rename spare_nor2_extra
