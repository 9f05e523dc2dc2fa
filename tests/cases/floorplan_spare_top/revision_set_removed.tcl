# expect: MISS 1 sets of revision cells, expected 2
# The TAP's revision cells are gone, so only the ID register's set is left
set doomed {}
foreach inst [$block_db getInsts] {
  if {[string match u_tap.u_revision.* [$inst getName]]} {
    lappend doomed $inst
  }
}
foreach inst $doomed {
  odb::dbInst_destroy $inst
}
