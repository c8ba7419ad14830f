# Command lines of the synthesis, layout and equivalence tools. The Makefile names only these
# variables, so a change of tools stays in this file and its scripts.

THREADS ?= 8
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# SYNTHESIS
# Arguments: output folder, entry count (empty keeps the RTL's), RTL files.
SYNTHESIZE = THREADS=$(THREADS) SDC=constraints/cheddar_occ_func.sdc LEAK_PRICE=$(LEAK_PRICE) \
	gatesyn tools/synth.tcl
SYNTHESIZE_BY_UNIT = KEEP_HIERARCHY=1 $(SYNTHESIZE)
SYNTH_VERSION = gatesyn --version
SYNTH_SDC_WARNING = SDC-00[0-9]

# LAYOUT
# A script of OpenROAD commands; the stage's folder, netlist and constraints come by environment.
PLACE_AND_ROUTE = laypnr -exit
PNR_VERSION = laypnr -version

# Warnings of the timer for a constraint whose object list came back empty.
UNMATCHED_CONSTRAINT = STA-0363|STA-0366|STA-0471|not found

# EQUIVALENCE
# The reference is the RTL, flattened as written. Scan outputs leave both sides, since the RTL
# ties them low and the layout drives them from the chains.
EQ_LIBS = $(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib.gz) $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib.gz) $(LIB_DIR)/fakeram_256x64.lib
EQ_REFERENCE = gatesyn ref --top cheddar_occ --threads $(THREADS) --remove-port scan_out \
	$(addprefix --lib ,$(EQ_LIBS))
EQ_CHECK = eqcheck --config
EQ_VERSION = eqcheck --version

# A job file for the check, on standard output. Argument: wall-clock budget in s.
comma := ,
space := $(subst ,, )
EQ_LIB_LIST = $(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))
eq_job = printf '%s\n' \
	"input_paths:" \
	"  - ['in/ref.v', 'in/ref.v.boxes']" \
	"  - ['in/net.v', 'in/ref.v.boxes']" \
	"verilog_design1_top: cheddar_occ" \
	"verilog_design2_top: cheddar_occ" \
	"liberty_files: [$(EQ_LIB_LIST)]" \
	"mode: replace" \
	"golden_x: free" \
	"coarse_cells: true" \
	"clock: [clk, hclk]" \
	"control_rule: off" \
	"constants: {scan_en: 0}" \
	"hints: ['in/stages']" \
	"threads: $(THREADS)" \
	"budget_wall_s: $(1)" \
	"report_json: report.json"

# METAL-ONLY CHANGE
# A patch mapped onto the spare kinds alone. Arguments: mapped netlist, patch, reduced libraries
# (a shell pattern). Nothing is timed, so synthesis builds for the area, which the reduced
# libraries price by how scarce each kind is.
map_to_spares = gatesyn --top metal_patch --threads $(THREADS) --same-polarity \
	$$(for lib in $(3); do printf -- '--lib %s ' $$lib; done) -o $(1) $(2)

# Formal check of a changed layout's netlist against the new synthesis, register by register.
# The layout holds RVT cells from the leakage recovery.
METAL_EQ_LIBS = $(EQ_LIBS) $(wildcard $(LIB_DIR)/asap7sc7p5t_*_RVT_SS_nldm_2*.lib.gz) \
	$(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
METAL_EQ_LIB_LIST = $(subst $(space),$(comma) ,$(foreach lib,$(METAL_EQ_LIBS),'$(lib)'))
metal_eq_job = printf '%s\n' \
	"input_paths: ['in/new.v', 'in/layout.v']" \
	"verilog_design1_top: cheddar_occ" \
	"verilog_design2_top: cheddar_occ" \
	"liberty_files: [$(METAL_EQ_LIB_LIST)]" \
	"registers: paired" \
	"clock: [clk, hclk]" \
	"control_rule: off" \
	"constants: {scan_en: 0, scan_mode: 0}" \
	"threads: $(THREADS)" \
	"budget_wall_s: $(1)" \
	"report_json: report.json"
