include flow/config.mk

# The revision's RTL is the base's with the patches in eco/multihost applied to a copy.
export VERILOG_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("build/multihost/src/design.json"))["files"]))')

# PLACEMENT
# Flop outputs that span more than 50 um get a buffer (run multihost-2's worst slews).
export KW_FLOP_BUFFER_SPAN = 50

# Scan chains follow the clock taps, and hops between two taps' trees get a lockup latch
# in the clock-tree script (run multihost-1's hold miss).
export KW_SCAN_TAPS = 1

# A scan input without a buffer gets one at its pin (run multihost-3's scan_in[7]).
export KW_SCAN_IN_BUFFERS = 1

# CLOCK TREE
# No tap's tree crosses the heap's register-file column (run multihost-2's insertion).
export KW_COLUMN_TAPS = 1

# The tree builder's delay buffers that leave a branch later than the latest branch built
# without them are taken out again (run multihost-3's insertion).
export KW_TRIM_PADDING = 1
