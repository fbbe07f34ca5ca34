include flow/config.mk

# The revision's RTL is the base's with the patches in eco/multihost applied to a copy.
export VERILOG_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("build/multihost/src/design.json"))["files"]))')
