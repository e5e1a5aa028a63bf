# mmvd_top: synthesis, floorplan, placement and their checks

TOP := mmvd_top
BUILD ?= build/flow
B0_DIR := $(BUILD)/b0
THREADS ?= 8
TOOLS_DIR := $(CURDIR)/tools
FLOW_DIR := $(CURDIR)/flow
FLOW_HOME ?= /opt/orfs/flow
include tools/tools.mk
HOLD_ARGS := $(LAYOUT_HOLD_ARGS)
SETUP_ARGS := $(LAYOUT_SETUP_ARGS)
export FLOW_HOME FLOW_DIR THREADS HOLD_ARGS SETUP_ARGS

# Synthesis at its higher effort (1), for a revision whose area is bound by another's outline
SYNTH_HIGH_EFFORT ?=
export SYNTH_HIGH_EFFORT

# Sources: rtl/files.f, else design.json
RTL_FILES ?= $(shell sed -e 's/\#.*//' rtl/files.f 2>/dev/null || \
                     python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
# The standard cell area that sizes the outline; empty takes the netlist's
CELL_AREA ?=
# An outline given as W and H in um, in place of one sized from the cell area, and a DEF whose signal pins
# are copied in place of the pin placement. A0 keeps the pins of release 1.3 (flow/a0_pins.def, written by
# scripts/pins_def.py from that release's floorplan), so that a layout built again keeps every port in place.
OUTLINE ?=
PINS_DEF ?= $(CURDIR)/flow/a0_pins.def
# The grant loop's request registers include the refusal ages (1) and its reserve in ps (empty: the flow's)
GRANT_LOOP_AGES ?=
GRANT_LOOP_RESERVE ?=
export GRANT_LOOP_AGES GRANT_LOOP_RESERVE
GRANT_LOOP_KEY := $(if $(GRANT_LOOP_AGES)$(GRANT_LOOP_RESERVE), grant_loop=$(GRANT_LOOP_AGES)/$(GRANT_LOOP_RESERVE))
# At most this many SRAM clock gates on one net of the register tree (empty: no bound)
SRAM_GATES_PER_NET ?=
export SRAM_GATES_PER_NET
# Setup aim under which the ECO stage takes hold-repair cells that are no longer needed off setup paths (ps, empty: none)
HOLD_TRIM_AIM ?=
# Setup aim of the ECO stage's repair (ps, empty: 0)
ECO_SETUP_AIM ?=
export HOLD_TRIM_AIM ECO_SETUP_AIM
ECO_KEY := $(if $(HOLD_TRIM_AIM), hold_trim_aim=$(HOLD_TRIM_AIM))$(if $(ECO_SETUP_AIM), eco_setup_aim=$(ECO_SETUP_AIM))
CTS_KEY := $(GRANT_LOOP_KEY)$(if $(SRAM_GATES_PER_NET), sram_gates_per_net=$(SRAM_GATES_PER_NET))
# Python with the klayout module, for the GDS merge
PYTHON_EXE ?= python3

SDC_DIR ?= constraints
FUNC_SDC := $(SDC_DIR)/func.sdc
SHIFT_SDC := constraints/shift.sdc
SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place

.PHONY: ci-c0 signoff-c0 hold-classes equiv-release-1.0 all synth counts floorplan place cts global-route route eco final views scan-shift scan-shift-selftest check-final check-bumps equiv-final signoff signoff-a0 signoff-b0 reset-x picture check check-selftest equiv equiv-selftest early ci ci-function ci-b0 ci-flow tools-present clean FORCE
.DELETE_ON_ERROR:

all: place picture check

# Each stage runs again only when the content of its inputs changes. A stage's key file
# holds the hashes of its inputs and settings, and is rewritten only when these differ.
define content_key
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's/ .*\// /'; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Synthesis
$(SYNTH_DIR)/inputs.key: $(RTL_FILES) FORCE
	$(call content_key,$(RTL_FILES) tools/synth.tcl $(FUNC_SDC),$(TOP) $(RTL_FILES) $(TOOL_VERSIONS)$(if $(SYNTH_HIGH_EFFORT), high_effort=$(SYNTH_HIGH_EFFORT)))

$(SYNTH_DIR)/synth.v: $(SYNTH_DIR)/inputs.key
	@test -n "$(RTL_FILES)" || { echo "synthesis: no sources (design.json, rtl/files.f or RTL_FILES)"; exit 1; }
	printf '%s\n' $(abspath $(RTL_FILES)) > $(SYNTH_DIR)/files.txt
	cd $(SYNTH_DIR) && /usr/bin/time -f 'synthesis: %e s wall, %M kB' $(SYNTHESIZE) . files.txt $(CURDIR)/$(FUNC_SDC) > synth.log 2>&1 || { tail -20 synth.log; exit 1; }
	@grep -h -E 'FLOW-040' $(SYNTH_DIR)/synth.log || true

synth: $(SYNTH_DIR)/synth.v

# Cells and flip-flops by unit, from a build that groups the flat netlist's cells by module
$(SYNTH_DIR)/counts.txt: $(SYNTH_DIR)/synth.v $(FLOW_DIR)/unit_counts.tcl
	mkdir -p $(SYNTH_DIR)/units
	printf '%s\n' $(abspath $(RTL_FILES)) > $(SYNTH_DIR)/units/files.txt
	cd $(SYNTH_DIR)/units && $(SYNTHESIZE) . files.txt $(CURDIR)/$(FUNC_SDC) units > synth.log 2>&1 || { tail -20 synth.log; exit 1; }
	cd $(SYNTH_DIR)/units && NETLIST=synth.v COUNTS=../counts.txt $(LAYOUT) $(FLOW_DIR)/unit_counts.tcl > counts.log 2>&1 || { tail -20 counts.log; exit 1; }
	@{ echo; echo "flat build of the flow (synth.v):"; grep -E '^(cells|registers|area) ' $(SYNTH_DIR)/results.txt; } >> $@
	@cat $@

counts: $(SYNTH_DIR)/counts.txt

# Floorplan, pins, taps, power grid and scan cells
FLOORPLAN_SCRIPTS := $(addprefix $(FLOW_DIR)/,setup.tcl checks.tcl constraints.tcl floorplan.tcl pins.tcl power_grid.tcl scan_swap.tcl)
$(FLOORPLAN_DIR)/inputs.key: $(SYNTH_DIR)/synth.v FORCE
	$(call content_key,$(SYNTH_DIR)/synth.v $(FLOORPLAN_SCRIPTS) $(FUNC_SDC) $(PINS_DEF),cell_area=$(CELL_AREA) $(if $(OUTLINE),outline=$(OUTLINE) )$(TOOL_VERSIONS))

$(FLOORPLAN_DIR)/floorplan.odb: $(FLOORPLAN_DIR)/inputs.key
	cd $(FLOORPLAN_DIR) && NETLIST=$(abspath $(SYNTH_DIR))/synth.v SDC_FILE=$(CURDIR)/$(FUNC_SDC) CELL_AREA=$(CELL_AREA) OUTLINE="$(OUTLINE)" PINS_DEF=$(PINS_DEF) STAGE_DIR=. \
	  /usr/bin/time -f 'floorplan: %e s wall, %M kB' $(LAYOUT) $(FLOW_DIR)/floorplan.tcl > floorplan.log 2>&1 || { tail -20 floorplan.log; exit 1; }
	@grep -h '^floorplan:\|^scan:' $(FLOORPLAN_DIR)/floorplan.log

floorplan: $(FLOORPLAN_DIR)/floorplan.odb

# Placement with scan chains, repair and timing at the slow corner
PLACE_SCRIPTS := $(addprefix $(FLOW_DIR)/,setup.tcl checks.tcl constraints.tcl grant_loop.tcl place.tcl scan_stitch.tcl)
$(PLACE_DIR)/inputs.key: $(FLOORPLAN_DIR)/floorplan.odb FORCE
	$(call content_key,$(FLOORPLAN_DIR)/floorplan.odb $(PLACE_SCRIPTS) $(FUNC_SDC),$(TOOL_VERSIONS)$(GRANT_LOOP_KEY))

$(PLACE_DIR)/placed.odb: $(PLACE_DIR)/inputs.key
	cd $(PLACE_DIR) && FLOORPLAN_DB=$(abspath $(FLOORPLAN_DIR))/floorplan.odb SDC_FILE=$(CURDIR)/$(FUNC_SDC) STAGE_DIR=. \
	  /usr/bin/time -f 'place: %e s wall, %M kB' $(LAYOUT) $(FLOW_DIR)/place.tcl > place.log 2>&1 || { tail -20 place.log; exit 1; }
	@grep -h '^place:\|^scan: chain 15' $(PLACE_DIR)/place.log

$(PLACE_DIR)/placed.def $(PLACE_DIR)/placed.v $(PLACE_DIR)/placed_functional.v: $(PLACE_DIR)/placed.odb

place: $(PLACE_DIR)/placed.odb

# Clock trees, then repair at the slow and fast corners
CTS_DIR := $(BUILD)/cts
CTS_SCRIPTS := $(addprefix $(FLOW_DIR)/,corners.tcl checks.tcl constraints.tcl grant_loop.tcl repair.tcl cts.tcl scan_reorder.tcl stage_reports.tcl)
$(CTS_DIR)/inputs.key: $(PLACE_DIR)/placed.odb FORCE
	$(call content_key,$(PLACE_DIR)/placed.odb $(CTS_SCRIPTS) $(FUNC_SDC),$(LAYOUT_CTS_ARGS) $(LAYOUT_HOLD_ARGS) $(LAYOUT_SETUP_ARGS) $(TOOL_VERSIONS)$(CTS_KEY))

$(CTS_DIR)/cts.odb: $(CTS_DIR)/inputs.key
	cd $(CTS_DIR) && PLACED_DB=$(abspath $(PLACE_DIR))/placed.odb SDC_FILE=$(CURDIR)/$(FUNC_SDC) STAGE_DIR=. CTS_ARGS="$(LAYOUT_CTS_ARGS)" \
	  /usr/bin/time -f 'cts: %e s wall, %M kB' $(LAYOUT) $(FLOW_DIR)/cts.tcl > cts.log 2>&1 || { tail -20 cts.log; exit 1; }
	@grep -h '^cts' $(CTS_DIR)/cts.log

$(CTS_DIR)/cts.def: $(CTS_DIR)/cts.odb

cts: $(CTS_DIR)/cts.odb

# Global route of the signals on M2 to M7, with timing on its parasitics
ROUTE_DIR := $(BUILD)/route
ROUTE_SCRIPTS := $(addprefix $(FLOW_DIR)/,corners.tcl checks.tcl constraints.tcl grant_loop.tcl repair.tcl route.tcl stage_reports.tcl)
$(ROUTE_DIR)/inputs.key: $(CTS_DIR)/cts.odb FORCE
	$(call content_key,$(CTS_DIR)/cts.odb $(ROUTE_SCRIPTS) $(FUNC_SDC),$(LAYOUT_HOLD_ARGS) $(LAYOUT_SETUP_ARGS) $(TOOL_VERSIONS)$(GRANT_LOOP_KEY))

$(ROUTE_DIR)/global_route.odb: $(ROUTE_DIR)/inputs.key
	cd $(ROUTE_DIR) && CTS_DB=$(abspath $(CTS_DIR))/cts.odb SDC_FILE=$(CURDIR)/$(FUNC_SDC) STAGE_DIR=. \
	  /usr/bin/time -f 'global route: %e s wall, %M kB' $(LAYOUT) $(FLOW_DIR)/route.tcl > route.log 2>&1 || { tail -20 route.log; exit 1; }
	@grep -h '^global route' $(ROUTE_DIR)/route.log

$(ROUTE_DIR)/global_route.def: $(ROUTE_DIR)/global_route.odb

global-route: $(ROUTE_DIR)/global_route.odb

# Detailed route
DETAIL_ROUTE_SCRIPTS := $(addprefix $(FLOW_DIR)/,corners.tcl checks.tcl detail_route.tcl)
$(ROUTE_DIR)/detail.key: $(ROUTE_DIR)/global_route.odb FORCE
	$(call content_key,$(ROUTE_DIR)/global_route.odb $(DETAIL_ROUTE_SCRIPTS),$(TOOL_VERSIONS))

$(ROUTE_DIR)/routed.odb: $(ROUTE_DIR)/detail.key
	cd $(ROUTE_DIR) && GLOBAL_ROUTE_DB=$(abspath $(ROUTE_DIR))/global_route.odb STAGE_DIR=. \
	  /usr/bin/time -f 'detailed route: %e s wall, %M kB' $(LAYOUT) $(FLOW_DIR)/detail_route.tcl > detail_route.log 2>&1 || { tail -20 detail_route.log; exit 1; }
	@grep -h '^detailed route' $(ROUTE_DIR)/detail_route.log

$(ROUTE_DIR)/routed.def: $(ROUTE_DIR)/routed.odb

route: $(ROUTE_DIR)/routed.odb

# ECO on the routed database, on extracted parasitics
ECO_DIR := $(BUILD)/eco
ECO_SCRIPTS := $(addprefix $(FLOW_DIR)/,corners.tcl checks.tcl constraints.tcl grant_loop.tcl repair.tcl eco.tcl stage_reports.tcl)
$(ECO_DIR)/inputs.key: $(ROUTE_DIR)/routed.odb FORCE
	$(call content_key,$(ROUTE_DIR)/routed.odb $(ECO_SCRIPTS) $(FUNC_SDC),$(LAYOUT_HOLD_ARGS) $(LAYOUT_SETUP_ARGS) $(TOOL_VERSIONS)$(GRANT_LOOP_KEY)$(ECO_KEY))

$(ECO_DIR)/eco.odb: $(ECO_DIR)/inputs.key
	cd $(ECO_DIR) && ROUTED_DB=$(abspath $(ROUTE_DIR))/routed.odb SDC_FILE=$(CURDIR)/$(FUNC_SDC) STAGE_DIR=. \
	  /usr/bin/time -f 'eco: %e s wall, %M kB' $(LAYOUT) $(FLOW_DIR)/eco.tcl > eco.log 2>&1 || { tail -20 eco.log; exit 1; }
	@grep -h '^routed:\|^repair:\|^eco' $(ECO_DIR)/eco.log

$(ECO_DIR)/eco.def: $(ECO_DIR)/eco.odb

eco: $(ECO_DIR)/eco.odb

# Final database with filler, its netlists and GDS
FINAL_DIR := $(BUILD)/final
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FINAL_SCRIPTS := $(addprefix $(FLOW_DIR)/,corners.tcl checks.tcl final.tcl gds_merge.py)
$(FINAL_DIR)/inputs.key: $(ECO_DIR)/eco.odb FORCE
	$(call content_key,$(ECO_DIR)/eco.odb $(FINAL_SCRIPTS),$(TOOL_VERSIONS))

$(FINAL_DIR)/final.odb: $(FINAL_DIR)/inputs.key
	cd $(FINAL_DIR) && ECO_DB=$(abspath $(ECO_DIR))/eco.odb STAGE_DIR=. \
	  /usr/bin/time -f 'final: %e s wall, %M kB' $(LAYOUT) $(FLOW_DIR)/final.tcl > final.log 2>&1 || { tail -20 final.log; exit 1; }
	@grep -h '^final' $(FINAL_DIR)/final.log

$(FINAL_DIR)/final.def $(FINAL_DIR)/final.v: $(FINAL_DIR)/final.odb

$(FINAL_DIR)/final.gds: $(FINAL_DIR)/final.def $(FLOW_DIR)/gds_merge.py
	$(PYTHON_EXE) $(FLOW_DIR)/gds_merge.py --def $(FINAL_DIR)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	    $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
	  --gds $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
	  --empty fakeram --out $@ > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	@cat $(FINAL_DIR)/gds.log

final: $(FINAL_DIR)/final.gds

# Hand-off views: abstract, netlist and parasitics, a timing model a corner and the constraints of each mode
VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
$(VIEWS_DIR)/$(TOP).lef: $(FINAL_DIR)/final.odb $(FLOW_DIR)/views.tcl
	mkdir -p $(VIEWS_DIR)/work
	cd $(VIEWS_DIR)/work && VIEW=abstract VIEWS_DIR=.. FINAL_DB=$(abspath $(FINAL_DIR))/final.odb STAGE_DIR=. \
	  $(LAYOUT) $(FLOW_DIR)/views.tcl > abstract.log 2>&1 || { tail -20 abstract.log; exit 1; }

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/$(TOP).lef $(FUNC_SDC)
	cd $(VIEWS_DIR)/work && VIEW=liberty CORNERS=$* VIEWS_DIR=.. FINAL_DB=$(abspath $(FINAL_DIR))/final.odb STAGE_DIR=. \
	  SDC_FILE=$(CURDIR)/$(FUNC_SDC) $(LAYOUT) $(FLOW_DIR)/views.tcl > liberty_$*.log 2>&1 || { tail -20 liberty_$*.log; exit 1; }

$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_DIR)/$(TOP).lef $(SDC_DIR)/%.sdc
	cd $(VIEWS_DIR)/work && VIEW=sdc MODE=$* VIEWS_DIR=.. FINAL_DB=$(abspath $(FINAL_DIR))/final.odb STAGE_DIR=. \
	  SDC_FILE=$(CURDIR)/$(SDC_DIR)/$*.sdc $(LAYOUT) $(FLOW_DIR)/views.tcl > sdc_$*.log 2>&1 || { tail -20 sdc_$*.log; exit 1; }

