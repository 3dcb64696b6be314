# ==============================================================================
# Makefile
# Synthesis, floorplan and placement of the decoder
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

THREADS ?= 8

# Build folder and floorplan settings. The notched macro builds under build
# with flow/floorplan_settings.tcl, and the compact derivative under
# build/compact with flow/compact_settings.tcl (make compact-TARGET).
OUT      ?= build
SETTINGS ?= flow/floorplan_settings.tcl
export FLOORPLAN_SETTINGS := $(SETTINGS)

# The RTL and the bench of the delivered macro are the frozen sources with
# the patches of eco/ applied to copies in $(OUT)/sources.
SOURCE_RTL      := $(sort $(wildcard rtl/*.v))
SOURCES         := $(OUT)/sources
SOURCES_DESIGN  := $(SOURCES)/design.json
SOURCE_PATCH    ?= eco/dropped_rtl.patch
SOURCE_TB_PATCH ?= eco/dropped_tb.patch eco/status_order_tb.patch
RTL             ?= $(patsubst rtl/%,$(SOURCES)/rtl/%,$(SOURCE_RTL))

BUILD         := $(OUT)/flow
RESULTS       := $(BUILD)/results
LOGS          := $(BUILD)/logs
REPORTS       := $(BUILD)/reports
HASHES        := $(BUILD)/hashes
ORFS_WORK     := $(BUILD)/orfs
ORFS_RESULTS  := $(ORFS_WORK)/results/ihp-sg13g2/hccc_decoder/base

SYNTH_NETLIST := $(OUT)/synth/hccc_decoder.synth.v
FLOORPLAN_ODB := $(OUT)/floorplan/hccc_decoder.odb
PLACED_ODB    := $(OUT)/place/hccc_decoder.odb

PLATFORM_DIR  := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS         := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
LEFS          := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                 $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
SLOW_LIBS     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
FAST_LIBS     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

SDC           := constraints/flow.sdc constraints/common.sdc
STAGE_COMMON  := flow/load.tcl flow/corners.tcl flow/common.tcl flow/detail_place.tcl $(SETTINGS) $(SDC) \
                 $(LEFS) $(SLOW_LIBS) $(FAST_LIBS)

export THREADS
export SDC_FILE   := constraints/flow.sdc
export STAGE_DIR  := $(RESULTS)
export REPORT_DIR := $(REPORTS)

OPENROAD := openroad -exit -no_init
ORFS     := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
            WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) VERILOG_FILES="$(RTL)"

# Stage runtimes
timed = start=$$SECONDS; $(1); echo "$(2) $$((SECONDS - start)) s" >> $(LOGS)/runtimes.txt

# A stamp holds a hash of its inputs and of its stage's command, and changes
# only with their content, so a stage reruns when an input's content or its
# command changes, not a date. The command is the stage's recipe as written
# (NAME_recipe) with the macros and settings that it names (NAME_uses).
define newline


endef

stage_command = $(value $(1)_recipe)$(foreach name,$($(1)_uses),$(newline)$(name) = $(value $(name)))

$(HASHES)/%.sha: FORCE
	$(shell mkdir -p $(@D))$(file >$(@:.sha=.command),$(call stage_command,$*))
	@scripts/input_hash.sh $@ $(@:.sha=.command) $(filter-out FORCE,$^)

.PHONY: all sources synth floorplan place ci-flow check-flow check-floorplan clean FORCE
all: place

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# Patched copies of the RTL and the bench, and the design file that names
# them for sign-off
define patch_sources
	rm -rf $(1)/rtl $(1)/tb
	mkdir -p $(1)/tb
	cp -r rtl $(1)/rtl
	cp tb/hccc_decoder_tb.sv $(1)/tb/
	$(foreach patch,$(2) $(3),patch -s -p1 -d $(1) < $(patch);)
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	    design["files"] = ["$(1)/" + name for name in design["files"]]; \
	    design["bench"]["files"] = ["$(1)/" + name for name in design["bench"]["files"]]; \
	    json.dump(design, open("$(1)/design.json", "w"), indent=2)'
endef

sources: $(SOURCES_DESIGN)

$(HASHES)/sources.sha: $(SOURCE_RTL) tb/hccc_decoder_tb.sv design.json $(SOURCE_PATCH) $(SOURCE_TB_PATCH)

define sources_recipe
	$(call patch_sources,$(SOURCES),$(SOURCE_PATCH),$(SOURCE_TB_PATCH))
endef
sources_uses := patch_sources

$(SOURCES_DESIGN): $(HASHES)/sources.sha
	$(sources_recipe)

$(filter $(SOURCES)/%,$(RTL)): $(SOURCES_DESIGN) ;

# The passthrough run with seeds beyond the sign-off's entries, whose
# number the specification's limits cap at 12
BENCH_SEEDS ?= 1 5 7

.PHONY: bench-seeds
bench-seeds: $(SOURCES_DESIGN)
	scripts/bench_seeds.sh $(SOURCES) $(OUT)/bench_seeds passthrough $(BENCH_SEEDS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(SYNTH_NETLIST)

$(HASHES)/synth.sha: $(RTL) flow/config.mk flow/synth.tcl $(SDC) $(SLOW_LIBS)

define synth_recipe
	@mkdir -p $(LOGS) $(@D)
	$(ORFS) clean_synth > /dev/null
	$(call timed,TMPDIR=/tmp $(ORFS) synth > $(LOGS)/1_synth.log 2>&1,synth)
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	python3 scripts/cell_count.py $@ $(SLOW_LIBS) | tee $(@D)/cell_count.txt
endef
synth_uses := ORFS timed THREADS

$(SYNTH_NETLIST): $(HASHES)/synth.sha
	$(synth_recipe)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

floorplan: $(FLOORPLAN_ODB)

$(HASHES)/floorplan.sha: $(SYNTH_NETLIST) flow/floorplan.tcl $(STAGE_COMMON)

define floorplan_recipe
	@mkdir -p $(LOGS) $(@D)
	$(call timed,SYNTH_NETLIST=$(SYNTH_NETLIST) $(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_1_floorplan.log 2>&1,floorplan)
endef
floorplan_uses := OPENROAD timed THREADS

$(RESULTS)/2_1_floorplan.odb: $(HASHES)/floorplan.sha
	$(floorplan_recipe)

$(HASHES)/pdn.sha: $(RESULTS)/2_1_floorplan.odb flow/pdn.tcl $(STAGE_COMMON)

define pdn_recipe
	@mkdir -p $(@D)
	$(call timed,$(OPENROAD) flow/pdn.tcl > $(LOGS)/2_2_pdn.log 2>&1,pdn)
	cp $(RESULTS)/2_2_pdn.odb $@
endef
pdn_uses := OPENROAD timed THREADS

$(FLOORPLAN_ODB): $(HASHES)/pdn.sha
	$(pdn_recipe)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

place: $(PLACED_ODB)

$(HASHES)/place.sha: $(FLOORPLAN_ODB) flow/place.tcl flow/scan_chains.tcl flow/spares.tcl $(STAGE_COMMON)

define place_recipe
	@mkdir -p $(REPORTS) $(@D)
	$(call timed,$(OPENROAD) flow/place.tcl > $(LOGS)/3_place.log 2>&1,place)
	cp $(RESULTS)/3_3_place_detail.odb $@
	cp $(REPORTS)/place_timing.rpt $(@D)/timing.rpt
	klayout -zz -r scripts/layout_image.py -rd def_file=$(RESULTS)/3_3_place_detail.def \
	    -rd image=$(@D)/hccc_decoder.png -rd width=2000 -rd lefs="$(LEFS)"
endef
place_uses := OPENROAD timed THREADS

$(PLACED_ODB): $(HASHES)/place.sha
	$(place_recipe)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check-flow: $(PLACED_ODB)
	CHECK_ODB=$(PLACED_ODB) $(OPENROAD) scripts/check_flow.tcl 2>&1 | tee $(LOGS)/check_flow.log

check-floorplan: $(PLACED_ODB) $(FLOORPLAN_ODB)
	PLACED_ODB=$(PLACED_ODB) FLOORPLAN_ODB=$(RESULTS)/2_1_floorplan.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

ci-flow: check-flow

clean:
	rm -rf $(BUILD) $(OUT)/synth $(OUT)/floorplan $(OUT)/place

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

CTS_ODB      := $(OUT)/cts/hccc_decoder.odb
ROUTED_ODB   := $(OUT)/route/hccc_decoder.odb
ECO_ODB      := $(OUT)/eco/hccc_decoder.odb
FINAL_ODB    := $(OUT)/final/hccc_decoder.odb
FINAL_DEF    := $(OUT)/final/hccc_decoder.def
FINAL_GDS    := $(OUT)/final/hccc_decoder.gds
PNR_COMMON   := $(STAGE_COMMON) flow/report.tcl flow/spares.tcl

.PHONY: cts global-route route eco final gds
cts: $(CTS_ODB)

$(HASHES)/cts.sha: $(PLACED_ODB) flow/cts.tcl flow/late_branches.tcl $(PNR_COMMON)

define cts_recipe
	@mkdir -p $(REPORTS) $(@D)
	$(call timed,PLACED_ODB=$(PLACED_ODB) $(OPENROAD) flow/cts.tcl > $(LOGS)/4_cts.log 2>&1,cts)
	cp $(RESULTS)/4_cts.odb $@
	cp $(REPORTS)/cts.rpt $(@D)/timing.rpt
endef
cts_uses := OPENROAD timed THREADS

$(CTS_ODB): $(HASHES)/cts.sha
	$(cts_recipe)

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Global routing stops the flow when it overflows or when setup is far from
# met, so that detailed routing starts only on a database worth routing.
global-route: $(RESULTS)/5_1_grt.odb

$(HASHES)/global_route.sha: $(CTS_ODB) flow/global_route.tcl $(PNR_COMMON)

define global_route_recipe
	@mkdir -p $(REPORTS)
	$(call timed,CTS_ODB=$(CTS_ODB) $(OPENROAD) flow/global_route.tcl > $(LOGS)/5_1_global_route.log 2>&1,global_route)
endef
global_route_uses := OPENROAD timed THREADS

$(RESULTS)/5_1_grt.odb: $(HASHES)/global_route.sha
	$(global_route_recipe)

route: $(ROUTED_ODB)

$(HASHES)/detail_route.sha: $(RESULTS)/5_1_grt.odb flow/detail_route.tcl $(PNR_COMMON)

define detail_route_recipe
	@mkdir -p $(REPORTS) $(@D)
	$(call timed,$(OPENROAD) flow/detail_route.tcl > $(LOGS)/5_2_detail_route.log 2>&1,detail_route)
	cp $(RESULTS)/5_2_route.odb $@
	cp $(REPORTS)/route.rpt $(@D)/timing.rpt
	klayout -zz -r scripts/layout_image.py -rd def_file=$(RESULTS)/5_2_route.def \
	    -rd image=$(@D)/hccc_decoder.png -rd width=2000 -rd lefs="$(LEFS)"
endef
detail_route_uses := OPENROAD timed THREADS

$(ROUTED_ODB): $(HASHES)/detail_route.sha
	$(detail_route_recipe)

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# The stage rewrites the database unchanged when nothing fails. It loads the
# typical corner too, where the SRAMs' input slew limits are tightest.
eco: $(ECO_ODB)

$(HASHES)/eco.sha: $(ROUTED_ODB) flow/eco.tcl flow/late_branches.tcl $(PNR_COMMON)

# The stage runs three times. A round's new cells are sized before their
# nets are routed, on wire load models, and once routed some of those paths
# miss again, so each later round repairs them on the round before's
# extraction. The first round's hold buffers needed the second; in the
# trial build of release 1.3, the second round's fanout repair put a buffer
# (fanout5810) on a path with +0.373 ns, which read -0.151 ns once routed,
# and needed the third. A round with nothing to repair changes nothing.
ECO_ROUND = ROUTED_ODB=$(1) ECO_SPEF=$(2) ECO_NAME=$(3) TIMING_CORNERS="slow typ fast" \
            $(OPENROAD) flow/eco.tcl > $(LOGS)/$(3).log 2>&1

define eco_recipe
	@mkdir -p $(REPORTS) $(@D)
	$(call timed,$(call ECO_ROUND,$(ROUTED_ODB),$(RESULTS)/5_2_route,5_3_eco_1),eco_1)
	$(call timed,$(call ECO_ROUND,$(RESULTS)/5_3_eco_1.odb,$(RESULTS)/5_3_eco_1,5_3_eco_2),eco_2)
	$(call timed,$(call ECO_ROUND,$(RESULTS)/5_3_eco_2.odb,$(RESULTS)/5_3_eco_2,5_3_eco),eco_3)
	cp $(RESULTS)/5_3_eco.odb $@
	cp $(REPORTS)/5_3_eco_1.rpt $(@D)/timing_1.rpt
	cp $(REPORTS)/5_3_eco_2.rpt $(@D)/timing_2.rpt
	cp $(REPORTS)/5_3_eco.rpt $(@D)/timing.rpt
endef
eco_uses := ECO_ROUND OPENROAD timed THREADS

$(ECO_ODB): $(HASHES)/eco.sha
	$(eco_recipe)

# ------------------------------------------------------------------------------
# Final database and GDS
# ------------------------------------------------------------------------------

final: $(FINAL_ODB)

$(HASHES)/final.sha: $(ECO_ODB) flow/finish.tcl $(PNR_COMMON)

define final_recipe
	@mkdir -p $(REPORTS) $(@D)
	$(call timed,ECO_ODB=$(ECO_ODB) $(OPENROAD) flow/finish.tcl > $(LOGS)/6_final.log 2>&1,final)
	cp $(RESULTS)/6_final.def $(FINAL_DEF)
	cp $(RESULTS)/6_final.odb $@
endef
final_uses := OPENROAD timed THREADS

$(FINAL_ODB): $(HASHES)/final.sha
	$(final_recipe)

# The layout is streamed from the DEF, with the kit's cell and SRAM layouts
# merged in. The technology file names its LEFs relative to the DEF's real
# folder, and KLayout takes the DEF by that path too, so that a build folder
# reached through a symbolic link finds them. A stream that misses them, and
# with them every via, fails the rule.
#
# KLayout dates the library and each cell with the time of writing.
# scripts/gds_stamp.py sets those dates to zero, so that the same DEF gives
# the same GDS, byte for byte.
GDS_FILES  := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
GDS_EMPTY  := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# Stream of DEF $(1) to GDS $(2), logged in $(3)
define stream_gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $(dir $(2))hccc_decoder.lyt --lef-files $(LEFS) --reference-dir $(dir $(realpath $(1))) \
	    --map-files $(PLATFORM_DIR)/sg13g2.map
	$(call timed,GDS_ALLOW_EMPTY='$(GDS_EMPTY)' klayout -zz -rd design_name=hccc_decoder \
	    -rd in_def=$(realpath $(1)) -rd in_files="$(GDS_FILES)" -rd seal_file= -rd out_file=$(basename $(2))_stream.gds \
	    -rd tech_file=$(dir $(2))hccc_decoder.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	    > $(3) 2>&1,gds)
	@if grep -q -E 'Macro not found in LEF file|Invalid via name' $(3); then \
	    echo "KLayout did not find the LEFs, see $(3)"; exit 1; fi
	python3 scripts/gds_stamp.py $(basename $(2))_stream.gds $(2)
	rm $(basename $(2))_stream.gds
endef

gds: $(FINAL_GDS)

$(HASHES)/gds.sha: $(FINAL_ODB) $(GDS_FILES) $(LEFS) $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map \
                   scripts/gds_stamp.py

define gds_recipe
	$(call stream_gds,$(FINAL_DEF),$@,$(LOGS)/6_gds.log)
endef
gds_uses := stream_gds timed GDS_FILES GDS_EMPTY

$(FINAL_GDS): $(HASHES)/gds.sha
	$(gds_recipe)

# Pictures of macros, notch, pins and placed cells, of the clock-tree
# buffers and gates by cell size, and of the spare cells by kind, with no
# routing
FLOORPLAN_PNG  := $(OUT)/final/hccc_decoder_floorplan.png
CLOCK_TREE_PNG := $(OUT)/final/hccc_decoder_clock_tree.png
SPARE_PNG      := $(OUT)/final/hccc_decoder_spares.png

.PHONY: picture
picture: $(FLOORPLAN_PNG) $(CLOCK_TREE_PNG) $(SPARE_PNG)

$(FLOORPLAN_PNG): $(FINAL_ODB) scripts/floorplan_image.py scripts/layout_picture.py
	klayout -zz -r scripts/floorplan_image.py -rd def_file=$(FINAL_DEF) \
	    -rd image=$@ -rd width=900 -rd lefs="$(LEFS)"

$(CLOCK_TREE_PNG): $(FINAL_ODB) scripts/clock_tree_image.py scripts/layout_picture.py
	klayout -zz -r scripts/clock_tree_image.py -rd def_file=$(FINAL_DEF) \
	    -rd image=$@ -rd width=1400 -rd lefs="$(LEFS)"

$(SPARE_PNG): $(FINAL_ODB) scripts/spare_image.py scripts/layout_picture.py
	klayout -zz -r scripts/spare_image.py -rd def_file=$(FINAL_DEF) \
	    -rd image=$@ -rd width=1400 -rd lefs="$(LEFS)"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

VIEWS        := $(OUT)/views
HANDOFF_ODB  := $(OUT)/final/hccc_decoder.odb
HANDOFF_GDS  := $(OUT)/final/hccc_decoder.gds
VIEW_CORNERS := slow typ fast
VIEW_FILES   := $(VIEWS)/hccc_decoder.lef $(VIEWS)/hccc_decoder.v $(VIEWS)/hccc_decoder.sdc \
                $(VIEWS)/work/model.sdc $(foreach c,$(VIEW_CORNERS),$(VIEWS)/hccc_decoder_$(c).spef)
VIEW_LIBS    := $(foreach c,$(VIEW_CORNERS),$(VIEWS)/hccc_decoder_$(c).lib)

.PHONY: views
views: $(VIEW_FILES) $(VIEW_LIBS) $(VIEWS)/hccc_decoder_shift.sdc $(VIEWS)/hccc_decoder.gds \
       $(VIEWS)/hccc_decoder_spares.csv

# The views' stamps sit beside them, since VIEWS names the ECO's folder too.
VIEW_STAMPS := $(VIEWS)/stamps

$(VIEW_STAMPS)/%.sha: FORCE
	$(shell mkdir -p $(@D))$(file >$(@:.sha=.command),$(call stage_command,views_$(firstword $(subst -, ,$*))))
	@scripts/input_hash.sh $@ $(@:.sha=.command) $(filter-out FORCE,$^)

$(VIEW_STAMPS)/main.sha: $(HANDOFF_ODB) flow/views.tcl flow/report.tcl flow/corners.tcl scripts/abstract_lef.py $(SETTINGS) \
                         constraints/func.sdc constraints/common.sdc

define views_main_recipe
	@mkdir -p $(VIEWS)/work
	VIEWS_ODB=$(HANDOFF_ODB) VIEWS_DIR=$(VIEWS) $(OPENROAD) flow/views.tcl > $(VIEWS)/work/views.log 2>&1
	python3 scripts/abstract_lef.py $(VIEWS)/work/abstract.lef $(VIEWS)/work/outline.json $(VIEWS)/hccc_decoder.lef
endef
views_main_uses := OPENROAD THREADS

$(VIEW_FILES) &: $(VIEW_STAMPS)/main.sha
	$(views_main_recipe)

# Each corner in a session of its own
$(foreach c,$(VIEW_CORNERS),$(VIEW_STAMPS)/liberty-$(c).sha): $(VIEW_STAMPS)/liberty-%.sha: \
    $(VIEWS)/hccc_decoder_%.spef $(VIEWS)/work/model.sdc $(HANDOFF_ODB) flow/views_liberty.tcl

define views_liberty_recipe
	VIEWS_ODB=$(HANDOFF_ODB) VIEWS_DIR=$(VIEWS) VIEWS_CORNER=$* \
	    $(OPENROAD) flow/views_liberty.tcl > $(VIEWS)/work/liberty_$*.log 2>&1
	test -s $@
endef
views_liberty_uses := OPENROAD THREADS

$(VIEWS)/hccc_decoder_%.lib: $(VIEW_STAMPS)/liberty-%.sha
	$(views_liberty_recipe)

# Shift mode, beside the functional hccc_decoder.sdc
$(VIEW_STAMPS)/shift.sha: $(VIEWS)/hccc_decoder_typ.spef $(HANDOFF_ODB) flow/views_sdc.tcl constraints/shift.sdc \
                          constraints/common.sdc

define views_shift_recipe
	VIEWS_ODB=$(HANDOFF_ODB) VIEWS_DIR=$(VIEWS) VIEWS_MODE=shift \
	    $(OPENROAD) flow/views_sdc.tcl > $(VIEWS)/work/sdc_shift.log 2>&1
	test -s $@
endef
views_shift_uses := OPENROAD THREADS

$(VIEWS)/hccc_decoder_shift.sdc: $(VIEW_STAMPS)/shift.sha
	$(views_shift_recipe)

$(VIEWS)/hccc_decoder.gds: $(HANDOFF_GDS)
	cp $< $@

# Spare cells by name, master, place, clock and tie cells
$(VIEW_STAMPS)/spares.sha: $(HANDOFF_ODB) scripts/spare_map.tcl flow/spares.tcl

define views_spares_recipe
	@mkdir -p $(VIEWS)/work
	SPARE_ODB=$(HANDOFF_ODB) SPARE_MAP=$@ $(OPENROAD) scripts/spare_map.tcl > $(VIEWS)/work/spares.log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(VIEWS)/work/spares.log; rm -f $@; exit 1; }
endef
views_spares_uses := OPENROAD

$(VIEWS)/hccc_decoder_spares.csv: $(VIEW_STAMPS)/spares.sha
	$(views_spares_recipe)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The command judges the final database and GDS in both modes, and the own
# checks run whatever it gives. Either failing fails the target.
# SIGNOFF_ARGS passes options such as --record or -j to the command.
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-base
signoff-base: $(FINAL_GDS) views
	@mkdir -p build/signoff
	@status=0; \
	signoff run signoff/hccc_decoder.toml $(SIGNOFF_ARGS) > build/signoff/run.log 2>&1 || status=1; \
	tail -n 1 build/signoff/run.log; \
	$(MAKE) --no-print-directory signoff-scripts || status=1; \
	exit $$status

signoff: signoff-base

# The 120 MHz grade is judged on the same layout under its own name and in a
# folder of its own, so that the 125 MHz report stays. The bench takes the
# first period it is given, so the workload runs at the grade's 8.333 ns.
GRADE_120_OUT ?= build/signoff-120

.PHONY: signoff-120
signoff-120: $(FINAL_GDS) views
	signoff run signoff/hccc_decoder.toml --only slack,clocks,electrical,power,ir \
	    -D variant=-120 -D func_sdc=constraints/func_120.sdc \
	    -D workload="test=workload +period_ns=8.333" --out $(GRADE_120_OUT) \
	    > $(GRADE_120_OUT).log 2>&1 || { tail -n 1 $(GRADE_120_OUT).log; exit 1; }
	tail -n 1 $(GRADE_120_OUT).log

# ------------------------------------------------------------------------------
# Own sign-off checks
# ------------------------------------------------------------------------------

# The checks run on what exists and build nothing. Without the final database
# the layout checks take the newest one, and the view checks fail.
CHECKS        := $(OUT)/checks
OWN_CHECKS    := check-utilization check-xprop check-scan check-passthrough check-clock \
                 check-liberty check-abutment check-layout check-spares
HAVE_FINAL     = $(wildcard $(HANDOFF_ODB))
LATEST_ODB     = $(firstword $(wildcard $(HANDOFF_ODB) $(OUT)/eco/hccc_decoder.odb \
                 $(OUT)/route/hccc_decoder.odb $(OUT)/cts/hccc_decoder.odb) $(PLACED_ODB))
SCAN_NETLIST   = $(if $(HAVE_FINAL),$(VIEWS)/hccc_decoder.v,$(CHECKS)/scan/hccc_decoder.v)
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: signoff-scripts $(OWN_CHECKS)

check-utilization:
	@mkdir -p $(CHECKS)
	START_ODB=$(FLOORPLAN_ODB) LAYOUT_ODB=$(LATEST_ODB) $(OPENROAD) scripts/check_utilization.tcl 2>&1 \
	    | grep -E '^(PASS|FAIL|INFO|Error)' | tee $(CHECKS)/$@.log

XPROP_PATCH ?= $(SOURCE_PATCH)

check-xprop:
	@mkdir -p $(CHECKS)
	python3 scripts/check_xprop.py --work $(CHECKS)/xprop $(if $(XPROP_PATCH),--patch $(XPROP_PATCH)) 2>&1 \
	    | tee $(CHECKS)/$@.log

check-scan:
	@mkdir -p $(CHECKS)/scan
	$(if $(HAVE_FINAL),,NETLIST_ODB=$(LATEST_ODB) NETLIST_OUT=$(SCAN_NETLIST) \
	    $(OPENROAD) scripts/write_netlist.tcl > $(CHECKS)/scan/netlist.log 2>&1)
	python3 scripts/check_scan.py $(SCAN_NETLIST) --work $(CHECKS)/scan 2>&1 | tee $(CHECKS)/$@.log

# The bench log comes from the sign-off folder of the build that is judged.
SIGNOFF_DIR ?= build/signoff

check-passthrough:
	@mkdir -p $(CHECKS)
	python3 scripts/check_passthrough.py $(SIGNOFF_DIR) 2>&1 | tee $(CHECKS)/$@.log

check-clock:
	@mkdir -p $(CHECKS)/clock
	@( failed=""; \
	for corner in $(VIEW_CORNERS); do \
	    log=$(CHECKS)/clock/$$corner.log; \
	    CLOCK_CORNER=$$corner CLOCK_ODB=$(LATEST_ODB) \
	        CLOCK_SPEF=$(if $(HAVE_FINAL),$(VIEWS)/hccc_decoder_$$corner.spef) \
	        $(OPENROAD) scripts/check_clock.tcl > $$log 2>&1 || failed="$$failed $$corner"; \
	    grep -E '^(PASS|FAIL|INFO|Error)' $$log || echo "FAIL  $$corner: no verdict in $$log"; \
	done; \
	if [ -z "$$failed" ]; then \
	    echo "PASS  check-clock: $(LATEST_ODB) at $(VIEW_CORNERS)"; \
	else \
	    echo "FAIL  check-clock: $(LATEST_ODB) misses at$$failed"; exit 1; \
	fi ) 2>&1 | tee $(CHECKS)/$@.log

check-liberty:
	@mkdir -p $(CHECKS)
	python3 scripts/check_liberty.py --odb $(HANDOFF_ODB) --views $(VIEWS) --work $(CHECKS)/liberty \
	    2>&1 | tee $(CHECKS)/$@.log

check-abutment:
	@mkdir -p $(CHECKS)
	python3 scripts/check_abutment.py --views $(VIEWS) --work $(CHECKS)/abutment 2>&1 | tee $(CHECKS)/$@.log

check-layout:
	@mkdir -p $(CHECKS)
	$(LAYOUT_PYTHON) scripts/check_layout.py --gds $(HANDOFF_GDS) --lef $(VIEWS)/hccc_decoder.lef --settings $(SETTINGS) \
	    2>&1 | tee $(CHECKS)/$@.log

check-spares:
	@mkdir -p $(CHECKS)
	SPARE_ODB=$(LATEST_ODB) SPARE_MAP=$(CHECKS)/hccc_decoder_spares.csv $(OPENROAD) scripts/spare_map.tcl 2>&1 \
	    | grep -E '^(PASS|FAIL|INFO|Error)' | tee $(CHECKS)/$@.log

# Every check runs, whatever the others give, and the summary takes the last
# verdict line of each log.
signoff-scripts:
	@mkdir -p $(CHECKS)
	@$(if $(HAVE_FINAL),$(MAKE) --no-print-directory views || echo "FAIL  views",echo "INFO  no final database, views not built")
	@for check in $(OWN_CHECKS); do \
	    rm -f $(CHECKS)/$$check.log; \
	    $(MAKE) --no-print-directory $$check || true; \
	done
	@echo "Own sign-off checks"
	@for check in $(OWN_CHECKS); do \
	    verdict=$$(grep -E "^(PASS|FAIL)  $$check" $(CHECKS)/$$check.log 2>/dev/null | tail -n 1 || true); \
	    echo "$${verdict:-FAIL  $$check: no verdict}"; \
	done | tee $(CHECKS)/summary.txt
	@! grep -q '^FAIL' $(CHECKS)/summary.txt

# ------------------------------------------------------------------------------
# Metal-only ECO
# ------------------------------------------------------------------------------

# A patch in eco/ is applied to a copy of the RTL, which is synthesized as
# the design is. The changed logic, written against nets of the final
# database in a change netlist, is mapped on the spare kinds as one netlist
# and proved equal to the patched synthesis with the base's cones included.
# It is wired on the spares of the final database and routed with every
# other wire held, so that only metal and via masks change. The ECO has a
# sign-off configuration of its own, which judges the patched RTL and bench
# copies, and runs the own checks on its database. The trial patch of the
# rehearsals (make eco-trial) leaves the function equal.
METAL_PATCH     ?= eco/dropped_rtl.patch
METAL_TB_PATCH  ?= eco/dropped_tb.patch
METAL_CHANGE    ?= eco/dropped_change.v
METAL_REGISTERS ?=
METAL_SETTINGS  ?= eco/dropped.tcl
# Spare clusters within reach of the change, whose gates the mapping is
# held to (specification, section 11)
METAL_CLUSTERS  ?= 6
METAL_DIR       ?= $(OUT)/eco_metal
METAL_STAMPS    := $(METAL_DIR)/stamps
METAL_WORK      := $(METAL_DIR)/work
METAL_SYNTH     := $(METAL_DIR)/hccc_decoder.synth.v
METAL_DESIGN    := $(METAL_DIR)/design.json
METAL_ODB       := $(METAL_DIR)/final/hccc_decoder.odb
METAL_DEF       := $(METAL_DIR)/final/hccc_decoder.def
METAL_GDS       := $(METAL_DIR)/final/hccc_decoder.gds
METAL_RTL       := $(patsubst rtl/%,$(METAL_DIR)/rtl/%,$(SOURCE_RTL))
METAL_OUT       ?= build/signoff-eco
# The change starts from the base's final database and DEF under names of
# their own, since the ECO's views and checks run with HANDOFF_ODB and
# FINAL_DEF set to the ECO's database, and the stage must not then take
# its own result for its start.
METAL_BASE_ODB  := $(OUT)/final/hccc_decoder.odb
METAL_BASE_DEF  := $(OUT)/final/hccc_decoder.def

.PHONY: eco-sources eco-synth eco-metal eco-signoff eco-trial

$(METAL_STAMPS)/%.sha: FORCE
	$(shell mkdir -p $(@D))$(file >$(@:.sha=.command),$(call stage_command,metal_$*))
	@scripts/input_hash.sh $@ $(@:.sha=.command) $(filter-out FORCE,$^)

# Patched copies of the RTL and the bench, and the design file that names
# them for the ECO's sign-off
eco-sources: $(METAL_DESIGN)

$(METAL_STAMPS)/sources.sha: $(SOURCE_RTL) tb/hccc_decoder_tb.sv design.json $(METAL_PATCH) $(METAL_TB_PATCH)

define metal_sources_recipe
	$(call patch_sources,$(METAL_DIR),$(METAL_PATCH),$(METAL_TB_PATCH))
endef
metal_sources_uses := patch_sources

$(METAL_DESIGN): $(METAL_STAMPS)/sources.sha
	$(metal_sources_recipe)

eco-synth: $(METAL_SYNTH)

$(METAL_STAMPS)/synth.sha: $(METAL_DESIGN) $(SOURCE_RTL) $(METAL_PATCH) flow/config.mk flow/synth.tcl $(SDC) $(SLOW_LIBS)

define metal_synth_recipe
	rm -rf $(METAL_DIR)/orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	    WORK_HOME=$(METAL_DIR)/orfs NUM_CORES=$(THREADS) VERILOG_FILES="$(METAL_RTL)" synth \
	    > $(METAL_DIR)/synth.log 2>&1
	cp $(METAL_DIR)/orfs/results/ihp-sg13g2/hccc_decoder/base/1_2_yosys.v $@
endef
metal_synth_uses := THREADS

$(METAL_SYNTH): $(METAL_STAMPS)/synth.sha
	$(metal_synth_recipe)

# The change is mapped and proved before any spare is taken. The base's
# netlist, written from the start database, supplies the cones of the nets
# that the change netlist reads. Registers listed in METAL_REGISTERS, one
# NAME=KINDS a line, have their whole cones mapped instead.
METAL_BASE_NETLIST := $(METAL_WORK)/base.v

$(METAL_STAMPS)/base_netlist.sha: $(METAL_BASE_ODB) scripts/write_netlist.tcl

define metal_base_netlist_recipe
	@mkdir -p $(METAL_WORK)
	NETLIST_ODB=$(METAL_BASE_ODB) NETLIST_OUT=$@ $(OPENROAD) scripts/write_netlist.tcl > $(METAL_WORK)/base_netlist.log 2>&1
endef
metal_base_netlist_uses := OPENROAD

$(METAL_BASE_NETLIST): $(METAL_STAMPS)/base_netlist.sha
	$(metal_base_netlist_recipe)

$(METAL_STAMPS)/cones.sha: $(METAL_SYNTH) $(METAL_BASE_NETLIST) $(METAL_CHANGE) $(METAL_REGISTERS) \
                           scripts/eco_cones.py flow/spares.tcl

define metal_cones_recipe
	@mkdir -p $(METAL_WORK)
	registers=(); \
	$(if $(METAL_REGISTERS),while read -r line; do \
	    [[ -z "$$line" || "$$line" == \#* ]] || registers+=(--register "$$line"); \
	done < $(METAL_REGISTERS);) \
	python3 scripts/eco_cones.py --netlist $(METAL_SYNTH) "$${registers[@]}" \
	    $(if $(METAL_CHANGE),--change $(METAL_CHANGE)) $(if $(METAL_CLUSTERS),--clusters $(METAL_CLUSTERS)) \
	    --base-netlist $(METAL_BASE_NETLIST) \
	    --liberty $(firstword $(SLOW_LIBS)) --kinds flow/spares.tcl --out $@ --work $(METAL_WORK)/cones \
	    | tee $(METAL_WORK)/cones.log
endef
metal_cones_uses := METAL_CLUSTERS

$(METAL_WORK)/cones.json: $(METAL_STAMPS)/cones.sha
	$(metal_cones_recipe)

eco-metal: $(METAL_GDS)

# The change is made and routed in passes, up to METAL_PASSES. A pass whose
# router leaves a marker at the output of a spare in use names that spare
# (blocked_spares.txt), and the next pass assigns the change again without
# it. A marker between a routed net and a held signal net at a pin of the
# base names the held net (blocking_nets.txt), which the next pass routes
# again too; a clock net is never released. A gate input over the antenna
# ratio (antenna_pins.txt) has a spare diode set aside for it in the next
# such pass. Spares whose outputs the base's wires leave no free Via1 place
# are never taken (scripts/spare_access.py).
METAL_PASSES ?= 4

# Gate inputs that the routed change leaves over the antenna ratio then take
# the nearest free spare diode within 50 um, and their nets are routed
# again on Metal2 and Metal3 alone, in up to METAL_ANTENNA_PASSES passes
# that route only those nets with every other wire held, the change's own
# included (scripts/eco_diodes.py). Each such net is then whole, with its
# driver's diffusion, once Metal3 is made, so that its gates are protected
# with or without a diode. Every signal net that a pass's router marks is
# routed again in the next pass, a held one too (marked_nets.txt), since a
# spare can no longer be left out there: on rehearsal-4's database, the
# new access point of one rerouted spare output shorted a held Metal2 wire,
# which the pass had marked at the spare alone.
METAL_ANTENNA_PASSES ?= 4
METAL_ANTENNA_LAYERS ?= Metal2-Metal3
METAL_SPLICE = python3 scripts/def_splice.py --start $(METAL_BASE_DEF) --patched $(METAL_WORK)/patched.def \
    --routed $(METAL_WORK)/routed.def --changed $(METAL_WORK)/all_changed.txt \
    --released $(METAL_WORK)/release.txt --out $(METAL_WORK)/final.def --report $(METAL_WORK)/splice.rpt

# The changed nets route on Metal2 to Metal4. A gate's exposure to the
# antenna rule then ends at Metal3, since with nothing above Metal4 each net
# is whole, with its driver's diffusion, once Metal4 is made: on run
# spare-1's database the trial change left gates over the ratio at Metal4
# and Metal5 with every layer allowed, and at Metal3 alone with Metal4 the
# highest.
METAL_LAYERS ?= Metal2-Metal4

$(METAL_STAMPS)/metal.sha: $(METAL_BASE_ODB) $(METAL_WORK)/cones.json $(METAL_SETTINGS) flow/eco_metal.tcl \
                         flow/eco_finish.tcl scripts/eco_route.py scripts/def_splice.py scripts/spare_access.py \
                         scripts/eco_diodes.py scripts/wire_shapes.py $(METAL_BASE_DEF) \
                         $(PNR_COMMON)

define metal_metal_recipe
	@mkdir -p $(METAL_WORK) $(@D)
	openroad -python -exit scripts/spare_access.py $(METAL_BASE_ODB) $(METAL_BASE_DEF) $(METAL_WORK)/spare_access.tsv \
	    > $(METAL_WORK)/access.log 2>&1 || { grep FAIL $(METAL_WORK)/access.log; exit 1; }
	@cd $(METAL_WORK) && rm -f avoid.txt release.txt diodes.txt blocked_spares.txt blocking_nets.txt marked_nets.txt antenna_pins.txt antenna_release.txt \
	    && touch avoid.txt release.txt diodes.txt
	for pass in $$(seq 1 $(METAL_PASSES)); do \
	    $(call timed,ECO_START_ODB=$(METAL_BASE_ODB) ECO_CONES=$(METAL_WORK)/cones.json ECO_SETTINGS=$(METAL_SETTINGS) \
	        ECO_ACCESS=$(METAL_WORK)/spare_access.tsv ECO_AVOID=$(METAL_WORK)/avoid.txt \
	        ECO_DIODE_PINS=$(METAL_WORK)/diodes.txt \
	        ECO_WORK=$(METAL_WORK) $(OPENROAD) flow/eco_metal.tcl > $(METAL_WORK)/metal_$$pass.log 2>&1,eco_metal); \
	    $(call timed,ECO_WORK=$(METAL_WORK) ECO_LEFS="$(LEFS)" ECO_LAYERS=$(METAL_LAYERS) \
	        ECO_RELEASE=$(METAL_WORK)/release.txt \
	        openroad -python -exit scripts/eco_route.py > $(METAL_WORK)/route_$$pass.log 2>&1,eco_route); \
	    echo "pass $$pass: $$(tail -n 1 $(METAL_WORK)/route_$$pass.log)"; \
	    cat $(METAL_WORK)/blocked_spares.txt $(METAL_WORK)/blocking_nets.txt | grep -q . || break; \
	    cat $(METAL_WORK)/blocked_spares.txt >> $(METAL_WORK)/avoid.txt; \
	    cat $(METAL_WORK)/blocking_nets.txt >> $(METAL_WORK)/release.txt; \
	    cat $(METAL_WORK)/antenna_pins.txt >> $(METAL_WORK)/diodes.txt; \
	done
	cp $(METAL_WORK)/changed_nets.txt $(METAL_WORK)/all_changed.txt
	$(METAL_SPLICE)
	@rm -f $(METAL_WORK)/diodes.log; touch $(METAL_WORK)/diodes.log
	for pass in $$(seq 1 $(METAL_ANTENNA_PASSES)); do \
	    cat $(METAL_WORK)/antenna_pins.txt $(METAL_WORK)/marked_nets.txt | grep -q . || break; \
	    python3 scripts/eco_diodes.py --def $(METAL_WORK)/final.def --pins $(METAL_WORK)/antenna_pins.txt \
	        --blocking $(METAL_WORK)/marked_nets.txt --change $(METAL_WORK)/all_changed.txt \
	        --out $(METAL_WORK)/patched.def --changed $(METAL_WORK)/changed_nets.txt \
	        --released $(METAL_WORK)/antenna_release.txt --log $(METAL_WORK)/diodes.log; \
	    sort -u $(METAL_WORK)/all_changed.txt $(METAL_WORK)/changed_nets.txt -o $(METAL_WORK)/all_changed.txt; \
	    sort -u $(METAL_WORK)/release.txt $(METAL_WORK)/antenna_release.txt -o $(METAL_WORK)/release.txt; \
	    $(call timed,ECO_WORK=$(METAL_WORK) ECO_LEFS="$(LEFS)" ECO_LAYERS=$(METAL_ANTENNA_LAYERS) \
	        ECO_RELEASE=$(METAL_WORK)/antenna_release.txt \
	        openroad -python -exit scripts/eco_route.py > $(METAL_WORK)/route_antenna_$$pass.log 2>&1,eco_route); \
	    echo "antenna pass $$pass: $$(tail -n 1 $(METAL_WORK)/route_antenna_$$pass.log)"; \
	    cat $(METAL_WORK)/changed_nets.txt $(METAL_WORK)/antenna_release.txt > $(METAL_WORK)/rerouted.txt; \
	    $(METAL_SPLICE) --rerouted $(METAL_WORK)/rerouted.txt; \
	done
	@echo "Gates left over the antenna ratio: $$(grep -c . $(METAL_WORK)/antenna_pins.txt || true)," \
	    "nets at router markers left: $$(grep -c . $(METAL_WORK)/marked_nets.txt || true)"
	sort -u $(METAL_WORK)/all_changed.txt $(METAL_WORK)/release.txt > $(METAL_WORK)/rerouted_nets.txt
	@echo "Nets routed again, the released held nets among them: $$(grep -c . $(METAL_WORK)/rerouted_nets.txt)"
	$(call timed,ECO_WORK=$(METAL_WORK) ECO_ODB=$@ $(OPENROAD) flow/eco_finish.tcl > $(METAL_WORK)/finish.log 2>&1,eco_finish)
	cp $(METAL_WORK)/final.def $(METAL_DEF)
endef
metal_metal_uses := OPENROAD timed THREADS METAL_PASSES METAL_ANTENNA_PASSES METAL_LAYERS METAL_ANTENNA_LAYERS METAL_SPLICE

$(METAL_ODB): $(METAL_STAMPS)/metal.sha
	$(metal_metal_recipe)

$(METAL_GDS): $(METAL_ODB)
	$(call stream_gds,$(METAL_DEF),$@,$(METAL_WORK)/gds.log)

# The rehearsals' trial patch, in a folder of its own. The derivative's
# sources carry release 1.4's patch, so its trial patch is written against
# them and applied after it.
TRIAL_PATCH ?= eco/trial.patch

eco-trial:
	$(MAKE) --no-print-directory eco-metal METAL_DIR=$(OUT)/eco_trial METAL_PATCH="$(TRIAL_PATCH)" \
	    METAL_TB_PATCH= METAL_CHANGE= METAL_REGISTERS=eco/trial.registers METAL_SETTINGS=eco/trial.tcl \
	    METAL_CLUSTERS=

# The ECO's views, the whole sign-off with the same limits, and the own
# checks on the ECO's database and views, whatever the command gives. The
# four-state reset check runs on the patched RTL.
METAL_VARS := HANDOFF_ODB=$(METAL_ODB) HANDOFF_GDS=$(METAL_GDS) FINAL_DEF=$(METAL_DEF) \
            VIEWS=$(METAL_DIR)/views CHECKS=$(METAL_DIR)/checks SIGNOFF_DIR=$(METAL_OUT) \
            XPROP_PATCH=$(METAL_PATCH)

eco-signoff: $(METAL_GDS)
	$(MAKE) --no-print-directory views $(METAL_VARS)
	@status=0; \
	signoff run signoff/hccc_decoder_eco.toml $(SIGNOFF_ARGS) --out $(METAL_OUT) > $(METAL_OUT).log 2>&1 || status=1; \
	tail -n 1 $(METAL_OUT).log; \
	$(MAKE) --no-print-directory signoff-scripts $(METAL_VARS) || status=1; \
	exit $$status

# The 120 MHz grade on the ECO's database
METAL_120_OUT ?= build/signoff-eco-120

.PHONY: eco-signoff-120
eco-signoff-120: $(METAL_GDS)
	$(MAKE) --no-print-directory views $(METAL_VARS)
	signoff run signoff/hccc_decoder_eco.toml --only slack,clocks,electrical,power,ir \
	    -D variant=-120 -D func_sdc=constraints/func_120.sdc \
	    -D workload="test=workload +period_ns=8.333" --out $(METAL_120_OUT) \
	    > $(METAL_120_OUT).log 2>&1 || { tail -n 1 $(METAL_120_OUT).log; exit 1; }
	tail -n 1 $(METAL_120_OUT).log

# Picture of the change: spares in use and the wires of the nets routed again
METAL_PNG := $(METAL_DIR)/final/hccc_decoder_change.png

.PHONY: eco-picture
eco-picture: $(METAL_PNG)

$(METAL_PNG): $(METAL_GDS) $(FINAL_DEF) scripts/eco_image.py scripts/layout_picture.py
	$(MAKE) --no-print-directory $(METAL_DIR)/views/hccc_decoder_spares.csv $(METAL_VARS)
	klayout -zz -r scripts/eco_image.py -rd def_file=$(METAL_DEF) -rd start_def=$(FINAL_DEF) \
	    -rd spare_map=$(METAL_DIR)/views/hccc_decoder_spares.csv -rd image=$@ -rd width=1400 \
	    -rd lefs="$(LEFS)"

# ------------------------------------------------------------------------------
# Compact derivative
# ------------------------------------------------------------------------------

# The notched macro's function, hardened again from the same sources as a
# plain rectangle with settings and a build folder of its own. Every target
# above runs on it as make compact-TARGET, the whole build and sign-off as
# make compact-signoff.
COMPACT_DIR     := build/compact
COMPACT_OUT     ?= $(COMPACT_DIR)/signoff
# The derivative's thread count is pinned apart from the notched macro's, so
# that both builds run side by side within the machine's 15 cores.
COMPACT_THREADS ?= 6
COMPACT_VARS    := OUT=$(COMPACT_DIR) SETTINGS=flow/compact_settings.tcl THREADS=$(COMPACT_THREADS) \
                   SIGNOFF_DIR=$(COMPACT_OUT) TRIAL_PATCH="$(SOURCE_PATCH) eco/compact_trial.patch"

.PHONY: compact-signoff compact-signoff-run

# The derivative's sign-off and the own checks on its database and views,
# whatever the command gives
compact-signoff:
	$(MAKE) --no-print-directory compact-signoff-run $(COMPACT_VARS)

compact-signoff-run: $(FINAL_GDS) views
	@status=0; \
	signoff run signoff/hccc_decoder_compact.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR) > $(SIGNOFF_DIR).log 2>&1 || status=1; \
	tail -n 1 $(SIGNOFF_DIR).log; \
	$(MAKE) --no-print-directory signoff-scripts || status=1; \
	exit $$status

compact-%:
	$(MAKE) --no-print-directory $* $(COMPACT_VARS)
