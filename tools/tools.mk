# ============================================================================
# tools.mk   Tool names and their command lines
# ============================================================================

# ---------------------------------------------------------------------------
# Tools
# ---------------------------------------------------------------------------
SYNTH := gatesyn
PNR   := laypnr
EQUIV := eqcheck

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# $(call synthesize,TOP,FOLDER,SDC_FILES,RTL_FILES)
synthesize = $(SYNTH) tools/synth.tcl top $(1) out $(2) sdc "$(3)" rtl "$(4)" > $(2)/synth.log 2>&1

# ---------------------------------------------------------------------------
# Place and route
# ---------------------------------------------------------------------------
# $(call place_and_route,SCRIPT,LOG)
place_and_route = $(PNR) -exit $(1) > $(2) 2>&1

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one folder below. Scan outputs
# are rewired by the scan chains, so they leave the reference when the
# netlist is stitched. Reads past the end of the 24-entry deskew buffer give
# x in the reference, which the netlist may fill with any value.
# $(call check_equivalence,FOLDER,TOP,RTL_FILES,NETLIST,STAGES,REFERENCE_OPTIONS,JOB_LINES)
define check_equivalence
rm -rf $(1) && mkdir -p $(1)/in
$(SYNTH) ref --top $(2) $(foreach lib,$(KIT_LIBS_SS),--lib $(lib)) $(6) \
	--findings $(1)/in/findings.txt -o $(1)/in/reference.v $(3) > $(1)/reference.log 2>&1
touch $(1)/in/reference.v.boxes
cp $(4) $(1)/in/netlist.v
cp -r $(5) $(1)/in/stages
{ echo "input_paths:"; \
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
  echo "verilog_design1_top: '$(2)'"; \
  echo "verilog_design2_top: '$(2)'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(KIT_LIBS_SS))]"; \
  echo "mode: replace"; \
  echo "golden_x: dont_care"; \
  echo "coarse_cells: true"; \
  echo "clock: [core_clk, rx_clk]"; \
  echo "control_rule: off"; \
  echo "reset: {core_rst_n: 0, rx_rst_n: 0}"; \
  echo "reset_cycles: 8"; \
  echo "hints: ['in/stages']"; \
  echo "budget_wall_s: 600"; \
  echo "threads: 6"; \
  echo "report_json: report.json"; \
  $(7) } > $(1)/job.yaml
cd "$$(realpath $(1))" && $(EQUIV) --config job.yaml > equivalence.log 2>&1 || \
	{ tail -20 equivalence.log; echo "equivalence check failed: $(1)/equivalence.log"; exit 1; }
tail -3 $(1)/equivalence.log
endef

# Job lines for a stitched netlist: scan shift held off.
EQUIV_SCAN_LINES = echo "constants: {scan_en: 0}";
REF_WITHOUT_SCAN_OUT = --remove-port scan_out

# ---------------------------------------------------------------------------
# Versions
# ---------------------------------------------------------------------------
tool-versions:
	@$(SYNTH) --version
	@$(PNR) --version
	@$(EQUIV) --version
.PHONY: tool-versions
