TOP := lewisia_dfe
BUILD := build/$(TOP)
LOGS := $(BUILD)/logs
SCRATCH := build/flow
CONFIG := signoff/$(TOP).toml

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
KIT := $(PDK_ROOT)/sky130A/libs.ref
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8

export TOP
export FLOW_DIR := $(CURDIR)/flow
export CONSTRAINT_DIR := $(CURDIR)/constraints
export STAGE_DIR := $(CURDIR)/$(BUILD)
export TECH_LEF := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
export CELL_LEFS := $(CURDIR)/$(BUILD)/views/sky130_fd_sc_hd.lef $(KIT)/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef
export SLOW_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export SRAM_LIB := $(KIT)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
export SRAM_VIEW_DIR := $(CURDIR)/$(BUILD)/views
export RTL_FILES := $(addprefix $(CURDIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
export ABC_PERIOD_PS := 13333

OPENROAD := openroad -no_splash -no_init -exit
CHECK := openroad -python -exit scripts/check_floorplan.py

-include model/vectors.mk

.PHONY: all synth floorplan place route eco gds inspect ci-flow ci-signoff early check-constraints check-floorplan check-cell-antennas signoff bench ci clean-flow FORCE
.DELETE_ON_ERROR:

all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_3_pdn.odb
place: $(BUILD)/3_5_place.odb $(BUILD)/reports/3_5_place_av.rpt $(BUILD)/reports/3_5_place_ghn.rpt

# SRAM views for the flow: antenna gate area on every input, and no 40 ps input slew limit, which no
# cell meets. Each corner gets its own copy of the typical timing view under a name of its own.
$(BUILD)/views/$(SRAM).lef: $(KIT)/sky130_sram_macros/lef/$(SRAM).lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# The cells' LEF for the flow: the kit's gives the antenna diode's pin a gate area (0.4347 um2, as
# large as its diffusion), although the diode's layout has no gate, so check_antennas and
# repair_antennas counted each diode as gate and passed nets that the GDS fails. Every other input
# pin's gate area equals its layout's (scripts/antenna_gds_cells.py).
$(BUILD)/views/sky130_fd_sc_hd.lef: $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
	@mkdir -p $(@D)
	sed '/^MACRO sky130_fd_sc_hd__diode_2$$/,/^END sky130_fd_sc_hd__diode_2$$/{/ANTENNAGATEAREA/d}' $< > $@.new
	test "$$(diff $< $@.new | grep -c '^<.*ANTENNAGATEAREA')" = 1
	mv $@.new $@

$(BUILD)/views/sram_%.lib: $(SRAM_LIB)
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' -e 's/^library *(\([a-zA-Z0-9_]*\))/library (\1_$*)/' $< > $@

VIEWS := $(BUILD)/views/$(SRAM).lef $(BUILD)/views/sky130_fd_sc_hd.lef $(BUILD)/views/sram_slow.lib $(BUILD)/views/sram_fast.lib
SETUP := flow/setup.tcl flow/rc.tcl $(VIEWS)

# A stage reruns when the content of its inputs changes: each stage depends on a digest of its
# inputs that is rewritten only when it differs. Paths enter the digest relative to the checkout, so
# that the same files in another checkout (with its own absolute RTL paths) do not rerun synthesis.
inputs_synth := $(RTL_FILES) flow/synth.tcl flow/abc.script
inputs_floorplan := $(BUILD)/1_synth.v flow/floorplan.tcl $(SETUP)
inputs_scan := $(BUILD)/2_1_floorplan.odb flow/scan_replace.tcl $(SETUP)
inputs_pdn := $(BUILD)/2_2_scan.odb flow/pdn.tcl $(SETUP)
inputs_global_place := $(BUILD)/2_3_pdn.odb flow/global_place.tcl constraints/av.sdc $(SETUP)
inputs_port_flops := $(BUILD)/3_1_global_place.odb flow/port_flops.tcl $(SETUP)
inputs_scan_stitch := $(BUILD)/3_2_port_flops.odb flow/scan_stitch.tcl $(SETUP)
inputs_resize := $(BUILD)/3_3_scan_stitch.odb flow/resize.tcl constraints/av.sdc $(SETUP)
inputs_detail_place := $(BUILD)/3_4_resize.odb flow/detail_place.tcl constraints/av.sdc $(SETUP)
inputs_cts := $(BUILD)/3_5_place.odb flow/cts.tcl constraints/av.sdc $(SETUP)
inputs_cts_repair := $(BUILD)/4_1_cts.odb flow/cts_repair.tcl constraints/av.sdc $(SETUP)
inputs_shift_repair := $(BUILD)/4_2_cts_repair.odb flow/shift_repair.tcl constraints/shift.sdc $(SETUP)
inputs_global_route := $(BUILD)/4_3_shift_repair.odb flow/global_route.tcl flow/legalize.tcl constraints/av.sdc $(SETUP)
inputs_detail_route := $(BUILD)/5_1_global_route.odb flow/detail_route.tcl $(SETUP)
inputs_eco := $(BUILD)/5_2_route.odb flow/eco.tcl flow/legalize.tcl constraints/av.sdc $(SETUP)
inputs_fill := $(BUILD)/5_3_eco.odb flow/fill.tcl $(SETUP)

# Global placement is timing driven unless PLACE_TIMING is 0, which CI's own placement uses. The
# setting is part of that stage's digest, so a placement made either way is never taken for the other.
PLACE_TIMING ?= 1
export PLACE_TIMING
settings_global_place := PLACE_TIMING=$(PLACE_TIMING)

$(BUILD)/digest/%: FORCE
	@mkdir -p $(@D) $(LOGS)
	@{ sha256sum $(patsubst $(CURDIR)/%,%,$(inputs_$*)); echo "$(settings_$*)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/digest/floorplan: $(BUILD)/1_synth.v $(VIEWS)
$(BUILD)/digest/scan: $(BUILD)/2_1_floorplan.odb
$(BUILD)/digest/pdn: $(BUILD)/2_2_scan.odb
$(BUILD)/digest/global_place: $(BUILD)/2_3_pdn.odb
$(BUILD)/digest/port_flops: $(BUILD)/3_1_global_place.odb
$(BUILD)/digest/scan_stitch: $(BUILD)/3_2_port_flops.odb
$(BUILD)/digest/resize: $(BUILD)/3_3_scan_stitch.odb
$(BUILD)/digest/detail_place: $(BUILD)/3_4_resize.odb
$(BUILD)/digest/cts: $(BUILD)/3_5_place.odb
$(BUILD)/digest/cts_repair: $(BUILD)/4_1_cts.odb
$(BUILD)/digest/shift_repair: $(BUILD)/4_2_cts_repair.odb
$(BUILD)/digest/global_route: $(BUILD)/4_3_shift_repair.odb
$(BUILD)/digest/detail_route: $(BUILD)/5_1_global_route.odb
$(BUILD)/digest/eco: $(BUILD)/5_2_route.odb
$(BUILD)/digest/fill: $(BUILD)/5_3_eco.odb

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

$(BUILD)/3_2_port_flops.odb: $(BUILD)/digest/port_flops
	$(OPENROAD) flow/port_flops.tcl -log $(LOGS)/3_2_port_flops.log

$(BUILD)/3_3_scan_stitch.odb: $(BUILD)/digest/scan_stitch
	$(OPENROAD) flow/scan_stitch.tcl -log $(LOGS)/3_3_scan_stitch.log

$(BUILD)/3_4_resize.odb: $(BUILD)/digest/resize
	$(OPENROAD) flow/resize.tcl -log $(LOGS)/3_4_resize.log

$(BUILD)/3_5_place.odb: $(BUILD)/digest/detail_place
	$(OPENROAD) flow/detail_place.tcl -log $(LOGS)/3_5_place.log

$(BUILD)/4_1_cts.odb: $(BUILD)/digest/cts
	$(OPENROAD) flow/cts.tcl -log $(LOGS)/4_1_cts.log

$(BUILD)/4_2_cts_repair.odb: $(BUILD)/digest/cts_repair
	$(OPENROAD) flow/cts_repair.tcl -log $(LOGS)/4_2_cts_repair.log

$(BUILD)/4_3_shift_repair.odb: $(BUILD)/digest/shift_repair
	SHIFT_CORNER=fast $(OPENROAD) flow/shift_repair.tcl -log $(LOGS)/4_3_shift_repair_fast.log
	SHIFT_CORNER=slow $(OPENROAD) flow/shift_repair.tcl -log $(LOGS)/4_3_shift_repair.log

$(BUILD)/5_1_global_route.odb: $(BUILD)/digest/global_route
	$(OPENROAD) flow/global_route.tcl -log $(LOGS)/5_1_global_route.log

# The detailed router runs on twelve threads, and its result repeats only at a fixed count.
$(BUILD)/5_2_route.odb: $(BUILD)/digest/detail_route
	ROUTE_THREADS=12 $(OPENROAD) flow/detail_route.tcl -log $(LOGS)/5_2_route.log

# Timing, slew and capacitance repair on the routed database with routed parasitics, routing of
# what it changed, and antenna repair of the rerouted nets.
$(BUILD)/5_3_eco.odb: $(BUILD)/digest/eco
	ROUTE_THREADS=12 $(OPENROAD) flow/eco.tcl -log $(LOGS)/5_3_eco.log
$(BUILD)/6_final.odb: $(BUILD)/digest/fill
	$(OPENROAD) flow/fill.tcl -log $(LOGS)/6_final.log

# fill writes these too; the recipe makes make look at them again after fill has run
$(BUILD)/6_final.def $(BUILD)/6_final.v: $(BUILD)/6_final.odb
	@test -f $@

$(BUILD)/6_final.spef: $(BUILD)/6_final.odb flow/extract.tcl
	RCX_RULES=$(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules $(OPENROAD) flow/extract.tcl -log $(LOGS)/6_extract.log

# GDS: the DEF merged with the kit's cell and SRAM layouts. KLayout finds the LEFs relative to
# the DEF's folder, so the technology file is written there.
GDS_IN := $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(KIT)/sky130_sram_macros/gds/$(SRAM).gds
$(BUILD)/klayout.lyt: $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $(VIEWS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --reference-dir $(BUILD) --lef-files $(TECH_LEF) $(CELL_LEFS) $(BUILD)/views/$(SRAM).lef

$(BUILD)/6_final.gds: $(BUILD)/6_final.def $(BUILD)/klayout.lyt
	klayout -zz -rd design_name=$(TOP) -rd in_def=$(BUILD)/6_final.def -rd in_files="$(GDS_IN)" \
	    -rd seal_file="" -rd layer_map="" -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/6_gds.log 2>&1 || { tail -20 $(LOGS)/6_gds.log; exit 1; }
	@if grep -q "ERROR\|WARN" $(LOGS)/6_gds.log; then grep "ERROR\|WARN" $(LOGS)/6_gds.log | head; exit 1; fi

# placed timing in each functional mode, with placement parasitics and ideal clocks
$(BUILD)/reports/3_5_place_%.rpt: $(BUILD)/3_5_place.odb constraints/%.sdc flow/report.tcl
	MODE=$* REPORT_STAGE=3_5_place $(OPENROAD) flow/report.tcl -log $(LOGS)/report_3_5_place_$*.log

# for the run records: a picture of the cell density, and the congestion of a trial global route
inspect: $(BUILD)/3_5_place.odb flow/inspect.tcl
	openroad -python -exit scripts/layout_picture.py $(BUILD)/3_5_place.odb runs/place_layout.png
	$(OPENROAD) flow/inspect.tcl -log $(LOGS)/inspect.log

# An endpoint or register that no mode times fails, and so does a loop in any mode. Each mode's
# findings come from check_setup on the stitched database, read with that mode's SDC.
$(BUILD)/checks/%.txt: $(BUILD)/3_3_scan_stitch.odb constraints/%.sdc flow/check_constraints.tcl
	MODE=$* CHECK_STAGE=3_3_scan_stitch $(OPENROAD) flow/check_constraints.tcl -log $(LOGS)/check_$*.log

# The shift constraints take the hold relation off the functional D inputs of the scan flops, which
# rests on scan_en holding every SCE at 1 (scripts/check_scan_enable.tcl). The check also runs on a
# copy of those constraints without the scan_en case analysis, and must fail there.
$(BUILD)/checks/scan_enable.txt: $(BUILD)/3_3_scan_stitch.odb constraints/shift.sdc scripts/check_scan_enable.tcl
	@mkdir -p $(@D)
	MODE=shift CHECK_STAGE=3_3_scan_stitch $(OPENROAD) scripts/check_scan_enable.tcl > $@.new 2>&1 || { tail -25 $@.new; exit 1; }
	grep -v '^set_case_analysis 1 \[get_ports scan_en\]' constraints/shift.sdc > $(@D)/shift_without_scan_en.sdc
	! grep -q 'get_ports scan_en' $(@D)/shift_without_scan_en.sdc
	if MODE=shift CHECK_STAGE=3_3_scan_stitch SDC=$(@D)/shift_without_scan_en.sdc $(OPENROAD) scripts/check_scan_enable.tcl > $(@D)/scan_enable_bad.log 2>&1; then \
	    echo "check_scan_enable passed without the scan_en case analysis"; exit 1; fi
	grep -q '^check_scan_enable: FAIL' $(@D)/scan_enable_bad.log
	@grep '^check_scan_enable:' $@.new
	@echo "without scan_en: $$(grep '^check_scan_enable:' $(@D)/scan_enable_bad.log)"
	mv $@.new $@

check-constraints: $(BUILD)/checks/av.txt $(BUILD)/checks/ghn.txt $(BUILD)/checks/shift.txt $(BUILD)/checks/scan_enable.txt
	@sort $(filter-out %scan_enable.txt,$^) | uniq -c | awk '$$1 == 3 || $$2 ~ /loop/' > $(BUILD)/checks/failing.txt
	@if [ -s $(BUILD)/checks/failing.txt ]; then head -20 $(BUILD)/checks/failing.txt; echo "check-constraints: $$(wc -l < $(BUILD)/checks/failing.txt) findings in every mode"; exit 1; fi
	@echo "check-constraints: every endpoint and register is timed in some mode"

# checks held to the floorplan targets, on the stitched global placement or on any later database
CHECKED := $(BUILD)/3_3_scan_stitch.odb
check-floorplan: $(BUILD)/2_1_floorplan.odb $(CHECKED)
	$(CHECK) $(BUILD)/2_1_floorplan.odb $(CHECKED)

# The flow's cell LEF must give each input pin the gate area of its layout; the kit's LEF must fail
# the same check, on the diode.
CELL_GDS := $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
check-cell-antennas: $(BUILD)/views/sky130_fd_sc_hd.lef
	$(PYTHON_EXE) scripts/antenna_gds_cells.py $< $(CELL_GDS)
	if $(PYTHON_EXE) scripts/antenna_gds_cells.py $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(CELL_GDS) > $(BUILD)/views/kit_cell_antennas.log 2>&1; then \
	    echo "the cell antenna check passed the kit's LEF"; exit 1; fi
	grep -q '^antenna_gds_cells: sky130_fd_sc_hd__diode_2/DIODE: gate area 0.4347' $(BUILD)/views/kit_cell_antennas.log
	@echo "kit's LEF: $$(tail -1 $(BUILD)/views/kit_cell_antennas.log)"

early: $(BUILD)/3_3_scan_stitch.odb
	signoff run $(CONFIG) --early $(BUILD)/3_3_scan_stitch.odb -j 4 --out build/signoff/$(TOP).early

ci-flow: check-constraints check-floorplan early

bench:
	tb/run.sh

# CI's flow places without the timing-driven passes, beside the bench, mutants and coverage.
ci:
	python3 -m pytest -q model
	tests/clock_mux/run.sh
	tests/clock_mux/fault.sh
	scripts/mutant_tests.sh
	tests/own_checks/items.sh
	PYTHON_EXE=$(PYTHON_EXE) tests/antenna_gds/run.sh
	$(MAKE) check-cell-antennas
	$(MAKE) -j 2 ci-signoff ci-flow PLACE_TIMING=0

ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/$(TOP).ci

route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb
gds: $(BUILD)/6_final.gds $(BUILD)/6_final.v $(BUILD)/6_final.spef

# the whole sign-off: every check in every mode and corner, then the project's own scripts
signoff: gds
	signoff run $(CONFIG) -j 8
	scripts/own_checks.sh

clean-flow:
	rm -rf $(BUILD) $(SCRATCH)

# Hand-off views, written from the final database into handoff/. Each timing model is read back and
# compared with flat timing. The sub-make keeps to two sessions at a time, of four threads each.
HANDOFF := $(BUILD)/handoff
VIEW_WORK := $(BUILD)/views_work
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
MODEL_MODES := av ghn
rc_ss_100C_1v60 := slow
rc_tt_025C_1v80 := typical
rc_ff_n40C_1v95 := fast
SPEFS := $(foreach rc,slow typical fast,$(HANDOFF)/$(TOP)_$(rc).spef)
MODELS := $(foreach mode,$(MODEL_MODES),$(foreach corner,$(CORNERS),$(HANDOFF)/$(TOP)_$(mode)_$(corner).lib))
MODEL_CHECKS := $(patsubst $(HANDOFF)/$(TOP)_%.lib,$(VIEW_WORK)/check_%.log,$(MODELS))
HANDOFF_SDCS := $(foreach mode,av ghn shift,$(HANDOFF)/$(TOP)_$(mode).sdc)
SDC_CHECKS := $(foreach mode,av ghn shift,$(foreach corner,$(CORNERS),$(VIEW_WORK)/sdc_$(mode)_$(corner).log))

.PHONY: views handoff pin-table

views:
	$(MAKE) -k -j2 handoff

handoff: $(HANDOFF)/$(TOP).gds $(VIEW_WORK)/abstract.log $(HANDOFF_SDCS) $(MODEL_CHECKS) $(SDC_CHECKS)

$(HANDOFF)/$(TOP).gds: $(BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_pwr.v $(SPEFS) &: $(BUILD)/6_final.odb flow/views.tcl
	@mkdir -p $(@D)
	HANDOFF_DIR=$(HANDOFF) RCX_RULES_DIR=$(PDK_ROOT)/sky130A/libs.tech/openlane $(OPENROAD) flow/views.tcl -log $(LOGS)/views.log

$(VIEW_WORK)/abstract.log: $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(BUILD)/6_final.def scripts/check_abstract.py
	@mkdir -p $(@D)
	python3 scripts/check_abstract.py $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(BUILD)/6_final.def > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# write_timing_model counts an input's driving cell into every arc, so the models are written from
# the mode's constraints without set_driving_cell
$(VIEW_WORK)/mode_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

# one session for each mode and corner: the mean clock arrival at the port registers, and the
# timing model in the functional modes, which is then read back and compared with flat timing
define timing_session
$(VIEW_WORK)/arrival_$(1)_$(2).tcl $(if $(filter $(1),$(MODEL_MODES)),$(HANDOFF)/$(TOP)_$(1)_$(2).lib) &: $(BUILD)/6_final.odb \
    $(VIEW_WORK)/mode_$(1).sdc $(HANDOFF)/$(TOP)_$(rc_$(2)).spef $(BUILD)/views/sram_$(rc_$(2)).lib flow/views_timing.tcl
	MODE=$(1) CORNER=$(2) CELL_LIB=$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(2).lib MACRO_LIB=$(BUILD)/views/sram_$(rc_$(2)).lib \
	    MODE_SDC=$(VIEW_WORK)/mode_$(1).sdc SPEF=$(HANDOFF)/$(TOP)_$(rc_$(2)).spef ARRIVAL=$(VIEW_WORK)/arrival_$(1)_$(2).tcl \
	    $(if $(filter $(1),$(MODEL_MODES)),MODEL=$(HANDOFF)/$(TOP)_$(1)_$(2).lib) \
	    $(OPENROAD) flow/views_timing.tcl -log $(LOGS)/views_$(1)_$(2).log
endef

define model_check
$(VIEW_WORK)/check_$(1)_$(2).log: $(HANDOFF)/$(TOP)_$(1)_$(2).lib $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_$(rc_$(2)).spef \
    $(VIEW_WORK)/mode_$(1).sdc scripts/check_timing_model.tcl
	MODEL=$(HANDOFF)/$(TOP)_$(1)_$(2).lib NETLIST=$(HANDOFF)/$(TOP).v SPEF=$(HANDOFF)/$(TOP)_$(rc_$(2)).spef \
	    LIBERTY="$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(2).lib $(BUILD)/views/sram_$(rc_$(2)).lib" \
	    SDC=$(VIEW_WORK)/mode_$(1).sdc REPORT=$(VIEW_WORK)/check_$(1)_$(2).txt \
	    sta -no_splash -threads 4 -exit scripts/check_timing_model.tcl > $$@.new 2>&1 || { grep "^check_timing_model:" $$@.new; exit 1; }
	@mv $$@.new $$@
	@grep "^check_timing_model:" $$@
endef
$(foreach mode,av ghn shift,$(foreach corner,$(CORNERS),$(eval $(call timing_session,$(mode),$(corner)))))
$(foreach mode,$(MODEL_MODES),$(foreach corner,$(CORNERS),$(eval $(call model_check,$(mode),$(corner)))))

# each hand-off SDC read as the chip's top reads it, around the mode's timing model, or around the
# flat netlist with its parasitics in scan shift, which has no model (scripts/check_handoff_sdc.tcl)
define sdc_check
$(VIEW_WORK)/sdc_$(1)_$(2).log: $(HANDOFF)/$(TOP)_$(1).sdc $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_$(rc_$(2)).spef \
    $(if $(filter $(1),$(MODEL_MODES)),$(HANDOFF)/$(TOP)_$(1)_$(2).lib) scripts/check_handoff_sdc.tcl
	SDC=$(HANDOFF)/$(TOP)_$(1).sdc CORNER=$(2) NETLIST=$(HANDOFF)/$(TOP).v \
	    LIBERTY="$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(2).lib $(BUILD)/views/sram_$(rc_$(2)).lib" \
	    $(if $(filter $(1),$(MODEL_MODES)),MODEL=$(HANDOFF)/$(TOP)_$(1)_$(2).lib,SPEF=$(HANDOFF)/$(TOP)_$(rc_$(2)).spef) \
	    REPORT=$(VIEW_WORK)/sdc_$(1)_$(2).txt \
	    sta -no_splash -threads 4 -exit scripts/check_handoff_sdc.tcl > $$@.new 2>&1 || { grep "^check_handoff_sdc:" $$@.new; exit 1; }
	@mv $$@.new $$@
	@grep "^check_handoff_sdc:" $$@
endef
$(foreach mode,av ghn shift,$(foreach corner,$(CORNERS),$(eval $(call sdc_check,$(mode),$(corner)))))

$(HANDOFF)/$(TOP)_%.sdc: constraints/handoff/%.sdc $(foreach corner,$(CORNERS),$(VIEW_WORK)/arrival_%_$(corner).tcl)
	@mkdir -p $(@D)
	{ echo "# mean clock arrival at the port registers of this layout (ns), written by make views"; \
	  echo "set port_register_arrival {}"; cat $(filter %.tcl,$^); echo; cat $<; } > $@

# the pin table of the integration notes
pin-table: $(BUILD)/6_final.odb
	openroad -python -exit scripts/pin_table.py $(BUILD)/6_final.odb doc/pins.inc
