LIBERTY_DIR = $(PLATFORM_DIR)/lib/NLDM

# libraries that the netlists may use at the slow corner; repair in layout may pick any of the three
SLOW_LIBS = $(foreach vt,LVT RVT SLVT,\
  $(LIBERTY_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIBERTY_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIBERTY_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS = $(foreach macro,$(MACROS),$(LIBERTY_DIR)/$(macro).lib)

# synthesis
synthesis = gatesyn tools/synth.tcl > $(BUILD_DIR)/synth/synth.log 2>&1

# the ECO's module, synthesized apart for the netlist script: $(call eco_logic_synthesis,NETLIST,SOURCE,SDC)
ECO_LOGIC_LIBS = $(foreach vt,LVT SLVT,\
  $(LIBERTY_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIBERTY_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIBERTY_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
eco_logic_synthesis = gatesyn --top $(notdir $(basename $(2))) $(addprefix --lib ,$(ECO_LOGIC_LIBS)) --sdc $(3) \
  --dont-use '*x1p*_ASAP7*' --dont-use '*xp*_ASAP7*' --threads $(THREADS) -o $(1) $(2) > $(1).log 2>&1

# one stage of the router: $(call router,STAGE)
router = laypnr -exit flow/$(1).tcl > $(BUILD_DIR)/logs/$(1).log 2>&1

# The router's hold repair also pads endpoints that meet the margin narrowly: 16 endpoints under the margin after
# routing took 1,147 buffers without this option (run r10).
export HOLD_REPAIR_OPTIONS = -hold_missed_only

# a script of the project's own in the router: $(call router_script,SCRIPT,LOG)
router_script = laypnr -exit $(1) > $(2) 2>&1

# LEF abstract of the block
# The router keeps every shape within 2 um of the edge, so that the chip reaches the pins, and closes M1 to M7
# beyond it. M8 and M9 keep their straps as drawn, where the chip's power can join them.
export HANDOFF_ABSTRACT_OPTIONS = -edge_detail 2

# the layout picture needs the GUI build of OpenROAD, and marked nets its GUI mode
picture = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(BUILD_DIR)/logs/picture.log 2>&1
picture_marked = QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash flow/picture.tcl > $(BUILD_DIR)/logs/picture.log 2>&1

# four-state simulation: $(call four_state,FILES,LOG,PLUSARGS)
four_state = poppy sim $(1) --top four_state_tb $(3) > $(2) 2>&1

# cell models for simulating a netlist, from the Liberty files
cell_models = gatesyn models $(addprefix --lib ,$(SLOW_LIBS)) -o $(1) > $(1).log 2>&1

# reference for the equivalence check, from the RTL with the scan outputs taken off
equivalence_reference = gatesyn ref --top $(DESIGN) -G GHASH_DIGIT=$(GHASH_DIGIT) \
  $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
  -o $(1) --findings $(1).findings $(RTL_FILES) > $(1).log 2>&1

# the equivalence jobs, filled from their templates: $(call equivalence_job,NAME,FOLDER)
comma := ,
space := $(subst x, ,x)
equivalence_libs = $(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(lib)'))
equivalence_job = sed -e 's|@DESIGN@|$(DESIGN)|g' -e 's|@THREADS@|$(THREADS)|g' $(if $(EQUIVALENCE_NO_HINTS),-e '/^hints:/d') \
  -e "s|@LIBS@|$(equivalence_libs)|" tools/equivalence_$(1).yaml > $(2)/$(1).yaml

# one equivalence job, run inside its folder: $(call equivalence,NAME,FOLDER)
equivalence = cd $(2) && eqcheck --config $(1).yaml > $(1).log 2>&1

# every command that the flow calls, for a check before a run
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck openroad signoff verilator python3 sha256sum sta yosys yosys-abc flock

# the simulator for the mutants of the metal fix's changed lines: it takes the testbench's files and options
mutant_simulator = poppy verilate

# the grade's egress bench from a file list, from registers at zero: $(call grade_bench_sim,FILES,SEED,LOG)
grade_simulator = poppy sim --top egress_bench --x-initial 0
grade_bench_sim = $(grade_simulator) -f $(1) --seed $(2) +seed=$(2) > $(3) 2>&1

# scan shift simulation of a netlist: $(call scan_shift_sim,FILES,CHAIN_FOLDER,LOG)
scan_shift_sim = poppy sim --threads $(THREADS) $(1) +incdir+$(2) --top scan_shift_tb +chains=$(2)/chains.txt > $(3) 2>&1