$(VIEWS_DIR)/$(TOP).gds: $(FINAL_DIR)/final.gds
	mkdir -p $(@D)
	cp $< $@

VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v $(VIEW_CORNERS:%=_%.lib) $(VIEW_CORNERS:%=_%.spef) $(VIEW_MODES:%=_%.sdc))
views: $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef $(VIEW_CORNERS:%=_%.lib) $(VIEW_MODES:%=_%.sdc))
	@for file in $(VIEW_FILES); do test -s $$file || { echo "views: $$file missing or empty"; exit 1; }; done
	@ls -l $(VIEW_FILES)

# Scan shift through every chain of the final netlist, with the chain lengths the stitching recorded
SCAN_CHAINS := $(PLACE_DIR)/scan_chains.txt
scan-shift: $(FINAL_DIR)/final.v $(SCAN_CHAINS)
	sh tools/scan_shift.sh $(FINAL_DIR)/final.v $(SCAN_CHAINS)

# The scan shift must fail on a netlist with one scan input tied to scan_en
scan-shift-selftest: $(FINAL_DIR)/final.v $(SCAN_CHAINS)
	mkdir -p $(BUILD)/scan_shift_selftest
	awk '/^ SDFH/ { count++ } count == 1000 && !done && sub(/\.SI\([^)]*\)/, ".SI(scan_en)") { done = 1 } { print } END { exit !done }' \
	  $< > $(BUILD)/scan_shift_selftest/broken.v
	if sh tools/scan_shift.sh $(BUILD)/scan_shift_selftest/broken.v $(SCAN_CHAINS); then \
	  echo "scan shift passed a broken chain"; exit 1; fi
	grep -x 'SCAN SHIFT FAIL' $(BUILD)/scan_shift_selftest/scan_shift_broken/scan_shift.log

