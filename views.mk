# HAND-OFF VIEWS
# Built from a routed results folder, by default the one that is signed off. Each
# openroad session works in a flow folder of its own under VIEWS_OUT, so that the views
# never write into a flow run.
VIEWS_RESULTS ?= $(SIGNOFF_RESULTS)
VIEWS_OUT ?= build/views/$(notdir $(VIEWS_RESULTS))
VIEWS_WORK = $(VIEWS_OUT)/work
VIEWS_CORES ?= 4
VIEWS_ORFS = $(ORFS) WORK_HOME=$(VIEWS_WORK) FLOW_VARIANT=views NUM_CORES=$(VIEWS_CORES) \
	VIEWS_RESULTS=$(abspath $(VIEWS_RESULTS)) VIEWS_DIR=$(abspath $(VIEWS_OUT))
# The GDS comes first, so that a rebuild of the flow has written the rest before make looks for it.
VIEWS_ROUTED = $(addprefix $(VIEWS_RESULTS)/,6_final.gds 6_final.odb 6_final.spef scan_chains.txt)

VIEW_FILES = $(addprefix $(VIEWS_OUT)/kittiwake,.gds .v _pg.v .lef _func.sdc _shift.sdc \
	_slow.lib _fast.lib _slow.spef _fast.spef _pins.csv _scan_chains.txt) $(VIEWS_OUT)/README
.PHONY: views
views: $(VIEW_FILES)

# The flow's run target hides openroad's exit status behind tee, so every session's
# outputs are removed first and must exist afterwards.

# Layout and scan order
$(VIEWS_OUT)/kittiwake.gds: $(VIEWS_ROUTED)
	@mkdir -p $(@D)
	cp $(VIEWS_RESULTS)/6_final.gds $@

$(VIEWS_OUT)/kittiwake_scan_chains.txt: $(VIEWS_ROUTED)
	@mkdir -p $(@D)
	cp $(VIEWS_RESULTS)/scan_chains.txt $@

# Netlists and abstract
$(VIEWS_OUT)/kittiwake.v $(VIEWS_OUT)/kittiwake_pg.v $(VIEWS_OUT)/kittiwake.lef &: $(VIEWS_ROUTED) scripts/views.tcl
	@mkdir -p $(VIEWS_OUT)
	rm -f $(VIEWS_OUT)/kittiwake.v $(VIEWS_OUT)/kittiwake_pg.v $(VIEWS_OUT)/kittiwake.lef
	$(VIEWS_ORFS) run RUN_SCRIPT=scripts/views.tcl VIEWS_STEP=layout CORNERS=slow RUN_LOG_NAME_STEM=layout
	test -s $(VIEWS_OUT)/kittiwake.v && test -s $(VIEWS_OUT)/kittiwake_pg.v && test -s $(VIEWS_OUT)/kittiwake.lef

# Constraints by mode, evaluated with both corners loaded
$(VIEWS_OUT)/kittiwake_%.sdc: $(VIEWS_ROUTED) scripts/views.tcl constraints/%.sdc constraints/kittiwake.sdc
	@mkdir -p $(VIEWS_OUT)
	rm -f $@
	$(VIEWS_ORFS) run RUN_SCRIPT=scripts/views.tcl VIEWS_STEP=$* RUN_LOG_NAME_STEM=sdc_$*
	test -s $@

# Timing models, one corner a session. The model's SDC is the functional mode without
# its driving cells.
$(VIEWS_WORK)/model.sdc: constraints/kittiwake.sdc
	@mkdir -p $(@D)
	{ echo "set sdc_mode func"; grep -v "^set_driving_cell" $<; } > $@
	! grep -q set_driving_cell $@

$(VIEWS_OUT)/kittiwake_%.lib: $(VIEWS_ROUTED) scripts/views.tcl $(VIEWS_WORK)/model.sdc
	@mkdir -p $(VIEWS_OUT)
	rm -f $@
	$(VIEWS_ORFS) run RUN_SCRIPT=scripts/views.tcl VIEWS_STEP=$* CORNERS=$* \
		MODEL_SDC=$(abspath $(VIEWS_WORK)/model.sdc) RUN_LOG_NAME_STEM=model_$*
	test -s $@

# Parasitics
# The flow extracts once, with the platform's single rule set, and reads that SPEF at
# both corners. Each corner's file is a copy of it.
$(VIEWS_OUT)/kittiwake_slow.spef $(VIEWS_OUT)/kittiwake_fast.spef: $(VIEWS_ROUTED)
	@mkdir -p $(@D)
	cp $(VIEWS_RESULTS)/6_final.spef $@

# Pin order, read back from the database
$(VIEWS_OUT)/kittiwake_pins.csv: $(VIEWS_ROUTED) scripts/pin_positions.tcl
	@mkdir -p $(VIEWS_WORK)
	ODB=$(VIEWS_RESULTS)/6_final.odb OUT=$@ openroad -no_splash -exit scripts/pin_positions.tcl \
		> $(VIEWS_WORK)/pins.log
	grep -q "PIN CHECK WRITTEN" $(VIEWS_WORK)/pins.log

$(VIEWS_OUT)/README: $(VIEWS_ROUTED)
	@mkdir -p $(@D)
	echo "Hand-off views of kittiwake, written from $(VIEWS_RESULTS)." > $@
	echo "kittiwake_slow.spef and kittiwake_fast.spef are the same file, because both corners share one extraction (6_final.spef)." >> $@
	echo "The Liberty models include the block's OCV derates (5%, and 10% on the typical-only SRAM and register-file views)." >> $@
	echo "The integration notes describe each view in their section Hand-off views." >> $@
