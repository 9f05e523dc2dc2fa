# Partition crossings in a flat analysis

# Read after the mode's constraints when the partitions are timed as netlists.
# Each partition bounds its own link FIFO crossing in its constraints; read flat,
# those paths appear at the top between linkN_clk and core_clk, so the same bound
# applies here. Shift mode has no link clocks and does not read this file.
set sdc_dir [file dirname [info script]]
source $sdc_dir/period.sdc

foreach lane {0 1 2 3} {
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks link${lane}_clk] -to [get_clocks core_clk]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link${lane}_clk]
  set_false_path -hold -from [get_clocks link${lane}_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link${lane}_clk]
}
