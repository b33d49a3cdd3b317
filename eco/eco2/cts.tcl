# Release 1.2 clock tree
# The release's tree stage, flow/cts.tcl, with one step added. On the
# layout of d508c17 the tree builder joined all 32 leaf buffers of cfg_clk
# to the root buffer, over the library's fanout limit of 8, where release
# 1.0's root drove 8. Right after the tree builder, every clock net over
# that limit is split as the derivative's tree stage splits it
# (split_clock_nets), and the release's stage then goes on unchanged: the
# SRAMs' clock gates, cfg_clk's delay to core_clk and the repairs see the
# split tree.

source $::env(PROJECT_DIR)/pke4/clock_tree.tcl

rename clock_tree_synthesis build_clock_tree
proc clock_tree_synthesis {args} {
  build_clock_tree {*}$args
  set split [split_clock_nets]
  puts "Split $split clock nets over the fanout limit of 8"
  estimate_parasitics -placement
}

source $::env(PROJECT_DIR)/flow/cts.tcl
