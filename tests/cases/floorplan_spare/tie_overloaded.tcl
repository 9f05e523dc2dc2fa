# expect: MISS 1 spare ties above 8 loads
# The loads of one tie cell move onto its neighbour
set from [$block_db findNet spare_c05_low_1]
set to [$block_db findNet spare_c05_low_0]
foreach iterm [$from getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $to
  }
}
