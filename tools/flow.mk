THREADS ?= 8

# Synthesis: gatesyn, by tools/synth.tcl
SYNTHESIS = gatesyn tools/synth.tcl

# Floorplan, rules, power grid, scan, placement and routing: laypnr, which takes OpenROAD's Tcl
LAYOUT = laypnr -threads $(THREADS) -exit

# Pictures: OpenROAD itself, since laypnr draws none
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# Equivalence of the placed netlist with the RTL: eqcheck, from a reference that gatesyn writes.
# eqcheck refuses paths through a link and inputs in its working folder, so it runs in the real
# folder with its inputs one folder below.
# By default the netlist placed by the CI flow against the RTL; the routed base and a metal-only
# change name their own database, RTL and folder.
EQUIVALENCE_DIR ?= $(BUILD)/eqcheck
EQUIVALENCE_DB ?= $(BUILD)/global_place/global_place.odb
EQUIVALENCE_RTL ?= $(RTL_FILES)
EQUIVALENCE_HINTS ?= $(BUILD)/synth/stages
MACRO_LIBS = $(addprefix $(PLATFORM)/lib/NLDM/,fakeram7_64x256.lib fakeram_256x128.lib fakeram7_256x32.lib)
SLOW_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(PLATFORM)/lib/NLDM/asap7sc7p5t_,\
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz))

define equivalence
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
	  $(addprefix -D ,$(RTL_DEFINES)) \
	  --remove-port scan_out --findings $(EQUIVALENCE_DIR)/in/findings.txt \
	  -o $(EQUIVALENCE_DIR)/in/reference.v $(EQUIVALENCE_RTL) > $(EQUIVALENCE_DIR)/reference.log 2>&1
	EQUIVALENCE_DB=$(EQUIVALENCE_DB) EQUIVALENCE_NETLIST=$(EQUIVALENCE_DIR)/in/netlist.v \
	  $(LAYOUT) tools/netlist_without_scan_out.tcl > $(EQUIVALENCE_DIR)/netlist.log 2>&1
	cp -r $(EQUIVALENCE_HINTS) $(EQUIVALENCE_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS) $(MACRO_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_core, clk_lane, clk_ring]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_core_n: 0, rst_lane_n: 0, rst_ring_n: 0}"; \
	  echo "reset_cycles: 6"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQUIVALENCE_DIR)/job.yaml
	cd "$$(realpath $(EQUIVALENCE_DIR))" && eqcheck --config job.yaml > run.log 2>&1 \
	  || { tail -20 run.log; exit 1; }
	@tail -3 $(EQUIVALENCE_DIR)/run.log
endef

# A constraint that matches nothing shows as a warning of the timer when the stage reads it.
define unmatched_constraints
	! grep -E "STA-[0-9]+\].*(not found|matches no)" $(1)
endef

empty :=
space := $(empty) $(empty)
comma := ,

# The programs that the flow and the checks call
TOOL_PROGRAMS = gatesyn laypnr poppy eqcheck openroad klayout

.PHONY: tools-check
tools-check:
	@for program in $(TOOL_PROGRAMS); do \
	  command -v $$program > /dev/null || { echo "missing program: $$program"; exit 1; }; \
	done
