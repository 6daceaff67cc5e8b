TOP := lewisia_dfe
BUILD := build/$(TOP)
LOGS := $(BUILD)/logs
SCRATCH := build/flow
CONFIG := signoff/$(TOP).toml

PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/sky130A/libs.ref
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8

export TOP
export FLOW_DIR := $(CURDIR)/flow
export CONSTRAINT_DIR := $(CURDIR)/constraints
export STAGE_DIR := $(CURDIR)/$(BUILD)
export TECH_LEF := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
export CELL_LEFS := $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(KIT)/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef
export SLOW_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export SRAM_LIB := $(KIT)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
export SRAM_VIEW_DIR := $(CURDIR)/$(BUILD)/views
export RTL_FILES := $(addprefix $(CURDIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
export ABC_PERIOD_PS := 13333

OPENROAD := openroad -no_splash -no_init -exit
CHECK := openroad -python -exit scripts/check_floorplan.py

-include model/vectors.mk

.PHONY: all synth floorplan place ci-flow early check-constraints check-floorplan signoff bench ci clean-flow FORCE
.DELETE_ON_ERROR:

all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_3_pdn.odb
place: $(BUILD)/3_4_place.odb $(BUILD)/reports/3_4_place_av.rpt $(BUILD)/reports/3_4_place_ghn.rpt

# SRAM views for the flow: antenna gate area on every input, and no 40 ps input slew limit, which no
# cell meets. Each corner gets its own copy of the typical timing view under a name of its own.
$(BUILD)/views/$(SRAM).lef: $(KIT)/sky130_sram_macros/lef/$(SRAM).lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(BUILD)/views/sram_%.lib: $(SRAM_LIB)
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' -e 's/^library *(\([a-zA-Z0-9_]*\))/library (\1_$*)/' $< > $@

VIEWS := $(BUILD)/views/$(SRAM).lef $(BUILD)/views/sram_slow.lib $(BUILD)/views/sram_fast.lib
SETUP := flow/setup.tcl flow/rc.tcl $(VIEWS)

# A stage reruns when the content of its inputs changes: each stage depends on a digest of its
# inputs that is rewritten only when it differs.
inputs_synth := $(RTL_FILES) flow/synth.tcl flow/abc.script
inputs_floorplan := $(BUILD)/1_synth.v flow/floorplan.tcl $(SETUP)
inputs_scan := $(BUILD)/2_1_floorplan.odb flow/scan_replace.tcl $(SETUP)
inputs_pdn := $(BUILD)/2_2_scan.odb flow/pdn.tcl $(SETUP)
inputs_global_place := $(BUILD)/2_3_pdn.odb flow/global_place.tcl constraints/av.sdc $(SETUP)
inputs_scan_stitch := $(BUILD)/3_1_global_place.odb flow/scan_stitch.tcl $(SETUP)
inputs_resize := $(BUILD)/3_2_scan_stitch.odb flow/resize.tcl constraints/av.sdc $(SETUP)
inputs_detail_place := $(BUILD)/3_3_resize.odb flow/detail_place.tcl constraints/av.sdc $(SETUP)

$(BUILD)/digest/%: FORCE
	@mkdir -p $(@D) $(LOGS)
	@sha256sum $(inputs_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/digest/floorplan: $(BUILD)/1_synth.v $(VIEWS)
$(BUILD)/digest/scan: $(BUILD)/2_1_floorplan.odb
$(BUILD)/digest/pdn: $(BUILD)/2_2_scan.odb
$(BUILD)/digest/global_place: $(BUILD)/2_3_pdn.odb
$(BUILD)/digest/scan_stitch: $(BUILD)/3_1_global_place.odb
$(BUILD)/digest/resize: $(BUILD)/3_2_scan_stitch.odb
$(BUILD)/digest/detail_place: $(BUILD)/3_3_resize.odb

$(BUILD)/1_synth.v: $(BUILD)/digest/synth
	yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl

$(BUILD)/2_1_floorplan.odb: $(BUILD)/digest/floorplan
	$(OPENROAD) flow/floorplan.tcl -log $(LOGS)/2_1_floorplan.log

$(BUILD)/2_2_scan.odb: $(BUILD)/digest/scan
	$(OPENROAD) flow/scan_replace.tcl -log $(LOGS)/2_2_scan.log

$(BUILD)/2_3_pdn.odb: $(BUILD)/digest/pdn
	$(OPENROAD) flow/pdn.tcl -log $(LOGS)/2_3_pdn.log

$(BUILD)/3_1_global_place.odb: $(BUILD)/digest/global_place
	$(OPENROAD) flow/global_place.tcl -log $(LOGS)/3_1_global_place.log

$(BUILD)/3_2_scan_stitch.odb: $(BUILD)/digest/scan_stitch
	$(OPENROAD) flow/scan_stitch.tcl -log $(LOGS)/3_2_scan_stitch.log

$(BUILD)/3_3_resize.odb: $(BUILD)/digest/resize
	$(OPENROAD) flow/resize.tcl -log $(LOGS)/3_3_resize.log

$(BUILD)/3_4_place.odb: $(BUILD)/digest/detail_place
	$(OPENROAD) flow/detail_place.tcl -log $(LOGS)/3_4_place.log

# placed timing in each functional mode, with placement parasitics and ideal clocks
$(BUILD)/reports/3_4_place_%.rpt: $(BUILD)/3_4_place.odb constraints/%.sdc flow/report.tcl
	MODE=$* REPORT_STAGE=3_4_place $(OPENROAD) flow/report.tcl -log $(LOGS)/report_3_4_place_$*.log

# An endpoint or register that no mode times fails, and so does a loop in any mode. Each mode's
# findings come from check_setup on the stitched database, read with that mode's SDC.
$(BUILD)/checks/%.txt: $(BUILD)/3_2_scan_stitch.odb constraints/%.sdc flow/check_constraints.tcl
	MODE=$* CHECK_STAGE=3_2_scan_stitch $(OPENROAD) flow/check_constraints.tcl -log $(LOGS)/check_$*.log

check-constraints: $(BUILD)/checks/av.txt $(BUILD)/checks/ghn.txt $(BUILD)/checks/shift.txt
	@sort $^ | uniq -c | awk '$$1 == 3 || $$2 ~ /loop/' > $(BUILD)/checks/failing.txt
	@if [ -s $(BUILD)/checks/failing.txt ]; then head -20 $(BUILD)/checks/failing.txt; echo "check-constraints: $$(wc -l < $(BUILD)/checks/failing.txt) findings in every mode"; exit 1; fi
	@echo "check-constraints: every endpoint and register is timed in some mode"

# checks held to the floorplan targets
check-floorplan: $(BUILD)/2_1_floorplan.odb $(BUILD)/3_2_scan_stitch.odb
	$(CHECK) $(BUILD)/2_1_floorplan.odb $(BUILD)/3_2_scan_stitch.odb

early: $(BUILD)/3_2_scan_stitch.odb
	signoff run $(CONFIG) --early $(BUILD)/3_2_scan_stitch.odb -j 4 --out build/signoff/$(TOP).early

ci-flow: check-constraints check-floorplan early

bench:
	tb/run.sh

ci:
	python3 -m pytest -q model
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/$(TOP).ci
	$(MAKE) ci-flow

signoff: place
	signoff run $(CONFIG) -j 4

clean-flow:
	rm -rf $(BUILD) $(SCRATCH)
