# Layout tool options

# laypnr's tree builder spends skew on data paths unless a limit bounds it.
set TOOL_ARGS [dict create \
  clock_tree_synthesis [list -max_skew $::CTS_MAX_SKEW] \
]