# Floorplan, utilization, SLVT share, pin sides, macro orientation and chains of the final layout
check-final: $(FINAL_DIR)/final.def $(PLACE_DIR)/placed.def
	python3 scripts/check_floorplan.py --def $< --placed-def $(PLACE_DIR)/placed.def --flow $(FLOW_DIR) --report $(FINAL_DIR)/check_floorplan.txt

# The power sources of the sign-off configuration must be the bumps that land on the final grid
check-bumps: $(FINAL_DIR)/final.def
	python3 scripts/bump_sources.py --def $< --out $(FINAL_DIR)/bumps.toml
	cmp signoff/mmvd.bumps.toml $(FINAL_DIR)/bumps.toml || { echo "signoff/mmvd.bumps.toml differs from the final grid's bumps"; exit 1; }

# Equivalence of the final netlist with the RTL, in functional mode
$(BUILD)/equiv_final/equiv.pass: $(FINAL_DIR)/final.odb $(EQUIVALENCE)
	@rm -f $@
	/usr/bin/time -f 'equiv final: %e s wall, %M kB' $(EQUIVALENCE) $(BUILD)/equiv_final $(SYNTH_DIR)/files.txt $(FINAL_DIR)/final_functional.v $(SYNTH_DIR)/stages
	@touch $@

