# Placement settings of the router

# Close the ends that can meet while a few paths miss by far
set_opt_config -close_reachable 1
