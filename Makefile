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

.PHONY: synth floorplan place check-floorplan ci-flow flow-rebuild clean-flow layout-image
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
PLACE_KEY := $(call key,flow/$(DESIGN)/place.tcl $(SETUP) $(LIBRARY) $(CONSTRAINTS),$(FLOORPLAN_KEY))
CHECK_KEY := $(call key,scripts/check_floorplan.tcl $(SETUP),$(PLACE_KEY))

# a stamp without its database counts for nothing
$(if $(wildcard $(BUILD_DIR)/1_synth.v),,$(shell rm -f $(STAMPS)/synth.*))
$(if $(wildcard $(BUILD_DIR)/2_floorplan.odb),,$(shell rm -f $(STAMPS)/floorplan.*))
$(if $(wildcard $(BUILD_DIR)/3_place.odb),,$(shell rm -f $(STAMPS)/place.*))

synth: $(STAMPS)/synth.$(SYNTH_KEY)
floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
place: $(STAMPS)/place.$(PLACE_KEY)
check-floorplan: $(STAMPS)/check.$(CHECK_KEY)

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

ci-flow: check-floorplan
	@cat $(REPORTS)/*.time

flow-rebuild: clean-flow
	$(MAKE) ci-flow

clean-flow:
	rm -rf $(BUILD_DIR)

# layout picture of the placed design for the documents
layout-image: place
	cp $(REPORTS)/3_place.png doc/layout_place.png

# the test command of the README and of CI
.PHONY: test
test:
	scripts/ci_test.sh