equiv-final: $(BUILD)/equiv_final/equiv.pass

# Release 1.0's RTL against the final netlist of this RTL. The stores written under per-entry clock gates
# became packed arrays, which renames their registers; renamed back, the final netlist is proved equal to
# release 1.0's RTL with that release's own synthesis stages as hints. The sequencer and the core side of
# the configuration transfer were mended since, so those two files are taken from this RTL.
RELEASE_1_0 := 6c8f313
RECODE_DIR := $(BUILD)/recode
RECODE_MENDED := rtl/mmvd_seq.sv rtl/mmvd_cfg_sync.sv
$(RECODE_DIR)/rtl/files.f: $(RECODE_MENDED)
	rm -rf $(RECODE_DIR) && mkdir -p $(RECODE_DIR)
	git archive $(RELEASE_1_0) rtl | tar -x -C $(RECODE_DIR)
	cp $(RECODE_MENDED) $(RECODE_DIR)/rtl/
	touch $@

$(RECODE_DIR)/synth/synth.v: $(RECODE_DIR)/rtl/files.f tools/synth.tcl $(FUNC_SDC)
	mkdir -p $(@D)
	sed -e 's/#.*//' -e '/^ *$$/d' -e 's|^|$(abspath $(RECODE_DIR))/|' $< > $(@D)/files.txt
	cd $(@D) && $(SYNTHESIZE) . files.txt $(CURDIR)/$(FUNC_SDC) > synth.log 2>&1 || { tail -20 synth.log; exit 1; }

$(RECODE_DIR)/equiv.pass: $(FINAL_DIR)/final.odb $(RECODE_DIR)/synth/synth.v scripts/register_names.py $(EQUIVALENCE)
	@rm -f $@
	python3 scripts/register_names.py $(FINAL_DIR)/final_functional.v $(RECODE_DIR)/final_renamed.v
	/usr/bin/time -f 'equiv release 1.0: %e s wall, %M kB' $(EQUIVALENCE) $(RECODE_DIR)/equiv $(RECODE_DIR)/synth/files.txt \
	  $(RECODE_DIR)/final_renamed.v $(RECODE_DIR)/synth/stages
	@touch $@

equiv-release-1.0: $(RECODE_DIR)/equiv.pass

# Sign-off of both revisions: every result rebuilt to GDS, both ECOs, the views, the project's own checks
# and the sign-off command's whole run. Each check runs even where an earlier one failed; the target fails
# if any did. --record in SIGNOFF_ARGS renews runs/signoff.csv, which is then committed.
OWN_CHECKS := check-final check-bumps scan-shift scan-shift-selftest reset-x equiv-final equiv-release-1.0
B0_OWN_CHECKS := b0-check-final b0-scan-shift b0-equiv b0-eco-limit b0-eco-limit-selftest
SIGNOFF_WHOLE_JOBS ?= 4
SIGNOFF_ARGS ?=
signoff: signoff-a0 signoff-b0 signoff-c0

signoff-a0: views
	@failed=""; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	signoff run signoff/mmvd.toml -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "A0 sign-off failed:$$failed"; exit 1; fi

