# Layout tools

# Place and route
export OPENROAD_EXE = $(shell command -v laypnr)

# Bound the tree's skew, else the tree builder spends it on timing.
export CTS_TOOL_ARGS = -max_skew 30

# Pictures
PICTURE_EXE = $(shell command -v openroad)
