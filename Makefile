FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
NUM_CORES = 8

.PHONY: FORCE
FORCE:

# FLOW SETTINGS
FLOW_BUILD = build/flow
VARIANT = base
RESULTS = $(FLOW_BUILD)/results/asap7/kittiwake/$(VARIANT)
STAMPS = $(FLOW_BUILD)/stamps/$(VARIANT)
LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64

# The platform sets DONT_USE_CELLS itself, so the additions go on the command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
FLOW_CONFIG ?= flow/base.mk
# The flow's steps of one stage share files, so they run one at a time even under make -j.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(VARIANT) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

KW_DESIGN ?= design.json
RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(KW_DESIGN)"))["files"]))')
FLOORPLAN_SCRIPTS = $(STAMPS)/settings_place.mk flow/outline.tcl flow/scan_swap.tcl flow/pins.tcl flow/layout.tcl \
	flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl
# Repair in placement reads the SDC, which the floorplan database does not hold.
# A revision's own settings file joins the stamps of the stages that it sets.
VARIANT_SETTINGS = $(filter-out flow/config.mk,$(FLOW_CONFIG))
PLACE_SCRIPTS = $(STAMPS)/settings_place.mk constraints/kittiwake.sdc flow/scan_stitch.tcl flow/scan_ends.tcl flow/clock_taps.tcl \
	flow/supply_connect.tcl $(VARIANT_SETTINGS)

# A stage reruns when the content of its inputs changes, not their dates. Run one make
# at a time on a build folder: separate invocations race on the stamps.
define content_stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# A stage reads the settings down to the end of its own section of flow/config.mk, so a
# change to a later stage's settings leaves the earlier stages alone.
define stage_settings
$(STAMPS)/settings_$(1).mk: flow/config.mk FORCE
	@mkdir -p $$(@D)
	@awk '$$$$0 == "# $(2)" {exit} {print}' flow/config.mk > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call stage_settings,place,CLOCK TREE))
$(eval $(call stage_settings,cts,ROUTING))
$(eval $(call stage_settings,route,FINISH))

# SYNTHESIS
$(eval $(call content_stamp,synth,$(KW_DESIGN) $(RTL_FILES) $(STAMPS)/settings_place.mk))
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

# FLOORPLAN, MACROS, PINS, TAPS AND POWER GRID
$(eval $(call content_stamp,floorplan,$(RESULTS)/1_synth.odb constraints/kittiwake.sdc $(FLOORPLAN_SCRIPTS)))
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	cp constraints/kittiwake.sdc $(RESULTS)/1_synth.sdc
	$(ORFS) do-floorplan

# PLACEMENT AND SCAN STITCHING
$(eval $(call content_stamp,place,$(RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS)))
$(RESULTS)/3_place.odb: $(STAMPS)/place.sha
	$(ORFS) do-place

# CLOCK TREE AND REPAIR AFTER IT
CTS_SCRIPTS = $(STAMPS)/settings_cts.mk flow/cts.tcl flow/clock_taps.tcl flow/clock_trim.tcl flow/post_cts.tcl constraints/kittiwake.sdc \
	$(VARIANT_SETTINGS)
$(eval $(call content_stamp,cts,$(RESULTS)/3_place.odb $(CTS_SCRIPTS)))
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	$(ORFS) do-cts

# GLOBAL AND DETAILED ROUTING, FILL CELLS
ROUTE_SCRIPTS = $(STAMPS)/settings_route.mk flow/route_margins.tcl flow/supply_connect.tcl
$(eval $(call content_stamp,route,$(RESULTS)/4_cts.odb $(ROUTE_SCRIPTS)))
# Detailed routing takes up to 28 GB, so the revisions' routers wait for each other on a
# lock when both flows run at once.
$(RESULTS)/5_route.odb: $(STAMPS)/route.sha
	$(ORFS) do-grt
	@mkdir -p $(FLOW_BUILD)
	flock $(FLOW_BUILD)/detailed_route.lock $(ORFS) do-5_2_route
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# FINAL DATABASE, NETLIST, PARASITICS AND REPORT
FINAL_SCRIPTS = flow/config.mk flow/final_report.tcl flow/final_timing.tcl
$(eval $(call content_stamp,final,$(RESULTS)/5_route.odb $(FINAL_SCRIPTS)))
$(RESULTS)/6_final.odb: $(STAMPS)/final.sha
	$(ORFS) do-finish

# GDS
$(eval $(call content_stamp,gds,$(RESULTS)/6_final.odb))
$(RESULTS)/6_final.gds: $(STAMPS)/gds.sha
	$(ORFS) do-gds

# ECO ON THE ROUTED DATABASE
# Outside make signoff, which signs off the routed databases. Slew, hold and port-buffer
# misses are fixed in place on the final database, read with its extraction. The result is the fill stage of a variant of its own, which
# the flow's final report and GDS steps then finish.
ECO_VARIANT = $(VARIANT)_eco
ECO_RESULTS = $(FLOW_BUILD)/results/asap7/kittiwake/$(ECO_VARIANT)

SIGNOFF_VARIANT ?= $(VARIANT)
SIGNOFF_RESULTS = $(FLOW_BUILD)/results/asap7/kittiwake/$(SIGNOFF_VARIANT)
# ECO_SCRIPT is flow/eco.tcl (repair with rerouting) or flow/eco_vt.tcl (flavour swaps of
# the same footprint, with no cell moved and no wire changed).
ECO_SCRIPT ?= flow/eco.tcl
$(eval $(call content_stamp,eco,$(RESULTS)/6_final.gds $(ECO_SCRIPT) flow/eco_load.tcl))
$(ECO_RESULTS)/6_final.gds: $(STAMPS)/eco.sha
	@mkdir -p $(ECO_RESULTS)
	$(ORFS) run RUN_SCRIPT=$(ECO_SCRIPT) ECO_ODB=$(abspath $(ECO_RESULTS))/6_1_fill.odb RUN_LOG_NAME_STEM=eco
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/scan_chains.txt $(ECO_RESULTS)/
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

.PHONY: synth floorplan place cts route final gds eco
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds
eco: $(ECO_RESULTS)/6_final.gds

# FLOW CHECKS
# The flow check fails on an unconstrained endpoint, an SDC query that matches nothing,
# an illegal placement or an unconnected supply. The floorplan check holds the placed
# database and the flow settings to the floorplan and scan targets.
.PHONY: check-flow check-floorplan test-floorplan-check early ci-flow
.PHONY: pin-reference pin-check test-pin-check
check-flow: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=scripts/check_flow.tcl CHECK_ODB=3_place.odb \
		CHECK_SDC=constraints/kittiwake.sdc RUN_LOG_NAME_STEM=check_flow