signoff-b0: b0-views $(B0_DIR)/design.json
	@failed=""; \
	for check in $(B0_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	signoff run signoff/mmvd_b0.toml -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "B0 sign-off failed:$$failed"; exit 1; fi

reset-x:
	sh tools/reset_x_check.sh

# Hold-repair cells of the final layout by the class of hold paths that they serve, timed at the fast
# corner on the parasitics of a sign-off run, with their share of its workload power
HOLD_SIGNOFF ?= build/signoff/mmvd
HOLD_MAX_CELLS ?=
hold-classes: $(FINAL_DIR)/final.odb $(FLOW_DIR)/hold_classes.tcl scripts/hold_classes.py
	@test -f $(HOLD_SIGNOFF)/parasitics/FF.spef -a -f $(HOLD_SIGNOFF)/power/instances.tsv -a -f $(HOLD_SIGNOFF)/report.json || \
	  { echo "hold-classes: no sign-off run in $(HOLD_SIGNOFF)"; exit 1; }
	cd $(FINAL_DIR) && CORNER=fast DB=final.odb SPEF=$(abspath $(HOLD_SIGNOFF))/parasitics/FF.spef SDC_FILE=$(CURDIR)/$(FUNC_SDC) \
	  STAGE_DIR=. OUT=hold_classes.tsv $(LAYOUT) $(FLOW_DIR)/hold_classes.tcl > hold_classes.log 2>&1 || { tail -20 hold_classes.log; exit 1; }
	python3 scripts/hold_classes.py $(FINAL_DIR)/hold_classes.tsv --power $(HOLD_SIGNOFF)/power/instances.tsv \
	  --total-mw $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(HOLD_SIGNOFF)/report.json) \
	  $(if $(HOLD_MAX_CELLS),--max-cells $(HOLD_MAX_CELLS)) > $(FINAL_DIR)/hold_classes.txt; status=$$?; cat $(FINAL_DIR)/hold_classes.txt; exit $$status

# Picture of the placed layout
$(PLACE_DIR)/placed.png: $(PLACE_DIR)/placed.def $(FLOW_DIR)/picture.tcl
	cd $(PLACE_DIR) && QT_QPA_PLATFORM=offscreen DEF=placed.def PICTURE=placed.png PICTURE_RESOLUTION=0.25 \
	  openroad -exit $(FLOW_DIR)/picture.tcl > picture.log 2>&1 || { tail -20 picture.log; exit 1; }

# Picture of the final routed layout: macros framed, routing light
PICTURE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
$(FINAL_DIR)/final.png: $(FINAL_DIR)/final.def scripts/layout_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/layout_picture.py --def $< --lef $(PICTURE_LEFS) --out $@ \
	  > $(FINAL_DIR)/picture.log 2>&1 || { tail -20 $(FINAL_DIR)/picture.log; exit 1; }
	@tail -1 $(FINAL_DIR)/picture.log

picture: $(PLACE_DIR)/placed.png $(FINAL_DIR)/final.png

# Floorplan and scan targets held against the placed layout
check: $(PLACE_DIR)/placed.def
	python3 scripts/check_floorplan.py --def $(PLACE_DIR)/placed.def --flow $(FLOW_DIR) --report $(PLACE_DIR)/check_floorplan.txt

# Equivalence of the placed netlist with the RTL, in functional mode
EQUIV_DIR := $(BUILD)/equiv
$(EQUIV_DIR)/equiv.pass: $(PLACE_DIR)/placed_functional.v $(EQUIVALENCE)
	@rm -f $@
	/usr/bin/time -f 'equiv: %e s wall, %M kB' $(EQUIVALENCE) $(EQUIV_DIR) $(SYNTH_DIR)/files.txt $< $(SYNTH_DIR)/stages
	@touch $@

equiv: $(EQUIV_DIR)/equiv.pass

# The equivalence stage must find a planted fault: the gate that drives res_valid swapped between
# inverter and buffer, a difference that the proof reaches at once from the result's registers.
equiv-selftest: $(PLACE_DIR)/placed_functional.v
	mkdir -p $(BUILD)/equiv_selftest
	awk 'NR > 1 { if (!done && $$0 ~ /\.Y\(res_valid\)\);/) { if (sub(/INVx1_/, "BUFx2_", previous) || sub(/BUFx[0-9]+f?_/, "INVx1_", previous)) done = 1 } print previous } \
	  { previous = $$0 } END { print previous; exit !done }' $< > $(BUILD)/equiv_selftest/planted.v
	! cmp -s $< $(BUILD)/equiv_selftest/planted.v
	if $(EQUIVALENCE) $(BUILD)/equiv_selftest/run $(SYNTH_DIR)/files.txt $(BUILD)/equiv_selftest/planted.v $(SYNTH_DIR)/stages \
	    > $(BUILD)/equiv_selftest/run.log 2>&1; then \
	  echo "equivalence passed a planted fault"; exit 1; fi
	cat $(BUILD)/equiv_selftest/run.log
	grep -q 'equiv: FAIL, not equivalent' $(BUILD)/equiv_selftest/run.log

# Constraints and taps of the placed layout, as sign-off reads them
EARLY_DIR ?= $(BUILD)/early
SIGNOFF_JOBS ?= $(THREADS)
early: $(PLACE_DIR)/placed.def
	signoff run signoff/mmvd.toml -j $(SIGNOFF_JOBS) --early $(PLACE_DIR)/placed.def --out $(EARLY_DIR)

# Continuous integration: the flow through placement, then its checks side by side on half the threads each
ci-flow:
	$(MAKE) place
	$(MAKE) -j 3 check equiv early EARLY_DIR=build/so_early THREADS=$$(( $(THREADS) / 2 )) SIGNOFF_JOBS=$$(( $(THREADS) / 2 ))

# Function at sign-off: lock, design.json, every bench run, coverage and the mutants; the model's self-test and
# the four-state reset check
FUNCTION_DIR ?= build/so_function
ci-function:
	python3 model/test_model.py
	signoff run signoff/mmvd.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(FUNCTION_DIR)
	$(MAKE) reset-x

# Revision B0's function at sign-off: its patched sources, the lock, its design description and every bench run
B0_FUNCTION_DIR ?= build/so_b0_function
ci-b0: $(B0_DIR)/design.json
	cd $(B0_DIR)/src2 && python3 model/test_model.py
	signoff run signoff/mmvd_b0.toml -j $(THREADS) --only lock,design,bench --out $(B0_FUNCTION_DIR)

# Every tool of the flow is installed
tools-present:
	@for tool in $(TOOL_COMMANDS); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# Continuous integration: the README's test command
ci: ci-function ci-b0 ci-flow ci-c0

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(EQUIV_DIR) $(BUILD)/early

# The check must fail on a layout with one SRAM turned on its side
check-selftest: $(PLACE_DIR)/placed.def
	mkdir -p $(BUILD)/check_selftest
	awk '!done && /fakeram_256x64 \+ FIXED/ { sub(/\) N ;/, ") E ;"); done = 1 } { print }' $< > $(BUILD)/check_selftest/turned.def
	if python3 scripts/check_floorplan.py --def $(BUILD)/check_selftest/turned.def --flow $(FLOW_DIR) \
	    --report $(BUILD)/check_selftest/check_floorplan.txt; then \
	  echo "check_floorplan passed a turned macro"; exit 1; fi
	grep '^FAIL macro orientation' $(BUILD)/check_selftest/check_floorplan.txt

