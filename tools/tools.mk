# synthesis: tools/synth.tcl reads DESIGN_NAME, RTL_FILES, SDC_FILE, LIB_FILES and RESULTS_DIR
synth_cmd = gatesyn tools/synth.tcl

# one layout stage: a script of OpenROAD commands, with the tool's own settings sourced first
export LAYOUT_HOOK := tools/layout_hook.tcl
export ECO_HOOK := tools/eco_hook.tcl
pnr_cmd = laypnr -exit $(1)

# equivalence: reference from the RTL, then the check in a real folder with its inputs one level down
eq_ref_cmd = gatesyn ref --top $(DESIGN_NAME) --threads $(NUM_THREADS) $(addprefix --lib ,$(LIB_FILES)) \
  $(addprefix --remove-port ,$(2)) --findings $(1).found -o $(1) $(RTL_FILES)

equiv_cmd = (cd $(1) && eqcheck --config job.yaml)

# job file: $(1) folder, $(2) extra lines
define eq_job
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: [$(subst $(eq_space),$(eq_comma) ,$(patsubst %,'%',$(LIB_FILES)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(NUM_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  $(2) \
	} > $(1)/job.yaml
endef
eq_space := $(subst ,, )
eq_comma := ,

# scan-inserted netlist: the chains' outputs are not in the RTL, and scan_en is held low
eq_scan_job_lines = echo "constants: {scan_en: 0}";

# the verdict line of an equivalence log
equiv_verdict = grep -h "Verdict" $(1)

# a constraint that matched no object, as the layout tool reports it
unmatched_constraints = grep -H -E "\[WARNING STA-[0-9]+\] .* not found" $(1)
