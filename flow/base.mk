include flow/config.mk

# The base's clock-tree settings of run base-19, on top of those that both revisions share
# (make FLOW_CONFIG=flow/base.mk). Not the default: run base-19 mended the insertion and the
# level-write reserve with them, but scan_in[7] came out with no buffer at its pin,
# which sign-off fails. The base's default stays flow/config.mk (run base-18).

# CLOCK TREE
# No tap's tree crosses the heap's register-file column, and the tree builder's delay
# buffers that leave a branch later than the latest branch built without them are taken
# out again, as in the revision (run base-18: 322.3 ps worst insertion, with the heap's
# stage-5 to stage-7 registers east of the column the latest sinks).
export KW_COLUMN_TAPS = 1
export KW_TRIM_PADDING = 1