# Revision B0: two functional ECOs on A0's final database. A0's RTL and scripts stay as they are; the
# RTL, model and bench changes are patches in eco/, applied to copies of the sources.
B0_COPY := rtl model tests tb design.json constraints
B0_ECO_SCRIPTS := $(addprefix $(FLOW_DIR)/,corners.tcl constraints.tcl grant_loop.tcl repair.tcl eco_lib.tcl)

# Sources up to each ECO: src1 with ECO 1's RTL, src2 with both ECOs and B0's model and bench
$(B0_DIR)/src1.key: eco/1_grant.patch FORCE
	$(call content_key,$(shell find $(B0_COPY) -type f | sort) $<,src1)

$(B0_DIR)/src1/rtl/files.f: $(B0_DIR)/src1.key
	rm -rf $(B0_DIR)/src1 && mkdir -p $(B0_DIR)/src1
	cp -r $(B0_COPY) $(B0_DIR)/src1/
	cd $(B0_DIR)/src1 && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/eco/1_grant.patch

$(B0_DIR)/src2.key: $(B0_DIR)/src1.key eco/2_tie.patch eco/3_verification.patch FORCE
	$(call content_key,$(B0_DIR)/src1.key eco/2_tie.patch eco/3_verification.patch,src2)

$(B0_DIR)/src2/rtl/files.f: $(B0_DIR)/src2.key $(B0_DIR)/src1/rtl/files.f
	rm -rf $(B0_DIR)/src2 && cp -r $(B0_DIR)/src1 $(B0_DIR)/src2
	cd $(B0_DIR)/src2 && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/eco/2_tie.patch
	cd $(B0_DIR)/src2 && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/eco/3_verification.patch

# Synthesis of each patched RTL, for the equivalence checker's stages and as sign-off's netlist of B0
$(B0_DIR)/synth%/synth.v: $(B0_DIR)/src%/rtl/files.f tools/synth.tcl $(FUNC_SDC)
	mkdir -p $(@D)
	sed -e 's/#.*//' -e '/^ *$$/d' -e 's|^|$(abspath $(B0_DIR))/src$*/|' $< > $(@D)/files.txt
	cd $(@D) && $(SYNTHESIZE) . files.txt $(CURDIR)/$(FUNC_SDC) > synth.log 2>&1 || { tail -20 synth.log; exit 1; }

# ECO 1 from A0's final database, ECO 2 from ECO 1's
$(B0_DIR)/eco1/inputs.key: $(FINAL_DIR)/final.odb $(FLOW_DIR)/eco_b0_grant.tcl FORCE
	$(call content_key,$(FINAL_DIR)/final.odb $(B0_ECO_SCRIPTS) $(FLOW_DIR)/eco_b0_grant.tcl $(FUNC_SDC),$(TOOL_VERSIONS))

$(B0_DIR)/eco1/eco1.odb: $(B0_DIR)/eco1/inputs.key
	cd $(B0_DIR)/eco1 && BASE_DB=$(abspath $(FINAL_DIR))/final.odb SDC_FILE=$(CURDIR)/$(FUNC_SDC) STAGE_DIR=. \
	  /usr/bin/time -f 'eco1: %e s wall, %M kB' $(LAYOUT) $(FLOW_DIR)/eco_b0_grant.tcl > eco1.log 2>&1 || { tail -20 eco1.log; exit 1; }
	@grep -h '^eco1' $(B0_DIR)/eco1/eco1.log

$(B0_DIR)/eco2/inputs.key: $(B0_DIR)/eco1/eco1.odb $(FLOW_DIR)/eco_b0_tie.tcl FORCE
	$(call content_key,$(B0_DIR)/eco1/eco1.odb $(B0_ECO_SCRIPTS) $(FLOW_DIR)/eco_b0_tie.tcl $(FUNC_SDC),$(TOOL_VERSIONS))

$(B0_DIR)/eco2/eco2.odb: $(B0_DIR)/eco2/inputs.key
	cd $(B0_DIR)/eco2 && BASE_DB=$(abspath $(B0_DIR))/eco1/eco1.odb SDC_FILE=$(CURDIR)/$(FUNC_SDC) STAGE_DIR=. \
	  /usr/bin/time -f 'eco2: %e s wall, %M kB' $(LAYOUT) $(FLOW_DIR)/eco_b0_tie.tcl > eco2.log 2>&1 || { tail -20 eco2.log; exit 1; }
	@grep -h '^eco2' $(B0_DIR)/eco2/eco2.log

$(B0_DIR)/eco1/eco1.def $(B0_DIR)/eco1/eco1_functional.v $(B0_DIR)/eco1/scan_chains.txt: $(B0_DIR)/eco1/eco1.odb ;
$(B0_DIR)/eco2/eco2.def $(B0_DIR)/eco2/eco2_functional.v $(B0_DIR)/eco2/scan_chains.txt: $(B0_DIR)/eco2/eco2.odb ;

# Each ECO proved equal to its patched RTL in functional mode
$(B0_DIR)/equiv1/equiv.pass: $(B0_DIR)/eco1/eco1_functional.v $(B0_DIR)/synth1/synth.v $(EQUIVALENCE)
	@rm -f $@
	/usr/bin/time -f 'equiv eco1: %e s wall, %M kB' $(EQUIVALENCE) $(B0_DIR)/equiv1 $(B0_DIR)/synth1/files.txt $< $(B0_DIR)/synth1/stages
	@touch $@

$(B0_DIR)/equiv2/equiv.pass: $(B0_DIR)/eco2/eco2_functional.v $(B0_DIR)/synth2/synth.v $(EQUIVALENCE)
	@rm -f $@
	/usr/bin/time -f 'equiv eco2: %e s wall, %M kB' $(EQUIVALENCE) $(B0_DIR)/equiv2 $(B0_DIR)/synth2/files.txt $< $(B0_DIR)/synth2/stages
	@touch $@

