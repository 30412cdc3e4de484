SHELL := /bin/bash
DESIGN := kasos_efc
EVENTS ?= 12
BUILD_DIR := build/$(DESIGN)
REPORTS := $(BUILD_DIR)/reports
STAMPS := $(BUILD_DIR)/stamps
SDC_DIR ?= constraints
MODES := func shift capture
export BUILD_DIR SDC_DIR EVENTS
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

SYNTH_KEY := $(call key,$(RTL) flow/synth.tcl $(SETUP),EVENTS=$(EVENTS) $(YOSYS_VERSION))
FLOORPLAN_KEY := $(call key,flow/$(DESIGN)/floorplan.tcl $(SETUP) $(LIBRARY),$(SYNTH_KEY) $(OPENROAD_VERSION))
PLACE_KEY := $(call key,flow/$(DESIGN)/place.tcl flow/$(DESIGN)/scan.tcl $(SETUP) $(LIBRARY) $(CONSTRAINTS),$(FLOORPLAN_KEY))
CHECK_KEY := $(call key,scripts/check_floorplan.tcl $(SETUP),$(PLACE_KEY))
CTS_KEY := $(call key,flow/$(DESIGN)/clock.tcl $(SETUP) $(LIBRARY) $(CONSTRAINTS),$(PLACE_KEY))
GRT_KEY := $(call key,flow/$(DESIGN)/route.tcl $(SETUP) $(LIBRARY) $(CONSTRAINTS),$(CTS_KEY))
ROUTE_KEY := $(call key,flow/$(DESIGN)/detail_route.tcl $(SETUP) $(LIBRARY),$(GRT_KEY))
ECO_ROUNDS := func:slow,fast:design capture:fast:hold func:fast:hold shift:fast:hold func:typ:hold func:slow:setup,hold \
  func:slow:setup capture:slow:setup shift:fast:hold shift:typ:hold func:fast:hold capture:fast:hold
ECO_KEY := $(call key,flow/$(DESIGN)/eco.tcl $(SETUP) $(LIBRARY) $(CONSTRAINTS),$(ROUTE_KEY) $(ECO_ROUNDS))
HOLD_ROUNDS := func:slow:skew func:slow:hold func:fast:hold shift:slow:hold shift:fast:hold capture:fast:hold
ELECTRICAL_KEY := $(call key,flow/$(DESIGN)/eco_electrical.tcl flow/$(DESIGN)/eco.tcl $(SETUP) $(LIBRARY) $(CONSTRAINTS),$(ECO_KEY) $(HOLD_ROUNDS))
FINISH_KEY := $(call key,flow/$(DESIGN)/finish.tcl flow/lib/stream_gds.py flow/lib/fill_metal.py flow/lib/fill_active.py $(SETUP) $(LIBRARY),$(ELECTRICAL_KEY))

VIEWS_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := slow typ fast
VIEW_TIMINGS := $(foreach mode,$(MODES),$(VIEW_CORNERS:%=$(mode):%))
UPLINK_MODES := func capture
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .lef .v _power.v $(subst :,_,$(VIEW_TIMINGS:%=_%.lib)) \
  $(subst :,_,$(VIEW_TIMINGS:%=_%_min.lib)) $(VIEW_CORNERS:%=_%.spef) $(MODES:%=_%.sdc) $(UPLINK_MODES:%=_%_top.sdc))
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
$(if $(filter-out $(wildcard $(VIEW_FILES)),$(VIEW_FILES)),$(shell rm -f $(STAMPS)/views.*))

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
views: $(STAMPS)/views.$(VIEWS_KEY)

