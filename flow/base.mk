include flow/config.mk

# The base's settings on top of those that both revisions share. Each one is also in the
# revision's settings, where it was first needed.

# PLACEMENT
# A scan input without a buffer gets one at its pin (run base-19's scan_in[7]).
export KW_SCAN_IN_BUFFERS = 1

# CLOCK TREE
# No tap's tree crosses the heap's register-file column, and the tree builder's delay
# buffers that leave a branch later than the latest branch built without them are taken
# out again (run base-18: 322.3 ps worst insertion, with the heap's stage-5 to stage-7
# registers east of the column the latest sinks).
export KW_COLUMN_TAPS = 1
export KW_TRIM_PADDING = 1