# B0's GDS and views from ECO 2's database, which is B0's final layout
$(B0_DIR)/final/final.gds: $(B0_DIR)/eco2/eco2.def $(FLOW_DIR)/gds_merge.py
	mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_DIR)/gds_merge.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	    $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
	  --gds $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
	  --empty fakeram --out $@ > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@cat $(@D)/gds.log

b0-eco: $(B0_DIR)/eco2/eco2.odb
b0-equiv: $(B0_DIR)/equiv1/equiv.pass $(B0_DIR)/equiv2/equiv.pass
b0-final: $(B0_DIR)/final/final.gds
B0_VIEWS_DIR := $(B0_DIR)/views
B0_DB := $(abspath $(B0_DIR))/eco2/eco2.odb
$(B0_VIEWS_DIR)/$(TOP).lef: $(B0_DIR)/eco2/eco2.odb $(FLOW_DIR)/views.tcl
	mkdir -p $(B0_VIEWS_DIR)/work
	cd $(B0_VIEWS_DIR)/work && VIEW=abstract VIEWS_DIR=.. FINAL_DB=$(B0_DB) STAGE_DIR=. \
	  $(LAYOUT) $(FLOW_DIR)/views.tcl > abstract.log 2>&1 || { tail -20 abstract.log; exit 1; }

$(B0_VIEWS_DIR)/$(TOP)_%.lib: $(B0_VIEWS_DIR)/$(TOP).lef $(FUNC_SDC)
	cd $(B0_VIEWS_DIR)/work && VIEW=liberty CORNERS=$* VIEWS_DIR=.. FINAL_DB=$(B0_DB) STAGE_DIR=. \
	  SDC_FILE=$(CURDIR)/$(FUNC_SDC) $(LAYOUT) $(FLOW_DIR)/views.tcl > liberty_$*.log 2>&1 || { tail -20 liberty_$*.log; exit 1; }

$(B0_VIEWS_DIR)/$(TOP)_%.sdc: $(B0_VIEWS_DIR)/$(TOP).lef constraints/%.sdc
	cd $(B0_VIEWS_DIR)/work && VIEW=sdc MODE=$* VIEWS_DIR=.. FINAL_DB=$(B0_DB) STAGE_DIR=. \
	  SDC_FILE=$(CURDIR)/constraints/$*.sdc $(LAYOUT) $(FLOW_DIR)/views.tcl > sdc_$*.log 2>&1 || { tail -20 sdc_$*.log; exit 1; }

$(B0_VIEWS_DIR)/$(TOP).gds: $(B0_DIR)/final/final.gds
	mkdir -p $(@D)
	cp $< $@

B0_VIEW_FILES := $(addprefix $(B0_VIEWS_DIR)/$(TOP),.gds .lef .v $(VIEW_CORNERS:%=_%.lib) $(VIEW_CORNERS:%=_%.spef) $(VIEW_MODES:%=_%.sdc))
b0-views: $(addprefix $(B0_VIEWS_DIR)/$(TOP),.gds .lef $(VIEW_CORNERS:%=_%.lib) $(VIEW_MODES:%=_%.sdc))
	@for file in $(B0_VIEW_FILES); do test -s $$file || { echo "views: $$file missing or empty"; exit 1; }; done
	@ls -l $(B0_VIEW_FILES)
b0-scan-shift: $(B0_DIR)/eco2/eco2.odb
	sh tools/scan_shift.sh $(B0_DIR)/eco2/eco2.v $(B0_DIR)/eco2/scan_chains.txt
b0-check-final: $(B0_DIR)/eco2/eco2.def $(PLACE_DIR)/placed.def
	python3 scripts/check_floorplan.py --def $< --placed-def $(PLACE_DIR)/placed.def --flow $(FLOW_DIR) --report $(B0_DIR)/check_floorplan.txt
b0-eco-limit: $(B0_DIR)/eco2/eco2.odb
	python3 scripts/check_eco_counts.py $(B0_DIR)/eco1/reports/eco1_counts.txt $(B0_DIR)/eco2/reports/eco2_counts.txt

# The count check must fail on an ECO that touched 501 instances
b0-eco-limit-selftest:
	mkdir -p $(B0_DIR)/eco_limit_selftest
	echo "eco9: 3 cells added, 0 removed, 400 moved, 101 resized, 5 nets routed again" > $(B0_DIR)/eco_limit_selftest/counts.txt
	if python3 scripts/check_eco_counts.py $(B0_DIR)/eco_limit_selftest/counts.txt; then \
	  echo "check_eco_counts passed 501 instances"; exit 1; fi

# B0's design description for sign-off from the root, with its sources in src2
$(B0_DIR)/design.json: $(B0_DIR)/src2/rtl/files.f scripts/b0_design.py
	python3 scripts/b0_design.py $(B0_DIR)/src2 $@

# Picture of B0 with the ECOs' new cells marked
$(B0_DIR)/final/final.png: $(B0_DIR)/eco2/eco2.def scripts/layout_picture.py
	mkdir -p $(@D)
	cat $(B0_DIR)/eco1/reports/eco1_new_cells.txt $(B0_DIR)/eco2/reports/eco2_new_cells.txt > $(@D)/eco_cells.txt
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/layout_picture.py --def $< --lef $(PICTURE_LEFS) --mark $(@D)/eco_cells.txt \
	  --out $@ > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
	@tail -1 $(@D)/picture.log

b0-design: $(B0_DIR)/design.json
b0-picture: $(B0_DIR)/final/final.png
.PHONY: b0-eco-limit-selftest b0-eco b0-equiv b0-final b0-views b0-scan-shift b0-check-final b0-eco-limit b0-design b0-picture

