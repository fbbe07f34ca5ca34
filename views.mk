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
	_slow.lib _fast.lib _slow_early.lib _fast_early.lib _slow.spef _fast.spef _pins.csv _scan_chains.txt) $(VIEWS_OUT)/README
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
# its driving cells, and the session reads derated copies of the corner's Liberty and of
# the SPEF, written into the work folder.
$(VIEWS_WORK)/model.sdc: constraints/kittiwake.sdc
	@mkdir -p $(@D)
	{ echo "set sdc_mode func"; grep -v "^set_driving_cell" $<; } > $@
	! grep -q set_driving_cell $@

# A first session measures the block's arrivals at its outputs on the plain corner with
# the SDC's derates, and the setup arc that each input bounded without clock latency
# needs. The model's session then writes the corner's model, whose clock-to-output arcs
# give the latest arrival, and its early copy for min analysis, whose arcs
# scripts/early_model.py moves to the earliest of those arrivals; the script sets the
# bounded inputs' setup arcs in both.
MODELS = $(addprefix $(VIEWS_OUT)/kittiwake_,slow.lib fast.lib)
$(MODELS): $(VIEWS_OUT)/kittiwake_%.lib: $(VIEWS_ROUTED) scripts/views.tcl scripts/derate_views.py \
		scripts/early_model.py $(VIEWS_WORK)/model.sdc
	@mkdir -p $(VIEWS_OUT)
	rm -rf $@ $(VIEWS_OUT)/kittiwake_$*_early.lib $(VIEWS_WORK)/derated/$* $(VIEWS_WORK)/model_$*_*.txt
	$(VIEWS_ORFS) run RUN_SCRIPT=scripts/views.tcl VIEWS_STEP=arrivals CORNERS=$* \
		MODEL_SDC=$(abspath $(VIEWS_WORK)/model.sdc) \
		MODEL_ARRIVALS=$(abspath $(VIEWS_WORK)/model_$*_arrivals.txt) \
		MODEL_BOUNDS=$(abspath $(VIEWS_WORK)/model_$*_bounds.txt) RUN_LOG_NAME_STEM=arrivals_$*
	test -s $(VIEWS_WORK)/model_$*_arrivals.txt && test -s $(VIEWS_WORK)/model_$*_bounds.txt
	$(VIEWS_ORFS) run RUN_SCRIPT=scripts/views.tcl VIEWS_STEP=$* CORNERS=$* \
		MODEL_SDC=$(abspath $(VIEWS_WORK)/model.sdc) MODEL_DERATED=$(abspath $(VIEWS_WORK)/derated) \
		MODEL_ARRIVALS=$(abspath $(VIEWS_WORK)/model_$*_arrivals.txt) \
		MODEL_BOUNDS=$(abspath $(VIEWS_WORK)/model_$*_bounds.txt) RUN_LOG_NAME_STEM=model_$*
	test -s $@ && test -s $(VIEWS_OUT)/kittiwake_$*_early.lib
	rm -rf $(VIEWS_WORK)/derated/$*

$(addprefix $(VIEWS_OUT)/kittiwake_,slow_early.lib fast_early.lib): $(VIEWS_OUT)/kittiwake_%_early.lib: $(VIEWS_OUT)/kittiwake_%.lib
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
	echo "The Liberty models carry the block's OCV derates in their arcs. kittiwake_CORNER.lib gives the latest clock-to-output arrival, for max analysis, and kittiwake_CORNER_early.lib the earliest, for min analysis (read_liberty -max and -min), whose arcs give the block's earliest arrival at the SDC's load." >> $@
	echo "views_check.rpt, written by make views-check, compares them with the block's own timing." >> $@
	echo "The integration notes describe each view in their section Hand-off views." >> $@

