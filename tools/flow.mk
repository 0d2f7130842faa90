# Layout tools

# Place and route
export OPENROAD_EXE = $(shell command -v laypnr)

# Bound the tree's skew, else the tree builder spends it on timing, and the slew at register clock pins,
# which a leaf spanning the bank row once took to 94 ps at the typical corner against sign-off's 60.
export CTS_TOOL_ARGS = -max_skew 30 -max_sink_slew 60

# Pictures
PICTURE_EXE = $(shell command -v openroad)

# Extraction of the hand-off parasitics from release 1.2 on, the same extractor as sign-off's
EXTRACT_EXE = $(shell command -v openroad)

# Lines that the router adds to each log, its banner and one for each file read, which the read-back's
# summaries leave out
ROUTER_LOG_LINES = ^read \|generated-by