# one openroad session: log name, environment, script, and the build folder where it is not BUILD_DIR (the
# environment must then name it too)
define session
	@start=$$(date +%s); \
	$(2) openroad -no_init -exit $(3) > $(or $(4),$(BUILD_DIR))/$(1).log 2>&1 || { tail -30 $(or $(4),$(BUILD_DIR))/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(or $(4),$(BUILD_DIR))/reports/$(1).time
endef

# a timing report of each mode, side by side with two threads each: stage, parasitics, build folder
define mode_timing
	@status=0; \
	for mode in $(MODES); do \
	  BUILD_DIR=$(or $(3),$(BUILD_DIR)) STAGE=$(1) MODE=$$mode THREADS=2 CLOCKS_PROPAGATED=1 PARASITICS=$(2) \
	    openroad -no_init -exit flow/lib/timing.tcl > $(or $(3),$(BUILD_DIR))/$(1)_$$mode.log 2>&1 & \
	done; \
	for job in $(MODES); do wait -n || status=1; done; \
	for mode in $(MODES); do tail -3 $(or $(3),$(BUILD_DIR))/$(1)_$$mode.log | grep -E "^$(1)|ERROR" ; done; \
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

# placement, then one timing session a mode, two threads each
$(STAMPS)/place.$(PLACE_KEY): | $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
	rm -f $(STAMPS)/place.* $(BUILD_DIR)/3_place.odb $(REPORTS)/3_place_*
	@start=$$(date +%s); \
	openroad -no_init -exit flow/$(DESIGN)/place.tcl > $(BUILD_DIR)/3_place.log 2>&1 || { tail -30 $(BUILD_DIR)/3_place.log; exit 1; }; \
	echo "place $$(( $$(date +%s) - start )) s" | tee $(REPORTS)/3_place.time
	$(PYTHON_EXE) flow/lib/layout_image.py $(BUILD_DIR)/3_place.boxes $(REPORTS)/3_place.png 1000
	@start=$$(date +%s); status=0; \
	for mode in $(MODES); do \
	  STAGE=3_place MODE=$$mode THREADS=2 openroad -no_init -exit flow/lib/timing.tcl > $(BUILD_DIR)/3_place_$$mode.log 2>&1 & \
	done; \
	for job in $(MODES); do wait -n || status=1; done; \
	echo "timing $$(( $$(date +%s) - start )) s" | tee $(REPORTS)/3_place_timing.time; \
	for mode in $(MODES); do tail -3 $(BUILD_DIR)/3_place_$$mode.log | grep -E "^3_place|ERROR" ; done; \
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
# cells sit on the uplink serializer's capture paths.
$(STAMPS)/cts.$(CTS_KEY): | $(STAMPS)/place.$(PLACE_KEY)
	rm -f $(STAMPS)/cts.* $(BUILD_DIR)/4_*.odb $(REPORTS)/4_*
	$(call session,4_1_tree,,flow/$(DESIGN)/clock.tcl)
	$(call session,4_2_setup,STAGE_IN=4_1_tree STAGE_OUT=4_2_setup MODE=func CORNER=slow CHECKS=setup,flow/lib/repair.tcl)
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

# slew and capacitance on the routed wires, with extracted parasitics, then hold once more at the slow and
# fast corners, since the resized clock buffers and new wires move hold (run r12)
$(STAMPS)/electrical.$(ELECTRICAL_KEY): | $(STAMPS)/eco.$(ECO_KEY)
	rm -f $(STAMPS)/electrical.* $(BUILD_DIR)/5_eco_electrical.odb $(BUILD_DIR)/5_eco_final.odb $(BUILD_DIR)/5_hold_*.odb
	$(call session,5_eco_electrical,,flow/$(DESIGN)/eco_electrical.tcl)
	@grep -E "nets changed|DRT-0199" $(BUILD_DIR)/5_eco_electrical.log | tail -2
	@input=5_eco_electrical; index=1; \
	for round in $(HOLD_ROUNDS); do \
	  IFS=: read mode corner check <<< "$$round"; \
	  output=5_hold_$$index; start=$$(date +%s); \
	  STAGE_IN=$$input STAGE_OUT=$$output MODE=$$mode CORNER=$$corner CHECKS=$$check \
	    openroad -no_init -exit flow/$(DESIGN)/eco.tcl > $(BUILD_DIR)/$$output.log 2>&1 || { tail -30 $(BUILD_DIR)/$$output.log; exit 1; }; \
	  echo "$$output $$round $$(( $$(date +%s) - start )) s" | tee $(REPORTS)/$$output.time; \
	  input=$$output; index=$$((index + 1)); \
	done; \
	cp $(BUILD_DIR)/$$input.odb $(BUILD_DIR)/5_eco_final.odb
	touch $@

$(STAMPS)/finish.$(FINISH_KEY): | $(STAMPS)/electrical.$(ELECTRICAL_KEY)
	rm -f $(STAMPS)/finish.* $(BUILD_DIR)/6_*
	$(call session,6_final,,flow/$(DESIGN)/finish.tcl)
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
# own timing at that mode and corner.
define write_views
	rm -rf $(1)/stamps/views.* $(1)/views
	@mkdir -p $(1)/views $(1)/reports
	cp $(1)/6_final.gds $(1)/views/$(DESIGN).gds
	cp $(1)/6_final_slow.spef $(1)/views/$(DESIGN)_slow.spef
	cp $(1)/6_final.spef $(1)/views/$(DESIGN)_typ.spef
	cp $(1)/6_final_fast.spef $(1)/views/$(DESIGN)_fast.spef
	$(call session,7_views,BUILD_DIR=$(1) THREADS=2,flow/$(DESIGN)/views.tcl,$(1))
	$(call session,7_views_netlist,BUILD_DIR=$(1) STAGE=6_final OLDEST_STAGE=6_final NETLIST=$(1)/views/$(DESIGN).v,scripts/write_netlist.tcl,$(1))
	$(call session,7_views_func,BUILD_DIR=$(1) THREADS=2 MODE=func,flow/$(DESIGN)/mode_sdc.tcl,$(1))
	$(call session,7_views_shift,BUILD_DIR=$(1) THREADS=2 MODE=shift,flow/$(DESIGN)/mode_sdc.tcl,$(1))
	$(call session,7_views_capture,BUILD_DIR=$(1) THREADS=2 MODE=capture,flow/$(DESIGN)/mode_sdc.tcl,$(1))
	$(call runs_in_pairs,7_views,BUILD_DIR=$(1),flow/$(DESIGN)/timing_model.tcl,$(1),$(VIEW_TIMINGS))
	set -o pipefail; $(PYTHON_EXE) scripts/check_views.py $(subst $(VIEWS_DIR),$(1)/views,$(VIEW_FILES)) | tee $(1)/reports/check_views.rpt
	$(call check_models,$(1),$(1)/views)
endef

# The view check: the block's port slacks from the final database, and the same from each model in a small top,
# then the table of the two.
define check_models
	$(call runs_in_pairs,7_views_block,BUILD_DIR=$(1) SIDE=block OUTPUT=$(1)/reports/7_views_check_$${mode}_$${corner}_block.tsv,scripts/check_model.tcl,$(1),$(VIEW_TIMINGS))
	$(call runs_in_pairs,7_views_top,BUILD_DIR=$(1) VIEWS_DIR=$(2) SIDE=model OUTPUT=$(1)/reports/7_views_check_$${mode}_$${corner}_model.tsv,scripts/check_model.tcl,$(1),$(VIEW_TIMINGS))
	set -o pipefail; $(PYTHON_EXE) scripts/check_models.py --reports $(1)/reports --views $(2) --modes $(MODES) \
	  --corners $(VIEW_CORNERS) | tee $(1)/reports/check_models.rpt
endef

$(STAMPS)/views.$(VIEWS_KEY): | $(STAMPS)/finish.$(FINISH_KEY)
	$(call write_views,$(BUILD_DIR))
	touch $@

check-views:
	$(PYTHON_EXE) scripts/check_views.py $(VIEW_FILES)

# The pad table of doc/integration.rst, measured on the final database with the constraint views. RUN names
# the run that made the database, for the line that cites it.
PAD_TIMINGS := func:slow func:fast shift:slow shift:fast
PAD_FILES := $(foreach timing,$(PAD_TIMINGS),$(REPORTS)/pads_$(subst :,_,$(timing)).tsv)
.PHONY: pad-table
define pad_table
	@test -n "$(RUN)" || { echo "make pad-table needs RUN, the run that made the final database (RUN=r12)"; exit 1; }
	@for timing in $(PAD_TIMINGS); do \
	  IFS=: read mode corner <<< "$$timing"; \
	  log=$(1)/pad_table_$${mode}_$$corner.log; \
	  BUILD_DIR=$(1) MODE=$$mode CORNER=$$corner THREADS=2 OUTPUT=$(1)/reports/pads_$${mode}_$$corner.tsv \
	    openroad -no_init -exit scripts/pad_table.tcl > $$log 2>&1 || { tail -30 $$log; exit 1; }; \
	done
	$(PYTHON_EXE) scripts/pad_table.py --run $(RUN) --target $(2) --views $(1)/views --doc doc/integration.rst \
	  $(subst $(REPORTS),$(1)/reports,$(PAD_FILES))
endef

pad-table: views
	$(call pad_table,$(BUILD_DIR),pad-table)

# Sign-off reads the paths in signoff/$(DESIGN).toml and signoff/$(DESIGN)_eco2.toml, so it runs on the default
# build folder only. Release 2.1 is signed off first, with its views, own checks and fill bound beside it, and the
# ECO of release 2.2 is built meanwhile, since its room table reads the release's fill bound; then release 2.2 the
# same way, where the change has not stopped for want of room. Everything runs, with the self-tests, even when
# something fails, so that one run gives every figure. The two sign-off runs do not overlap, since each records
# its figures in runs/signoff.csv.
signoff: finish
	@test "$(BUILD_DIR)" = "build/$(DESIGN)" || { echo "make signoff needs BUILD_DIR=build/$(DESIGN)"; exit 1; }
	@mkdir -p $(REPORTS) $(ECO2_DIR)/reports; status=0; \
	signoff run signoff/$(DESIGN).toml -j 8 --record --out build/signoff/$(DESIGN)_make > $(REPORTS)/signoff_run.log 2>&1 & \
	job=$$!; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory fill-bound || status=1; \
	eco2=0; $(MAKE) --no-print-directory eco2 || { eco2=1; status=1; }; \
	wait $$job || status=1; \
	cat $(REPORTS)/signoff_run.log; \
	$(MAKE) --no-print-directory eco-correlation || status=1; \
	if test -f $(ECO2_DIR)/6_final.gds -a $$eco2 = 0; then \
	  signoff run signoff/$(DESIGN)_eco2.toml -j 8 --record --out build/signoff/$(DESIGN)_eco2_make \
	    > $(ECO2_DIR)/reports/signoff_run.log 2>&1 & \
	  job=$$!; \
	  $(MAKE) --no-print-directory eco2-views || status=1; \
	  $(MAKE) --no-print-directory eco2-own-checks || status=1; \
	  $(MAKE) --no-print-directory eco2-fill-bound || status=1; \
	  wait $$job || status=1; \
	  cat $(ECO2_DIR)/reports/signoff_run.log; \
	  $(MAKE) --no-print-directory eco2-correlation || status=1; \
	else \
	  echo "release 2.2 was not built, so level $(DESIGN)_eco2 is not signed off"; \
	fi; \
	SELFTEST_SIMULATIONS=1 scripts/selftest.sh || status=1; \
	exit $$status

# The ECO rounds' timing of the last ECO database against sign-off's, at the worst endpoints of every mode and
# corner. It fails where sign-off's hold is worse than the rounds' by more than their hold margin.
SIGNOFF_RUN ?= build/signoff/$(DESIGN)_make
eco-correlation:
	scripts/eco_correlation.sh $(SIGNOFF_RUN)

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
	klayout -zz -r flow/lib/gds_image.py -rd input=$(BUILD_DIR)/6_final.gds -rd output=doc/layout_release_2_1.png -rd size=1000

# The metal fill of the GDS is not in the database that sign-off extracts. This bound adds it to a copy of the
# final database as grounded wires, extracts and times every mode at the slow and fast corners, and fails if a
# timing target is broken. It reads the finish stage's outputs and writes to $(BUILD_DIR)/fill_bound.
.PHONY: fill-bound
fill-bound:
	scripts/fill_bound.sh

# the test command of the README and of CI
.PHONY: test
test:
	scripts/ci_test.sh

# The project's own checks of the targets that sign-off does not measure, each on the newest database of the
# build folder. own-checks runs all four and fails if any fails.
OWN_CHECKS := check-utilization check-spares check-clocks check-routing-layers check-scan check-power check-controllers \
  check-reset-x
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

# The spare check after release 2.2's metal-only change: the spares in ECO_DIR's list must be wired in and every
# other spare still tied. ECO_DB is the final database of the change.
ECO_DIR ?= build/$(DESIGN)_eco2
ECO_DB ?= $(ECO_DIR)/6_final.odb
.PHONY: check-spares-eco2
check-spares-eco2: REPORTS := $(ECO_DIR)/reports
check-spares-eco2:
	$(call own_check,check_spares_eco2,env USED_SPARES=$(ECO_DIR)/eco2_spares.txt DATABASE=$(ECO_DB) openroad -no_init -exit scripts/check_spares.tcl)

# Release 2.2's GDS against release 2.1's: only the metal and via layers from Metal1 to Metal5 may differ
OLD_GDS ?= $(BUILD_DIR)/6_final.gds
NEW_GDS ?= $(ECO_DIR)/6_final.gds
.PHONY: compare-gds
compare-gds:
	@mkdir -p $(ECO_DIR)/reports
	set -o pipefail; $(PYTHON_EXE) scripts/compare_gds.py $(OLD_GDS) $(NEW_GDS) --threads 2 | tee $(ECO_DIR)/reports/compare_gds.rpt

own-checks:
	@status=0; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# Release 2.2: the training pattern on the held uplink, as a metal-only ECO on release 2.1's spare cells. The RTL,
# model, bench and cases of release 2.1 are copied to build/kasos_efc_eco2/source and patched there; the patched
# RTL is synthesized by the same script, and that netlist is the reference for equivalence.
ECO2_DIR ?= build/$(DESIGN)_eco2
ECO2_SOURCE := $(ECO2_DIR)/source
ECO2_PATCH := eco/uplink_training.patch
ECO2_FROZEN := $(RTL) $(sort $(wildcard model/*.py tb/*.sv)) $(sort $(shell find tests -type f ! -name '*.pyc'))
ECO2_SOURCE_KEY := $(call key,$(ECO2_PATCH) $(ECO2_FROZEN),eco2)
$(if $(wildcard $(ECO2_SOURCE)/rtl/uplink_serializer.sv),,$(shell rm -f $(ECO2_DIR)/stamps/source.*))

.PHONY: eco2-source
eco2-source: $(ECO2_DIR)/stamps/source.$(ECO2_SOURCE_KEY)

$(ECO2_DIR)/stamps/source.$(ECO2_SOURCE_KEY):
	@mkdir -p $(ECO2_DIR)/stamps
	rm -rf $(ECO2_DIR)/stamps/source.* $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE)
	cp -r rtl model tb tests $(ECO2_SOURCE)/
	patch -p1 --no-backup-if-mismatch -d $(ECO2_SOURCE) < $(ECO2_PATCH)
	touch $@

# synthesis follows the patch's RTL part only, so that a bench or model change does not rerun it
ECO2_RTL_PATCH := $(shell awk '/^diff /{keep = ($$3 ~ /^a\/rtl\//)} keep' $(ECO2_PATCH) 2>/dev/null | sha256sum | cut -c1-16)
ECO2_SYNTH_KEY := $(call key,$(RTL) flow/synth.tcl $(SETUP),EVENTS=$(EVENTS) $(YOSYS_VERSION) $(ECO2_RTL_PATCH))
$(if $(wildcard $(ECO2_DIR)/1_synth.v),,$(shell rm -f $(ECO2_DIR)/stamps/synth.*))

.PHONY: eco2-synth
eco2-synth: $(ECO2_DIR)/stamps/synth.$(ECO2_SYNTH_KEY)

$(ECO2_DIR)/stamps/synth.$(ECO2_SYNTH_KEY): | $(ECO2_DIR)/stamps/source.$(ECO2_SOURCE_KEY)
	@mkdir -p $(ECO2_DIR)/reports
	rm -f $(ECO2_DIR)/stamps/synth.* $(ECO2_DIR)/1_synth.v
	@start=$$(date +%s); \
	BUILD_DIR=$(ECO2_DIR) RTL_DIR=$(ECO2_SOURCE)/rtl yosys -c flow/synth.tcl > $(ECO2_DIR)/1_synth.log 2>&1 \
	  || { tail -30 $(ECO2_DIR)/1_synth.log; exit 1; }; \
	echo "eco2 synth $$(( $$(date +%s) - start )) s" | tee $(ECO2_DIR)/reports/1_synth.time
	@cat $(ECO2_DIR)/1_synth_count.rpt
	touch $@

# The change is wired from release 2.1's spare cells in Metal1 to Metal5 alone, on its final database. The room of the uplink lanes is read first, the change stops if a lane lacks it,
# and only the changed nets are routed, in a session of their own. Then the finish draws the fill again.
ECO2_TIMINGS := $(VIEW_TIMINGS)
ECO2_ROOM_KEY := $(call key,scripts/uplink_room.sh scripts/uplink_room.tcl scripts/fill_bound.tcl scripts/fill_bound.py \
  flow/lib/fill_metal.py $(SETUP) $(LIBRARY) $(CONSTRAINTS),$(FINISH_KEY))
ECO2_ROUTE_KEY := $(call key,flow/$(DESIGN)/eco2_change.tcl flow/$(DESIGN)/eco2_route.tcl flow/$(DESIGN)/eco2_splice.tcl \
  flow/$(DESIGN)/eco2_wires.tcl $(SETUP) $(LIBRARY) $(CONSTRAINTS),$(ECO2_ROOM_KEY))
ECO2_FINISH_KEY := $(call key,flow/$(DESIGN)/eco2_finish.tcl flow/$(DESIGN)/eco2_timing.tcl flow/lib/stream_gds.py \
  flow/lib/fill_metal.py flow/lib/fill_active.py $(SETUP) $(LIBRARY) $(CONSTRAINTS),$(ECO2_ROUTE_KEY) $(ECO2_TIMINGS))
ECO2_VIEWS_KEY := $(call key,flow/$(DESIGN)/views.tcl flow/$(DESIGN)/timing_model.tcl flow/$(DESIGN)/mode_sdc.tcl \
  scripts/write_netlist.tcl scripts/stage_database.tcl scripts/check_views.py scripts/model_outputs.py \
  scripts/check_model.tcl scripts/check_models.py $(SETUP) $(LIBRARY) $(CONSTRAINTS),$(ECO2_FINISH_KEY))
$(if $(wildcard $(ECO2_DIR)/reports/uplink_room.rpt),,$(shell rm -f $(ECO2_DIR)/stamps/room.*))
$(if $(wildcard $(ECO2_DIR)/5_eco2_route.odb),,$(shell rm -f $(ECO2_DIR)/stamps/route.*))
$(if $(wildcard $(ECO2_DIR)/6_final.gds),,$(shell rm -f $(ECO2_DIR)/stamps/finish.*))
$(if $(wildcard $(ECO2_DIR)/views/$(DESIGN).gds),,$(shell rm -f $(ECO2_DIR)/stamps/views.*))

.PHONY: eco2-room eco2-route eco2 eco2-views eco2-own-checks eco2-fill-bound eco2-signoff eco2-correlation
eco2-room: $(ECO2_DIR)/stamps/room.$(ECO2_ROOM_KEY)
eco2-route: $(ECO2_DIR)/stamps/route.$(ECO2_ROUTE_KEY)
eco2: $(ECO2_DIR)/stamps/finish.$(ECO2_FINISH_KEY) eco2-synth
eco2-views: $(ECO2_DIR)/stamps/views.$(ECO2_VIEWS_KEY)

# the room table reads the release's fill bound
$(ECO2_DIR)/stamps/room.$(ECO2_ROOM_KEY): | $(STAMPS)/finish.$(FINISH_KEY)
	@mkdir -p $(ECO2_DIR)/stamps $(ECO2_DIR)/reports
	rm -f $(ECO2_DIR)/stamps/room.* $(ECO2_DIR)/reports/room_* $(ECO2_DIR)/reports/uplink_room.rpt
	@test -s $(BUILD_DIR)/fill_bound/fill_fast.spef || $(MAKE) --no-print-directory fill-bound
	scripts/uplink_room.sh $(BUILD_DIR) $(ECO2_DIR)
	touch $@

# The change, then the routing of the changed nets alone with every other net held. A spare pin that the held
# wires leave without access, or at the end of a wire with an antenna that jumpers cannot mend, stops the change
# or fails the routing; the change then runs again without it, twelve attempts at most, each reusing the lane trials of the attempts
# before. A marker of the router's checker on the spliced wiring of a routed net becomes a keep-out for the next
# attempt's routing. The last development build routed at its eighth attempt: four for pins without access or
# with an antenna, three for markers on eco2_frame_hold.
# The wiring found is replayed on the change's database.
$(ECO2_DIR)/stamps/route.$(ECO2_ROUTE_KEY): | $(ECO2_DIR)/stamps/room.$(ECO2_ROOM_KEY)
	rm -f $(ECO2_DIR)/stamps/route.* $(ECO2_DIR)/5_eco2_* $(ECO2_DIR)/eco2_*.txt $(ECO2_DIR)/blocked_spares.txt \
	  $(ECO2_DIR)/trials.txt
	@for attempt in 1 2 3 4 5 6 7 8 9 10 11 12; do \
	  start=$$(date +%s); \
	  rm -f $(ECO2_DIR)/eco2_blocked.txt; \
	  if ! BUILD_DIR=$(ECO2_DIR) ECO_DIR=$(ECO2_DIR) ECO_START=$(BUILD_DIR)/6_final.odb \
	    openroad -no_init -exit flow/$(DESIGN)/eco2_change.tcl > $(ECO2_DIR)/5_eco2_change_$$attempt.log 2>&1; then \
	    tail -3 $(ECO2_DIR)/5_eco2_change_$$attempt.log; \
	    test -s $(ECO2_DIR)/eco2_blocked.txt -a $$attempt -lt 12 || { tail -40 $(ECO2_DIR)/5_eco2_change_$$attempt.log; exit 1; }; \
	    cat $(ECO2_DIR)/eco2_blocked.txt >> $(ECO2_DIR)/blocked_spares.txt; \
	    continue; \
	  fi; \
	  sed -n '/^lane  room/,/^lane  before/p' $(ECO2_DIR)/5_eco2_change_$$attempt.log | grep -v -e '^\[INFO' -e '^\[WARNING'; \
	  if BUILD_DIR=$(ECO2_DIR) ECO_DIR=$(ECO2_DIR) openroad -no_init -exit flow/$(DESIGN)/eco2_route.tcl \
	    > $(ECO2_DIR)/5_eco2_route_$$attempt.log 2>&1; then \
	    rm -f $(ECO2_DIR)/eco2_keepouts_new.txt; \
	    if BUILD_DIR=$(ECO2_DIR) ECO_DIR=$(ECO2_DIR) openroad -no_init -exit flow/$(DESIGN)/eco2_splice.tcl \
	      > $(ECO2_DIR)/5_eco2_splice_$$attempt.log 2>&1; then \
	      echo "5_eco2_route attempt $$attempt $$(( $$(date +%s) - start )) s" | tee $(ECO2_DIR)/reports/5_eco2_route.time; \
	      break; \
	    fi; \
	    tail -3 $(ECO2_DIR)/5_eco2_splice_$$attempt.log; \
	    test -s $(ECO2_DIR)/eco2_keepouts_new.txt -a $$attempt -lt 12 || exit 1; \
	    cat $(ECO2_DIR)/eco2_keepouts_new.txt >> $(ECO2_DIR)/eco2_keepouts.txt; \
	    continue; \
	  fi; \
	  tail -3 $(ECO2_DIR)/5_eco2_route_$$attempt.log; \
	  test -s $(ECO2_DIR)/eco2_blocked.txt -a $$attempt -lt 12 || exit 1; \
	  cat $(ECO2_DIR)/eco2_blocked.txt >> $(ECO2_DIR)/blocked_spares.txt; \
	done
	@grep -E "^held|^spliced|^router's checker" $(ECO2_DIR)/5_eco2_route_*.log $(ECO2_DIR)/5_eco2_splice_*.log | tail -3
	touch $@

$(ECO2_DIR)/stamps/finish.$(ECO2_FINISH_KEY): | $(ECO2_DIR)/stamps/route.$(ECO2_ROUTE_KEY)
	rm -f $(ECO2_DIR)/stamps/finish.* $(ECO2_DIR)/6_* $(ECO2_DIR)/reports/6_final_*.tsv
	$(call session,6_final,BUILD_DIR=$(ECO2_DIR) ECO_DIR=$(ECO2_DIR),flow/$(DESIGN)/eco2_finish.tcl,$(ECO2_DIR))
	$(call session,6_final_extract,BUILD_DIR=$(ECO2_DIR) STAGE=6_final,flow/lib/extract.tcl,$(ECO2_DIR))
	$(call runs_in_pairs,6_final_timing,BUILD_DIR=$(ECO2_DIR) STAGE=6_final OUTPUT=$(ECO2_DIR)/reports/6_final_$${mode}_$${corner}.tsv,flow/$(DESIGN)/eco2_timing.tcl,$(ECO2_DIR),$(ECO2_TIMINGS))
	@for timing in $(ECO2_TIMINGS); do \
	  file=$(ECO2_DIR)/reports/6_final_$${timing/:/_}.tsv; \
	  printf "%-14s %s\n" "$$timing" "$$(awk -F'\t' '$$1 == "worst" { printf "setup %+.4f  hold %+.4f", $$2, $$3 } $$1 == "electrical" { printf "  electrical %s", $$2 }' $$file)"; \
	done
	touch $@

$(ECO2_DIR)/stamps/views.$(ECO2_VIEWS_KEY): | $(ECO2_DIR)/stamps/finish.$(ECO2_FINISH_KEY)
	$(call write_views,$(ECO2_DIR))
	touch $@

eco2-fill-bound: eco2
	BUILD_DIR=$(ECO2_DIR) scripts/fill_bound.sh

eco2-signoff: eco2
	signoff run signoff/$(DESIGN)_eco2.toml -j 8 --record --out build/signoff/$(DESIGN)_eco2_make

# The own checks on the ECO database, each in a work folder of the ECO's: the spare check in its ECO mode in
# place of the release's, the reset check on the patched RTL, utilization from the release's floorplan, and the
# GDS comparison with release 2.1. The sub-make that runs them gets a stamp folder of its own: with the ECO's
# build folder as BUILD_DIR it would otherwise find no release stage files there and remove the ECO's route stamp
# (run r31 routed and finished release 2.2 a second time, identically, after these checks, while its sign-off ran).
ECO2_OWN_CHECKS := $(filter-out check-spares,$(OWN_CHECKS))
eco2-own-checks:
	@status=0; \
	BUILD_DIR=$(ECO2_DIR) SCAN_BUILD=$(ECO2_DIR)/scan POWER_BUILD=$(ECO2_DIR)/power RESET_X_BUILD=$(ECO2_DIR)/reset_x \
	  RESET_X_RTL=$(ECO2_SOURCE)/rtl CONTROLLER_BUILD=$(ECO2_DIR)/controllers FLOORPLAN_DB=$(BUILD_DIR)/2_floorplan.odb \
	  $(MAKE) --no-print-directory BUILD_DIR=$(ECO2_DIR) STAMPS=$(ECO2_DIR)/own_checks_stamps \
	  OWN_CHECKS="$(ECO2_OWN_CHECKS)" own-checks || status=1; \
	$(MAKE) --no-print-directory ECO_DIR=$(ECO2_DIR) ECO_DB=$(ECO2_DIR)/6_final.odb check-spares-eco2 || status=1; \
	$(MAKE) --no-print-directory ECO_DIR=$(ECO2_DIR) OLD_GDS=$(BUILD_DIR)/6_final.gds NEW_GDS=$(ECO2_DIR)/6_final.gds \
	  compare-gds || status=1; \
	exit $$status

eco2-correlation:
	BUILD_DIR=$(ECO2_DIR) STAGE=6_final scripts/eco_correlation.sh build/signoff/$(DESIGN)_eco2_make

# the picture of the uplink region of release 2.2, with the used spares and the changed nets
# (the window holds the used spares and the output registers, with 40 um around them)
eco2-layout-image: eco2
	BUILD_DIR=$(ECO2_DIR) ECO_DIR=$(ECO2_DIR) OUTPUT=$(ECO2_DIR)/reports/uplink_region.boxes \
	  WINDOW=$(ECO2_DIR)/reports/uplink_region.window \
	  openroad -no_init -exit scripts/eco2_picture.tcl > $(ECO2_DIR)/eco2_picture.log 2>&1 || { tail -20 $(ECO2_DIR)/eco2_picture.log; exit 1; }
	$(PYTHON_EXE) flow/lib/layout_image.py $(ECO2_DIR)/reports/uplink_region.boxes doc/layout_release_2_2_uplink.png 1000 \
	  $$(cat $(ECO2_DIR)/reports/uplink_region.window)
