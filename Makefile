SHELL := /bin/bash
DESIGN := kasos_efc
EVENTS ?= 12
# speed grade: the block is built for clk_core at 160.32 MHz and signed off at both grades; GRADE=120 builds for
# 120.24 MHz alone, in a build folder of its own
GRADE ?= 160
BUILD_DIR := build/$(DESIGN)$(if $(filter-out 160,$(GRADE)),_$(GRADE))
REPORTS := $(BUILD_DIR)/reports
STAMPS := $(BUILD_DIR)/stamps
SDC_DIR ?= constraints
MODES := func shift capture
export BUILD_DIR SDC_DIR EVENTS GRADE
export TMPDIR := /tmp
PYTHON_EXE ?= python3

.PHONY: synth floorplan place check-floorplan cts grt route eco eco-electrical finish gds views check-views signoff ci-flow \
  flow-rebuild clean-flow layout-image layout-image-final eco-correlation
.DELETE_ON_ERROR:

# A stage runs again when the content of its inputs changes, never for a date. Each key hashes the
# stage's own files and settings together with the key of the stage before it.
key = $(shell { sha256sum $(1); echo '$(2)'; } | sha256sum | cut -c1-16)

RTL := $(sort $(wildcard rtl/*.sv))
SETUP := flow/$(DESIGN)/setup.tcl
LIBRARY := $(sort $(wildcard flow/lib/*.tcl))
CONSTRAINTS := $(sort $(wildcard $(SDC_DIR)/*.sdc $(SDC_DIR)/*.tcl))
YOSYS_VERSION := $(shell yosys -V)
OPENROAD_VERSION := $(shell openroad -version)

SYNTH_KEY := $(call key,$(RTL) flow/synth.tcl $(SETUP),EVENTS=$(EVENTS) GRADE=$(GRADE) $(YOSYS_VERSION))
FLOORPLAN_KEY := $(call key,flow/$(DESIGN)/floorplan.tcl $(SETUP) $(LIBRARY),$(SYNTH_KEY) $(OPENROAD_VERSION))
PLACE_KEY := $(call key,flow/$(DESIGN)/place.tcl flow/$(DESIGN)/scan.tcl flow/$(DESIGN)/reset_tree.tcl $(SETUP) $(LIBRARY) $(CONSTRAINTS),$(FLOORPLAN_KEY))
CHECK_KEY := $(call key,scripts/check_floorplan.tcl $(SETUP),$(PLACE_KEY))
CTS_KEY := $(call key,flow/$(DESIGN)/clock.tcl flow/$(DESIGN)/read_skew.tcl $(SETUP) $(LIBRARY) $(CONSTRAINTS),$(PLACE_KEY))
GRT_KEY := $(call key,flow/$(DESIGN)/route.tcl $(SETUP) $(LIBRARY) $(CONSTRAINTS),$(CTS_KEY))
ROUTE_KEY := $(call key,flow/$(DESIGN)/detail_route.tcl $(SETUP) $(LIBRARY),$(GRT_KEY))
ECO_ROUNDS := func:slow,fast:design capture:fast:hold func:fast:hold shift:fast:hold func:typ:hold func:slow:setup,hold \
  func:slow:setup capture:slow:setup shift:fast:hold shift:typ:hold func:fast:hold capture:fast:hold
ECO_KEY := $(call key,flow/$(DESIGN)/eco.tcl $(SETUP) $(LIBRARY) $(CONSTRAINTS),$(ROUTE_KEY) $(ECO_ROUNDS))
HOLD_ROUNDS := func:slow:skew func:slow:setup,hold func:fast:hold shift:slow:hold shift:fast:hold capture:fast:hold
ELECTRICAL_KEY := $(call key,flow/$(DESIGN)/eco_electrical.tcl flow/$(DESIGN)/read_eco.tcl flow/$(DESIGN)/eco.tcl \
  flow/$(DESIGN)/final_electrical.tcl $(SETUP) $(LIBRARY) $(CONSTRAINTS),$(ECO_KEY) $(HOLD_ROUNDS))
FINISH_KEY := $(call key,flow/$(DESIGN)/sck_drive.tcl flow/$(DESIGN)/finish.tcl flow/$(DESIGN)/fill.tcl scripts/fill_guard.sh scripts/fill_bound.sh \
  scripts/fill_bound.tcl scripts/fill_bound.py $(CONSTRAINTS) flow/lib/stream_gds.py flow/lib/fill_metal.py flow/lib/fill_active.py $(SETUP) $(LIBRARY),$(ELECTRICAL_KEY))

# Views of each grade in views_GRADE. The layout views do not depend on the grade, so they are written once into
# views_layout and linked into each grade's folder.
VIEW_GRADES := $(if $(filter 160,$(GRADE)),160 120,$(GRADE))
VIEW_CORNERS := slow typ fast
VIEW_TIMINGS := $(foreach mode,$(MODES),$(VIEW_CORNERS:%=$(mode):%))
UPLINK_MODES := func capture
LAYOUT_VIEWS := .gds .lef .v _power.v $(VIEW_CORNERS:%=_%.spef)
LAYOUT_VIEW_FILES := $(addprefix $(BUILD_DIR)/views_layout/$(DESIGN),$(LAYOUT_VIEWS))
view_files = $(addprefix $(BUILD_DIR)/views_$(1)/$(DESIGN),$(LAYOUT_VIEWS) $(subst :,_,$(VIEW_TIMINGS:%=_%.lib)) \
  $(subst :,_,$(VIEW_TIMINGS:%=_%_min.lib)) $(MODES:%=_%.sdc) $(UPLINK_MODES:%=_%_top.sdc))
VIEWS_KEY := $(call key,flow/$(DESIGN)/views.tcl flow/$(DESIGN)/timing_model.tcl flow/$(DESIGN)/mode_sdc.tcl \
  scripts/write_netlist.tcl scripts/stage_database.tcl scripts/check_views.py scripts/model_outputs.py \
  scripts/check_model.tcl scripts/check_models.py $(SETUP) $(LIBRARY) $(CONSTRAINTS),$(FINISH_KEY))

# a stamp without its database counts for nothing
$(if $(wildcard $(BUILD_DIR)/1_synth.v),,$(shell rm -f $(STAMPS)/synth.*))
$(if $(wildcard $(BUILD_DIR)/2_floorplan.odb),,$(shell rm -f $(STAMPS)/floorplan.*))
$(if $(wildcard $(BUILD_DIR)/3_place.odb),,$(shell rm -f $(STAMPS)/place.*))
$(if $(wildcard $(BUILD_DIR)/4_cts.odb),,$(shell rm -f $(STAMPS)/cts.*))
$(if $(wildcard $(BUILD_DIR)/5_1_grt.odb),,$(shell rm -f $(STAMPS)/grt.*))
$(if $(wildcard $(BUILD_DIR)/5_route.odb),,$(shell rm -f $(STAMPS)/route.*))
$(if $(wildcard $(BUILD_DIR)/5_eco.odb),,$(shell rm -f $(STAMPS)/eco.*))
$(if $(wildcard $(BUILD_DIR)/5_eco_final.odb),,$(shell rm -f $(STAMPS)/electrical.*))
$(if $(wildcard $(BUILD_DIR)/6_final.gds),,$(shell rm -f $(STAMPS)/finish.*))
$(if $(filter-out $(wildcard $(LAYOUT_VIEW_FILES)),$(LAYOUT_VIEW_FILES)),$(shell rm -f $(STAMPS)/views_layout.*))
$(foreach grade,$(VIEW_GRADES),$(if $(filter-out $(wildcard $(call view_files,$(grade))),$(call view_files,$(grade))),\
  $(shell rm -f $(STAMPS)/views_$(grade).*)))

synth: $(STAMPS)/synth.$(SYNTH_KEY)
floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
place: $(STAMPS)/place.$(PLACE_KEY)
check-floorplan: $(STAMPS)/check.$(CHECK_KEY)
cts: $(STAMPS)/cts.$(CTS_KEY)
grt: $(STAMPS)/grt.$(GRT_KEY)
route: $(STAMPS)/route.$(ROUTE_KEY)
eco: $(STAMPS)/eco.$(ECO_KEY)
eco-electrical: $(STAMPS)/electrical.$(ELECTRICAL_KEY)
finish gds: $(STAMPS)/finish.$(FINISH_KEY)
views: $(VIEW_GRADES:%=$(STAMPS)/views_%.$(VIEWS_KEY))

# one openroad session: log name, environment, script, and the build folder where it is not BUILD_DIR (the
# environment must then name it too)
define session
	@start=$$(date +%s); \
	$(2) openroad -no_init -exit $(3) > $(or $(4),$(BUILD_DIR))/$(1).log 2>&1 || { tail -30 $(or $(4),$(BUILD_DIR))/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(or $(4),$(BUILD_DIR))/reports/$(1).time
endef

# A timing report of each mode at each corner, side by side with two threads each, setup at the slow corner and
# hold at the fast one: stage, parasitics, build folder. One corner a session, because with both loaded a divided
# clock's latency mixes them.
TIMING_CORNERS := slow fast
define mode_timing
	@status=0; running=0; \
	for mode in $(MODES); do \
	  for corner in $(TIMING_CORNERS); do \
	    BUILD_DIR=$(or $(3),$(BUILD_DIR)) STAGE=$(1) MODE=$$mode CORNER=$$corner THREADS=2 CLOCKS_PROPAGATED=1 PARASITICS=$(2) \
	      openroad -no_init -exit flow/lib/timing.tcl > $(or $(3),$(BUILD_DIR))/$(1)_$${mode}_$$corner.log 2>&1 & \
	    running=$$((running + 1)); \
	    if [ $$running -ge 6 ]; then wait -n || status=1; running=$$((running - 1)); fi; \
	  done; \
	done; \
	while [ $$running -gt 0 ]; do wait -n || status=1; running=$$((running - 1)); done; \
	for mode in $(MODES); do for corner in $(TIMING_CORNERS); do \
	  tail -3 $(or $(3),$(BUILD_DIR))/$(1)_$${mode}_$$corner.log | grep -E "^$(1)|ERROR"; \
	done; done; \
	exit $$status
endef

$(STAMPS)/synth.$(SYNTH_KEY):
	@mkdir -p $(STAMPS) $(REPORTS)
	rm -f $(STAMPS)/synth.* $(BUILD_DIR)/1_synth.v
	@start=$$(date +%s); \
	yosys -c flow/synth.tcl > $(BUILD_DIR)/1_synth.log 2>&1 || { tail -30 $(BUILD_DIR)/1_synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" | tee $(REPORTS)/1_synth.time
	@cat $(BUILD_DIR)/1_synth_count.rpt
	touch $@

$(STAMPS)/floorplan.$(FLOORPLAN_KEY): | $(STAMPS)/synth.$(SYNTH_KEY)
	rm -f $(STAMPS)/floorplan.* $(BUILD_DIR)/2_floorplan.odb
	@start=$$(date +%s); \
	openroad -no_init -exit flow/$(DESIGN)/floorplan.tcl > $(BUILD_DIR)/2_floorplan.log 2>&1 || { tail -30 $(BUILD_DIR)/2_floorplan.log; exit 1; }; \
	echo "floorplan $$(( $$(date +%s) - start )) s" | tee $(REPORTS)/2_floorplan.time
	@grep -E "^cell area|^channel" $(BUILD_DIR)/2_floorplan.log
	touch $@

# placement, then one timing session a mode and corner, two threads each
$(STAMPS)/place.$(PLACE_KEY): | $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
	rm -f $(STAMPS)/place.* $(BUILD_DIR)/3_place.odb $(REPORTS)/3_place_*
	@start=$$(date +%s); \
	openroad -no_init -exit flow/$(DESIGN)/place.tcl > $(BUILD_DIR)/3_place.log 2>&1 || { tail -30 $(BUILD_DIR)/3_place.log; exit 1; }; \
	echo "place $$(( $$(date +%s) - start )) s" | tee $(REPORTS)/3_place.time
	$(PYTHON_EXE) flow/lib/layout_image.py $(BUILD_DIR)/3_place.boxes $(REPORTS)/3_place.png 1000
	@start=$$(date +%s); status=0; running=0; \
	for mode in $(MODES); do \
	  for corner in $(TIMING_CORNERS); do \
	    STAGE=3_place MODE=$$mode CORNER=$$corner THREADS=2 openroad -no_init -exit flow/lib/timing.tcl \
	      > $(BUILD_DIR)/3_place_$${mode}_$$corner.log 2>&1 & \
	    running=$$((running + 1)); \
	    if [ $$running -ge 6 ]; then wait -n || status=1; running=$$((running - 1)); fi; \
	  done; \
	done; \
	while [ $$running -gt 0 ]; do wait -n || status=1; running=$$((running - 1)); done; \
	echo "timing $$(( $$(date +%s) - start )) s" | tee $(REPORTS)/3_place_timing.time; \
	for mode in $(MODES); do for corner in $(TIMING_CORNERS); do \
	  tail -3 $(BUILD_DIR)/3_place_$${mode}_$$corner.log | grep -E "^3_place|ERROR"; \
	done; done; \
	exit $$status
	touch $@

$(STAMPS)/check.$(CHECK_KEY): | $(STAMPS)/place.$(PLACE_KEY)
	rm -f $(STAMPS)/check.*
	openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_floorplan.rpt | grep -E "^(PASS|FAIL|SKIP)|^check_floorplan"
	@grep -q "^check_floorplan: PASS" $(REPORTS)/check_floorplan.rpt
	touch $@

# Clock tree, then timing repair one mode and one corner at a time, as sign-off times them: with both corners
# loaded, up_clk takes its divider's slow latency at the fast corner too. Shift gets its own hold repair,
# since the scan hops are timed only there. Capture setup is repaired again after the hold rounds, whose delay
# cells can sit on its paths.
$(STAMPS)/cts.$(CTS_KEY): | $(STAMPS)/place.$(PLACE_KEY)
	rm -f $(STAMPS)/cts.* $(BUILD_DIR)/4_*.odb $(REPORTS)/4_*
	$(call session,4_1_tree,,flow/$(DESIGN)/clock.tcl)
	$(call session,4_1_read,,flow/$(DESIGN)/read_skew.tcl)
	$(call session,4_2_setup,STAGE_IN=4_1_read STAGE_OUT=4_2_setup MODE=func CORNER=slow CHECKS=setup,flow/lib/repair.tcl)
	$(call session,4_3_capture,STAGE_IN=4_2_setup STAGE_OUT=4_3_capture MODE=capture CORNER=slow CHECKS=setup,flow/lib/repair.tcl)
	$(call session,4_4_hold,STAGE_IN=4_3_capture STAGE_OUT=4_4_hold MODE=func CORNER=fast CHECKS=hold,flow/lib/repair.tcl)
	$(call session,4_5_shift,STAGE_IN=4_4_hold STAGE_OUT=4_5_shift MODE=shift CORNER=fast CHECKS=hold,flow/lib/repair.tcl)
	$(call session,4_6_capture,STAGE_IN=4_5_shift STAGE_OUT=4_6_capture MODE=capture CORNER=fast CHECKS=hold,flow/lib/repair.tcl)
	$(call session,4_7_capture,STAGE_IN=4_6_capture STAGE_OUT=4_7_capture MODE=capture CORNER=slow CHECKS=setup,flow/lib/repair.tcl)
	$(call session,4_cts,STAGE_IN=4_7_capture STAGE_OUT=4_cts MODE=func CORNER=slow CHECKS="setup hold",flow/lib/repair.tcl)
	@cat $(REPORTS)/4_cts_clocks_tree.rpt
	$(call mode_timing,4_cts,placement)
	touch $@

# global route, stopping on overflow, with the repair and antenna diodes that precede detailed routing
$(STAMPS)/grt.$(GRT_KEY): | $(STAMPS)/cts.$(CTS_KEY)
	rm -f $(STAMPS)/grt.* $(BUILD_DIR)/5_1_grt.odb
	$(call session,5_1_grt,,flow/$(DESIGN)/route.tcl)
	@grep -E "^Total  |GRT-0018" $(BUILD_DIR)/5_1_grt.log | tail -2
	touch $@

$(STAMPS)/route.$(ROUTE_KEY): | $(STAMPS)/grt.$(GRT_KEY)
	rm -f $(STAMPS)/route.* $(BUILD_DIR)/5_route.odb
	$(call session,5_route,,flow/$(DESIGN)/detail_route.tcl)
	@grep -E "DRT-0199|Number of violations|ANT-" $(BUILD_DIR)/5_route.log | tail -4
	touch $@

# ECO on the routed database, one mode and corner a round, each with extracted parasitics and rerouting only
# what it changed; a round with nothing to mend passes the database on
$(STAMPS)/eco.$(ECO_KEY): | $(STAMPS)/route.$(ROUTE_KEY)
	rm -f $(STAMPS)/eco.* $(BUILD_DIR)/5_eco*.odb
	@input=5_route; index=1; \
	for round in $(ECO_ROUNDS); do \
	  IFS=: read mode corner check <<< "$$round"; \
	  output=5_eco_$$index; start=$$(date +%s); \
	  STAGE_IN=$$input STAGE_OUT=$$output MODE=$$mode CORNER=$$corner CHECKS=$$check \
	    openroad -no_init -exit flow/$(DESIGN)/eco.tcl > $(BUILD_DIR)/$$output.log 2>&1 || { tail -30 $(BUILD_DIR)/$$output.log; exit 1; }; \
	  echo "$$output $$round $$(( $$(date +%s) - start )) s" | tee $(REPORTS)/$$output.time; \
	  input=$$output; index=$$((index + 1)); \
	done; \
	cp $(BUILD_DIR)/$$input.odb $(BUILD_DIR)/5_eco.odb
	touch $@

# slew and capacitance on the routed wires, with extracted parasitics, then the SRAM reads that the resized clock
# buffers moved, then setup once more at the slow corner and hold at the slow and fast corners, since the resized
# clock buffers and new wires move hold (run r12) and setup (run r43: +0.01 ns before the stage, -0.037 ns after,
# on one owed adder path at 160.32 MHz), and last the SRAM input slews and the drivers' loads on the wires of the final
# hold round
$(STAMPS)/electrical.$(ELECTRICAL_KEY): | $(STAMPS)/eco.$(ECO_KEY)
	rm -f $(STAMPS)/electrical.* $(BUILD_DIR)/5_eco_electrical.odb $(BUILD_DIR)/5_read.odb $(BUILD_DIR)/5_eco_final.odb \
	  $(BUILD_DIR)/5_hold_*.odb $(BUILD_DIR)/5_final_electrical.odb
	$(call session,5_eco_electrical,,flow/$(DESIGN)/eco_electrical.tcl)
	@grep -E "nets changed|DRT-0199" $(BUILD_DIR)/5_eco_electrical.log | tail -2
	$(call session,5_read,STAGE_IN=5_eco_electrical STAGE_OUT=5_read,flow/$(DESIGN)/read_eco.tcl)
	@grep -E "SRAM read registers|registers from" $(BUILD_DIR)/5_read.log
	@input=5_read; index=1; \
	for round in $(HOLD_ROUNDS); do \
	  IFS=: read mode corner check <<< "$$round"; \
	  output=5_hold_$$index; start=$$(date +%s); \
	  STAGE_IN=$$input STAGE_OUT=$$output MODE=$$mode CORNER=$$corner CHECKS=$$check \
	    openroad -no_init -exit flow/$(DESIGN)/eco.tcl > $(BUILD_DIR)/$$output.log 2>&1 || { tail -30 $(BUILD_DIR)/$$output.log; exit 1; }; \
	  echo "$$output $$round $$(( $$(date +%s) - start )) s" | tee $(REPORTS)/$$output.time; \
	  input=$$output; index=$$((index + 1)); \
	done
	$(call session,5_final_electrical,STAGE_IN=5_hold_$(words $(HOLD_ROUNDS)) STAGE_OUT=5_final_electrical,flow/$(DESIGN)/final_electrical.tcl)
	@grep -E "^SRAM inputs|^drivers within|buffered$$|sized to|left$$" $(BUILD_DIR)/5_final_electrical.log
	cp $(BUILD_DIR)/5_final_electrical.odb $(BUILD_DIR)/5_eco_final.odb
	touch $@

$(STAMPS)/finish.$(FINISH_KEY): | $(STAMPS)/electrical.$(ELECTRICAL_KEY)
	rm -f $(STAMPS)/finish.* $(BUILD_DIR)/5_sck.odb $(BUILD_DIR)/6_*
	$(call session,5_sck,,flow/$(DESIGN)/sck_drive.tcl)
	@grep -E "^sck mux|enable nets split" $(BUILD_DIR)/5_sck.log
	$(call session,6_final,,flow/$(DESIGN)/finish.tcl)
	scripts/fill_guard.sh
	$(call session,6_final_extract,STAGE=6_final,flow/lib/extract.tcl)
	$(call mode_timing,6_final,extraction)
	touch $@

# openroad runs two at a time, two threads each, one for every mode:corner pair: log prefix, environment,
# script, build folder, pairs
define runs_in_pairs
	@status=0; running=0; \
	for timing in $(5); do \
	  IFS=: read mode corner <<< "$$timing"; \
	  name=$(1)_$${mode}_$$corner; \
	  ( start=$$(date +%s); \
	    MODE=$$mode CORNER=$$corner THREADS=2 $(2) openroad -no_init -exit $(3) > $(4)/$$name.log 2>&1 || \
	      { tail -30 $(4)/$$name.log; exit 1; }; \
	    echo "$$name $$(( $$(date +%s) - start )) s" | tee $(4)/reports/$$name.time ) & \
	  running=$$((running + 1)); \
	  if [ $$running -ge 2 ]; then wait -n || status=1; running=$$((running - 1)); fi; \
	done; \
	while [ $$running -gt 0 ]; do wait -n || status=1; running=$$((running - 1)); done; \
	exit $$status
endef

# Hand-off views of the finished chip. Each timing model comes from an openroad run with one mode at one corner
# alone, because with several corners loaded the fast model takes the slow clock-to-output and hides hold. Each
# model is then read into a small top with the mode's port budgets and compared, port by port, with the block's
# own timing at that mode and corner. The constraints, models and comparison of a grade are all timed with that
# grade's constraints (GRADE).
define layout_views
	rm -rf $(1)/stamps/views_layout.* $(1)/views_layout
	@mkdir -p $(1)/views_layout $(1)/reports
	cp $(1)/6_final.gds $(1)/views_layout/$(DESIGN).gds
	cp $(1)/6_final_slow.spef $(1)/views_layout/$(DESIGN)_slow.spef
	cp $(1)/6_final.spef $(1)/views_layout/$(DESIGN)_typ.spef
	cp $(1)/6_final_fast.spef $(1)/views_layout/$(DESIGN)_fast.spef
	$(call session,7_views,BUILD_DIR=$(1) VIEWS_DIR=$(1)/views_layout THREADS=2,flow/$(DESIGN)/views.tcl,$(1))
	$(call session,7_views_netlist,BUILD_DIR=$(1) STAGE=6_final OLDEST_STAGE=6_final NETLIST=$(1)/views_layout/$(DESIGN).v,scripts/write_netlist.tcl,$(1))
endef

# views of one grade: build folder, grade
define grade_views
	rm -rf $(1)/stamps/views_$(2).* $(1)/views_$(2) $(1)/reports/views_$(2)
	@mkdir -p $(1)/views_$(2) $(1)/reports/views_$(2)
	cp -l $(addprefix $(1)/views_layout/$(DESIGN),$(LAYOUT_VIEWS)) $(1)/views_$(2)/
	$(call session,7_views_$(2)_func,BUILD_DIR=$(1) VIEWS_DIR=$(1)/views_$(2) GRADE=$(2) THREADS=2 MODE=func,flow/$(DESIGN)/mode_sdc.tcl,$(1))
	$(call session,7_views_$(2)_shift,BUILD_DIR=$(1) VIEWS_DIR=$(1)/views_$(2) GRADE=$(2) THREADS=2 MODE=shift,flow/$(DESIGN)/mode_sdc.tcl,$(1))
	$(call session,7_views_$(2)_capture,BUILD_DIR=$(1) VIEWS_DIR=$(1)/views_$(2) GRADE=$(2) THREADS=2 MODE=capture,flow/$(DESIGN)/mode_sdc.tcl,$(1))
	$(call runs_in_pairs,7_views_$(2),BUILD_DIR=$(1) VIEWS_DIR=$(1)/views_$(2) GRADE=$(2),flow/$(DESIGN)/timing_model.tcl,$(1),$(VIEW_TIMINGS))
	set -o pipefail; $(PYTHON_EXE) scripts/check_views.py --grade $(2) $(subst $(BUILD_DIR)/,$(1)/,$(call view_files,$(2))) \
	  | tee $(1)/reports/views_$(2)/check_views.rpt
	$(call check_models,$(1),$(2))
endef

# The view check of a grade: the block's port slacks from the final database, and the same from each model in a
# small top, then the table of the two.
define check_models
	$(call runs_in_pairs,7_views_$(2)_block,BUILD_DIR=$(1) GRADE=$(2) SIDE=block OUTPUT=$(1)/reports/views_$(2)/7_views_check_$${mode}_$${corner}_block.tsv,scripts/check_model.tcl,$(1),$(VIEW_TIMINGS))
	$(call runs_in_pairs,7_views_$(2)_top,BUILD_DIR=$(1) GRADE=$(2) VIEWS_DIR=$(1)/views_$(2) SIDE=model OUTPUT=$(1)/reports/views_$(2)/7_views_check_$${mode}_$${corner}_model.tsv,scripts/check_model.tcl,$(1),$(VIEW_TIMINGS))
	set -o pipefail; $(PYTHON_EXE) scripts/check_models.py --grade $(2) --reports $(1)/reports/views_$(2) --views $(1)/views_$(2) \
	  --modes $(MODES) --corners $(VIEW_CORNERS) | tee $(1)/reports/views_$(2)/check_models.rpt
endef

$(STAMPS)/views_layout.$(VIEWS_KEY): | $(STAMPS)/finish.$(FINISH_KEY)
	$(call layout_views,$(BUILD_DIR))
	touch $@

$(VIEW_GRADES:%=$(STAMPS)/views_%.$(VIEWS_KEY)): $(STAMPS)/views_%.$(VIEWS_KEY): | $(STAMPS)/views_layout.$(VIEWS_KEY)
	$(call grade_views,$(BUILD_DIR),$*)
	touch $@

check-views:
	@status=0; \
	$(foreach grade,$(VIEW_GRADES),$(PYTHON_EXE) scripts/check_views.py --grade $(grade) $(call view_files,$(grade)) || status=1; ) \
	exit $$status

# The pad table of doc/integration.rst, measured on the final database with the constraint views of each grade,
# one slack column a grade. RUN names the run that made the database, for the line that cites it, and PAD_DOC
# another copy of the manual to write.
PAD_TIMINGS := func:slow func:fast shift:slow shift:fast
PAD_DOC ?= doc/integration.rst
.PHONY: pad-table
define pad_table
	@test -n "$(RUN)" || { echo "make pad-table needs RUN, the run that made the final database (RUN=r12)"; exit 1; }
	@status=0; running=0; \
	for grade in $(VIEW_GRADES); do \
	  for timing in $(PAD_TIMINGS); do \
	    IFS=: read mode corner <<< "$$timing"; \
	    log=$(1)/pad_table_$${grade}_$${mode}_$$corner.log; \
	    ( GRADE=$$grade BUILD_DIR=$(1) MODE=$$mode CORNER=$$corner THREADS=2 \
	        OUTPUT=$(1)/reports/pads_$${grade}_$${mode}_$$corner.tsv \
	        openroad -no_init -exit scripts/pad_table.tcl > $$log 2>&1 || { tail -30 $$log; exit 1; } ) & \
	    running=$$((running + 1)); \
	    if [ $$running -ge 2 ]; then wait -n || status=1; running=$$((running - 1)); fi; \
	  done; \
	done; \
	while [ $$running -gt 0 ]; do wait -n || status=1; running=$$((running - 1)); done; \
	exit $$status
	$(PYTHON_EXE) scripts/pad_table.py --run $(RUN) --target $(2) --doc $(PAD_DOC) \
	  $(foreach grade,$(VIEW_GRADES),--views $(grade)=$(1)/views_$(grade)) \
	  $(foreach grade,$(VIEW_GRADES),$(foreach timing,$(PAD_TIMINGS),$(1)/reports/pads_$(grade)_$(subst :,_,$(timing)).tsv))
endef

pad-table: views
	$(call pad_table,$(BUILD_DIR),pad-table)

# Sign-off of the one database at both grades: level $(DESIGN) at 120.24 MHz and level $(DESIGN)_160 at 160.32 MHz.
# Both levels' [files] name build/$(DESIGN), so sign-off runs on the default build folder only. The two levels run
# side by side, because a level's run is held by a few long checks (in run r31 DRC took 1955 s and 2236 s, gate-level
# simulation 1341 s and LVS up to 1011 s), which then overlap instead of following each other. Each takes eight jobs:
# with four (run r40) and five (run r41), the rtl check's first reading waited behind the DRC, LVS and gate-level jobs
# until it gave up after an hour and failed. The views, own checks and fill bound run beside them. Everything runs, with
# the self-tests, even when something fails, so that one run gives every figure.
SIGNOFF_LEVELS := $(DESIGN) $(DESIGN)_160
signoff: finish
	@test "$(BUILD_DIR)" = "build/$(DESIGN)" || { echo "make signoff needs BUILD_DIR=build/$(DESIGN)"; exit 1; }
	@mkdir -p $(REPORTS); status=0; jobs=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml -j 8 --record --out build/signoff/$${level}_make > $(REPORTS)/signoff_$$level.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; \
	$(MAKE) --no-print-directory -k views || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory fill-bound || status=1; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for level in $(SIGNOFF_LEVELS); do cat $(REPORTS)/signoff_$$level.log; done; \
	$(MAKE) --no-print-directory eco-correlation || status=1; \
	$(MAKE) --no-print-directory stage-agreement || status=1; \
	SELFTEST_SIMULATIONS=1 scripts/selftest.sh || status=1; \
	exit $$status

# The ECO rounds' timing of the last ECO database against sign-off's, at the worst endpoints of every mode and
# corner. It fails where sign-off's hold is worse than the rounds' by more than their hold margin. The rounds time
# with the constraints of the grade that the block is built for, so they are compared with that level's run.
SIGNOFF_RUN ?= build/signoff/$(DESIGN)_160_make
eco-correlation:
	scripts/eco_correlation.sh $(SIGNOFF_RUN)

# The final stage's own timing reports against the slack items of level $(DESIGN)_160, whose grade they are timed at,
# at the worst endpoint of every mode and corner, within 20 ps
.PHONY: stage-agreement
stage-agreement:
	$(PYTHON_EXE) scripts/stage_agreement.py $(SIGNOFF_RUN)/report.json $(REPORTS)

# failing endpoints by class, with the worst path of each, at the placement and clock stages
.PHONY: timing-classes
timing-classes: cts
	scripts/timing_classes.sh

# the same classes on the finished database at both grades, on the extracted corner files (setup at slow, hold at fast,
# every mode), into timing_classes_final_160 and timing_classes_final_120 of the build folder
.PHONY: timing-classes-final
timing-classes-final: finish
	STAGES=final GRADE=160 scripts/timing_classes.sh
	STAGES=final GRADE=120 scripts/timing_classes.sh

# worst recovery and removal of every reset domain at the clock stage
.PHONY: reset-timing
reset-timing: cts
	scripts/reset_timing.sh

ci-flow: check-floorplan
	@cat $(REPORTS)/*.time

flow-rebuild: clean-flow
	$(MAKE) ci-flow

clean-flow:
	rm -rf $(BUILD_DIR)

# layout pictures for the documents, of the placed design and of the finished GDS
layout-image: place
	cp $(REPORTS)/3_place.png doc/layout_place.png

layout-image-final: finish
	klayout -zz -r flow/lib/gds_image.py -rd input=$(BUILD_DIR)/6_final.gds -rd output=doc/layout_release_3_0.png -rd size=1000

# The metal fill of the GDS is not in the database that sign-off extracts. This bound adds it to a copy of the
# final database as grounded wires, extracts and times every mode at the slow and fast corners, and fails if a
# timing target is broken, at each grade against its own setup bar. It reads the finish stage's outputs and writes to
# $(BUILD_DIR)/fill_bound_120 and fill_bound_160.
.PHONY: fill-bound
fill-bound:
	@status=0; \
	GRADE=120 SETUP_TARGET=0.258 BOUND_DIR=$(BUILD_DIR)/fill_bound_120 BOUND_REPORT=$(REPORTS)/fill_bound_120.rpt \
	  scripts/fill_bound.sh || status=1; \
	GRADE=160 SETUP_TARGET=0.0 BOUND_DIR=$(BUILD_DIR)/fill_bound_160 BOUND_REPORT=$(REPORTS)/fill_bound_160.rpt \
	  scripts/fill_bound.sh || status=1; \
	exit $$status

# the test command of the README and of CI
.PHONY: test
test:
	scripts/ci_test.sh

# formal proof that up_data changes only on the core edges on which up_clk rises (formal/uplink.sby)
.PHONY: uplink-proof
uplink-proof:
	scripts/uplink_proof.sh

# The project's own checks of the targets that sign-off does not measure, each on the newest database of the
# build folder. own-checks runs them all and fails if any fails. The power check and the controller bench run at
# both grades. The utilization, spare, clock, routing layer, scan and four-state reset checks do not depend on the
# grade.
OWN_CHECKS := check-utilization check-spares check-clocks check-routing-layers check-scan check-power check-controllers \
  check-reset-x check-topmetal2
.PHONY: own-checks $(OWN_CHECKS)

define own_check
	@mkdir -p $(REPORTS)
	@start=$$(date +%s); $(2) > $(REPORTS)/$(1).rpt 2>&1; status=$$?; \
	if grep -q '^database' $(REPORTS)/$(1).rpt; then sed -n '/^database/,$$p' $(REPORTS)/$(1).rpt; \
	else tail -20 $(REPORTS)/$(1).rpt; fi | grep -v -e '^\[INFO' -e '^\[WARNING'; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(REPORTS)/$(1).time; \
	exit $$status
endef

check-utilization:
	$(call own_check,check_utilization,openroad -no_init -exit scripts/check_utilization.tcl)

check-spares:
	$(call own_check,check_spares,openroad -no_init -exit scripts/check_spares.tcl)

check-clocks:
	$(call own_check,check_clocks,openroad -no_init -exit scripts/check_clocks.tcl)

check-routing-layers:
	$(call own_check,check_routing_layers,openroad -no_init -exit scripts/check_routing_layers.tcl)

check-scan:
	$(call own_check,check_scan,scripts/check_scan.sh)

check-power:
	$(call own_check,check_power,scripts/check_power.sh)

check-controllers:
	$(call own_check,check_controllers,scripts/check_controllers.sh)

check-reset-x:
	$(call own_check,check_reset_x,scripts/check_reset_x.sh)

check-topmetal2:
	$(call own_check,check_topmetal2,scripts/check_topmetal2.sh)

own-checks:
	@status=0; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status