# READ-BACK CHECK
# The views are read back as the chip team reads them: the abstract and each model in
# a small top, each mode's SDC and each corner's SPEF against the netlist, the pins
# against doc/kittiwake_pins.csv, and each corner's port timing through its model and
# early model against the block's own. It reads the views folder as make views left it and builds nothing. Every step
# runs even when an earlier one failed, and views_check.rpt in the views folder gives
# the outcome.
VIEWS_CHECK = $(VIEWS_WORK)/check
VIEWS_CHECK_RUN = $(VIEWS_ORFS) run RUN_SCRIPT=scripts/views_check.tcl VIEWS_CHECK_DIR=$(abspath $(VIEWS_CHECK))
PIN_REFERENCE = $(abspath doc/kittiwake_pins.csv)
.PHONY: views-check multihost-views-check test-views-check
views-check:
	rm -rf $(VIEWS_CHECK) $(VIEWS_OUT)/views_check.rpt
	@mkdir -p $(VIEWS_CHECK)
	-$(VIEWS_CHECK_RUN) VIEWS_CHECK_STEP=pins CORNERS=slow PIN_REFERENCE=$(PIN_REFERENCE) RUN_LOG_NAME_STEM=check_pins
	-$(VIEWS_CHECK_RUN) VIEWS_CHECK_STEP=top CORNERS=slow RUN_LOG_NAME_STEM=check_top_slow
	-$(VIEWS_CHECK_RUN) VIEWS_CHECK_STEP=top CORNERS=fast RUN_LOG_NAME_STEM=check_top_fast
	-$(VIEWS_CHECK_RUN) VIEWS_CHECK_STEP=func CORNERS=slow RUN_LOG_NAME_STEM=check_func
	-$(VIEWS_CHECK_RUN) VIEWS_CHECK_STEP=shift CORNERS=slow RUN_LOG_NAME_STEM=check_shift
	-$(VIEWS_CHECK_RUN) VIEWS_CHECK_STEP=spef CORNERS=slow RUN_LOG_NAME_STEM=check_spef_slow
	-$(VIEWS_CHECK_RUN) VIEWS_CHECK_STEP=spef CORNERS=fast RUN_LOG_NAME_STEM=check_spef_fast
	-$(VIEWS_CHECK_RUN) VIEWS_CHECK_STEP=ports CORNERS=slow RUN_LOG_NAME_STEM=check_ports_slow
	-$(VIEWS_CHECK_RUN) VIEWS_CHECK_STEP=ports CORNERS=fast RUN_LOG_NAME_STEM=check_ports_fast
	VIEWS_DIR=$(VIEWS_OUT) VIEWS_CHECK_DIR=$(VIEWS_CHECK) VIEWS_RESULTS=$(VIEWS_RESULTS) \
		VIEWS_LOGS=$(VIEWS_WORK)/logs/asap7/kittiwake/views \
		ODB_SHA=$$(sha256sum $(VIEWS_RESULTS)/6_final.odb | cut -c1-12) \
		openroad -no_splash -exit scripts/views_check_report.tcl > $(VIEWS_CHECK)/report.log
	cat $(VIEWS_OUT)/views_check.rpt
	grep -q "^VIEWS CHECK PASS" $(VIEWS_OUT)/views_check.rpt

multihost-views-check:
	$(MH_MAKE) views-check