# Revision C0: B0's function laid out afresh at 1.25 GHz. Its sources are B0's patched copy with C0's own
# RTL files from c0/rtl put over it, and its constraints are those in constraints/c0. Its flow is this
# Makefile's, run again in its own folder with A0's outline and with the refusal ages among the grant
# loop's request registers. A0's and B0's sources, constraints and layouts stay as they are.
C0_DIR := $(BUILD)/c0
C0_SRC := $(C0_DIR)/src
C0_RTL := $(sort $(wildcard c0/rtl/*.sv))
# A0's outline, W x H of the L's bounding box in um, and A0's pins, which the frozen check holds against A0's
# layout
C0_OUTLINE := 323.136 268.920
# The grant loop keeps 150 ps in hand with the ages in, as A0's did for the order that B0 added
C0_LOOP_RESERVE := 150
# At most three SRAM clock gates on a tree net; the ECO stage takes unneeded hold-repair cells off setup paths
# under 15 ps and repairs setup to 10 ps (runs/c0_closure.rst)
C0_SRAM_GATES_PER_NET ?= 3
C0_HOLD_TRIM_AIM ?= 15
C0_ECO_SETUP_AIM ?= 10
# C0 holds more cells in A0's outline, so its synthesis takes the higher effort, whose smaller netlist keeps
# the placement within the utilization band (runs/c0_closure.rst)
C0_SYNTH_HIGH_EFFORT ?= 1
C0_MAKE = $(MAKE) --no-print-directory BUILD=$(C0_DIR)/flow SDC_DIR=constraints/c0 OUTLINE="$(C0_OUTLINE)" \
  GRANT_LOOP_AGES=1 GRANT_LOOP_RESERVE=$(C0_LOOP_RESERVE) SRAM_GATES_PER_NET=$(C0_SRAM_GATES_PER_NET) \
  HOLD_TRIM_AIM=$(C0_HOLD_TRIM_AIM) ECO_SETUP_AIM=$(C0_ECO_SETUP_AIM) SYNTH_HIGH_EFFORT=$(C0_SYNTH_HIGH_EFFORT) PINS_DEF=$(abspath $(FLOORPLAN_DIR))/floorplan.def \
  RTL_FILES="$(addprefix $(C0_SRC)/,$(RTL_FILES))"

$(C0_DIR)/src.key: $(B0_DIR)/src2.key $(C0_RTL) FORCE
	$(call content_key,$(B0_DIR)/src2.key $(C0_RTL),c0 $(notdir $(C0_RTL)))

$(C0_SRC)/rtl/files.f: $(C0_DIR)/src.key $(B0_DIR)/src2/rtl/files.f
	rm -rf $(C0_SRC) && cp -r $(B0_DIR)/src2 $(C0_SRC)
	$(if $(C0_RTL),cp $(C0_RTL) $(C0_SRC)/rtl/)

# C0's design description for sign-off: B0's, with clk at 0.800 ns in the clocks and in every bench run.
# At 800 ps a ring_clk cycle is 12.5 clk cycles. An update's transfer ends 75 clk cycles after its edge,
# and the transfer that the core's copy request starts ends at most 180.2 clk cycles after rst_n rises, so
# the core reset sweep runs from 0 to 76 and the ring update sweep from 0 to 181.
$(C0_DIR)/design.json: $(C0_SRC)/rtl/files.f scripts/b0_design.py
	python3 scripts/b0_design.py --period-ns 0.800 --sdc-dir constraints/c0 --sweep xfer_core=0:76 --sweep xfer_update=0:181 $(C0_SRC) $@

c0-src: $(C0_SRC)/rtl/files.f
c0-design: $(C0_DIR)/design.json

include c0/lockstep/lockstep.mk

# Any flow target of C0: make c0-place, c0-final, c0-views, c0-check-final, ... A0's floorplan gives the pins.
c0-%: $(C0_SRC)/rtl/files.f $(FLOORPLAN_DIR)/floorplan.odb FORCE
	$(C0_MAKE) $*
.PHONY: c0-src c0-design

# C0's RTL against B0's: the netlist synthesized from C0's RTL proved equal to B0's patched RTL in
# functional mode, with C0's synthesis stages as hints
c0-equiv-rtl: $(B0_DIR)/synth2/synth.v c0-synth $(FLOW_DIR)/functional_netlist.tcl
	mkdir -p $(C0_DIR)/equiv_rtl
	NETLIST=$(abspath $(C0_DIR))/flow/synth/synth.v OUT=$(abspath $(C0_DIR))/equiv_rtl/synth_functional.v \
	  $(LAYOUT) $(FLOW_DIR)/functional_netlist.tcl > $(C0_DIR)/equiv_rtl/functional.log 2>&1 || { tail -20 $(C0_DIR)/equiv_rtl/functional.log; exit 1; }
	/usr/bin/time -f 'equiv C0 against B0: %e s wall, %M kB' $(EQUIVALENCE) $(C0_DIR)/equiv_rtl/run $(B0_DIR)/synth2/files.txt \
	  $(C0_DIR)/equiv_rtl/synth_functional.v $(C0_DIR)/flow/synth/stages
.PHONY: c0-equiv-rtl

# C0's four-state reset check, on its own sources at 800 ps
c0-reset-x: $(C0_SRC)/rtl/files.f
	SOURCE_DIR=$(C0_SRC) OUT_DIR=$(C0_DIR)/reset_x sh tools/reset_x_check.sh +period_ns=0.800
.PHONY: c0-reset-x

# Sign-off of C0, as for A0: its layout, views and own checks, then the sign-off command's whole run, and
# the hold-repair cells by class on that run's parasitics, at most 4,000
C0_OWN_CHECKS := c0-check-final c0-check-bumps c0-scan-shift c0-scan-shift-selftest c0-reset-x c0-equiv-final c0-equiv-rtl \
  c0-lockstep c0-lockstep-selftest
signoff-c0: c0-views c0-design $(FINAL_DIR)/final.def
	@failed=""; \
	for check in $(C0_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	signoff run signoff/mmvd_c0.toml -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory c0-hold-classes HOLD_SIGNOFF=build/signoff/mmvd_c0 HOLD_MAX_CELLS=4000 || failed="$$failed hold-classes"; \
	if [ -n "$$failed" ]; then echo "C0 sign-off failed:$$failed"; exit 1; fi

# Revision C0 in CI: its sources against the lock, its design description and every bench run at 800 ps,
# its RTL proved equal to B0's, and the lockstep check's self-test
C0_FUNCTION_DIR ?= build/so_c0_function
ci-c0: $(C0_DIR)/design.json
	signoff run signoff/mmvd_c0.toml -j $(THREADS) --only lock,design,bench --out $(C0_FUNCTION_DIR)
	$(MAKE) --no-print-directory c0-equiv-rtl c0-lockstep-selftest
