# Batch splitter build

# Use the machine's ORFS unless the environment names another
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

ifeq ($(wildcard $(FLOW_HOME)/Makefile),)
$(error FLOW_HOME must name the ORFS flow folder, and "$(FLOW_HOME)" holds none)
endif

BUILD := build/batch_splitter
FLOW_WORK := $(CURDIR)/build/flow
STAGES := $(FLOW_WORK)/results/asap7/batch_splitter/base
REPORTS := $(BUILD)/reports

# Run ORFS as the stage engine, 8 threads for stages and 4 for checks
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK)
STAGE = $(ORFS) NUM_CORES=8
CHECK = $(ORFS) NUM_CORES=4 run

# Inputs of each stage
RTL := $(wildcard rtl/*.sv)
SDC := constraints/batch_splitter_func.sdc
SHIFT_SDC := constraints/batch_splitter_shift.sdc
COMMON := flow/config.mk flow/parasitics.tcl
SYNTH_INPUTS := $(RTL) $(COMMON) flow/synth.mk
FLOORPLAN_INPUTS := $(COMMON) flow/floorplan.mk flow/setup.tcl flow/floorplan.tcl flow/macros.tcl \
  flow/pins.tcl flow/taps.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_INPUTS := $(COMMON) flow/place.mk flow/post_global_place.tcl flow/post_detail_place.tcl
CTS_INPUTS := $(COMMON) $(SDC) flow/cts.mk flow/pre_cts.tcl flow/post_cts.tcl flow/scan_stitch.tcl
ROUTE_INPUTS := $(COMMON) flow/route.mk flow/pre_global_route.tcl flow/post_global_route.tcl

.PHONY: all synth floorplan global-place place cts global-route route final signoff signoff-checks picture pictures \
  ci ci-flow ci-signoff coverage check-constraints check-floorplan clean

all: place

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
global-place: $(BUILD)/global_placed.odb
place: $(BUILD)/placed.odb $(REPORTS)/place_setup.rpt $(REPORTS)/place_hold.rpt
cts: $(BUILD)/cts.odb $(REPORTS)/cts_setup.rpt $(REPORTS)/cts_hold.rpt
global-route: $(BUILD)/global_routed.odb $(REPORTS)/global_route_setup.rpt $(REPORTS)/global_route_hold.rpt
route: $(BUILD)/routed.odb
final: $(BUILD)/final.odb $(BUILD)/final.gds $(REPORTS)/final_setup.rpt $(REPORTS)/final_hold.rpt

# Synthesize
$(BUILD)/synth.v: $(SYNTH_INPUTS)
	@echo "flow: synthesis"
	$(STAGE) do-yosys-canonicalize do-yosys
	mkdir -p $(BUILD)
	cp $(STAGES)/1_2_yosys.v $@

# Read the netlist with the constraints
$(BUILD)/synth.odb: $(BUILD)/synth.v $(SDC) $(COMMON)
	@echo "flow: netlist database"
	cp $(SDC) $(STAGES)/1_2_yosys.sdc
	$(STAGE) do-1_synth
	cp $(STAGES)/1_synth.odb $@

# Outline, pins, SRAMs, keep-out, taps, power grid and scan flops
$(BUILD)/floorplan.odb: $(BUILD)/synth.odb $(FLOORPLAN_INPUTS)
	@echo "flow: floorplan"
	$(STAGE) do-floorplan
	cp $(STAGES)/2_floorplan.odb $@

# Global placement
$(BUILD)/global_placed.odb: $(BUILD)/floorplan.odb $(PLACE_INPUTS)
	@echo "flow: global placement"
	$(STAGE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(STAGES)/3_3_place_gp.odb $@

# Buffering and detailed placement
$(BUILD)/placed.odb: $(BUILD)/global_placed.odb $(PLACE_INPUTS)
	@echo "flow: detailed placement"
	$(STAGE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(STAGES)/3_place.odb $@

# Clock tree, scan chains stitched leaf by leaf, then repair against the propagated clocks
$(BUILD)/cts.odb: $(BUILD)/placed.odb $(CTS_INPUTS)
	@echo "flow: clock tree and scan chains"
	$(STAGE) do-4_1_cts do-4_cts CHAIN_FILE=$(CURDIR)/$(BUILD)/scan_chains.tsv
	cp $(STAGES)/4_cts.odb $@

# Global route and repair on its parasitics
$(BUILD)/global_routed.odb: $(BUILD)/cts.odb $(ROUTE_INPUTS)
	@echo "flow: global route"
	QT_QPA_PLATFORM=offscreen $(STAGE) do-5_1_grt
	cp $(STAGES)/5_1_grt.odb $@

# Detailed route and filler cells
$(BUILD)/routed.odb: $(BUILD)/global_routed.odb $(ROUTE_INPUTS)
	@echo "flow: detailed route"
	$(STAGE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(STAGES)/5_route.odb $@

# Final database, DEF and netlist, written before extraction, then parasitics
# The kit has one set of extraction rules, so one SPEF serves every corner, whatever its name.
$(BUILD)/final.odb: $(BUILD)/routed.odb
	@echo "flow: final database and extraction"
	QT_QPA_PLATFORM=offscreen $(STAGE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	cp $(STAGES)/6_final.def $(BUILD)/final.def
	cp $(STAGES)/6_final.v $(BUILD)/final.v
	cp $$(ls $(STAGES)/6_final*.spef | head -1) $(BUILD)/final.spef
	cp $(STAGES)/6_final.odb $@

# Stream the layout
$(BUILD)/final.gds: $(BUILD)/final.odb
	@echo "flow: GDS"
	$(STAGE) do-gds
	cp $(STAGES)/6_final.gds $@

# Time the placed design, setup at the slow corner and hold at the fast one
$(REPORTS)/place_setup.rpt: $(BUILD)/placed.odb $(SDC) flow/report_timing.tcl
	@echo "flow: setup timing after placement"
	mkdir -p $(REPORTS)
	$(CHECK) RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=report_setup REPORT_CORNER=slow \
	  CHECK_ODB=$(CURDIR)/$< CHECK_SDC=$(CURDIR)/$(SDC) REPORT_FILE=$(CURDIR)/$@

$(REPORTS)/place_hold.rpt: $(BUILD)/placed.odb $(SDC) flow/report_timing.tcl
	@echo "flow: hold timing after placement"
	mkdir -p $(REPORTS)
	$(CHECK) RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=report_hold REPORT_CORNER=fast \
	  CHECK_ODB=$(CURDIR)/$< CHECK_SDC=$(CURDIR)/$(SDC) REPORT_FILE=$(CURDIR)/$@

# Time the later stages the same way, with the clocks propagated
$(REPORTS)/cts_%.rpt: $(BUILD)/cts.odb $(SDC) flow/report_timing.tcl
	@echo "flow: $* timing after the clock tree"
	mkdir -p $(REPORTS)
	$(CHECK) RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=report_cts_$* REPORT_STAGE=cts \
	  REPORT_CORNER=$(if $(filter setup,$*),slow,fast) CHECK_ODB=$(CURDIR)/$< CHECK_SDC=$(CURDIR)/$(SDC) REPORT_FILE=$(CURDIR)/$@

$(REPORTS)/global_route_%.rpt: $(BUILD)/global_routed.odb $(SDC) flow/report_timing.tcl
	@echo "flow: $* timing after global route"
	mkdir -p $(REPORTS)
	$(CHECK) RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=report_global_route_$* REPORT_STAGE=global_route \
	  REPORT_CORNER=$(if $(filter setup,$*),slow,fast) CHECK_ODB=$(CURDIR)/$< CHECK_SDC=$(CURDIR)/$(SDC) REPORT_FILE=$(CURDIR)/$@

$(REPORTS)/final_%.rpt: $(BUILD)/final.odb $(SDC) flow/report_timing.tcl
	@echo "flow: $* timing of the final layout"
	mkdir -p $(REPORTS)
	$(CHECK) RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=report_final_$* REPORT_STAGE=final \
	  REPORT_SPEF=$(CURDIR)/$(BUILD)/final.spef REPORT_CORNER=$(if $(filter setup,$*),slow,fast) \
	  CHECK_ODB=$(CURDIR)/$< CHECK_SDC=$(CURDIR)/$(SDC) REPORT_FILE=$(CURDIR)/$@

# Draw the placed layout, headless
picture: $(BUILD)/placed.odb
	QT_QPA_PLATFORM=offscreen $(CHECK) RUN_SCRIPT=$(CURDIR)/flow/save_image.tcl RUN_LOG_NAME_STEM=save_image \
	  CHECK_ODB=$(CURDIR)/$< IMAGE_FILE=$(CURDIR)/$(BUILD)/placed.png

# Draw the final layout, its clock tree and the routing congestion, headless
pictures: $(BUILD)/final.odb
	QT_QPA_PLATFORM=offscreen $(CHECK) RUN_SCRIPT=$(CURDIR)/flow/save_pictures.tcl RUN_LOG_NAME_STEM=save_pictures \
	  CHECK_ODB=$(CURDIR)/$< IMAGE_PREFIX=$(CURDIR)/$(BUILD)/final

# Hold the constraints and the globally placed design to the flow's rules
check-constraints: $(BUILD)/global_placed.odb
	@echo "flow: constraints and supplies, functional mode"
	$(CHECK) RUN_SCRIPT=$(CURDIR)/flow/check_design.tcl RUN_LOG_NAME_STEM=check_func \
	  CHECK_ODB=$(CURDIR)/$< CHECK_SDC=$(CURDIR)/$(SDC) CHECK_MODE=func
	@echo "flow: constraints, shift mode"
	$(CHECK) RUN_SCRIPT=$(CURDIR)/flow/check_design.tcl RUN_LOG_NAME_STEM=check_shift \
	  CHECK_ODB=$(CURDIR)/$< CHECK_SDC=$(CURDIR)/$(SHIFT_SDC) CHECK_MODE=shift

# Hold the floorplan to its targets
check-floorplan: $(BUILD)/global_placed.odb
	@echo "flow: floorplan targets"
	$(CHECK) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(CURDIR)/$< SYNTH_ODB=$(CURDIR)/$(BUILD)/synth.odb

# CI subset, through global placement
ci-flow: check-constraints check-floorplan

# Sign-off checks that need no layout, run beside the flow, then an early run on the placed design
# The source checks take about five minutes and the flow about thirteen, so they overlap.
ci-signoff: $(BUILD)/global_placed.odb
	@echo "flow: early sign-off run"
	signoff run signoff/batch_splitter.toml --early $<

# RTL line and branch coverage of the bench, at least 90% of each
coverage:
	scripts/coverage_check --work build/coverage

# Coverage runs in CI from RTL freeze on.
ci:
	mkdir -p build
	@echo "ci: sign-off lock, design, bench and mutants, and RTL coverage, beside the flow"
	signoff run signoff/batch_splitter.toml --only lock,design,bench,mutants > build/ci_sources.log 2>&1 & sources=$$!; \
	scripts/coverage_check --work build/coverage > build/ci_coverage.log 2>&1 & coverage=$$!; \
	$(MAKE) ci-flow; flow=$$?; \
	wait $$sources; status=$$?; \
	wait $$coverage; covered=$$?; \
	echo "ci: sign-off of the sources"; cat build/ci_sources.log; \
	echo "ci: RTL coverage"; cat build/ci_coverage.log; \
	test $$flow -eq 0 && test $$status -eq 0 && test $$covered -eq 0
	$(MAKE) ci-signoff

# Shift a pattern through every scan chain of the final netlist
.PHONY: scan-check xcheck
scan-check: $(BUILD)/final.odb
	@echo "flow: scan shift simulation"
	scripts/scan_shift_check $(BUILD)/final.v $(BUILD)/scan_chains.tsv --work $(BUILD)/scan_check

# Check that the control outputs are known after reset, from an unknown start, in the final netlist
xcheck: $(BUILD)/final.odb
	@echo "flow: four-state reset simulation"
	scripts/xprop_check $(BUILD)/final.v --work $(BUILD)/xprop_check

# Own checks of the final layout
# A miss fails the target unless signoff/pending lists the check's key.
OWN_CHECK = scripts/own_check.sh
FINAL_CHECK = $(CHECK) CHECK_ODB=$(CURDIR)/$(BUILD)/final.odb CHECK_SPEF=$(CURDIR)/$(BUILD)/final.spef \
  CHECK_SDCS="$(CURDIR)/$(SDC) $(CURDIR)/$(SHIFT_SDC)"

signoff-checks: $(BUILD)/final.odb
	mkdir -p $(REPORTS)
	$(OWN_CHECK) scan_shift $(MAKE) --no-print-directory scan-check
	$(OWN_CHECK) reset_xprop $(MAKE) --no-print-directory xcheck
	$(OWN_CHECK) floorplan $(CHECK) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_final \
	  CHECK_ODB=$(CURDIR)/$(BUILD)/final.odb SYNTH_ODB=$(CURDIR)/$(BUILD)/synth.odb
	rm -f $(REPORTS)/clock_slew.rpt
	$(OWN_CHECK) clock_slew sh -c 'status=0; for mode in func shift; do for corner in slow typical fast; do \
	  $(FINAL_CHECK) RUN_SCRIPT=$(CURDIR)/scripts/check_clock_slew.tcl RUN_LOG_NAME_STEM=check_clock_slew_$${mode}_$${corner} \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner REPORT_FILE=$(CURDIR)/$(REPORTS)/clock_slew.rpt || status=1; done; done; exit $$status'
	$(OWN_CHECK) clock_layers python3 scripts/check_clock_layers.py $(BUILD)/final.def core_clk $(REPORTS)/clock_layers.rpt
	$(OWN_CHECK) slvt_share $(FINAL_CHECK) RUN_SCRIPT=$(CURDIR)/scripts/check_vt_share.tcl RUN_LOG_NAME_STEM=check_vt_share \
	  REPORT_FILE=$(CURDIR)/$(REPORTS)/vt_share.rpt
	$(OWN_CHECK) derated_timing $(FINAL_CHECK) RUN_SCRIPT=$(CURDIR)/scripts/report_derated_timing.tcl \
	  RUN_LOG_NAME_STEM=report_derated_timing REPORT_FILE=$(CURDIR)/$(REPORTS)/derated_setup_ss.rpt

# Whole sign-off run on the final layout, after the own checks
signoff: final signoff-checks
	@echo "flow: sign-off run"
	signoff run signoff/batch_splitter.toml -j 4

clean:
	rm -rf $(BUILD) $(FLOW_WORK)