check-floorplan: $(RESULTS)/3_place.odb
	ODB=$(RESULTS)/3_place.odb CONFIG=flow/config.mk $(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl \
		RUN_LOG_NAME_STEM=check_floorplan

# The floorplan check must reject a database with a macro turned R180, a pin on the wrong edge and a
# chain that ends on a register whose D comes from an unreset one.
test-floorplan-check: $(RESULTS)/3_place.odb
	@mkdir -p $(FLOW_BUILD)/tests
	ODB=$(RESULTS)/3_place.odb BAD_ODB=$(FLOW_BUILD)/tests/macro_turned.odb \
		openroad -no_splash -exit tests/cases/macro_turned.tcl
	! ODB=$(abspath $(FLOW_BUILD)/tests/macro_turned.odb) CONFIG=flow/config.mk $(ORFS) run \
		RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_turned > $(FLOW_BUILD)/tests/macro_turned.log
	grep "is R180, not R0 or MY" $(FLOW_BUILD)/tests/macro_turned.log
	grep "chain 0 ends on .*, which the core_clk reset does not clear" $(FLOW_BUILD)/tests/macro_turned.log
	grep "pin scan_en on the 'north' edge" $(FLOW_BUILD)/tests/macro_turned.log
	grep "FLOORPLAN CHECK FAIL" $(FLOW_BUILD)/tests/macro_turned.log

early: $(RESULTS)/3_place.odb
	signoff run signoff/kittiwake.toml --early $(RESULTS)/3_place.odb --out $(FLOW_BUILD)/early

# The pin check holds every signal pin to the edge, layer, order and position that the
# base placement gave it, as written in doc/kittiwake_pins.csv.
PIN_ODB ?= $(RESULTS)/3_place.odb
PIN_BUILD = build/pins/$(VARIANT)
pin-reference: $(RESULTS)/3_place.odb
	@mkdir -p $(PIN_BUILD)
	ODB=$(RESULTS)/3_place.odb OUT=$(PIN_BUILD)/reference.csv openroad -no_splash -exit scripts/pin_positions.tcl
	echo "# generated by make pin-reference (scripts/pin_positions.tcl) from the placed database" > doc/kittiwake_pins.csv
	cat $(PIN_BUILD)/reference.csv >> doc/kittiwake_pins.csv

pin-check: $(PIN_ODB)
	@mkdir -p $(PIN_BUILD)
	ODB=$(PIN_ODB) OUT=$(PIN_BUILD)/pins.csv REFERENCE=doc/kittiwake_pins.csv \
		openroad -no_splash -exit scripts/pin_positions.tcl

# The pin check must reject a database with obs_tag[3] and obs_tag[4] swapped.
test-pin-check: $(RESULTS)/3_place.odb
	@mkdir -p $(PIN_BUILD)/tests
	ODB=$(RESULTS)/3_place.odb BAD_ODB=$(PIN_BUILD)/tests/pin_moved.odb \
		openroad -no_splash -exit tests/cases/pin_moved.tcl
	! ODB=$(PIN_BUILD)/tests/pin_moved.odb OUT=$(PIN_BUILD)/tests/pin_moved.csv REFERENCE=doc/kittiwake_pins.csv \
		openroad -no_splash -exit scripts/pin_positions.tcl > $(PIN_BUILD)/tests/pin_moved.log
	grep "obs_tag\[3\] order [0-9]*, reference" $(PIN_BUILD)/tests/pin_moved.log
	grep "obs_tag\[4\] order [0-9]*, reference" $(PIN_BUILD)/tests/pin_moved.log
	grep "PIN CHECK FAIL" $(PIN_BUILD)/tests/pin_moved.log

ci-flow: check-flow check-floorplan test-floorplan-check pin-check test-pin-check early

# SCAN AND FOUR-STATE CHECKS
SCAN_ODB ?= $(RESULTS)/3_place.odb
DFT_BUILD = build/dft/$(VARIANT)
.PHONY: scan-flush four-state test-dft-checks
scan-flush: $(SCAN_ODB)
	ODB=$(SCAN_ODB) OUT=$(DFT_BUILD)/scan_flush openroad -no_splash -exit scripts/scan_flush.tcl

four-state: $(SCAN_ODB)
	SOURCE=rtl DESIGN=$(KW_DESIGN) OUT=$(DFT_BUILD)/four_state_rtl openroad -no_splash -exit scripts/four_state.tcl
	SOURCE=$(SCAN_ODB) OUT=$(DFT_BUILD)/four_state_netlist openroad -no_splash -exit scripts/four_state.tcl

# Both checks must reject a netlist with two chains crossed and one with an unreset control output,
# and the four-state check one whose ring reset synchronizer asserts late. The stitch's chain-end
# rule must refuse a register whose synchronous clear comes from another register.
test-dft-checks: $(RESULTS)/3_place.odb $(RESULTS)/1_synth.odb
	@mkdir -p $(DFT_BUILD)/cases
	ODB=$(RESULTS)/3_place.odb CHAINS=$(RESULTS)/scan_chains.txt BAD_ODB=$(DFT_BUILD)/cases/scan_crossed.odb \
		openroad -no_splash -exit tests/cases/scan_crossed.tcl
	! ODB=$(DFT_BUILD)/cases/scan_crossed.odb CHAINS=$(RESULTS)/scan_chains.txt OUT=$(DFT_BUILD)/cases/scan_crossed \
		openroad -no_splash -exit scripts/scan_flush.tcl > $(DFT_BUILD)/cases/scan_crossed.log
	grep "scan_out\[2\] carries scan_in\[5\]" $(DFT_BUILD)/cases/scan_crossed.log
	grep "SCAN FLUSH FAIL: scan_in\[2\] reaches scan_out\[5\]" $(DFT_BUILD)/cases/scan_crossed.log
	ODB=$(RESULTS)/1_synth.odb BAD_ODB=$(DFT_BUILD)/cases/four_state_unreset.odb \
		openroad -no_splash -exit tests/cases/four_state_unreset.tcl
	! SOURCE=$(DFT_BUILD)/cases/four_state_unreset.odb OUT=$(DFT_BUILD)/cases/four_state_unreset \
		openroad -no_splash -exit scripts/four_state.tcl > $(DFT_BUILD)/cases/four_state_unreset.log
	grep "FOUR STATE FAIL: .*unknown after reset: cpl_ready" $(DFT_BUILD)/cases/four_state_unreset.log
	ODB=$(RESULTS)/1_synth.odb BAD_ODB=$(DFT_BUILD)/cases/ring_reset_late.odb \
		openroad -no_splash -exit tests/cases/ring_reset_late.tcl
	! SOURCE=$(DFT_BUILD)/cases/ring_reset_late.odb OUT=$(DFT_BUILD)/cases/ring_reset_late \
		openroad -no_splash -exit scripts/four_state.tcl > $(DFT_BUILD)/cases/ring_reset_late.log
	grep "FOUR STATE FAIL: .*core_first: .*obs_ready not low in [0-9]* samples .*before the ring reset ended" \
		$(DFT_BUILD)/cases/ring_reset_late.log
	! $(ORFS) run RUN_SCRIPT=tests/cases/chain_end_unreset.tcl CHECK_ODB=3_place.odb RUN_LOG_NAME_STEM=chain_end_unreset
	grep "Case: chain of both ends on u_case.by_reset" $(FLOW_BUILD)/logs/asap7/kittiwake/$(VARIANT)/chain_end_unreset.log
	grep "FLW-0923.*end a chain of 2 runs" $(FLOW_BUILD)/logs/asap7/kittiwake/$(VARIANT)/chain_end_unreset.log

# FUNCTION CHECKS AND CI
# The README's test command. The function checks and the flow through placement run side by side.
SIGNOFF_BUILD = build/signoff
.PHONY: check check-function check-physical
# The outline's goal needs the die area, which the placement check reads from the placed database.
check-function: $(RESULTS)/3_place.odb
	signoff run signoff/kittiwake.toml -D variant=$(VARIANT) -D stage=3_place \
		--only lock,design,bench,coverage,mutants,placement,goals --out $(SIGNOFF_BUILD)/function

check-physical: ci-flow scan-flush four-state test-dft-checks

check:
	$(MAKE) -j3 check-function check-physical multihost-check

# REPORTS
.PHONY: timing unit-cells clock-report test-clock-report reserve-report test-reserve-report
# Slack at both corners with placement parasitics, in the flow's mode and in func
timing: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=scripts/timing_summary.tcl CHECK_ODB=3_place.odb \
		CHECK_SDC=constraints/kittiwake.sdc RUN_LOG_NAME_STEM=timing_flow
	$(ORFS) run RUN_SCRIPT=scripts/timing_summary.tcl CHECK_ODB=3_place.odb \
		CHECK_SDC=constraints/func.sdc RUN_LOG_NAME_STEM=timing_func

# Cells by unit, for sizing the heap's flop levels
UNIT_LIBERTY = $(foreach group,SEQ_LVT_SS_nldm_220123.lib SIMPLE_LVT_SS_nldm_211120.lib.gz \
	INVBUF_LVT_SS_nldm_220122.lib.gz AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz, \
	$(LIBERTY_DIR)/asap7sc7p5t_$(group)) $(foreach macro,$(MACROS),$(LIBERTY_DIR)/$(macro).lib)
unit-cells:
	@mkdir -p $(FLOW_BUILD)/units
	RTL_FILES="$(RTL_FILES)" LIBERTY="$(UNIT_LIBERTY)" REPORT=$(FLOW_BUILD)/units/stat.txt \
		yosys -q -c scripts/unit_cells.tcl > $(FLOW_BUILD)/units/yosys.log

# Insertion delay and port-register skew against the clock tree targets, at both corners
CLOCK_ODB ?= 4_cts.odb
clock-report: $(RESULTS)/4_cts.odb
	$(ORFS) run RUN_SCRIPT=scripts/clock_report.tcl CHECK_ODB=$(CLOCK_ODB) \
		CHECK_SDC=constraints/func.sdc RUN_LOG_NAME_STEM=clock_report
	grep -q "CLOCK REPORT PASS" $(FLOW_BUILD)/logs/asap7/kittiwake/$(VARIANT)/clock_report.log

# The clock report must reject a database with eight buffers on one port register's clock.
test-clock-report: $(RESULTS)/4_cts.odb
	@mkdir -p $(FLOW_BUILD)/tests
	ODB=$(RESULTS)/4_cts.odb BAD_ODB=$(abspath $(FLOW_BUILD)/tests/clock_skewed.odb) \
		openroad -no_splash -exit tests/cases/clock_skewed.tcl
	$(ORFS) run RUN_SCRIPT=scripts/clock_report.tcl CHECK_ODB=$(abspath $(FLOW_BUILD)/tests/clock_skewed.odb) \
		CHECK_SDC=constraints/func.sdc RUN_LOG_NAME_STEM=clock_report_skewed
	grep "FAIL core_clk slow port skew" $(FLOW_BUILD)/logs/asap7/kittiwake/$(VARIANT)/clock_report_skewed.log
	grep "CLOCK REPORT FAIL" $(FLOW_BUILD)/logs/asap7/kittiwake/$(VARIANT)/clock_report_skewed.log

# Setup slack on the page-table and heap logic that the revision widens, against RESERVE_PS
RESERVE_ODB ?= 4_cts.odb
reserve-report: $(RESULTS)/4_cts.odb
	$(ORFS) run RUN_SCRIPT=scripts/reserve_report.tcl CHECK_ODB=$(RESERVE_ODB) \
		CHECK_SDC=constraints/func.sdc RUN_LOG_NAME_STEM=reserve_report
	grep -q "RESERVE REPORT PASS" $(FLOW_BUILD)/logs/asap7/kittiwake/$(VARIANT)/reserve_report.log

# The reserve report must reject the design under 100 ps more setup uncertainty.
test-reserve-report: $(RESULTS)/4_cts.odb
	$(ORFS) run RUN_SCRIPT=scripts/reserve_report.tcl CHECK_ODB=$(RESERVE_ODB) \
		CHECK_SDC=tests/cases/reserve_tight.sdc RUN_LOG_NAME_STEM=reserve_report_tight
	grep "FAIL page-table write-back" $(FLOW_BUILD)/logs/asap7/kittiwake/$(VARIANT)/reserve_report_tight.log
	grep "FAIL page-table bypass to candidate" $(FLOW_BUILD)/logs/asap7/kittiwake/$(VARIANT)/reserve_report_tight.log
	grep "RESERVE REPORT FAIL" $(FLOW_BUILD)/logs/asap7/kittiwake/$(VARIANT)/reserve_report_tight.log

# Cells are drawn only at full size, so the picture is taken large and then reduced.
doc/kittiwake_placed.png: $(RESULTS)/3_place.odb scripts/layout_image.tcl
	ODB=$(RESULTS)/3_place.odb PNG=$(FLOW_BUILD)/placed.png QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_splash scripts/layout_image.tcl
	convert $(FLOW_BUILD)/placed.png -resize 1000x -colors 16 PNG8:$@

doc/kittiwake_routed.png: $(SIGNOFF_RESULTS)/6_final.gds scripts/layout_image.tcl
	ODB=$(SIGNOFF_RESULTS)/6_final.odb PNG=$(FLOW_BUILD)/routed.png WIRES=1 QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_splash scripts/layout_image.tcl
	convert $(FLOW_BUILD)/routed.png -resize 1000x -colors 16 PNG8:$@

# The revision's picture, from its own final database
MH_RESULTS = $(FLOW_BUILD)/results/asap7/kittiwake/multihost
doc/kittiwake_multihost_routed.png: $(MH_RESULTS)/6_final.gds scripts/layout_image.tcl
	ODB=$(MH_RESULTS)/6_final.odb PNG=$(FLOW_BUILD)/multihost_routed.png WIRES=1 QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_splash scripts/layout_image.tcl
	convert $(FLOW_BUILD)/multihost_routed.png -resize 1000x -colors 16 PNG8:$@

# MULTI-HOST REVISION
# The revision is the frozen base with the patches in eco/multihost applied to a copy of
# its RTL, testbench and design file. It is built in a flow variant of its own with the
# base's outline, pins, macro columns, grid and clock scripts.
MH_VARIANT = multihost
MH_SOURCE = build/multihost/src
MH_PATCHES = eco/multihost/rtl.patch eco/multihost/bench.patch
MH_MAKE = $(MAKE) VARIANT=$(MH_VARIANT) KW_DESIGN=$(MH_SOURCE)/flow.json FLOW_CONFIG=flow/multihost.mk \
	SIGNOFF_CONFIG=signoff/kittiwake_multihost.toml ROUTED_TARGET=ROUTED_UTILIZATION=0.55 RESERVE_PS=0
.PHONY: multihost-source multihost multihost-check multihost-views
multihost-source:
	rm -rf $(MH_SOURCE)
	mkdir -p $(MH_SOURCE)
	cp -r rtl tb design.json $(MH_SOURCE)/
	for patch in $(MH_PATCHES); do patch -s -p1 -d $(MH_SOURCE) < $$patch || exit 1; done
	$(PYTHON) scripts/relocate_design.py $(MH_SOURCE)/design.json $(MH_SOURCE) $(MH_SOURCE)/flow.json

multihost: multihost-source
	$(MH_MAKE) gds

# The revision's hand-off views, in build/views/multihost
multihost-views: multihost-source
	$(MH_MAKE) views

# The revision's function checks, as CI runs them for the base
multihost-check: multihost-source
	signoff run signoff/kittiwake_multihost.toml --only design,bench,coverage,mutants \
		--out $(SIGNOFF_BUILD)/multihost_function

# The supply grid over the heap's register-file column, from M4 to M7
doc/kittiwake_grid.png: $(SIGNOFF_RESULTS)/6_final.gds scripts/layout_image.tcl
	ODB=$(SIGNOFF_RESULTS)/6_final.odb PNG=$(FLOW_BUILD)/grid.png GRID=1 AREA="200 0 245 97" QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_splash scripts/layout_image.tcl
	convert $(FLOW_BUILD)/grid.png -resize 600x -colors 32 PNG8:$@

# WHOLE SIGN-OFF
# Rebuilds every stage that changed, then runs the sign-off command and the project's own
# scripts on the final database: the base first, then the multi-host revision, whose pins
# are held to the base's positions and order in doc/kittiwake_pins.csv.
SIGNOFF_CONFIG ?= signoff/kittiwake.toml
# More arguments for the sign-off command, such as --record after a change that moves the
# figures, or --release.
SIGNOFF_ARGS ?=
.PHONY: signoff signoff-one
# More arguments for the revision's sign-off run alone, such as --record after a revision
# setting that moves its figures while the base's stay as recorded.
MH_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
# Both flows run side by side, each logged in the build folder, and their detailed routes
# take turns on a lock. Each revision's sign-off follows its own flow, so the first one's
# runs beside the other's detailed route; the revision's also waits for the base's final
# database, which its frozen check reads. The routed database of each revision is the one
# signed off.
signoff:
	$(MAKE) multihost-source
	@mkdir -p $(FLOW_BUILD)
	status=0; \
	$(MAKE) gds > $(FLOW_BUILD)/base_flow.log 2>&1 & base=$$!; \
	$(MH_MAKE) gds > $(FLOW_BUILD)/multihost_flow.log 2>&1 & revision=$$!; \
	wait $$base || status=1; \
	$(MAKE) signoff-one > $(FLOW_BUILD)/base_signoff.log 2>&1 & base_signoff=$$!; \
	wait $$revision || status=1; \
	$(MH_MAKE) signoff-one SIGNOFF_ARGS="$(MH_SIGNOFF_ARGS)" > $(FLOW_BUILD)/multihost_signoff.log 2>&1 || status=1; \
	wait $$base_signoff || status=1; \
	grep -H "^SIGNOFF [A-Z]*" $(FLOW_BUILD)/base_signoff.log $(FLOW_BUILD)/multihost_signoff.log; \
	exit $$status

# Every check runs even when an earlier one fails, and the target fails if any did.
signoff-one: $(SIGNOFF_RESULTS)/6_final.gds
	@echo "Signing off $(SIGNOFF_RESULTS)/6_final.odb with $(SIGNOFF_CONFIG)"
	status=0; \
	$(MAKE) scan-flush four-state SCAN_ODB=$(SIGNOFF_RESULTS)/6_final.odb || status=1; \
	$(MAKE) pin-check PIN_ODB=$(SIGNOFF_RESULTS)/6_final.odb || status=1; \
	ODB=$(SIGNOFF_RESULTS)/6_final.odb CONFIG=flow/config.mk $(ROUTED_TARGET) $(ORFS) FLOW_VARIANT=$(SIGNOFF_VARIANT) \
		run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan || status=1; \
	{ $(ORFS) FLOW_VARIANT=$(SIGNOFF_VARIANT) run RUN_SCRIPT=scripts/clock_report.tcl CHECK_ODB=6_final.odb \
		CHECK_SPEF=6_final.spef CHECK_SDC=constraints/func.sdc RUN_LOG_NAME_STEM=clock_report && \
		grep -q "CLOCK REPORT PASS" $(FLOW_BUILD)/logs/asap7/kittiwake/$(SIGNOFF_VARIANT)/clock_report.log; } || status=1; \
	{ $(ORFS) FLOW_VARIANT=$(SIGNOFF_VARIANT) run RUN_SCRIPT=scripts/reserve_report.tcl CHECK_ODB=6_final.odb \
		CHECK_SPEF=6_final.spef CHECK_SDC=constraints/func.sdc RUN_LOG_NAME_STEM=reserve_report && \
		grep -q "RESERVE REPORT PASS" $(FLOW_BUILD)/logs/asap7/kittiwake/$(SIGNOFF_VARIANT)/reserve_report.log; } || status=1; \
	{ $(ORFS) FLOW_VARIANT=$(SIGNOFF_VARIANT) run RUN_SCRIPT=scripts/scan_hold_report.tcl CHECK_ODB=6_final.odb \
		CHECK_SPEF=6_final.spef RUN_LOG_NAME_STEM=scan_hold_report && \
		grep -q "SCAN HOLD fast" $(FLOW_BUILD)/logs/asap7/kittiwake/$(SIGNOFF_VARIANT)/scan_hold_report.log && \
		! grep -q "SCAN HOLD FAIL" $(FLOW_BUILD)/logs/asap7/kittiwake/$(SIGNOFF_VARIANT)/scan_hold_report.log; } || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(SIGNOFF_VARIANT) --out $(SIGNOFF_BUILD)/$(SIGNOFF_VARIANT) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# HAND-OFF VIEWS
include views.mk
