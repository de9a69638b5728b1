# Layout tool options

# laypnr's tree builder spends skew on data paths unless a limit bounds it.
set TOOL_ARGS [dict create \
  clock_tree_synthesis [list -max_skew $::CTS_MAX_SKEW] \
]

# Where a level asks for it, repair at global route changes only the cells of failing paths
# (-few_cells). Otherwise laypnr's repair sizes every cell at the end, and at the engine that added
# 21,384 buffers around the reset synchronizers' misses, which the detailed route could not close.
if {[info exists ::GRT_REPAIR_FAILING_ONLY] && $::GRT_REPAIR_FAILING_ONLY} {
  dict set TOOL_ARGS global_route:repair_timing -few_cells
}