# The check must reject a LEF with obs_tag[3] moved, a model without cpl_error, a
# functional SDC without ring_clk that names a missing register, a SPEF with one net
# removed and another renamed, a model whose rdr_valid arc is 150 ps early, and an early
# model whose rdr_valid arc is 150 ps late; and scripts/early_model.py must refuse
# arrivals without rdr_valid, a bound on an output and a bound arc on core_rst_n's falling
# edge given as untimed. Each case runs only the steps that read its view.
VIEWS_TESTS = build/views_tests
VIEWS_TEST_RUN = $(VIEWS_ORFS) WORK_HOME=$(VIEWS_TESTS)/work run RUN_SCRIPT=scripts/views_check.tcl
test-views-check:
	rm -rf $(VIEWS_TESTS)/cases
	@mkdir -p $(VIEWS_TESTS)/cases
	VIEW=$(VIEWS_OUT)/kittiwake.lef BAD_VIEW=$(VIEWS_TESTS)/cases/pin_moved.lef \
		openroad -no_splash -exit tests/cases/views_pin_moved.tcl
	$(VIEWS_TEST_RUN) VIEWS_CHECK_STEP=pins CORNERS=slow PIN_REFERENCE=$(PIN_REFERENCE) \
		VIEW_LEF=$(abspath $(VIEWS_TESTS)/cases/pin_moved.lef) VIEWS_CHECK_DIR=$(abspath $(VIEWS_TESTS)/cases/pin_moved) \
		RUN_LOG_NAME_STEM=pin_moved
	grep "FAIL pin obs_tag\[3\] x 219.296 in the LEF, 218.796 in the pin order file" $(VIEWS_TESTS)/cases/pin_moved/pins.txt

	VIEW=$(VIEWS_OUT)/kittiwake_slow.lib BAD_VIEW=$(VIEWS_TESTS)/cases/pin_dropped.lib \
		openroad -no_splash -exit tests/cases/views_pin_dropped.tcl
	$(VIEWS_TEST_RUN) VIEWS_CHECK_STEP=top CORNERS=slow VIEW_LIB=$(abspath $(VIEWS_TESTS)/cases/pin_dropped.lib) \
		VIEWS_CHECK_DIR=$(abspath $(VIEWS_TESTS)/cases/pin_dropped) RUN_LOG_NAME_STEM=pin_dropped
	grep "FAIL LEF pin cpl_error is not in pin_dropped.lib" $(VIEWS_TESTS)/cases/pin_dropped/top_slow.txt
	grep "FAIL model pin_dropped.lib: .*kittiwake pin cpl_error missing from LEF macro" $(VIEWS_TESTS)/cases/pin_dropped/top_slow.txt
	grep "FAIL top: 1 unresolved pins (u_kittiwake/cpl_error)" $(VIEWS_TESTS)/cases/pin_dropped/top_slow.txt

	VIEW=$(VIEWS_OUT)/kittiwake_func.sdc BAD_VIEW=$(VIEWS_TESTS)/cases/clock_missing.sdc \
		openroad -no_splash -exit tests/cases/views_clock_missing.tcl
	$(VIEWS_TEST_RUN) VIEWS_CHECK_STEP=func CORNERS=slow VIEW_SDC=$(abspath $(VIEWS_TESTS)/cases/clock_missing.sdc) \
		VIEWS_CHECK_DIR=$(abspath $(VIEWS_TESTS)/cases/clock_missing) RUN_LOG_NAME_STEM=clock_missing
	grep "FAIL clock_missing.sdc: .*u_migrate.retired_count_reg/D' not found" $(VIEWS_TESTS)/cases/clock_missing/func.txt
	grep "FAIL clock_missing.sdc: 'get_clocks ring_clk' matches nothing" $(VIEWS_TESTS)/cases/clock_missing/func.txt
	grep "FAIL clock_missing.sdc: not defined: .*ring_clk" $(VIEWS_TESTS)/cases/clock_missing/func.txt

	VIEW=$(VIEWS_OUT)/kittiwake_slow.spef BAD_VIEW=$(VIEWS_TESTS)/cases/net_removed.spef \
		openroad -no_splash -exit tests/cases/views_net_removed.tcl
	$(VIEWS_TEST_RUN) VIEWS_CHECK_STEP=spef CORNERS=slow VIEW_SPEF=$(abspath $(VIEWS_TESTS)/cases/net_removed.spef) \
		VIEWS_CHECK_DIR=$(abspath $(VIEWS_TESTS)/cases/net_removed) RUN_LOG_NAME_STEM=net_removed
	grep "FAIL net_removed.spef: .*kw_no_such_net.* not found" $(VIEWS_TESTS)/cases/net_removed/spef_slow.txt
	grep "FAIL net_removed.spef: 2 nets with a load not annotated" $(VIEWS_TESTS)/cases/net_removed/spef_slow.txt

	VIEW=$(VIEWS_OUT)/kittiwake_slow.lib BAD_VIEW=$(VIEWS_TESTS)/cases/model_early.lib \
		openroad -no_splash -exit tests/cases/views_model_early.tcl
	$(VIEWS_TEST_RUN) VIEWS_CHECK_STEP=top CORNERS=slow VIEW_LIB=$(abspath $(VIEWS_TESTS)/cases/model_early.lib) \
		VIEWS_CHECK_DIR=$(abspath $(VIEWS_TESTS)/cases/model_early) RUN_LOG_NAME_STEM=model_early_top
	$(VIEWS_TEST_RUN) VIEWS_CHECK_STEP=ports CORNERS=slow \
		VIEWS_CHECK_DIR=$(abspath $(VIEWS_TESTS)/cases/model_early) RUN_LOG_NAME_STEM=model_early_ports
	grep "FAIL redirect output, latest: .*, most +1[0-9][0-9].[0-9] ps at rdr_valid" $(VIEWS_TESTS)/cases/model_early/ports_slow.txt

	VIEW=$(VIEWS_OUT)/kittiwake_slow_early.lib BAD_VIEW=$(VIEWS_TESTS)/cases/early_model_late.lib SHIFT=150 \
		openroad -no_splash -exit tests/cases/views_model_early.tcl
	$(VIEWS_TEST_RUN) VIEWS_CHECK_STEP=top CORNERS=slow VIEW_EARLY_LIB=$(abspath $(VIEWS_TESTS)/cases/early_model_late.lib) \
		VIEWS_CHECK_DIR=$(abspath $(VIEWS_TESTS)/cases/early_model_late) RUN_LOG_NAME_STEM=early_model_late_top
	$(VIEWS_TEST_RUN) VIEWS_CHECK_STEP=ports CORNERS=slow \
		VIEWS_CHECK_DIR=$(abspath $(VIEWS_TESTS)/cases/early_model_late) RUN_LOG_NAME_STEM=early_model_late_ports
	grep "FAIL redirect output, earliest: .*, most +1[0-9][0-9].[0-9] ps at rdr_valid" $(VIEWS_TESTS)/cases/early_model_late/ports_slow.txt

	grep -v "^rdr_valid " $(VIEWS_WORK)/model_slow_arrivals.txt > $(VIEWS_TESTS)/cases/arrivals_missing.txt
	cp $(VIEWS_OUT)/kittiwake_slow.lib $(VIEWS_TESTS)/cases/arrivals_missing.lib
	! $(PYTHON) scripts/early_model.py --model $(VIEWS_TESTS)/cases/arrivals_missing.lib \
		--arrivals $(VIEWS_TESTS)/cases/arrivals_missing.txt --early $(VIEWS_TESTS)/cases/arrivals_missing_early.lib \
		> $(VIEWS_TESTS)/cases/arrivals_missing.log 2>&1
	grep "no arrivals measured for rdr_valid core_clk rise" $(VIEWS_TESTS)/cases/arrivals_missing.log

	{ cat $(VIEWS_WORK)/model_slow_bounds.txt; echo "obs_ready core_clk 40.0 40.0"; } > $(VIEWS_TESTS)/cases/bound_output.txt
	cp $(VIEWS_OUT)/kittiwake_slow.lib $(VIEWS_TESTS)/cases/bound_output.lib
	! $(PYTHON) scripts/early_model.py --model $(VIEWS_TESTS)/cases/bound_output.lib \
		--arrivals $(VIEWS_WORK)/model_slow_arrivals.txt --bounds $(VIEWS_TESTS)/cases/bound_output.txt \
		--early $(VIEWS_TESTS)/cases/bound_output_early.lib > $(VIEWS_TESTS)/cases/bound_output.log 2>&1
	grep "bounded inputs without a setup or recovery arc to set, such as obs_ready core_clk" \
		$(VIEWS_TESTS)/cases/bound_output.log

	awk '$$1 == "core_rst_n" {$$4 = "-"} {print}' $(VIEWS_WORK)/model_slow_bounds.txt > $(VIEWS_TESTS)/cases/edge_untimed.txt
	cp $(VIEWS_OUT)/kittiwake_slow.lib $(VIEWS_TESTS)/cases/edge_untimed.lib
	! $(PYTHON) scripts/early_model.py --model $(VIEWS_TESTS)/cases/edge_untimed.lib \
		--arrivals $(VIEWS_WORK)/model_slow_arrivals.txt --bounds $(VIEWS_TESTS)/cases/edge_untimed.txt \
		--early $(VIEWS_TESTS)/cases/edge_untimed_early.lib > $(VIEWS_TESTS)/cases/edge_untimed.log 2>&1
	grep "core_rst_n has a setup_rising fall_constraint for an edge that the block does not time" \
		$(VIEWS_TESTS)/cases/edge_untimed.log
