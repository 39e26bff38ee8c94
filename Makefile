# The design description is the one switch between the levels. The top, the RTL files and the
# defines come from it, and design_NAME.json builds the level baskunchak_fec_NAME in build/NAME.
DESIGN ?= design.json
description = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN)")); print($(1))')
TOP := $(call description,d["top"])
ifeq ($(strip $(TOP)),)
$(error the design description $(DESIGN) cannot be read)
endif
RTL_FILES := $(call description," ".join(d["files"]))
RTL_DEFINES := $(call description," ".join("%s=%s" % item for item in (d.get("defines") or {}).items()))
GRADE := $(patsubst design_%.json,%,$(filter design_%.json,$(notdir $(DESIGN))))
LEVEL := $(TOP)$(if $(GRADE),_$(GRADE))
BUILD ?= $(if $(GRADE),build/$(GRADE),build)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM = $(FLOW_HOME)/platforms/asap7

export DESIGN BUILD RTL_FILES RTL_DEFINES LEVEL FLOW_HOME

include tools/flow.mk

S = flow/settings
SDC = $(wildcard constraints/*.sdc)
# Settings of every stage: the common ones, then the level's own (outline and pins)
COMMON = $(S)/common.tcl $(S)/$(LEVEL).tcl
PINS = $(S)/pins.tcl $(if $(GRADE),flow/spread_pins.tcl)

.PHONY: all synth floorplan rules pdn scan global_place place cts route eco finish gds rule-reports picture ci-flow check-floorplan check-utilization equivalence early FORCE
all: gds

# STAGES
# A stage runs again only when the content of its inputs changes: inputs.sha256 is rewritten
# only when the sums differ, and the stage's done stamp depends on it alone. The stage before
# is brought up to date first.
# stage name, input files, stage before, recipe
define stage
$(BUILD)/$(1)/inputs.sha256: FORCE | $(if $(3),$(BUILD)/$(3)/done)
	@mkdir -p $$(@D)
	@{ echo "DEFINES=$(RTL_DEFINES)"; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/done: $(BUILD)/$(1)/inputs.sha256
	@echo "== $(1)"
	@date +%s > $(BUILD)/$(1)/started
	$(4) > $(BUILD)/$(1)/$(1).log 2>&1 || { tail -30 $(BUILD)/$(1)/$(1).log; exit 1; }
	@echo "$(1) took $$$$(( $$$$(date +%s) - $$$$(cat $(BUILD)/$(1)/started) )) s" | tee $(BUILD)/$(1)/time.txt
	@touch $$@

$(1): $(BUILD)/$(1)/done
endef

$(eval $(call stage,synth,$(RTL_FILES) tools/synth.tcl $(COMMON) $(SDC),,$(SYNTHESIS)))
$(eval $(call stage,floorplan,flow/floorplan.tcl $(COMMON) $(S)/floorplan.tcl $(PINS) $(S)/scan.tcl $(BUILD)/synth/$(TOP).v,synth,$(LAYOUT) flow/floorplan.tcl))
$(eval $(call stage,rules,flow/rules.tcl $(COMMON) $(S)/rules.tcl $(BUILD)/floorplan/floorplan.odb,floorplan,$(LAYOUT) flow/rules.tcl))
$(eval $(call stage,pdn,flow/pdn.tcl $(COMMON) $(S)/rules.tcl $(S)/pdn.tcl $(BUILD)/rules/rules.odb,rules,$(LAYOUT) flow/pdn.tcl))
$(eval $(call stage,scan,flow/scan_swap.tcl $(COMMON) $(S)/scan.tcl $(BUILD)/pdn/pdn.odb,pdn,$(LAYOUT) flow/scan_swap.tcl))
$(eval $(call stage,global_place,flow/global_place.tcl $(COMMON) $(S)/scan.tcl $(S)/place.tcl $(SDC) $(BUILD)/scan/scan.odb $(BUILD)/rules/padding.tcl,scan,$(LAYOUT) flow/global_place.tcl))
$(eval $(call stage,cts,flow/cts.tcl flow/clock_trunks.tcl $(COMMON) $(S)/place.tcl $(S)/cts.tcl $(S)/rules.tcl tools/hooks.tcl $(SDC) $(BUILD)/place/place.odb $(BUILD)/rules/padding.tcl $(BUILD)/rules/clock_layers.tcl,place,$(LAYOUT) flow/cts.tcl))
$(eval $(call stage,route,flow/route.tcl flow/clock_trunks.tcl $(COMMON) $(S)/place.tcl $(S)/cts.tcl $(SDC) $(BUILD)/cts/cts.odb $(BUILD)/rules/padding.tcl $(BUILD)/rules/clock_layers.tcl,cts,$(LAYOUT) flow/route.tcl))
$(eval $(call stage,eco,flow/eco.tcl flow/clock_trunks.tcl $(COMMON) $(S)/place.tcl $(S)/cts.tcl $(SDC) $(BUILD)/route/route.odb $(BUILD)/rules/padding.tcl $(BUILD)/rules/clock_layers.tcl,route,$(LAYOUT) flow/eco.tcl))
$(eval $(call stage,finish,flow/finish.tcl $(COMMON) $(S)/finish.tcl $(S)/place.tcl $(SDC) $(BUILD)/eco/eco.odb,eco,$(LAYOUT) flow/finish.tcl))
$(eval $(call stage,place,flow/place.tcl flow/channel_report.tcl flow/spares.tcl $(COMMON) $(S)/floorplan.tcl $(S)/place.tcl $(S)/spares.tcl $(SDC) $(BUILD)/global_place/global_place.odb $(BUILD)/rules/padding.tcl,global_place,$(LAYOUT) flow/place.tcl))

FORCE:

# GDS
# The cells' layouts are merged into the routed DEF; the memories are abstracts with no layout.
# KLayout's technology file takes its LEF paths from the DEF's folder, so it is made there.
KLAYOUT_TECH = $(BUILD)/final/klayout.lyt
gds: $(BUILD)/final/$(TOP).gds
$(BUILD)/final/$(TOP).gds: $(BUILD)/finish/done
	cp $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(BUILD)/final/klayout_tech.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output $(KLAYOUT_TECH) --reference-dir $(BUILD)/final \
	  --lef-files $(BUILD)/final/klayout_tech.lef $(addprefix $(PLATFORM)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef fakeram_256x128.lef fakeram7_256x32.lef)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(BUILD)/final/$(TOP).def \
	  -rd in_files="$(addprefix $(PLATFORM)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_SL_220121a.gds)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/final/gds.log 2>&1 || { tail -20 $(BUILD)/final/gds.log; exit 1; }

# PICTURE
# The routed block for the README, from the final DEF
picture: $(BUILD)/finish/done
	$(PICTURE) scripts/layout_picture.tcl > $(BUILD)/final/picture.log 2>&1
	convert $(BUILD)/final/layout.png -resize 800x -colors 64 doc/layout$(if $(GRADE),_$(GRADE)).png

# CHECKS
# The three manufacturability rules on the routed block, each to read zero
rule-reports: $(BUILD)/eco/done
	RULES_STAGE=eco $(LAYOUT) flow/rule_reports.tcl > $(BUILD)/eco/rule_reports.log 2>&1
	@tail -1 $(BUILD)/eco/rule_reports.log
	@for report in $(BUILD)/eco/rule_*.rpt; do grep -q "^violations 0$$" $$report || { echo "$$report"; exit 1; }; done

check-floorplan: $(BUILD)/global_place/done
	$(LAYOUT) scripts/check_floorplan.tcl

check-utilization: $(BUILD)/global_place/done
	$(LAYOUT) scripts/check_utilization.tcl

equivalence: $(BUILD)/global_place/done
	$(equivalence)

early: $(BUILD)/global_place/done
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/global_place/global_place.def --out $(BUILD)/signoff_early

# The flow through global placement, then the checks on its result
ci-flow: $(BUILD)/global_place/done
	$(call unmatched_constraints,$(BUILD)/global_place/global_place.log)
	$(MAKE) --no-print-directory check-floorplan check-utilization equivalence early

# HAND-OFF VIEWS
# From the routed block into $(BUILD)/handoff: the merged GDS, the abstract, both netlists, a
# timing model and parasitics for each corner, the constraints by mode, and the three rule
# reports with the reserved tracks they were judged on. Each corner is written in a session of
# its own, from copies of the constraints without their input drivers, so that the clock port's
# driver is not counted into every arc. Logs, those copies and the reports of the checks go to
# $(BUILD)/handoff_run.
HANDOFF = $(BUILD)/handoff
HANDOFF_RUN = $(BUILD)/handoff_run
VIEW_SCRIPTS = $(wildcard flow/views_*.tcl) $(S)/views.tcl scripts/check_views.tcl scripts/check_netlist.tcl
RULE_REPORTS = $(addprefix $(BUILD)/eco/rule_,reserved_tracks.rpt clock_trunks.rpt padding.rpt)
view = $(1) > $(HANDOFF_RUN)/$(2).log 2>&1 || { tail -20 $(HANDOFF_RUN)/$(2).log; exit 1; }

# The merged layout holds one top cell, named as the block, over the die of the routed DEF, and
# every cell in it has shapes except the memories, which the kit gives as abstracts only.
define check_gds
import re, sys
import klayout.db as db
gds, def_file, top, allowed = sys.argv[1:5]
layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", open(def_file).read(), re.M)
die = [int(value) / 1000 for value in die.groups()]
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
box = layout.cell(top).dbbox() if layout.cell(top) else None
print("top cells", tops, "extent", box, "die", die, "cells", layout.cells(), "without shapes", empty)
faults = []
if tops != [top]:
    faults.append("top cells %s, not %s" % (tops, top))
if box is None or max(abs(a - b) for a, b in zip([box.left, box.bottom, box.right, box.top], die)) > 0.001:
    faults.append("extent %s differs from the die %s" % (box, die))
if [name for name in empty if not re.fullmatch(allowed, name)]:
    faults.append("cells without shapes: %s" % empty)
print("\n".join("FAIL " + fault for fault in faults) or "gds: pass")
sys.exit(1 if faults else 0)
endef
export check_gds

.PHONY: views
views: $(HANDOFF_RUN)/done
$(HANDOFF_RUN)/done: $(BUILD)/final/$(TOP).gds $(BUILD)/eco/done $(VIEW_SCRIPTS) $(SDC) flow/rule_reports.tcl $(S)/rules.tcl
	@echo "== views"
	rm -rf $(HANDOFF) $(HANDOFF_RUN) && mkdir -p $(HANDOFF)/rules $(HANDOFF_RUN)/model_sdc
	@date +%s > $(HANDOFF_RUN)/started
	cp $(BUILD)/final/$(TOP).gds $(HANDOFF)/
	$(call view,python3 -c "$$check_gds" $(HANDOFF)/$(TOP).gds $(BUILD)/final/$(TOP).def $(TOP) 'fakeram.*',check_gds)
	for file in $(SDC); do sed '/^ *set_driving_cell/d' $$file > $(HANDOFF_RUN)/model_sdc/$$(basename $$file); done
	! grep -l set_driving_cell $(HANDOFF_RUN)/model_sdc/*.sdc
	$(call view,$(LAYOUT) flow/views_abstract.tcl,abstract)
	$(call view,$(LAYOUT) flow/views_netlist.tcl,netlist)
	for corner in slow typical fast; do $(call view,VIEW_CORNER=$$corner $(LAYOUT) flow/views_timing.tcl,timing_$$corner); done
	for mode in func shift; do $(call view,VIEW_MODE=$$mode $(LAYOUT) flow/views_sdc.tcl,sdc_$$mode); done
	$(MAKE) --no-print-directory rule-reports
	cp $(RULE_REPORTS) $(BUILD)/rules/reserved_tracks.txt $(HANDOFF)/rules/
	$(call view,$(LAYOUT) scripts/check_views.tcl,check_views)
	for tag in ss tt ff; do $(call view,VIEW_NETLIST=logical VIEW_SPEF=$$tag $(LAYOUT) scripts/check_netlist.tcl,check_netlist_$$tag); done
	$(call view,VIEW_NETLIST=physical $(LAYOUT) scripts/check_netlist.tcl,check_netlist_physical)
	$(call unmatched_constraints,$(HANDOFF_RUN)/check_netlist_*.log)
	@cat $(HANDOFF_RUN)/check_gds.log $(HANDOFF_RUN)/check_views.rpt $(addprefix $(HANDOFF_RUN)/scan_enable_,ss.rpt tt.rpt ff.rpt)
	@echo "views took $$(( $$(date +%s) - $$(cat $(HANDOFF_RUN)/started) )) s" | tee $(HANDOFF_RUN)/time.txt
	@touch $@

# The abstract against the committed summary of the level's: the die, every pin with its
# direction, use, layers and rectangles, and the openings of M6 and M7 at the reserved tracks.
# baskunchak_fec keeps release 1.0's abstract; the 18-iteration grade keeps its own.
ABSTRACT_REPORT = $(HANDOFF_RUN)/check_abstract.rpt
ABSTRACT_SUMMARY = scripts/abstract_$(if $(GRADE),$(GRADE),release_1.0).txt
.PHONY: check-abstract
check-abstract: $(HANDOFF_RUN)/done
	python3 scripts/check_abstract.py $(HANDOFF)/$(TOP).lef $(ABSTRACT_SUMMARY) > $(ABSTRACT_REPORT) 2>&1 \
	  || { head -12 $(ABSTRACT_REPORT); tail -n +13 $(ABSTRACT_REPORT) | tail -1; exit 1; }
	@tail -1 $(ABSTRACT_REPORT)

# SIGN-OFF
# Both levels, one after the other: every stage of the flow (each defined by the stage template
# above) is run again to the GDS, then the script builds the views and runs the sign-off command
# and the project's own checks. A failing level does not stop the other, but fails the target.
SIGNOFF_STAGES := $(shell grep -o 'call stage,[a-z_0-9]*' Makefile | cut -d , -f 2)
LEVEL_DESIGNS = design.json design_l18.json

.PHONY: signoff signoff-level check-skew
signoff:
	@status=0; for design in $(LEVEL_DESIGNS); do \
	  env -u BUILD -u LEVEL -u RTL_FILES -u RTL_DEFINES $(MAKE) --no-print-directory signoff-level DESIGN=$$design || status=1; \
	done; exit $$status

signoff-level:
	rm -f $(foreach stage,$(SIGNOFF_STAGES),$(BUILD)/$(stage)/done)
	$(MAKE) --no-print-directory gds
	bash scripts/signoff.sh

# Clock skew of each domain on the routed block, at the slow and the fast corner
check-skew: $(BUILD)/finish/done
	SKEW_CORNER=slow $(LAYOUT) scripts/check_skew.tcl
	SKEW_CORNER=fast $(LAYOUT) scripts/check_skew.tcl

# Each memory's own clock gate: place, clock arrivals and gating check at SS and FF
.PHONY: memory-gates
memory-gates: $(BUILD)/finish/done
	GATE_CORNER=slow $(LAYOUT) scripts/report_memory_gates.tcl
	GATE_CORNER=fast $(LAYOUT) scripts/report_memory_gates.tcl
