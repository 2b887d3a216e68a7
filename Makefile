DESIGN ?= camera_bridge
THREADS ?= 8
GHASH_DIGIT ?= 32
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# revisions: the base, built from this tree, the ECO, a patched copy of it laid out from the base's routed database,
# and the metal fix, the ECO's copy patched again and wired from the ECO's routed database with spare cells;
# and the 1.2 GHz grade (REVISION=1g2), the base's function laid out anew from this tree at a shorter period, with
# its own design description, constraints and flow settings; and the portrait derivative (REVISION=tall), a new
# layout at 1.0 GHz of the RTL with the ECO's and the metal fix's function written in, on a 2:3 outline
REVISION ?= base
DESIGN_JSON = $(SOURCE_DIR)design.json
FLOW_GRADE =
FLOW_LEVEL =
UNGATED_REGISTERS =
BASE_BUILD_DIR = build/$(DESIGN)
ECO_BUILD_DIR = build/$(DESIGN)_eco
ECO_TREE = $(ECO_BUILD_DIR)/tree
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
MFIX_BUILD_DIR = build/$(DESIGN)_mfix
MFIX_TREE = $(MFIX_BUILD_DIR)/tree
MFIX_PATCHES ?= $(sort $(wildcard eco/metal_fix/*.patch))
ifeq ($(REVISION),mfix)
BUILD_DIR = $(MFIX_BUILD_DIR)
EQUIVALENCE_NO_HINTS = 1
SOURCE_DIR = $(MFIX_TREE)/
SIGNOFF_NAME = $(DESIGN)_mfix
SOURCES_TARGET = mfix_tree
ROUTED_TARGET = mfix_layout
CHECK_STAGE = 10_final
FOUR_STATE_NETLIST = $(BUILD_DIR)/10_final.v
FOUR_STATE_TARGET = mfix_layout
else ifeq ($(REVISION),eco)
BUILD_DIR = $(ECO_BUILD_DIR)
# the ECO's netlist is an edit of the base's, so the RTL is proved against it without the hints of synthesis
EQUIVALENCE_NO_HINTS = 1
SOURCE_DIR = $(ECO_TREE)/
SIGNOFF_NAME = $(DESIGN)_eco
SOURCES_TARGET = eco_tree
ROUTED_TARGET = eco_layout
CHECK_STAGE = 10_final
FOUR_STATE_NETLIST = $(BUILD_DIR)/10_final.v
FOUR_STATE_TARGET = eco_layout
else ifeq ($(REVISION),1g2)
BUILD_DIR = build/$(DESIGN)_1g2
SOURCE_DIR =
DESIGN_JSON = grade/$(DESIGN)_1g2.json
FLOW_GRADE = 1g2
# The egress output slots launch the eg_ outputs and are clocked ahead of the mean (flow/clock_lead.tcl). Behind a
# clock gate they would be clocked after it, so they keep a multiplexer.
UNGATED_REGISTERS = u_egress.slot_a* u_egress.slot_b*
SIGNOFF_NAME = $(DESIGN)_1g2
SOURCES_TARGET =
ROUTED_TARGET = final
CHECK_STAGE = 6_place
FOUR_STATE_NETLIST = $(SYNTH_NETLIST)
FOUR_STATE_TARGET = synth
else ifeq ($(REVISION),tall)
BUILD_DIR = build/$(DESIGN)_tall
SOURCE_DIR =
DESIGN_JSON = tall/$(DESIGN)_tall.json
FLOW_LEVEL = tall
SIGNOFF_NAME = $(DESIGN)_tall
SOURCES_TARGET =
ROUTED_TARGET = final
CHECK_STAGE = 6_place
FOUR_STATE_NETLIST = $(SYNTH_NETLIST)
FOUR_STATE_TARGET = synth
else ifeq ($(REVISION),base)
BUILD_DIR = $(BASE_BUILD_DIR)
SOURCE_DIR =
SIGNOFF_NAME = $(DESIGN)
SOURCES_TARGET =
ROUTED_TARGET = final
CHECK_STAGE = 6_place
FOUR_STATE_NETLIST = $(SYNTH_NETLIST)
FOUR_STATE_TARGET = synth
else
$(error REVISION is base, eco, mfix, 1g2 or tall)
endif
CHECK_TARGET = $(if $(filter 6_place,$(CHECK_STAGE)),place,$(ROUTED_TARGET))

SDC = $(SOURCE_DIR)constraints/$(DESIGN)$(if $(FLOW_GRADE),_$(FLOW_GRADE))_func.sdc
# each mode's constraints, for the checks and views that time a mode of their own
export SDC_FUNC = $(SDC)
export SDC_SHIFT = $(SOURCE_DIR)constraints/$(DESIGN)_shift.sdc
SIGNOFF_CONFIG = signoff/$(SIGNOFF_NAME).toml
SIGNOFF_DIR = build/signoff

MACROS = fakeram_256x64 fakeram7_64x256 fakeram7_128x64
# read when used, since the ECO's tree may not exist yet when make starts
RTL_FILES = $(shell python3 -c 'import json, os; root = "$(SOURCE_DIR)"; \
  design = "$(DESIGN_JSON)" if os.path.exists("$(DESIGN_JSON)") else "design.json"; \
  print(" ".join(root + name for name in json.load(open(design))["files"]))')

export DESIGN THREADS GHASH_DIGIT FLOW_HOME PLATFORM_DIR BUILD_DIR SDC RTL_FILES CHECK_STAGE FLOW_GRADE FLOW_LEVEL UNGATED_REGISTERS

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

include tools/tools.mk

export LIBERTY_FILES = $(SLOW_LIBS) $(MACRO_LIBS)

# A stage is redone when the content of its inputs or its settings change, not their dates.
# $(call stage,NAME,INPUTS,OUTPUT,SETTINGS,COMMAND)
define stage
	@mkdir -p $(BUILD_DIR)/stamps $(BUILD_DIR)/logs
	@digest=$$({ sha256sum $(2); echo '$(4)'; } | sha256sum | cut -c1-64); \
	if [ -f $(3) ] && [ "$$digest" = "$$(cat $(BUILD_DIR)/stamps/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): up to date"; \
	else \
	  echo "$(1): running"; \
	  rm -f $(BUILD_DIR)/stamps/$(1); \
	  $(5) || { echo "$(1) failed: see its log in $(BUILD_DIR)"; exit 1; }; \
	  echo "$$digest" > $(BUILD_DIR)/stamps/$(1); \
	fi
endef

STAGES = floorplan scan_swap pdn global_place scan_stitch place cts global_route detail_route route_hold final
# A level with settings of its own over the base's reads flow/grade_NAME.tcl (the speed grade) or flow/NAME.tcl (the
# derivative), and the derivative has its own floorplan script.
LEVEL_SETTINGS = $(if $(FLOW_GRADE),flow/grade_$(FLOW_GRADE).tcl)$(if $(FLOW_LEVEL),flow/$(FLOW_LEVEL).tcl)
FLOORPLAN_SCRIPT = $(if $(FLOW_LEVEL),$(FLOW_LEVEL)_floorplan,floorplan)
FLOW_SHARED = $(filter-out $(foreach name,$(STAGES) picture scan_reorder extract,flow/$(name).tcl) flow/eco% flow/mfix% flow/grade_% \
  flow/tall%,$(wildcard flow/*.tcl)) $(LEVEL_SETTINGS)
LAYOUT_SETTINGS = THREADS=$(THREADS) HOLD_REPAIR_OPTIONS=$(HOLD_REPAIR_OPTIONS)


.PHONY: mfix_tree mfix_layout mfix signoff_mfix picture_mfix picture_capture layer_changes m1_mask mfix_mutants
.PHONY: grade_equivalence grade_equivalence_fault grade_equivalence_gated grade_equivalence_gated_fault grade_bench grade_mutants released_layouts spare_check vt_share_final capture_form_fault
.PHONY: all tools synth $(STAGES) port_eco gds clock_check equivalence_final model_vectors picture model bench fourstate fourstate_rtl fourstate_netlist scan_shift scan_shift_final scan_shift_faults \
	vt_share flow_check equivalence early drop_maps cell_counts hold_buffers correlation floorplan_check signoff_ci ci signoff signoff_revision handoff clean eco_tree eco_layout eco signoff_eco

all: place

tools:
	@for command in $(TOOL_COMMANDS); do \
	  command -v $$command > /dev/null || { echo "missing command: $$command"; exit 1; }; \
	done

# synthesis
SYNTH_NETLIST = $(BUILD_DIR)/synth/$(DESIGN).v

# The ECO's netlist is the base's synthesized netlist with the ECO's module, synthesized apart, joined to it by a
# recipe (flow/eco_netlist.py); the equivalence check proves it against the patched RTL.
ECO_LOGIC = eco/auto_switchover_logic
ECO_RECIPE = eco/auto_switchover_netlist.py
ECO_LOGIC_NETLIST = $(ECO_BUILD_DIR)/synth/$(notdir $(ECO_LOGIC)).v
BASE_SYNTH_NETLIST = $(BASE_BUILD_DIR)/synth/$(DESIGN).v
ECO_NETLIST_INPUTS = $(BASE_SYNTH_NETLIST) $(ECO_LOGIC).sv $(ECO_LOGIC).sdc $(ECO_RECIPE) flow/eco_netlist.py flow/eco_compare.py
eco_netlist = $(call eco_logic_synthesis,$(ECO_LOGIC_NETLIST),$(ECO_LOGIC).sv,$(ECO_LOGIC).sdc) && \
  python3 flow/eco_netlist.py netlist $(BASE_SYNTH_NETLIST) --logic $(ECO_LOGIC_NETLIST) --recipe $(ECO_RECIPE) \
  --liberty $(SLOW_LIBS) $(MACRO_LIBS) --work $(BUILD_DIR)/synth/work --out $(SYNTH_NETLIST) > $(BUILD_DIR)/synth/eco_netlist.log 2>&1

# The metal fix's logical netlist is the ECO's with the spare cells of the recipe joined to it; the recipe's edit of
# the ECO's routed netlist is proved against it, and the layout stage makes that edit. A spare flop keeps its name
# in the layout and takes its register's name in the logical netlist; the equivalence check of the two gets a copy
# of the routed netlist with the logical names (mfix/registers.txt).
MFIX_RECIPE = eco/metal_fix/spare_wiring.py
MFIX_FLOW = $(wildcard flow/mfix*)
ECO_SYNTH_NETLIST = $(ECO_BUILD_DIR)/synth/$(DESIGN).v
MFIX_NETLIST_INPUTS = $(ECO_SYNTH_NETLIST) $(ECO_BUILD_DIR)/10_final.v $(MFIX_RECIPE) flow/mfix_netlist.py \
  flow/eco_netlist.py flow/eco_compare.py
mfix_netlist = python3 flow/mfix_netlist.py $(ECO_SYNTH_NETLIST) $(ECO_BUILD_DIR)/10_final.v --recipe $(MFIX_RECIPE) \
  --liberty $(SLOW_LIBS) $(MACRO_LIBS) --work $(BUILD_DIR)/mfix/work --netlist $(SYNTH_NETLIST) \
  --changes $(BUILD_DIR)/mfix/changes.tcl > $(BUILD_DIR)/logs/mfix_netlist.log 2>&1

ifeq ($(REVISION),mfix)
synth: $(SOURCES_TARGET)
	@mkdir -p $(BUILD_DIR)/synth $(BUILD_DIR)/mfix $(BUILD_DIR)/logs
	$(MAKE) REVISION=eco eco_layout
	$(call stage,synth,$(MFIX_NETLIST_INPUTS),$(SYNTH_NETLIST),,$(mfix_netlist))
else ifeq ($(REVISION),eco)
synth: $(SOURCES_TARGET)
	@mkdir -p $(BUILD_DIR)/synth
	$(MAKE) REVISION=base synth
	$(call stage,synth,$(ECO_NETLIST_INPUTS),$(SYNTH_NETLIST),THREADS=$(THREADS),$(eco_netlist))
else
synth: $(SOURCES_TARGET)
	@mkdir -p $(BUILD_DIR)/synth
	$(call stage,synth,$(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl $(SDC),$(SYNTH_NETLIST),GHASH_DIGIT=$(GHASH_DIGIT)$(if $(UNGATED_REGISTERS), UNGATED_REGISTERS=$(UNGATED_REGISTERS)),$(synthesis))
endif

# layout, one database per stage
floorplan: synth
	$(call stage,floorplan,$(SYNTH_NETLIST) $(FLOW_SHARED) flow/$(FLOORPLAN_SCRIPT).tcl $(SDC),$(BUILD_DIR)/1_floorplan.odb,$(LAYOUT_SETTINGS),$(call router,$(FLOORPLAN_SCRIPT)))

scan_swap: floorplan
	$(call stage,scan_swap,$(BUILD_DIR)/1_floorplan.odb $(FLOW_SHARED) flow/scan_swap.tcl,$(BUILD_DIR)/2_scan_swap.odb,$(LAYOUT_SETTINGS),$(call router,scan_swap))

pdn: scan_swap
	$(call stage,pdn,$(BUILD_DIR)/2_scan_swap.odb $(FLOW_SHARED) flow/pdn.tcl,$(BUILD_DIR)/3_pdn.odb,$(LAYOUT_SETTINGS),$(call router,pdn))

global_place: pdn
	$(call stage,global_place,$(BUILD_DIR)/3_pdn.odb $(FLOW_SHARED) flow/global_place.tcl $(SDC),$(BUILD_DIR)/4_global_place.odb,$(LAYOUT_SETTINGS),$(call router,global_place))

scan_stitch: global_place
	$(call stage,scan_stitch,$(BUILD_DIR)/4_global_place.odb $(FLOW_SHARED) flow/scan_stitch.tcl,$(BUILD_DIR)/5_scan_stitch.odb,$(LAYOUT_SETTINGS),$(call router,scan_stitch))

place: scan_stitch
	$(call stage,place,$(BUILD_DIR)/5_scan_stitch.odb $(FLOW_SHARED) flow/place.tcl $(SDC),$(BUILD_DIR)/6_place.odb,$(LAYOUT_SETTINGS),$(call router,place))

cts: place
	$(call stage,cts,$(BUILD_DIR)/6_place.odb $(FLOW_SHARED) flow/cts.tcl flow/scan_reorder.tcl $(SDC),$(BUILD_DIR)/7_cts.odb,$(LAYOUT_SETTINGS),$(call router,cts))

global_route: cts
	$(call stage,global_route,$(BUILD_DIR)/7_cts.odb $(FLOW_SHARED) flow/global_route.tcl $(SDC),$(BUILD_DIR)/8_global_route.odb,$(LAYOUT_SETTINGS),$(call router,global_route))

detail_route: global_route
	$(call stage,detail_route,$(BUILD_DIR)/8_global_route.odb $(FLOW_SHARED) flow/detail_route.tcl $(SDC) \
	  $(if $(LEVEL_SETTINGS),flow/spare_stubs.py),$(BUILD_DIR)/9_detail_route.odb,$(LAYOUT_SETTINGS),$(call router,detail_route))

route_hold: detail_route
	$(call stage,route_hold,$(BUILD_DIR)/9_detail_route.odb $(FLOW_SHARED) flow/route_hold.tcl flow/extract.tcl $(SDC),$(BUILD_DIR)/9_route_hold.odb,$(LAYOUT_SETTINGS),$(call router,route_hold))

# The grade builds eg_ready's capture again on the routed database (flow/grade_port_eco.tcl), and its final stage
# starts from that.
port_eco: route_hold
	$(call stage,port_eco,$(BUILD_DIR)/9_route_hold.odb $(FLOW_SHARED) flow/grade_port_eco.tcl flow/extract.tcl $(SDC),$(BUILD_DIR)/9_port_eco.odb,$(LAYOUT_SETTINGS),$(call router,grade_port_eco))

# the stage's stop, tried in a copy of the build: one select register's data input of another form
capture_form_fault:
	$(call router_script,tests/faults/capture_other_form.tcl,$(BUILD_DIR)/logs/capture_form_fault.log)

FINAL_FROM = $(if $(FLOW_GRADE),9_port_eco,9_route_hold)
final: $(if $(FLOW_GRADE),port_eco,route_hold)
	$(call stage,final,$(BUILD_DIR)/$(FINAL_FROM).odb $(FLOW_SHARED) flow/final.tcl flow/extract.tcl $(SDC),$(BUILD_DIR)/10_final.odb,$(LAYOUT_SETTINGS),FINAL_FROM=$(FINAL_FROM) $(call router,final))

# ECO revision
# The tree is a copy of the committed files with the patches of eco/ applied, and the ECO's RTL, constraints and
# testbench are read from it. The ECO stage takes the base's routed database and writes the ECO's final one.
ECO_SOURCES = $(shell git ls-files | grep -v '^eco/')
# $(call apply_patches,TREE,PATCHES,DESIGN_JSON,LOG)
apply_patches = ( test -n "$(2)" && rm -rf $(1) && mkdir -p $(1) && \
  git ls-files -z | grep -z -v '^eco/' | xargs -0 cp -P --parents -t $(1) && \
  for patch in $(abspath $(2)); do patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(1) -i $$patch; done && \
  python3 scripts/tree_design.py $(1) --out $(3) ) > $(4) 2>&1
apply_eco = $(call apply_patches,$(ECO_TREE),$(ECO_PATCHES),$(ECO_BUILD_DIR)/design.json,$(BUILD_DIR)/logs/eco_tree.log)
ECO_FLOW = $(wildcard flow/eco*)
export BASE_BUILD_DIR

eco_tree:
	$(call stage,eco_tree,$(ECO_PATCHES) $(ECO_SOURCES),$(ECO_BUILD_DIR)/design.json,,$(apply_eco))

# the metal fix's tree: the ECO's patches, then its own
mfix_tree:
	@test -n "$(MFIX_PATCHES)" || { echo "mfix_tree: no patch in eco/metal_fix"; exit 1; }
	$(call stage,mfix_tree,$(ECO_PATCHES) $(MFIX_PATCHES) $(ECO_SOURCES),$(MFIX_BUILD_DIR)/design.json,,$(call apply_patches,$(MFIX_TREE),$(ECO_PATCHES) $(MFIX_PATCHES),$(MFIX_BUILD_DIR)/design.json,$(BUILD_DIR)/logs/mfix_tree.log))

# the changes: the recipe's edit found in the base's routed netlist, and proved there against the ECO's netlist
eco_changes = mkdir -p $(BUILD_DIR)/eco && python3 flow/eco_netlist.py layout $(BASE_SYNTH_NETLIST) $(BASE_BUILD_DIR)/10_final.v \
  --logic $(ECO_LOGIC_NETLIST) --recipe $(ECO_RECIPE) --liberty $(SLOW_LIBS) $(MACRO_LIBS) \
  --work $(BUILD_DIR)/eco --out $(BUILD_DIR)/eco/changes.tcl > $(BUILD_DIR)/logs/eco_changes.log 2>&1

eco_layout: synth
	$(call stage,eco_layout,$(BASE_BUILD_DIR)/10_final.odb $(BASE_BUILD_DIR)/10_final.v $(SYNTH_NETLIST) $(ECO_NETLIST_INPUTS) \
	  $(ECO_LOGIC_NETLIST) $(FLOW_SHARED) $(ECO_FLOW) flow/extract.tcl $(SDC),$(BUILD_DIR)/10_final.odb,$(LAYOUT_SETTINGS),$(eco_changes) && $(call router,eco))

# metal-fix revision
# The edit of the ECO's routed database, then its changed nets routed in a copy that holds every other wire, and
# the new wiring spliced into the edited layout. Its spare wiring names nets and spares of the ECO's layout, so a
# new ECO layout needs the recipe joined to it again.
export ECO_BUILD_DIR
MFIX_WORK = $(BUILD_DIR)/mfix
mfix_route = $(call router,mfix_edit) && \
  python3 flow/mfix_wires.py scratch --def $(MFIX_WORK)/edit.def --nets $(MFIX_WORK)/route_nets.txt \
    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --out $(MFIX_WORK)/scratch.def > $(BUILD_DIR)/logs/mfix_scratch.log 2>&1 && \
  $(call router,mfix_route) && \
  python3 flow/mfix_wires.py splice --def $(MFIX_WORK)/edit.def --routed $(MFIX_WORK)/scratch_routed.def \
    --nets $(MFIX_WORK)/route_nets.txt --out $(MFIX_WORK)/spliced.def > $(BUILD_DIR)/logs/mfix_splice.log 2>&1 && \
  $(call router,mfix)

mfix_layout: synth
	$(call stage,mfix_layout,$(ECO_BUILD_DIR)/10_final.odb $(SYNTH_NETLIST) $(MFIX_WORK)/changes.tcl $(FLOW_SHARED) \
	  $(MFIX_FLOW) flow/extract.tcl $(SDC),$(BUILD_DIR)/10_final.odb,$(LAYOUT_SETTINGS),$(mfix_route))

mfix: eco
	$(MAKE) REVISION=mfix gds

signoff_mfix: eco
	$(MAKE) REVISION=mfix signoff_revision

# the ECO revision from the base's routed database, and its own checks and sign-off
eco: final
	$(MAKE) REVISION=eco gds

signoff_eco: final
	$(MAKE) REVISION=eco signoff_revision

# the layout stream, with the platform's cell layouts as instances
PYTHON_EXE ?= python3
CELL_FLAVOURS = L R SL
gds: $(ROUTED_TARGET)
	$(PYTHON_EXE) flow/merge_gds.py --def $(BUILD_DIR)/10_final.def --top $(DESIGN) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach flavour,$(CELL_FLAVOURS),--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	  $(foreach macro,$(MACROS),--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
	  $(foreach flavour,$(CELL_FLAVOURS),--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
	  --allow-empty 'fakeram.*' --out $(BUILD_DIR)/10_final.gds > $(BUILD_DIR)/logs/gds.log 2>&1 \
	  || { tail -5 $(BUILD_DIR)/logs/gds.log; exit 1; }
	@tail -1 $(BUILD_DIR)/logs/gds.log

# clock tree on the final layout, both modes: slew, skew, insertion and the axi_clk match
clock_check: $(ROUTED_TARGET)
	@for mode in func shift; do \
	  CLOCK_CHECK_MODE=$$mode $(call router_script,scripts/check_clock_tree.tcl,$(BUILD_DIR)/logs/clock_check_$$mode.log) \
	    || { tail -12 $(BUILD_DIR)/logs/clock_check_$$mode.log; exit 1; }; \
	  tail -1 $(BUILD_DIR)/logs/clock_check_$$mode.log; \
	done

# hand-off views of one revision, built from its final database into HANDOFF_DIR and checked there
# HANDOFF_LAYOUT names the target that builds the database, and 'make -o gds handoff' takes the one at hand.
HANDOFF_LAYOUT ?= gds
HANDOFF_DB ?= $(BUILD_DIR)/10_final.odb
HANDOFF_GDS ?= $(HANDOFF_DB:.odb=.gds)
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_WORK = $(BUILD_DIR)/handoff_work
HANDOFF_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift

export HANDOFF_DB HANDOFF_DIR HANDOFF_WORK HANDOFF_TOP

# $(call handoff_router,SCRIPT,LOG) and $(call handoff_timer,SCRIPT,LOG), with the log's tail on a failure
handoff_router = $(call router_script,$(1),$(HANDOFF_WORK)/$(2).log) || { tail -20 $(HANDOFF_WORK)/$(2).log; exit 1; }
handoff_timer = sta -no_splash -exit $(1) > $(HANDOFF_WORK)/$(2).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(2).log; exit 1; }

handoff: $(HANDOFF_LAYOUT)
	@test -f $(HANDOFF_DB) -a -f $(HANDOFF_GDS) || { echo "handoff: no database and GDS at $(HANDOFF_DB)"; exit 1; }
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/$(HANDOFF_TOP).gds
	@$(call handoff_router,scripts/handoff_layout.tcl,layout)
	@for mode in $(HANDOFF_MODES); do \
	  HANDOFF_MODE=$$mode $(call handoff_router,scripts/handoff_constraints.tcl,constraints_$$mode); \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner $(call handoff_router,scripts/handoff_timing.tcl,timing_$$corner); \
	done
	@$(call handoff_router,scripts/check_handoff_lef.tcl,check_lef)
	@tail -1 $(HANDOFF_WORK)/check_lef.log
	@for corner in $(HANDOFF_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode $(call handoff_timer,scripts/check_handoff_sdc.tcl,check_sdc_$${mode}_$$corner); \
	    tail -1 $(HANDOFF_WORK)/check_sdc_$${mode}_$$corner.log; \
	  done; \
	  HANDOFF_CORNER=$$corner $(call handoff_router,scripts/check_handoff_block.tcl,check_block_$$corner); \
	  HANDOFF_CORNER=$$corner $(call handoff_timer,scripts/check_handoff_model.tcl,check_model_$$corner); \
	  grep -A 20 "^$$corner figure" $(HANDOFF_WORK)/check_model_$$corner.log; \
	done
	@grep -h 'timed through an SRAM' $(HANDOFF_WORK)/check_block_SS.log
	@ls -l $(HANDOFF_DIR)

# the committed picture is the routed layout reduced to 640 pixels and 64 colours
picture: final
	PICTURE_STAGE=10_final $(picture)
	convert $(BUILD_DIR)/reports/10_final.png -resize 640x -colors 64 doc/images/$(SIGNOFF_NAME)_routed.png

# the grade's eg_ready capture (flow/grade_port_eco.tcl): the nets that its ECO stage built, marked at the east edge
CAPTURE_PICTURE_AREA = 215 45 241 105
picture_capture: final
	awk '/^NETS/,/^END NETS/' $(BUILD_DIR)/10_final.def | grep -oE '^ *- eg_ready(_[a-z]+_net[0-9]+)? ' | sed 's/^ *- //; s/ $$//' \
	  > $(BUILD_DIR)/reports/capture_nets.txt
	test -s $(BUILD_DIR)/reports/capture_nets.txt
	PICTURE_STAGE=10_final PICTURE_NETS=$(BUILD_DIR)/reports/capture_nets.txt PICTURE_AREA="$(CAPTURE_PICTURE_AREA)" $(picture_marked)
	convert $(BUILD_DIR)/reports/10_final_marked.png -resize 480x -colors 64 doc/images/$(SIGNOFF_NAME)_capture_nets.png

# the metal fix against the ECO's routed layout: shapes added and removed on each layer, and whether the M1 mask
# is as it was, by the V1 vias that it adds or removes and by the XOR of M1 in the merged layouts
MFIX_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,$(CELL_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
layer_changes: $(ROUTED_TARGET)
	python3 scripts/layer_changes.py $(ECO_BUILD_DIR)/10_final.def $(BUILD_DIR)/10_final.def --lef $(firstword $(MFIX_LEFS)) \
	  | tee $(BUILD_DIR)/reports/layer_changes.rpt

# every mutant of the RTL lines that the metal fix's patch adds must fail a testbench run
mfix_mutants: mfix_tree
	python3 tests/mutants/changed_lines.py --simulator "$(mutant_simulator)" --tree $(MFIX_TREE) \
	  --patch $(lastword $(MFIX_PATCHES)) --work $(MFIX_BUILD_DIR)/mutants --jobs 4 > $(MFIX_BUILD_DIR)/logs/mutants.log 2>&1 \
	  || { tail -20 $(MFIX_BUILD_DIR)/logs/mutants.log; exit 1; }
	@tail -3 $(MFIX_BUILD_DIR)/logs/mutants.log

# the derivative's modules against the metal fix's, the ID masked: its top is the same text, and the register file
# and the SA context unit are proved equal by matched signals and induction. The compare register and standby_ready
# are loaded or read differently outside EVALUATE, so they are left unmatched and proved through what reads them.
# The metal fix's RTL is patched into a tree of the proof's own, so that the proof never touches the metal fix's
# build while another level runs beside it.
TALL_PROOF_DIR = build/$(DESIGN)_tall/rollup
TALL_GOLD_TREE = $(TALL_PROOF_DIR)/metal_fix
tall_equivalence:
	@rm -rf $(TALL_PROOF_DIR) && mkdir -p $(TALL_PROOF_DIR)
	@$(call apply_patches,$(TALL_GOLD_TREE),$(ECO_PATCHES) $(MFIX_PATCHES),$(TALL_PROOF_DIR)/design.json,$(TALL_PROOF_DIR)/tree.log)
	cmp rtl/tall/camera_bridge.sv $(TALL_GOLD_TREE)/rtl/camera_bridge.sv
	sed "s/32'hCB1D_0102/32'hCB1D_0200/" $(TALL_GOLD_TREE)/rtl/axil_regs.sv > $(TALL_PROOF_DIR)/gold_axil_regs.sv
	cp $(TALL_GOLD_TREE)/rtl/sa_context.sv $(TALL_PROOF_DIR)/gold_sa_context.sv
	cp rtl/camera_bridge_pkg.sv rtl/skid_buffer.sv rtl/tall/axil_regs.sv rtl/tall/sa_context.sv $(TALL_PROOF_DIR)/
	printf '%s\n' read_at_threshold standby_ready > $(TALL_PROOF_DIR)/unmatched.txt
	( cd $(TALL_PROOF_DIR) && yosys -q -l proof.log -s $(abspath tests/tall/rollup_equivalence.ys) > /dev/null 2>&1 ) \
	  || { tail -8 $(TALL_PROOF_DIR)/proof.log; echo "tall_equivalence: not proved"; exit 1; }
	@grep -h 'Of those cells' $(TALL_PROOF_DIR)/*.status

# every mutant of the lines in which the derivative's modules differ from rtl/ must fail a run of its testbench
TALL_MUTANTS_DIR = build/$(DESIGN)_tall/mutants
.PHONY: tall_mutants tall_equivalence
tall_mutants:
	@mkdir -p $(TALL_MUTANTS_DIR)
	python3 tests/mutants/changed_lines.py --simulator "$(mutant_simulator)" --tree . --derivative rtl/tall \
	  --design tall/$(DESIGN)_tall.json --equivalent tests/tall/equivalent_mutants.txt --work $(TALL_MUTANTS_DIR) \
	  --jobs 4 > $(TALL_MUTANTS_DIR)/mutants.log 2>&1 || { tail -20 $(TALL_MUTANTS_DIR)/mutants.log; exit 1; }
	@tail -3 $(TALL_MUTANTS_DIR)/mutants.log

m1_mask: gds
	python3 scripts/check_m1_mask.py $(ECO_BUILD_DIR)/10_final.def $(BUILD_DIR)/10_final.def --lef $(MFIX_LEFS)
	$(PYTHON_EXE) scripts/mask_xor.py $(ECO_BUILD_DIR)/10_final.gds $(BUILD_DIR)/10_final.gds --layer M1=19/0

# the metal fix's routed layout with its changed nets marked, whole and around the nets
MFIX_PICTURE_AREA = 140 0 205 110
picture_mfix: $(ROUTED_TARGET)
	PICTURE_STAGE=10_final PICTURE_NETS=$(MFIX_WORK)/route_nets.txt PICTURE_AREA="$(MFIX_PICTURE_AREA)" $(picture_marked)
	convert $(BUILD_DIR)/reports/10_final.png -resize 640x -colors 64 doc/images/$(DESIGN)_mfix_routed.png
	convert $(BUILD_DIR)/reports/10_final_marked.png -resize 480x -colors 64 doc/images/$(DESIGN)_mfix_changed_nets.png

# the 1.2 GHz grade's egress port against the base's: a proof of equal ports, a bench and the mutants of its lines
GRADE_DIR = $(abspath build/$(DESIGN)_1g2/egress)
GRADE_EGRESS = rtl/grade_1g2/egress_port.sv
GRADE_SOURCES = rtl/camera_bridge_pkg.sv rtl/read_select.sv
GRADE_BENCH_FILES = $(GRADE_SOURCES) rtl/clock_gate.sv sim/ICGx1_ASAP7_75t_R.sv
GRADE_SEEDS = 1 2 3 4

# $(call grade_base,FILE): the base's egress port under another module name
grade_base = sed 's/^module egress_port$$/module egress_port_base/' rtl/egress_port.sv > $(1)

# $(call grade_proof,GRADE,FOLDER): the miter of the two as an AIG, and ABC's sequential equivalence proof on it
define grade_proof
	@rm -rf $(2) && mkdir -p $(2)
	@$(call grade_base,$(2)/egress_port_base.sv)
	@cp $(GRADE_SOURCES) tests/grade_1g2/egress_miter.sv $(2)/
	@cp $(1) $(2)/egress_port.sv
	@cd $(2) && yosys -q -l miter.log -s $(abspath tests/grade_1g2/egress_miter.ys) > /dev/null 2>&1
	@cd $(2) && timeout 1800 yosys-abc -c "read_aiger miter.aig; print_stats; dprove -v" > proof.log 2>&1 || true
endef

grade_equivalence:
	$(call grade_proof,$(GRADE_EGRESS),$(GRADE_DIR)/proof)
	@grep -q '^Networks are equivalent' $(GRADE_DIR)/proof/proof.log || { tail -5 $(GRADE_DIR)/proof/proof.log; echo "grade_equivalence: not proved"; exit 1; }
	@grep -E '^Networks are|miter' $(GRADE_DIR)/proof/proof.log

# the proof must find the difference of a select that never flips
grade_equivalence_fault:
	@rm -rf $(GRADE_DIR)/fault && mkdir -p $(GRADE_DIR)/fault
	patch -p1 --batch --fuzz=0 -o $(GRADE_DIR)/fault/egress_port.sv $(GRADE_EGRESS) tests/grade_1g2/stuck_select.patch > /dev/null
	$(call grade_proof,$(GRADE_DIR)/fault/egress_port.sv,$(GRADE_DIR)/fault/proof)
	@grep -q '^Networks are not equivalent' $(GRADE_DIR)/fault/proof/proof.log || { tail -5 $(GRADE_DIR)/fault/proof/proof.log; echo "grade_equivalence_fault: the fault was not found"; exit 1; }
	@grep -E 'asserted in frame|^Networks are' $(GRADE_DIR)/fault/proof/proof.log

# $(call grade_induction,GRADE,FOLDER): both ports behind the top's clock gate, which opens and closes freely, and
# Yosys's induction over every signal of one name in both, from any state in which they agree for four cycles
define grade_induction
	@rm -rf $(2) && mkdir -p $(2)
	@$(call grade_base,$(2)/egress_port_base.sv)
	@cp $(GRADE_SOURCES) rtl/clock_gate.sv sim/ICGx1_ASAP7_75t_R.sv tests/grade_1g2/egress_gated.v $(2)/
	@cp $(1) $(2)/egress_port.sv
	@cd $(2) && timeout 1800 yosys -q -l induction.log -s $(abspath tests/grade_1g2/egress_induction.ys) > /dev/null 2>&1 || true
endef

grade_equivalence_gated:
	$(call grade_induction,$(GRADE_EGRESS),$(GRADE_DIR)/induction)
	@grep -q 'are proven and 0 are unproven' $(GRADE_DIR)/induction/induction.log || { tail -5 $(GRADE_DIR)/induction/induction.log; echo "grade_equivalence_gated: not proved"; exit 1; }
	@grep -E 'Of those cells' $(GRADE_DIR)/induction/induction.log | tail -1

# the induction must leave the eg_ outputs unproven with a select that never flips
grade_equivalence_gated_fault:
	@rm -rf $(GRADE_DIR)/gated_fault && mkdir -p $(GRADE_DIR)/gated_fault
	patch -p1 --batch --fuzz=0 -o $(GRADE_DIR)/gated_fault/egress_port.sv $(GRADE_EGRESS) tests/grade_1g2/stuck_select.patch > /dev/null
	$(call grade_induction,$(GRADE_DIR)/gated_fault/egress_port.sv,$(GRADE_DIR)/gated_fault/induction)
	@grep -q 'Unproven .*\\eg_valid_gold' $(GRADE_DIR)/gated_fault/induction/induction.log || { tail -5 $(GRADE_DIR)/gated_fault/induction/induction.log; echo "grade_equivalence_gated_fault: the fault was not found"; exit 1; }
	@grep -E 'Of those cells|Unproven .*\\eg_valid_gold' $(GRADE_DIR)/gated_fault/induction/induction.log | tail -2

# the file list of the grade's bench
$(GRADE_DIR)/bench/files.f: $(GRADE_BENCH_FILES) $(GRADE_EGRESS) rtl/egress_port.sv tests/grade_1g2/egress_bench.sv
	@mkdir -p $(GRADE_DIR)/bench
	@$(call grade_base,$(GRADE_DIR)/bench/egress_port_base.sv)
	@printf '%s\n' $(abspath $(GRADE_BENCH_FILES)) $(GRADE_DIR)/bench/egress_port_base.sv $(abspath $(GRADE_EGRESS)) \
	  $(abspath tests/grade_1g2/egress_bench.sv) > $@

grade_bench: $(GRADE_DIR)/bench/files.f
	@for seed in $(GRADE_SEEDS); do \
	  $(call grade_bench_sim,$<,$$seed,$(GRADE_DIR)/bench/seed$$seed.log) || { tail -8 $(GRADE_DIR)/bench/seed$$seed.log; exit 1; }; \
	  grep -q '^egress bench passed' $(GRADE_DIR)/bench/seed$$seed.log || { tail -8 $(GRADE_DIR)/bench/seed$$seed.log; exit 1; }; \
	  echo "seed $$seed: $$(grep ' cycles: ' $(GRADE_DIR)/bench/seed$$seed.log)"; \
	done

# every mutant of the lines that the grade's egress port changes must fail the bench
grade_mutants: $(GRADE_DIR)/bench/files.f
	python3 tests/grade_1g2/mutants.py --simulator "$(grade_simulator)" --base rtl/egress_port.sv --grade $(GRADE_EGRESS) \
	  --files $< --work $(GRADE_DIR)/mutants --jobs 4 --seeds $(GRADE_SEEDS) --equivalent tests/grade_1g2/equivalent_mutants.txt > $(GRADE_DIR)/mutants.log 2>&1 || { tail -20 $(GRADE_DIR)/mutants.log; exit 1; }
	@tail -1 $(GRADE_DIR)/mutants.log

# the final layouts of the released levels, which later work must leave byte for byte as released
released_layouts:
	sha256sum --check tests/released_layouts.sha256

# the grade's spare cells in its routed layout, by group, type and clock, and every spare pin's M2 access
spare_check: $(ROUTED_TARGET)
	@test -n "$(LEVEL_SETTINGS)" || { echo "spare_check: REVISION=$(REVISION) plans no spare groups"; exit 1; }
	python3 scripts/check_spares.py $(BUILD_DIR)/10_final.def --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach flavour,$(CELL_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	  --settings flow/settings.tcl $(LEVEL_SETTINGS) | tee $(BUILD_DIR)/reports/spare_check.rpt

# cells of the final layout by what placed them
cell_counts: final
	python3 scripts/cell_counts.py $(BUILD_DIR)/10_final.def

# maps of the static drop from the last whole sign-off run, for a run record: make drop_maps RUN=r03
SUPPLY_VOLTS = 0.7
DROP_LIMIT_MV = 21.0
# hold buffers of the final layout by class and by the stage that placed them
hold_buffers: $(ROUTED_TARGET)
	python3 scripts/hold_buffers.py $(BUILD_DIR)/10_final.def --stages place=$(BUILD_DIR)/6_place.def cts=$(BUILD_DIR)/7_cts.def \
	  global_route=$(BUILD_DIR)/8_global_route.def route_hold=$(BUILD_DIR)/9_route_hold.def \
	  $(if $(FLOW_GRADE),port_eco=$(BUILD_DIR)/9_port_eco.def) | tee $(BUILD_DIR)/reports/hold_buffers.rpt

# the flow's slack after routing against the last sign-off run's, by endpoint class
# The flow's side is the router on the final extraction with both corners loaded, as in the stages; the sign-off
# side is OpenROAD's timer on the sign-off command's parasitics, one corner at a time.
CORRELATION_DIR = $(BUILD_DIR)/correlation
CORRELATION_SIGNOFF ?= $(SIGNOFF_DIR)/$(SIGNOFF_NAME)
correlation: $(ROUTED_TARGET)
	@test -f $(CORRELATION_SIGNOFF)/parasitics/SS.spef || { echo "correlation: no sign-off run in $(CORRELATION_SIGNOFF)"; exit 1; }
	@mkdir -p $(CORRELATION_DIR)
	@for corner in SS FF; do \
	  SLACKS_DEF=$(BUILD_DIR)/10_final.def SLACKS_SPEF=$(BUILD_DIR)/10_final.spef SLACKS_CORNERS="SS FF" SLACKS_CORNER=$$corner \
	    SLACKS_MODE=func SLACKS_OUT=$(CORRELATION_DIR)/flow_$$corner.tsv \
	    $(call router_script,scripts/endpoint_slacks.tcl,$(CORRELATION_DIR)/flow_$$corner.log) || { tail -3 $(CORRELATION_DIR)/flow_$$corner.log; exit 1; }; \
	  SLACKS_DEF=$(BUILD_DIR)/10_final.def SLACKS_SPEF=$(CORRELATION_SIGNOFF)/parasitics/$$corner.spef SLACKS_CORNER=$$corner \
	    SLACKS_MODE=func SLACKS_OUT=$(CORRELATION_DIR)/signoff_$$corner.tsv \
	    openroad -exit -no_splash scripts/endpoint_slacks.tcl > $(CORRELATION_DIR)/signoff_$$corner.log 2>&1 || { tail -3 $(CORRELATION_DIR)/signoff_$$corner.log; exit 1; }; \
	done
	python3 scripts/slack_correlation.py --def $(BUILD_DIR)/10_final.def --flow $(CORRELATION_DIR)/flow_SS.tsv $(CORRELATION_DIR)/flow_FF.tsv \
	  --signoff $(CORRELATION_DIR)/signoff_SS.tsv $(CORRELATION_DIR)/signoff_FF.tsv | tee $(BUILD_DIR)/reports/slack_correlation.rpt

drop_maps:
	@test -n "$(RUN)" || { echo "give RUN, the run's name"; exit 1; }
	@mkdir -p runs/images
	python3 scripts/drop_map.py $(SIGNOFF_DIR)/$(SIGNOFF_NAME)/ir/VDD.voltage.csv --supply $(SUPPLY_VOLTS) --limit-mv $(DROP_LIMIT_MV) \
	  --def $(BUILD_DIR)/10_final.def --out runs/images/$(RUN)_drop_VDD.png
	python3 scripts/drop_map.py $(SIGNOFF_DIR)/$(SIGNOFF_NAME)/ir/VSS.voltage.csv --supply 0 --limit-mv $(DROP_LIMIT_MV) \
	  --def $(BUILD_DIR)/10_final.def --out runs/images/$(RUN)_drop_VSS.png

# checks of the placed design, or of the ECO's final one
PLACED_DEF = $(BUILD_DIR)/$(CHECK_STAGE).def

flow_check: $(CHECK_TARGET)
	@$(call router_script,scripts/check_flow.tcl,$(BUILD_DIR)/logs/flow_check.log) \
	  || { tail -20 $(BUILD_DIR)/logs/flow_check.log; exit 1; }
	@tail -8 $(BUILD_DIR)/logs/flow_check.log

vt_share: $(CHECK_TARGET)
	python3 scripts/check_vt_share.py $(PLACED_DEF)

# the share in the routed layout, after the tree and every repair
vt_share_final: $(ROUTED_TARGET)
	python3 scripts/check_vt_share.py $(BUILD_DIR)/10_final.def

# the grade and the derivative keep their own floorplans and read their settings over the base's
FLOORPLAN_DEF = $(if $(LEVEL_SETTINGS),$(BUILD_DIR),$(BASE_BUILD_DIR))/1_floorplan.def
FLOORPLAN_SETTINGS = $(addprefix --settings ,flow/settings.tcl $(LEVEL_SETTINGS))
floorplan_check: $(CHECK_TARGET)
	python3 scripts/check_floorplan.py $(PLACED_DEF) --floorplan $(FLOORPLAN_DEF) $(FLOORPLAN_SETTINGS)

# equivalence of the placed netlist with the RTL, scan outputs taken off and scan_en held at 0
# The proof goes through the synthesized netlist: the RTL against it with the hints of synthesis, then it
# against the placed netlist, which takes seconds where a direct proof ran out of its 30 minutes.
# The checker refuses paths through links, and build is one, so its folder is named by its real path.
EQUIVALENCE_DIR = $(shell mkdir -p $(BUILD_DIR) && realpath $(BUILD_DIR))/equivalence

# $(call equivalence_run,STAGE): the RTL against the synthesized netlist, then that against the stage's netlist
define equivalence_run
	@echo "equivalence: $(EQUIVALENCE_DIR)"
	@rm -rf $(EQUIVALENCE_DIR)
	@mkdir -p $(EQUIVALENCE_DIR)/in
	@$(if $(EQUIVALENCE_NO_HINTS),true,cp -r $(BUILD_DIR)/synth/stages $(EQUIVALENCE_DIR)/in/stages)
	@NETLIST_STAGE=$(1) $(call router_script,scripts/write_netlist.tcl,$(EQUIVALENCE_DIR)/netlist.log)
	@python3 scripts/drop_ports.py scan_out < $(SYNTH_NETLIST) > $(EQUIVALENCE_DIR)/in/synth.v
	@python3 scripts/drop_ports.py scan_out < $(BUILD_DIR)/$(1).v $(if $(filter mfix,$(REVISION)),| python3 scripts/rename_instances.py $(MFIX_WORK)/registers.txt) \
	  > $(EQUIVALENCE_DIR)/in/placed.v
	@$(call equivalence_reference,$(EQUIVALENCE_DIR)/in/reference.v)
	@for job in rtl layout; do \
	  $(call equivalence_job,$$job,$(EQUIVALENCE_DIR)); \
	  ( $(call equivalence,$$job,$(EQUIVALENCE_DIR)) ) || { tail -20 $(EQUIVALENCE_DIR)/$$job.log; exit 1; }; \
	  tail -1 $(EQUIVALENCE_DIR)/$$job.log | cut -c1-200; \
	done
endef

equivalence: $(CHECK_TARGET)
	$(call equivalence_run,$(CHECK_STAGE))

# the same proof on the routed netlist
equivalence_final: $(ROUTED_TARGET)
	$(call equivalence_run,10_final)

# sign-off's constraint and tap checks on the placed layout
early: $(CHECK_TARGET)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACED_DEF) --out $(SIGNOFF_DIR)/$(SIGNOFF_NAME).early

# four-state simulation: no control output is unknown after reset
FOUR_STATE_DIR = $(BUILD_DIR)/four_state
FOUR_STATE_BENCH = $(SOURCE_DIR)tests/four_state/four_state_tb.sv
FOUR_STATE_MODELS = $(SOURCE_DIR)sim/ICGx1_ASAP7_75t_R.sv $(foreach macro,$(MACROS),$(SOURCE_DIR)sim/$(macro).sv)
FOURSTATE_ARGS ?=

# scan shift through every chain: $(call scan_shift_run,STAGE) traces the chains in the stage's DEF and shifts
# them in its netlist
SCAN_DIR = $(BUILD_DIR)/scan
SCAN_MODELS = $(SCAN_DIR)/cells.v $(FOUR_STATE_MODELS) $(SOURCE_DIR)tests/scan/scan_shift_tb.sv

define scan_shift_run
	@mkdir -p $(SCAN_DIR)/$(1)
	@$(call cell_models,$(SCAN_DIR)/cells.v)
	python3 scripts/scan_chains.py $(BUILD_DIR)/$(1).def --out $(SCAN_DIR)/$(1)/chains.txt --taps $(SCAN_DIR)/$(1)/scan_taps.svh
	@$(call scan_shift_sim,$(SCAN_MODELS) $(BUILD_DIR)/$(1).v,$(SCAN_DIR)/$(1),$(SCAN_DIR)/$(1)/shift.log) \
	  || { grep -v warning $(SCAN_DIR)/$(1)/shift.log | tail -20; exit 1; }
	@grep -v warning $(SCAN_DIR)/$(1)/shift.log | tail -3
endef

scan_shift: $(CHECK_TARGET)
	@mkdir -p $(SCAN_DIR)
	@NETLIST_STAGE=$(CHECK_STAGE) $(call router_script,scripts/write_netlist.tcl,$(SCAN_DIR)/netlist.log)
	$(call scan_shift_run,$(CHECK_STAGE))

# the routed netlist as the final stage writes it, with the hold buffers in the scan links
scan_shift_final: $(ROUTED_TARGET)
	$(call scan_shift_run,10_final)

# the same testbench must fail on a copy with an open scan link and on one with two flops exchanged
PLACED_SCAN_DIR = $(SCAN_DIR)/$(CHECK_STAGE)

scan_shift_faults: scan_shift
	python3 tests/scan/break_chain.py $(BUILD_DIR)/$(CHECK_STAGE).v $(PLACED_SCAN_DIR)/chains.txt $(PLACED_SCAN_DIR)/open.v --chain 5 --open 400
	python3 tests/scan/break_chain.py $(BUILD_DIR)/$(CHECK_STAGE).v $(PLACED_SCAN_DIR)/chains.txt $(PLACED_SCAN_DIR)/swap.v --chain 13 --swap 200 700
	@for fault in open swap; do \
	  if $(call scan_shift_sim,$(SCAN_MODELS) $(PLACED_SCAN_DIR)/$$fault.v,$(PLACED_SCAN_DIR),$(PLACED_SCAN_DIR)/$$fault.log); then \
	    echo "scan shift passed on $$fault.v"; exit 1; \
	  fi; \
	  grep -m 1 -A 1 ERROR $(PLACED_SCAN_DIR)/$$fault.log; \
	  grep -E 'checked|failed' $(PLACED_SCAN_DIR)/$$fault.log; \
	done

fourstate: fourstate_rtl fourstate_netlist

fourstate_rtl:
	@mkdir -p $(FOUR_STATE_DIR)
	@$(call four_state,$(RTL_FILES) $(FOUR_STATE_MODELS) $(FOUR_STATE_BENCH),$(FOUR_STATE_DIR)/rtl.log,$(FOURSTATE_ARGS)) \
	  || { tail -20 $(FOUR_STATE_DIR)/rtl.log; exit 1; }
	@tail -1 $(FOUR_STATE_DIR)/rtl.log

fourstate_netlist: $(FOUR_STATE_TARGET)
	@mkdir -p $(FOUR_STATE_DIR)
	@$(call cell_models,$(FOUR_STATE_DIR)/cells.v)
	@$(call four_state,$(FOUR_STATE_DIR)/cells.v $(FOUR_STATE_NETLIST) $(FOUR_STATE_MODELS) $(FOUR_STATE_BENCH),$(FOUR_STATE_DIR)/netlist.log,$(FOURSTATE_ARGS)) \
	  || { tail -20 $(FOUR_STATE_DIR)/netlist.log; exit 1; }
	@tail -1 $(FOUR_STATE_DIR)/netlist.log

# protocol models, outside CI
model:
	model/murphi/run.sh

# the testbench through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only design,bench --out $(SIGNOFF_DIR)/$(SIGNOFF_NAME).bench

# the reference model against the published vectors in tests/cases
MODEL_CHECK_DIR = $(BUILD_DIR)/model_check
model_vectors:
	@mkdir -p $(MODEL_CHECK_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -I. -Mdir $(MODEL_CHECK_DIR)/obj -o model_tb \
	  model/camera_bridge_model.sv tb/model_tb.sv --top-module model_tb > $(MODEL_CHECK_DIR)/build.log 2>&1 \
	  || { tail -20 $(MODEL_CHECK_DIR)/build.log; exit 1; }
	$(MODEL_CHECK_DIR)/obj/model_tb > $(MODEL_CHECK_DIR)/run.log 2>&1 || { tail -20 $(MODEL_CHECK_DIR)/run.log; exit 1; }
	@grep -v '^- ' $(MODEL_CHECK_DIR)/run.log | tail -1 | grep -qx 'BENCH PASS' || { tail -20 $(MODEL_CHECK_DIR)/run.log; exit 1; }
	@grep -v '^- ' $(MODEL_CHECK_DIR)/run.log | tail -2

# what CI runs on every landing; -k carries on past a failure so that one run shows them all
signoff_ci:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_DIR)/$(SIGNOFF_NAME).ci

ci:
	@status=0; \
	$(MAKE) -k signoff_ci model_vectors flow_check vt_share floorplan_check fourstate scan_shift equivalence early \
	  grade_equivalence grade_bench || status=1; \
	$(MAKE) -k REVISION=tall signoff_ci fourstate_rtl || status=1; \
	exit $$status

# the whole sign-off of one revision; it needs the routed database, which the later stages build
# The own checks and the sign-off command both run when one of them fails, so that a run gives the verdict. The own
# checks run one at a time, since some share a folder, also under make -j.
REVISION_CHECKS = $(if $(filter mfix,$(REVISION)),layer_changes m1_mask mfix_mutants) \
  $(if $(filter 1g2,$(REVISION)),grade_equivalence grade_equivalence_fault grade_equivalence_gated \
  grade_equivalence_gated_fault grade_bench grade_mutants spare_check) \
  $(if $(filter tall,$(REVISION)),spare_check tall_equivalence tall_mutants)
OWN_CHECKS = clock_check flow_check vt_share vt_share_final floorplan_check fourstate equivalence_final scan_shift scan_shift_final \
  $(REVISION_CHECKS)
signoff_revision: gds
	@status=0; \
	$(MAKE) -j1 -k $(OWN_CHECKS) || { echo "$(SIGNOFF_NAME): an own check failed"; status=1; }; \
	mkdir -p $(SIGNOFF_DIR); \
	flock $(SIGNOFF_DIR)/.command signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(if $(SIGNOFF_RELEASE),--release) \
	  $(if $(SIGNOFF_RECORD),--record) || status=1; \
	exit $$status

# every level to its verdict: the ECO from the base's routed database, the metal fix from the ECO's, the 1.2 GHz
# grade, whose frozen check reads the base's final layout, and the derivative; SIGNOFF_RELEASE=1 gives each run the
# command's release bars, as for a release. make goes on past a level that fails, and its status is not zero while
# any level is not signed off. Under make -j2 the ECO's chain runs beside the grade and the derivative, each level at
# its pinned THREADS, so that every layout is the same as in a serial run. The sign-off command takes one level at a
# time, since one run holds up to about 25 GB.
SIGNOFF_REVISIONS = base eco mfix 1g2 tall
SIGNOFF_LEVELS = $(SIGNOFF_DIR)/levels
signoff_folder = $(SIGNOFF_DIR)/$(DESIGN)$(if $(filter-out base,$(1)),_$(1))
# $(call level_run,REVISION,TARGET): one level's make, whose failure is noted and does not stop the others
level_run = $(MAKE) REVISION=$(1) $(2) || echo "$(1) $(2)" >> $(SIGNOFF_LEVELS)/failed

ifeq ($(REVISION),base)
.PHONY: signoff_start layout_base layout_1g2 layout_tall $(addprefix level_,$(SIGNOFF_REVISIONS))
signoff_start:
	@rm -rf $(SIGNOFF_LEVELS) $(foreach revision,$(SIGNOFF_REVISIONS),$(call signoff_folder,$(revision))/report.json)
	@mkdir -p $(SIGNOFF_LEVELS)
	@date +%s > $(SIGNOFF_LEVELS)/start

layout_base layout_1g2 layout_tall: signoff_start
	@$(call level_run,$(subst layout_,,$@),gds)

level_base: layout_base
	@$(call level_run,base,signoff_revision)

level_eco: level_base
	@$(call level_run,eco,signoff_revision)

level_mfix: level_eco
	@$(call level_run,mfix,signoff_revision)

level_1g2: layout_base layout_1g2
	@$(call level_run,1g2,signoff_revision)

level_tall: layout_tall
	@$(call level_run,tall,signoff_revision)

signoff: level_mfix level_1g2 level_tall
	@$(call level_run,base,released_layouts)
	@python3 scripts/verdicts.py $(foreach revision,$(SIGNOFF_REVISIONS),$(call signoff_folder,$(revision)))
	@echo "signoff: $$(( ($$(date +%s) - $$(cat $(SIGNOFF_LEVELS)/start)) / 60 )) minutes"
	@test ! -s $(SIGNOFF_LEVELS)/failed || { echo "signoff: not signed off:"; sed 's/^/  /' $(SIGNOFF_LEVELS)/failed; exit 1; }
else
signoff: signoff_revision
endif

clean:
	rm -rf $(BUILD_DIR) $(SIGNOFF_DIR)
