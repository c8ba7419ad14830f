# EQUIVALENCE OF THE CHANGED COPY
# The netlist comes straight from synthesis, without scan, so the scan outputs stay on both sides
# (both tie them low) and scan_en is left free.
CHANGE_EQ_REFERENCE = gatesyn ref --top cheddar_occ --threads $(THREADS) $(addprefix --lib ,$(EQ_LIBS))

# A job file for the check, on standard output. Argument: wall-clock budget in s.
change_eq_job = printf '%s\n' \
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
	"hints: ['in/stages']" \
	"threads: $(THREADS)" \
	"budget_wall_s: $(1)" \
	"report_json: report.json"
