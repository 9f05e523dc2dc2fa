# expect: MISS 1 inputs of used spares on no driven net
# expect: used spare spare_c13_and2_0/B is on no net
# A used gate loses one of its inputs
[[$block_db findInst spare_c13_and2_0] findITerm B] disconnect
