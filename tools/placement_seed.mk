# Placer seed of release 1.4's second layout

# laypnr's global placement takes a seed of its own, which the flow passes through GLOBAL_PLACEMENT_ARGS.
export GLOBAL_PLACEMENT_ARGS = -random_seed 7
