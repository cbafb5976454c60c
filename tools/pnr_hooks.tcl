# HOOKS FOR THE ROUTER'S OWN OPTIONS
# The tree builder bounds skew only when asked. The partition's input registers must sit
# close to the mean clock, so the tree gets a limit of 0.1 ns.
set ::tool_args(clock_tree_synthesis) {-max_skew 0.1}
