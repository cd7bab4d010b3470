# Extractor build

SHELL := /bin/bash
NUM_CORES ?= 4
BUILD := build/flow
LOGS := $(BUILD)/logs
PYTHON ?= python3
SIGNOFF ?= signoff

YOSYS := yosys
OPENROAD := openroad -no_init -no_splash -exit
OPENROAD_GUI := env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit

export BUILD_DIR := $(BUILD)
export NUM_CORES
export TMPDIR := /tmp

RTL := $(sort $(wildcard rtl/*.sv))
SETTINGS := flow/settings.tcl
CONSTRAINTS := constraints/func.sdc /opt/signoff/sdc.tcl

.DELETE_ON_ERROR:
.PHONY: all synth floorplan scanswap slice place image check-floorplan check-floorplan-test \
	cases bench early ci ci-steps gpl clean-flow FORCE stitch cts route eco final gds checks check-tests \
	check-slots check-area check-clock scan-shift scan-shift-test reset-check reset-check-test \
	model-test function signoff picture picture-routed views port-margins check-views check-tests-final check-trunk eco-src eco-synth \
	eco-model-test eco-function slots-area-test eco-cones eco-route eco-window eco eco-views eco-checks eco-counter-test eco-counter-test-bad

all: place

# Content stamps
# A stamp holds the hash of a stage's inputs and tool version, and is rewritten only when that
# hash changes, so a stage reruns on a change of content and never on a date alone.
define stamp
	@mkdir -p $(LOGS)
	@{ sha256sum $(2); $(3); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "Inputs of $(notdir $(basename $(1))) changed"; fi
endef

# Stage runs
# Each run keeps its log, and its wall time and peak memory in a .time file beside it.
define run
	@echo "Running $(1)"
	@mkdir -p $(or $(3),$(LOGS))
	@/usr/bin/time -f "$(1): %e s, %M kB peak" -o $(or $(3),$(LOGS))/$(1).time $(2) > $(or $(3),$(LOGS))/$(1).log 2>&1 \
		|| { tail -30 $(or $(3),$(LOGS))/$(1).log; echo "$(1) failed, see $(or $(3),$(LOGS))/$(1).log"; exit 1; }
	@cat $(or $(3),$(LOGS))/$(1).time
endef

# Synthesis
SYNTH_KIT := $(FLOW_HOME)/scripts/abc_area.script $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

$(BUILD)/1_synth.stamp: FORCE
	$(call stamp,$@,$(RTL) flow/synth.tcl $(SETTINGS) $(SYNTH_KIT),$(YOSYS) -V)

$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	$(call run,1_synth,$(YOSYS) -c flow/synth.tcl)
	@grep -E "cells$$|Chip area" $(BUILD)/reports/synth_stat.txt

synth: $(BUILD)/1_synth.v

# Floorplan, macros, pins, taps and power grid
$(BUILD)/2_1_floorplan.stamp: $(BUILD)/1_synth.v FORCE
	$(call stamp,$@,$< flow/floorplan.tcl $(SETTINGS) $(CONSTRAINTS),openroad -version)

$(BUILD)/2_1_floorplan.odb: $(BUILD)/2_1_floorplan.stamp
	$(call run,2_1_floorplan,$(OPENROAD) flow/floorplan.tcl)
	@cat $(BUILD)/reports/floorplan.txt

floorplan: $(BUILD)/2_1_floorplan.odb

# Scan flop swap
$(BUILD)/2_2_scan.stamp: $(BUILD)/2_1_floorplan.odb FORCE
	$(call stamp,$@,$< flow/scan_swap.tcl $(SETTINGS),openroad -version)

$(BUILD)/2_2_scan.odb: $(BUILD)/2_2_scan.stamp
	$(call run,2_2_scan,$(OPENROAD) flow/scan_swap.tcl)
	@head -2 $(BUILD)/reports/scan_swap.txt

scanswap: $(BUILD)/2_2_scan.odb

# Register columns beside the SRAM pins
$(BUILD)/2_3_slice.stamp: $(BUILD)/2_2_scan.odb FORCE
	$(call stamp,$@,$< flow/slice.tcl $(SETTINGS),openroad -version)

$(BUILD)/2_3_slice.odb: $(BUILD)/2_3_slice.stamp
	$(call run,2_3_slice,$(OPENROAD) flow/slice.tcl)
	@head -2 $(BUILD)/reports/slice.txt

slice: $(BUILD)/2_3_slice.odb

# Global placement, where CI's flow stops
$(BUILD)/3_gpl.stamp: $(BUILD)/2_3_slice.odb FORCE
	$(call stamp,$@,$< flow/global_place.tcl flow/placed_checks.tcl $(SETTINGS) $(CONSTRAINTS),openroad -version)

$(BUILD)/3_gpl.odb: $(BUILD)/3_gpl.stamp
	$(call run,3_gpl,$(OPENROAD) flow/global_place.tcl)

gpl: $(BUILD)/3_gpl.odb

# Repair and legal placement
$(BUILD)/3_place.stamp: $(BUILD)/3_gpl.odb FORCE
	$(call stamp,$@,$< flow/place.tcl flow/placed_checks.tcl $(SETTINGS) $(CONSTRAINTS),openroad -version)

$(BUILD)/3_place.odb: $(BUILD)/3_place.stamp
	$(call run,3_place,$(OPENROAD) flow/place.tcl)
	@cat $(BUILD)/reports/place.txt

# Layout picture
$(BUILD)/3_place.png: $(BUILD)/3_place.odb flow/image.tcl
	$(call run,3_place_image,$(OPENROAD_GUI) flow/image.tcl)

place: $(BUILD)/3_place.odb $(BUILD)/3_place.png

image: $(BUILD)/3_place.png

# Routed picture
$(BUILD)/6_final.png: $(BUILD)/6_final.odb flow/image.tcl
	$(call run,6_final_image,env IMAGE_STAGE=6_final $(OPENROAD_GUI) flow/image.tcl)

# The committed pictures, reduced for the README
picture: $(BUILD)/3_place.png
	convert $< -resize 800x -colors 64 PNG8:runs/place.png

picture-routed: $(BUILD)/6_final.png
	convert $< -resize 1200x -colors 128 PNG8:runs/routed.png

# Scan chains stitched by location
$(BUILD)/3_1_scan_stitch.stamp: $(BUILD)/3_place.odb FORCE
	$(call stamp,$@,$< flow/scan_stitch.tcl $(SETTINGS),openroad -version)

$(BUILD)/3_1_scan_stitch.odb: $(BUILD)/3_1_scan_stitch.stamp
	$(call run,3_1_scan_stitch,$(OPENROAD) flow/scan_stitch.tcl)
	@tail -1 $(BUILD)/reports/scan_stitch.txt

$(BUILD)/scan_chains.tsv: $(BUILD)/3_1_scan_stitch.odb

stitch: $(BUILD)/3_1_scan_stitch.odb

# Clock tree, then timing repair with the tree built
$(BUILD)/4_1_cts.stamp: $(BUILD)/3_1_scan_stitch.odb FORCE
	$(call stamp,$@,$< flow/cts.tcl $(SETTINGS) $(CONSTRAINTS),openroad -version)

$(BUILD)/4_1_cts.odb: $(BUILD)/4_1_cts.stamp
	$(call run,4_1_cts,$(OPENROAD) flow/cts.tcl)

$(BUILD)/4_cts.stamp: $(BUILD)/4_1_cts.odb FORCE
	$(call stamp,$@,$< flow/cts_repair.tcl flow/corners.tcl $(SETTINGS) $(CONSTRAINTS),openroad -version)

$(BUILD)/4_cts.odb: $(BUILD)/4_cts.stamp
	$(call run,4_cts,$(OPENROAD) flow/cts_repair.tcl)
	@grep -E "^Repair: (setup|hold)_" $(LOGS)/4_cts.log || true

cts: $(BUILD)/4_cts.odb

# Global routing and repair on its parasitics
$(BUILD)/5_1_grt.stamp: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$@,$< flow/grt.tcl flow/corners.tcl $(SETTINGS) $(CONSTRAINTS),openroad -version)

$(BUILD)/5_1_grt.odb: $(BUILD)/5_1_grt.stamp
	$(call run,5_1_grt,$(OPENROAD) flow/grt.tcl)
	@grep -E "^Route: " $(LOGS)/5_1_grt.log || true

# Detailed routing, on more threads than the other stages
ROUTE_CORES ?= 12
$(BUILD)/5_2_route.stamp: $(BUILD)/5_1_grt.odb FORCE
	$(call stamp,$@,$< flow/route.tcl $(SETTINGS),openroad -version; echo $(ROUTE_CORES))

$(BUILD)/5_2_route.odb: $(BUILD)/5_2_route.stamp
	$(call run,5_2_route,env NUM_CORES=$(ROUTE_CORES) $(OPENROAD) flow/route.tcl)
	@grep -E "^Route: " $(LOGS)/5_2_route.log || true

route: $(BUILD)/5_2_route.odb

# Parasitics of the detailed route, extracted in a session of their own
$(BUILD)/5_2_extract.stamp: $(BUILD)/5_2_route.odb FORCE
	$(call stamp,$@,$< flow/extract.tcl $(SETTINGS),openroad -version)

$(BUILD)/5_2_route.spef: $(BUILD)/5_2_extract.stamp
	$(call run,5_2_extract,env EXTRACT_DB=$(BUILD)/5_2_route.odb EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl)

# Repair on the routed database: slew, setup and hold on extracted parasitics, then the
# touched nets routed again
$(BUILD)/5_3_eco.stamp: $(BUILD)/5_2_route.odb $(BUILD)/5_2_route.spef FORCE
	$(call stamp,$@,$(BUILD)/5_2_route.odb $(BUILD)/5_2_route.spef flow/eco.tcl flow/corners.tcl $(SETTINGS) $(CONSTRAINTS),openroad -version; echo $(ROUTE_CORES))

$(BUILD)/5_3_eco.odb: $(BUILD)/5_3_eco.stamp
	$(call run,5_3_eco,env NUM_CORES=$(ROUTE_CORES) $(OPENROAD) flow/eco.tcl)
	@grep -E "^ECO: " $(LOGS)/5_3_eco.log || true

eco: $(BUILD)/5_3_eco.odb

# Fill, final database, netlist, DEF and parasitics
$(BUILD)/6_final.stamp: $(BUILD)/5_3_eco.odb FORCE
	$(call stamp,$@,$< flow/finish.tcl $(SETTINGS) $(CONSTRAINTS),openroad -version)

$(BUILD)/6_final.odb: $(BUILD)/6_final.stamp
	$(call run,6_final,$(OPENROAD) flow/finish.tcl)

final: $(BUILD)/6_final.odb

# GDS from the final DEF with the platform's layer map
# Stamped on content like the stages, so that a fresh checkout over a built folder does not
# stream the GDS again. The GDS carries its write date, so a new stream differs in that alone.
$(BUILD)/6_gds.stamp: $(BUILD)/6_final.odb FORCE
	$(call stamp,$@,$(BUILD)/6_final.def flow/gds.tcl flow/gds.py $(SETTINGS),openroad -version; $(PYTHON_EXE) -c 'import klayout; print(klayout.__version__)')

$(BUILD)/6_final.gds: $(BUILD)/6_gds.stamp
	$(call run,6_gds,$(OPENROAD) flow/gds.tcl)

gds: $(BUILD)/6_final.gds

# Hand-off views
# Each model and each mode's constraints are written in a session of their own, since a
# session with both corners loaded gives the fast model the slow clock latency.
# FINAL_DIR and VIEWS name the layout that the views and own checks are made from: release
# 1.0's by default, the ECO's when the release 1.1 targets call them.
FINAL_DIR := $(BUILD)
FINAL_LOGS = $(FINAL_DIR)/logs
VIEW_CONFIG := signoff/extractor.toml
VIEWS := build/views
VIEW_MODELS := $(foreach mode,func shift,$(VIEWS)/extractor_slow_$(mode).lib $(VIEWS)/extractor_fast_$(mode).lib)
VIEW_SDCS := $(VIEWS)/extractor_func.sdc $(VIEWS)/extractor_shift.sdc
VIEW_FILES := $(VIEWS)/extractor.lef $(VIEW_MODELS) $(VIEW_SDCS) $(VIEWS)/extractor.v \
	$(VIEWS)/extractor.gds $(VIEWS)/extractor.spef $(VIEWS)/slice.tcl $(VIEWS)/slots.tsv
VIEW_RUN = @mkdir -p $(VIEWS) $(FINAL_LOGS); echo "Writing $@"; env BUILD_DIR=$(FINAL_DIR) VIEW_DIR=$(VIEWS) $(1) $(OPENROAD) flow/views.tcl \
	> $(FINAL_LOGS)/$(notdir $@).log 2>&1 || { tail -20 $(FINAL_LOGS)/$(notdir $@).log; exit 1; }; \
	grep "^Views: " $(FINAL_LOGS)/$(notdir $@).log

$(VIEWS)/views.stamp: $(FINAL_DIR)/6_final.odb $(FINAL_DIR)/6_final.spef FORCE
	@mkdir -p $(VIEWS)
	$(call stamp,$@,$(FINAL_DIR)/6_final.odb $(FINAL_DIR)/6_final.spef flow/views.tcl flow/corners.tcl $(SETTINGS) $(CONSTRAINTS) constraints/shift.sdc,openroad -version)

$(VIEWS)/extractor.lef: $(VIEWS)/views.stamp
	$(call VIEW_RUN,VIEW=lef)

$(VIEWS)/extractor_%_func.lib: $(VIEWS)/views.stamp
	$(call VIEW_RUN,VIEW=liberty VIEW_CORNER=$* VIEW_MODE=func)

$(VIEWS)/extractor_%_shift.lib: $(VIEWS)/views.stamp
	$(call VIEW_RUN,VIEW=liberty VIEW_CORNER=$* VIEW_MODE=shift)

$(VIEWS)/extractor_%.sdc: $(VIEWS)/views.stamp
	$(call VIEW_RUN,VIEW=sdc VIEW_MODE=$*)

$(VIEWS)/extractor.v: $(FINAL_DIR)/6_final.odb
	@mkdir -p $(VIEWS)
	cp $(FINAL_DIR)/6_final.v $@

$(VIEWS)/extractor.gds: $(FINAL_DIR)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/extractor.spef: $(FINAL_DIR)/6_final.odb
	@mkdir -p $(VIEWS)
	cp $(FINAL_DIR)/6_final.spef $@

$(VIEWS)/slice.tcl: flow/slice.tcl
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/slots.tsv: $(FINAL_DIR)/slots.tsv
	@mkdir -p $(VIEWS)
	cp $< $@

views: $(VIEW_FILES)

# Port margins, timed flat from the views
# One session a corner and mode, as the top would time the block from its netlist, parasitics
# and constraints. The table is a report: it judges nothing.
PORT_RUNS := slow_func fast_func slow_shift fast_shift
port-margins: $(VIEWS)/extractor.v $(VIEWS)/extractor.spef $(VIEW_SDCS)
	@mkdir -p $(LOGS)
	@for run in $(PORT_RUNS); do \
		env VIEW_DIR=$(VIEWS) VIEW_CORNER=$${run%_*} VIEW_MODE=$${run#*_} $(OPENROAD) flow/port_margins.tcl \
			> $(LOGS)/port_margins_$$run.log 2>&1 & \
	done; status=0; for run in $(PORT_RUNS); do wait -n || status=1; done; \
	for run in $(PORT_RUNS); do grep -q "^PORTS DONE" $(LOGS)/port_margins_$$run.log \
		|| { grep "^PORTS ERROR" $(LOGS)/port_margins_$$run.log; echo "port margins: $$run failed, see $(LOGS)/port_margins_$$run.log"; status=1; }; done; \
	[ $$status -eq 0 ] || exit 1; \
	{ printf "corner\tmode\tports\tdirection\tsetup_ps\thold_ps\n"; \
	  for run in $(PORT_RUNS); do grep -P "^PORTS\t" $(LOGS)/port_margins_$$run.log | cut -f2-; done; } > $(VIEWS)/port_margins.tsv
	@grep -P "\tblock\t" $(VIEWS)/port_margins.tsv
	@echo "Port margins: $(VIEWS)/port_margins.tsv"

check-views: $(VIEW_FILES)
	@echo "Check views"
	@VIEW_LEF=$(VIEWS)/extractor.lef VIEW_LIBERTY="$(VIEW_MODELS)" $(OPENROAD) flow/checks/read_views.tcl \
		> $(FINAL_LOGS)/check_views_read.log 2>&1 || { tail -5 $(FINAL_LOGS)/check_views_read.log; exit 1; }
	@grep "^CHECK " $(FINAL_LOGS)/check_views_read.log
	@$(PYTHON) flow/checks/check_views.py --def $(FINAL_DIR)/6_final.def --lef $(VIEWS)/extractor.lef \
		--netlist $(VIEWS)/extractor.v --config $(VIEW_CONFIG) \
		$(foreach model,$(VIEW_MODELS),--model $(model) $(model:.lib=_model.sdc)) > $(FINAL_LOGS)/check_views.log 2>&1; status=$$?; \
		grep -E "^(FAIL|CHECK) " $(FINAL_LOGS)/check_views.log; exit $$status

# Release 1.1: saturating error counters, as an ECO on release 1.0's database
# The ECO's RTL, testbench and model are the frozen sources with the patches in eco/ applied to
# a copy, so that the base stages above still build release 1.0 from the unpatched files.
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model flow constraints tests/cases

$(ECO)/src.stamp: FORCE
	@mkdir -p $(ECO)
	$(call stamp,$@,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),patch --version | head -1)

$(ECO_SRC)/applied: $(ECO)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model flow constraints $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do echo "Applying $$patch"; patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	@touch $@

eco-src: $(ECO_SRC)/applied

# Synthesis of the patched RTL with the frozen script, run in the copy
ECO_FLOW := $(ECO)/flow
ECO_LOGS := $(ECO_FLOW)/logs

$(ECO_FLOW)/1_synth.stamp: $(ECO_SRC)/applied FORCE
	@mkdir -p $(ECO_LOGS)
	$(call stamp,$@,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)) $(ECO_SRC)/flow/synth.tcl $(ECO_SRC)/flow/settings.tcl $(SYNTH_KIT),$(YOSYS) -V)

$(ECO_FLOW)/1_synth.v: $(ECO_FLOW)/1_synth.stamp
	$(call run,eco_synth,env -C $(ECO_SRC) BUILD_DIR=$(abspath $(ECO_FLOW)) $(YOSYS) -c flow/synth.tcl,$(ECO_LOGS))
	@grep -E "cells$$|Chip area" $(ECO_FLOW)/reports/synth_stat.txt

eco-synth: $(ECO_FLOW)/1_synth.v

# Function checks of the patched copy: the model's own tests and cases, then sign-off of the
# design and testbench with mutants
ECO_FUNCTION_CORES ?= $(NUM_CORES)

eco-model-test: $(ECO_SRC)/applied
	cd $(ECO_SRC) && $(PYTHON) model/test_extractor_model.py
	cd $(ECO_SRC) && $(PYTHON) model/extractor_model.py check tests/cases

eco-function: $(ECO_SRC)/applied
	$(SIGNOFF) run signoff/extractor_eco.toml --only lock,design,bench,mutants --out build/signoff-eco-bench -j $(ECO_FUNCTION_CORES)

# Fan-in cones of the changed registers
# PROTOCOL_ERRORS and RECORD_ERRORS are the fifth and sixth 32-bit counters, flattened bits 128
# to 191 of the register bridge's counter array.
ECO_REGISTERS := ^u_register_bridge\.counter\[(12[89]|1[3-8][0-9]|19[01])\]\$$
ECO_LIBERTY = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*) \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram*.lib))

$(ECO_FLOW)/cones.stamp: $(ECO_FLOW)/1_synth.v FORCE
	$(call stamp,$@,$< flow/eco_cones.py,echo '$(ECO_REGISTERS)')

$(ECO_FLOW)/cones.tsv: $(ECO_FLOW)/cones.stamp
	$(call run,eco_cones,$(PYTHON) flow/eco_cones.py --netlist $(ECO_FLOW)/1_synth.v \
		--liberty $(ECO_LIBERTY) --registers '$(ECO_REGISTERS)' --out $@,$(ECO_LOGS))
	@tail -1 $(ECO_LOGS)/eco_cones.log

# The cones copied into release 1.0's final database and placed, every other cell held
$(ECO_FLOW)/7_1_cones.stamp: $(BUILD)/6_final.odb $(ECO_FLOW)/cones.tsv FORCE
	$(call stamp,$@,$(filter-out FORCE,$^) flow/eco_cones.tcl flow/corners.tcl $(SETTINGS),openroad -version)

$(ECO_FLOW)/7_1_cones.odb: $(ECO_FLOW)/7_1_cones.stamp
	$(call run,7_1_cones,env BUILD_DIR=$(ECO_FLOW) ECO_START_DB=$(BUILD)/6_final.odb \
		ECO_CONES=$(ECO_FLOW)/cones.tsv $(OPENROAD) flow/eco_cones.tcl,$(ECO_LOGS))
	@grep -E "^ECO cones: [0-9]+ added" $(ECO_LOGS)/7_1_cones.log

eco-cones: $(ECO_FLOW)/7_1_cones.odb

# The changed nets routed alone, every other net held as it is
# Held nets with wiring inside the box of the listed nets' cells widened by ECO_ROUTE_NEAR (DEF
# units, 2 um) reach the router as fixed regular wiring, since it checks no corner spacing
# against special wiring.
ECO_ROUTE_NEAR ?= 2000
$(ECO_FLOW)/7_2_route.stamp: $(ECO_FLOW)/7_1_cones.odb FORCE
	$(call stamp,$@,$(ECO_FLOW)/7_1_cones.def $(ECO_FLOW)/eco_nets.txt flow/eco_route.tcl flow/eco_route_def.py \
		flow/eco_route_check.tcl $(SETTINGS),openroad -version; echo $(NUM_CORES) $(ECO_ROUTE_NEAR))

# A violation against a held wire can't be mended by moving the new one alone, so after a short
# first pass the held nets that the router names in its violations join the list, and the route
# runs again from the same input with the full iteration count.
ECO_ROUTE_ENV = env BUILD_DIR=$(ECO_FLOW) ECO_DEF=$(ECO_FLOW)/7_1_cones.def ECO_NETS=$(ECO_FLOW)/route_nets.txt \
	ECO_OUTPUT=$(ECO_FLOW)/7_2_route.def ECO_ROUTE_NEAR=$(ECO_ROUTE_NEAR)

$(ECO_FLOW)/7_2_route.odb: $(ECO_FLOW)/7_2_route.stamp
	@$(PYTHON) flow/eco_removed_check.py --config signoff/extractor_eco.toml --removed $(ECO_FLOW)/eco_removed.txt
	@cp $(ECO_FLOW)/eco_nets.txt $(ECO_FLOW)/route_nets.txt
	@for pass in 1 2; do \
		echo "Running 7_2_route, pass $$pass, $$(wc -l < $(ECO_FLOW)/route_nets.txt) nets"; \
		log=$(ECO_LOGS)/7_2_route_$$pass.log; \
		/usr/bin/time -f "7_2_route pass $$pass: %e s, %M kB peak" -o $(ECO_LOGS)/7_2_route_$$pass.time \
			$(ECO_ROUTE_ENV) ECO_ROUTE_ITERATIONS=$$([ $$pass -eq 1 ] && echo 10 || echo 30) \
			$(OPENROAD) flow/eco_route.tcl > $$log 2>&1 || { tail -30 $$log; exit 1; }; \
		cat $(ECO_LOGS)/7_2_route_$$pass.time; grep "^ECO route: " $$log; \
		grep -q "^ECO route: 0 violations" $$log && break; \
		[ $$pass -lt 2 ] || { echo "ECO route: violations left after the last pass"; exit 1; }; \
		$(PYTHON) flow/eco_route_def.py widen --nets $(ECO_FLOW)/route_nets.txt \
			--report $(ECO_FLOW)/reports/eco_route_drc.rpt --output $(ECO_FLOW)/route_nets.next || exit 1; \
		mv $(ECO_FLOW)/route_nets.next $(ECO_FLOW)/route_nets.txt; \
	done
	$(call run,7_2_route_check,$(ECO_ROUTE_ENV) ECO_DB=$@ $(OPENROAD) flow/eco_route_check.tcl,$(ECO_LOGS))
	@grep "^ECO route check: " $(ECO_LOGS)/7_2_route_check.log

eco-route: $(ECO_FLOW)/7_2_route.odb

# The routed nets written into the start database
# The route check's database is read from DEF, and extraction of such a database does not match
# the base flow's, so the listed nets' wires go into the placed database instead.
$(ECO_FLOW)/7_3_native.stamp: $(ECO_FLOW)/7_2_route.odb FORCE
	$(call stamp,$@,$(ECO_FLOW)/7_1_cones.odb $(ECO_FLOW)/7_2_route.def $(ECO_FLOW)/route_nets.txt \
		flow/eco_route_native.tcl flow/def_nets_equal.py $(SETTINGS),openroad -version)

$(ECO_FLOW)/7_3_native.odb: $(ECO_FLOW)/7_3_native.stamp
	$(call run,7_3_native,$(ECO_ROUTE_ENV) ECO_START_DB=$(ECO_FLOW)/7_1_cones.odb ECO_DB=$@ \
		$(OPENROAD) flow/eco_route_native.tcl,$(ECO_LOGS))
	@grep -E "^(ECO route native|Nets): " $(ECO_LOGS)/7_3_native.log

# The router's markers in the change's window, against release 1.0's final layout
# The window is the listed nets' cells widened by ECO_WINDOW_MARGIN (DEF units, 5 um). The stage
# stops on any marker that the ECO added between a routed net and a held net, and writes its
# report only when there is none; other added markers are listed in it and left to sign-off.
ECO_WINDOW_MARGIN ?= 5000
$(ECO_FLOW)/7_4_window.stamp: $(ECO_FLOW)/7_3_native.odb FORCE
	$(call stamp,$@,$(BUILD)/6_final.odb $< $(ECO_FLOW)/7_1_cones.def $(ECO_FLOW)/route_nets.txt \
		flow/eco_window_drc.tcl flow/eco_route_def.py $(SETTINGS),openroad -version; echo $(ECO_WINDOW_MARGIN))

$(ECO_FLOW)/7_4_window.rpt: $(ECO_FLOW)/7_4_window.stamp
	@mkdir -p $(ECO_FLOW)/reports
	$(PYTHON) flow/eco_route_def.py window --input $(ECO_FLOW)/7_1_cones.def --nets $(ECO_FLOW)/route_nets.txt \
		--margin $(ECO_WINDOW_MARGIN) > $(ECO_FLOW)/reports/window_box.txt
	$(call run,7_4_window_before,env BUILD_DIR=$(ECO_FLOW) WINDOW_DB=$(BUILD)/6_final.odb \
		WINDOW_BOX="$$(cat $(ECO_FLOW)/reports/window_box.txt)" WINDOW_REPORT=$(ECO_FLOW)/reports/window_before.rpt \
		$(OPENROAD) flow/eco_window_drc.tcl,$(ECO_LOGS))
	$(call run,7_4_window_after,env BUILD_DIR=$(ECO_FLOW) WINDOW_DB=$(ECO_FLOW)/7_3_native.odb \
		WINDOW_BOX="$$(cat $(ECO_FLOW)/reports/window_box.txt)" WINDOW_REPORT=$(ECO_FLOW)/reports/window_after.rpt \
		$(OPENROAD) flow/eco_window_drc.tcl,$(ECO_LOGS))
	$(PYTHON) flow/eco_route_def.py markers --before $(ECO_FLOW)/reports/window_before.rpt \
		--after $(ECO_FLOW)/reports/window_after.rpt --nets $(ECO_FLOW)/route_nets.txt > $@.new || { cat $@.new; exit 1; }
	@cat $@.new; mv $@.new $@

eco-window: $(ECO_FLOW)/7_4_window.rpt

# Fill and final views of the ECO's layout, with the base flow's own finishing script
# finish.tcl reads 5_3_eco.odb from its build folder, so the routed ECO takes that name there.
$(ECO_FLOW)/6_final.stamp: $(ECO_FLOW)/7_3_native.odb $(ECO_FLOW)/7_4_window.rpt FORCE
	$(call stamp,$@,$< flow/finish.tcl $(SETTINGS) $(CONSTRAINTS),openroad -version)

$(ECO_FLOW)/6_final.odb: $(ECO_FLOW)/6_final.stamp
	ln -sfn 7_3_native.odb $(ECO_FLOW)/5_3_eco.odb
	$(call run,eco_final,env BUILD_DIR=$(ECO_FLOW) $(OPENROAD) flow/finish.tcl,$(ECO_LOGS))
	@grep "^Finish: " $(ECO_LOGS)/eco_final.log

$(ECO_FLOW)/6_final.spef $(ECO_FLOW)/6_final.def $(ECO_FLOW)/6_final.v: $(ECO_FLOW)/6_final.odb

$(ECO_FLOW)/6_gds.stamp: $(ECO_FLOW)/6_final.odb FORCE
	$(call stamp,$@,$(ECO_FLOW)/6_final.def flow/gds.tcl flow/gds.py $(SETTINGS),openroad -version; $(PYTHON_EXE) -c 'import klayout; print(klayout.__version__)')

$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_gds.stamp
	$(call run,eco_gds,env BUILD_DIR=$(ECO_FLOW) $(OPENROAD) flow/gds.tcl,$(ECO_LOGS))

# Slots and chains are release 1.0's, since no register moves or changes its chain
$(ECO_FLOW)/slots.tsv: $(BUILD)/slots.tsv
	cp $< $@

$(ECO_FLOW)/scan_chains.tsv: $(BUILD)/scan_chains.tsv
	cp $< $@

eco: $(ECO_FLOW)/6_final.gds $(ECO_FLOW)/slots.tsv $(ECO_FLOW)/scan_chains.tsv

# Views and own checks of the ECO's layout
ECO_MAKE = $(MAKE) FINAL_DIR=$(ECO_FLOW) VIEWS=build/eco/views VIEW_CONFIG=signoff/extractor_eco.toml

eco-views: eco
	$(ECO_MAKE) views

eco-checks: eco
	$(ECO_MAKE) checks

# Saturating error counters, on the patched RTL and on NETLIST if it is given
eco-counter-test: $(ECO_SRC)/applied
	tclsh tests/counter_saturation.tcl $(ECO_SRC)/rtl
	$(if $(NETLIST),tclsh tests/counter_saturation.tcl $(NETLIST))

# Release 1.0 wraps every counter, so on its RTL, and on NETLIST (of release 1.0) if it is given,
# the saturation checks must fail and every other check must pass
eco-counter-test-bad: $(ECO_SRC)/applied
	tclsh tests/counter_saturation.tcl -wraps rtl
	$(if $(NETLIST),tclsh tests/counter_saturation.tcl -wraps $(NETLIST))

# Own checks of targets that signoff does not measure
CHECK := $(OPENROAD) -threads $(NUM_CORES)
define check
	@echo "Check $(1)"
	@mkdir -p $(FINAL_LOGS)
	@$(2) > $(FINAL_LOGS)/check_$(1).log 2>&1; status=$$?; \
		grep -E "^(\[[a-z]+\] )?CHECK " $(FINAL_LOGS)/check_$(1).log | tail -3; \
		tail -1 $(FINAL_LOGS)/check_$(1).log | grep -q "PASS" && [ $$status -eq 0 ] || { echo "check $(1) failed, see $(FINAL_LOGS)/check_$(1).log"; exit 1; }
endef

check-slots: $(FINAL_DIR)/6_final.odb $(FINAL_DIR)/slots.tsv
	$(call check,slots,CHECK_DB=$< CHECK_SLOTS=$(FINAL_DIR)/slots.tsv $(CHECK) flow/checks/check_slots.tcl)

# The outline and starting utilization follow release 1.0's synthesis, which the floorplan
# recorded, so both area checks read that netlist for the ECO's layout as well.
check-area: $(BUILD)/2_1_floorplan.odb $(FINAL_DIR)/6_final.odb
	$(call check,area_floorplan,CHECK_DB=$(BUILD)/2_1_floorplan.odb CHECK_NETLIST=$(BUILD)/1_synth.v $(CHECK) flow/checks/check_area.tcl)
	$(call check,area_final,CHECK_DB=$(FINAL_DIR)/6_final.odb CHECK_NETLIST=$(BUILD)/1_synth.v $(CHECK) flow/checks/check_area.tcl)

check-clock: $(FINAL_DIR)/6_final.odb
	$(call check,clock_func,CHECK_DB=$< CHECK_SPEF=$(FINAL_DIR)/6_final.spef $(CHECK) flow/checks/check_clock.tcl)
	$(call check,clock_shift,CHECK_DB=$< CHECK_SPEF=$(FINAL_DIR)/6_final.spef CHECK_MODE=shift CHECK_SDC=constraints/shift.sdc $(CHECK) flow/checks/check_clock.tcl)

scan-shift: $(FINAL_DIR)/6_final.odb $(FINAL_DIR)/scan_chains.tsv
	tclsh tests/scan_shift.tcl $^

# Chains stitched on the global placement, for CI's bad-input test of the scan shift check
# The stitch script reads 3_place.odb from its build folder, so the globally placed database
# goes into a folder of its own under that name.
GPL_STITCH := $(BUILD)/gpl_stitch
$(GPL_STITCH)/3_1_scan_stitch.odb: $(BUILD)/3_gpl.odb flow/scan_stitch.tcl $(SETTINGS)
	@mkdir -p $(GPL_STITCH)/logs
	cp $< $(GPL_STITCH)/3_place.odb
	BUILD_DIR=$(GPL_STITCH) $(OPENROAD) flow/scan_stitch.tcl > $(GPL_STITCH)/logs/3_1_scan_stitch.log 2>&1 \
		|| { tail -20 $(GPL_STITCH)/logs/3_1_scan_stitch.log; exit 1; }
	@tail -1 $(GPL_STITCH)/reports/scan_stitch.txt

scan-shift-test: $(GPL_STITCH)/3_1_scan_stitch.odb
	tclsh tests/scan_shift.tcl -break $< $(GPL_STITCH)/scan_chains.tsv

reset-check: $(FINAL_DIR)/6_final.odb
	tclsh tests/reset_four_state.tcl $<

reset-check-test: $(BUILD)/1_synth.v
	tclsh tests/reset_four_state.tcl -break $<

# The core_clk trunk, from the first root buffer to the first tree node
check-trunk: $(FINAL_DIR)/6_final.odb
	@echo "Check trunk"
	@$(PYTHON) flow/checks/check_trunk.py --def $(FINAL_DIR)/6_final.def > $(FINAL_LOGS)/check_trunk.log 2>&1; \
		status=$$?; grep -E "^(PASS|FAIL|CHECK) " $(FINAL_LOGS)/check_trunk.log; exit $$status

checks: check-slots check-area check-clock scan-shift reset-check check-views check-trunk

# Bad inputs that each own check must reject
# The slot and area tests need only the sliced floorplan, so they run during global placement.
check-tests: slots-area-test check-floorplan-test scan-shift-test reset-check-test

slots-area-test: $(BUILD)/2_3_slice.odb $(BUILD)/2_1_floorplan.odb
	tests/checks/bad_inputs.sh slots area

# Bad inputs of the checks that need the routed database and its views
check-tests-final: $(BUILD)/4_cts.odb $(BUILD)/6_final.odb $(VIEW_FILES)
	tests/checks/bad_inputs.sh clock views trunk ports

# Floorplan and scan targets, on the legalized global placement
check-floorplan: $(BUILD)/3_gpl.odb
	@echo "Checking the floorplan and scan targets on $<"
	@CHECK_DB=$< CHECK_LEGALIZE=1 $(OPENROAD) flow/check_floorplan.tcl 2>&1 | grep -E "^(PASS|FAIL|Check)"; exit $${PIPESTATUS[0]}

# The check must fail on a macro that has left its place in the band
check-floorplan-test: $(BUILD)/3_gpl.odb
	@echo "Checking that a moved macro fails the floorplan check"
	@CHECK_DB=$< CHECK_LEGALIZE=1 CHECK_DEF=tests/cases/floorplan_moved_macro/moved_macro.def \
		$(OPENROAD) flow/check_floorplan.tcl > $(LOGS)/check_floorplan_test.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|Check)" $(LOGS)/check_floorplan_test.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL macros: u_record_buffer.u_bank1.u_ram" $(LOGS)/check_floorplan_test.log; then \
		echo "Moved macro rejected as expected"; \
	else \
		echo "The floorplan check passed a moved macro"; exit 1; \
	fi

# Test cases from the reference model
cases:
	$(PYTHON) model/extractor_model.py cases --out tests/cases

# Reference model
model-test:
	$(PYTHON) model/test_extractor_model.py
	$(PYTHON) model/extractor_model.py check tests/cases

# Sign-off: configuration, design and testbench
bench:
	$(SIGNOFF) run signoff/extractor.toml --only lock,design,bench --out build/signoff-bench -j $(NUM_CORES)

# Sign-off: the testbench with coverage and mutants
FUNCTION_CORES ?= $(NUM_CORES)
function:
	$(SIGNOFF) run signoff/extractor.toml --only lock,design,bench,coverage,mutants --out build/signoff-function -j $(FUNCTION_CORES)

# Sign-off: constraints and taps on the globally placed database
early: $(BUILD)/3_gpl.odb
	$(SIGNOFF) run signoff/extractor.toml --early $< -j $(NUM_CORES)

# CI
# The flow runs at 8 threads, the count that built release 1.0, so that CI repeats the release
# build's stages at the thread count that made them. The function checks of both releases take
# the other 7 of the machine's 15 cores.
ci:
	$(MAKE) --jobs=6 --output-sync=target ci-steps NUM_CORES=8 FUNCTION_CORES=4 ECO_FUNCTION_CORES=3

ci-steps: model-test function eco-model-test eco-function eco-counter-test eco-counter-test-bad gpl check-floorplan early check-tests

# Every stage to GDS for release 1.0 and its ECO, both sign-off runs and the own checks
# Release 1.0's sign-off run starts in the background once its GDS is streamed, and the ECO's
# once the ECO is built, each on SIGNOFF_CORES threads. The own checks run one after another
# beside them. Every part runs even when another fails, and any failure fails the target. Give
# SIGNOFF_FLAGS=--record to rewrite runs/signoff.csv from the runs.
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= 6
signoff: $(BUILD)/6_final.gds
	@status=0; \
	echo "Starting release 1.0's sign-off run, log in build/signoff-full.log"; \
	$(SIGNOFF) run signoff/extractor.toml --out build/signoff-full -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
		> build/signoff-full.log 2>&1 & base=$$!; \
	eco=; \
	if $(MAKE) eco; then \
		echo "Starting release 1.1's sign-off run, log in build/signoff-eco.log"; \
		$(SIGNOFF) run signoff/extractor_eco.toml --out build/signoff-eco -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
			> build/signoff-eco.log 2>&1 & eco=$$!; \
	else status=1; fi; \
	$(MAKE) checks || status=1; \
	$(MAKE) check-tests-final || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) eco-counter-test NETLIST=$(ECO_FLOW)/6_final.v || status=1; \
	wait $$base || status=1; \
	echo "Release 1.0 sign-off:"; tail -4 build/signoff-full.log; \
	if [ -n "$$eco" ]; then wait $$eco || status=1; echo "Release 1.1 sign-off:"; tail -4 build/signoff-eco.log; fi; \
	exit $$status

clean-flow:
	rm -rf $(BUILD)

FORCE:
