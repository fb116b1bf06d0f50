# ---------------------------------------------------------------------------
# layout_hooks.tcl : layout tool commands beyond OpenROAD's own
# ---------------------------------------------------------------------------

# Clock trees, with the tree builder's own bounds on skew and on leaf slew.
# Without a skew bound the tree builder spends skew on data paths.
proc build_clock_trees {buffers cluster_size max_skew max_slew} {
  clock_tree_synthesis -buf_list $buffers -sink_clustering_size $cluster_size -no_gate_clones \
    -max_skew $max_skew -max_slew $max_slew
}

# Parasitics for the timer alone. The chip ports sit on their pads without
# wires, which full extraction counts as opens and refuses.
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# Router check of the finished layout, fill cells and metal fill included;
# returns the number of markers
proc check_routes {report} {
  detailed_route -check_only -output_drc $report -verbose 0
  set markers 0
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} { incr markers }
  }
  close $channel
  return $markers
}
