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
define stream
	cp $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(1)/klayout_tech.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --reference-dir $(1) \
	  --lef-files $(1)/klayout_tech.lef $(addprefix $(PLATFORM)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef fakeram_256x128.lef fakeram7_256x32.lef)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(1)/$(TOP).def \
	  -rd in_files="$(addprefix $(PLATFORM)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_SL_220121a.gds)" \
	  -rd seal_file="" -rd out_file=$(1)/$(TOP).gds -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; exit 1; }
endef

gds: $(BUILD)/final/$(TOP).gds
$(BUILD)/final/$(TOP).gds: $(BUILD)/finish/done
	$(call stream,$(BUILD)/final)

# ROUTED BLOCK
# The views and checks read the base's routed block, unless a metal-only change names its own
# stage: FINAL_STAGE and RULES_STAGE its stage, FINAL its folder, and the hand-off and check
# reports go to folders of its own.
FINAL_STAGE ?= finish
FINAL ?= $(BUILD)/final
RULES_STAGE ?= eco
HANDOFF ?= $(BUILD)/handoff
HANDOFF_RUN ?= $(BUILD)/handoff_run
CHECKS_DIR ?= $(BUILD)
export FINAL_DIR = $(FINAL)
export HANDOFF HANDOFF_RUN CHECKS_DIR

# PICTURE
# The routed block for the README, from the final DEF
picture: $(BUILD)/$(FINAL_STAGE)/done
	$(PICTURE) scripts/layout_picture.tcl > $(FINAL)/picture.log 2>&1
	convert $(FINAL)/layout.png -resize 800x -colors 64 doc/layout$(if $(GRADE),_$(GRADE)).png

# CHECKS
# The three manufacturability rules on the routed block, each to read zero
rule-reports: $(BUILD)/$(RULES_STAGE)/done
	RULES_STAGE=$(RULES_STAGE) $(LAYOUT) flow/rule_reports.tcl > $(BUILD)/$(RULES_STAGE)/rule_reports.log 2>&1
	@tail -1 $(BUILD)/$(RULES_STAGE)/rule_reports.log
	@for report in $(BUILD)/$(RULES_STAGE)/rule_*.rpt; do grep -q "^violations 0$$" $$report || { echo "$$report"; exit 1; }; done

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
VIEW_SCRIPTS = $(wildcard flow/views_*.tcl) $(S)/views.tcl scripts/check_views.tcl scripts/check_netlist.tcl
RULE_REPORTS = $(addprefix $(BUILD)/$(RULES_STAGE)/rule_,reserved_tracks.rpt clock_trunks.rpt padding.rpt)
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
$(HANDOFF_RUN)/done: $(FINAL)/$(TOP).gds $(BUILD)/$(RULES_STAGE)/done $(VIEW_SCRIPTS) $(SDC) flow/rule_reports.tcl $(S)/rules.tcl
	@echo "== views"
	rm -rf $(HANDOFF) $(HANDOFF_RUN) && mkdir -p $(HANDOFF)/rules $(HANDOFF_RUN)/model_sdc
	@date +%s > $(HANDOFF_RUN)/started
	cp $(FINAL)/$(TOP).gds $(HANDOFF)/
	$(call view,python3 -c "$$check_gds" $(HANDOFF)/$(TOP).gds $(FINAL)/$(TOP).def $(TOP) 'fakeram.*',check_gds)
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
# above) is run again to the GDS, the ID change is made on that base, then the script builds the
# changed block's views and runs the sign-off command and the project's own checks on it.
# signoff-base signs off the base itself, as it was recorded once before the change. A failing
# level does not stop the other, but fails the target.
SIGNOFF_STAGES := $(shell grep -o 'call stage,[a-z_0-9]*' Makefile | cut -d , -f 2)
LEVEL_DESIGNS = design.json design_l18.json

.PHONY: signoff signoff-level signoff-base signoff-base-level check-skew
signoff signoff-base:
	@status=0; for design in $(LEVEL_DESIGNS); do \
	  env -u BUILD -u LEVEL -u RTL_FILES -u RTL_DEFINES $(MAKE) --no-print-directory $@-level DESIGN=$$design || status=1; \
	done; exit $$status

signoff-level:
	rm -f $(foreach stage,$(SIGNOFF_STAGES),$(BUILD)/$(stage)/done)
	$(MAKE) --no-print-directory gds id-eco
	CHANGE=id bash scripts/signoff.sh

signoff-base-level:
	rm -f $(foreach stage,$(SIGNOFF_STAGES),$(BUILD)/$(stage)/done)
	$(MAKE) --no-print-directory gds
	bash scripts/signoff.sh

# Clock skew of each domain on the routed block, at the slow and the fast corner
check-skew: $(BUILD)/$(FINAL_STAGE)/done
	SKEW_CORNER=slow $(LAYOUT) scripts/check_skew.tcl
	SKEW_CORNER=fast $(LAYOUT) scripts/check_skew.tcl

# Setup and hold at every endpoint of the routed block, read from its DEF, to compare a change
# with its base
.PHONY: endpoint-slack
endpoint-slack: $(BUILD)/$(FINAL_STAGE)/done
	$(LAYOUT) scripts/endpoint_slack.tcl > $(FINAL)/endpoint_slack.log 2>&1 || { tail -20 $(FINAL)/endpoint_slack.log; exit 1; }

# Each memory's own clock gate: place, clock arrivals and gating check at SS and FF
.PHONY: memory-gates
memory-gates: $(BUILD)/$(FINAL_STAGE)/done
	GATE_CORNER=slow $(LAYOUT) scripts/report_memory_gates.tcl
	GATE_CORNER=fast $(LAYOUT) scripts/report_memory_gates.tcl

# ID CHANGE, PATCHED COPY
# The release's RTL and bench stay as they are, so that make rebuilds the base. The ID change is
# applied to a copy of rtl/ and tb/ in $(ID_ECO)/source, made again whenever the content of the
# patch, the description or a file of rtl/ or tb/ changes, and the copy's description names the
# patched files.
ID_ECO = $(BUILD)/id_eco
ID_INPUTS = eco/id.patch $(DESIGN) $(shell find rtl tb -type f | sort)

define id_description
import json, sys
design, source = sys.argv[1:3]
d = json.load(open(design))
def copied(path):
    return "%s/%s" % (source, path) if path.split("/")[0] in ("rtl", "tb") else path
for part in (d, d["bench"]):
    for key in ("files", "inc"):
        if key in part:
            part[key] = [copied(path) for path in part[key]]
print(json.dumps(d, indent=2))
endef
export id_description

.PHONY: id-source
id-source: $(ID_ECO)/design.json

$(ID_ECO)/source.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ID_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ID_ECO)/design.json: $(ID_ECO)/source.sha256
	rm -rf $(ID_ECO)/source $@
	mkdir -p $(ID_ECO)/source
	cp -r rtl tb $(ID_ECO)/source/
	patch -d $(ID_ECO)/source -p1 --no-backup-if-mismatch --forward --fuzz=0 -i $(CURDIR)/eco/id.patch
	python3 -c "$$id_description" $(DESIGN) $(ID_ECO)/source > $@.new
	mv $@.new $@

# ID CHANGE, METAL-ONLY
# The patched RTL is synthesized in $(BUILD)/id_synth, as the reference of the changed block. The
# change is a stage of its own on the base's routed block: the patch's gates are taken from
# spares beside the register file, the nets outside the patch are held, only the patch's nets
# are routed and spliced into the base's DEF, and the block is read back for the checks.
ID_RTL = $(addprefix $(ID_ECO)/source/,$(RTL_FILES))
ID_STEPS = { $(LAYOUT) flow/id_eco.tcl && $(LAYOUT) flow/id_eco_route.tcl \
  && python3 flow/splice_nets.py $(ID_ECO)/patched.def $(ID_ECO)/scratch.def $(ID_ECO)/patch_nets.txt $(ID_ECO)/$(TOP).def \
  && $(LAYOUT) flow/id_eco_finish.tcl; }
$(BUILD)/id_synth/inputs.sha256: $(ID_ECO)/design.json
$(eval $(call stage,id_synth,$(ID_ECO)/source.sha256 tools/synth.tcl $(COMMON) $(SDC),,BUILD=$(BUILD)/id_synth RTL_FILES="$(ID_RTL)" $(SYNTHESIS)))
$(eval $(call stage,id_eco,flow/id_eco.tcl flow/id_eco_route.tcl flow/id_eco_finish.tcl flow/splice_nets.py $(COMMON) $(S)/place.tcl $(S)/id_eco.tcl constraints/func.sdc $(BUILD)/final/final.odb,finish,$(ID_STEPS)))

.PHONY: id-gds id-eco id-equivalence
id-gds: $(ID_ECO)/$(TOP).gds
$(ID_ECO)/$(TOP).gds: $(BUILD)/id_eco/done
	$(call stream,$(ID_ECO))

id-eco: id-gds $(BUILD)/id_synth/done

# The views and checks of the changed block, as make arguments
ID_BLOCK = FINAL_STAGE=id_eco RULES_STAGE=id_eco FINAL=$(ID_ECO) HANDOFF=$(ID_ECO)/handoff \
  HANDOFF_RUN=$(ID_ECO)/handoff_run CHECKS_DIR=$(ID_ECO)

# Equivalence of the routed base with the RTL, and of the changed block with the patched RTL
.PHONY: equivalence-routed
equivalence-routed: $(BUILD)/finish/done
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_DIR=$(BUILD)/eqcheck_routed EQUIVALENCE_DB=$(BUILD)/final/final.odb

id-equivalence: $(BUILD)/id_eco/done $(ID_ECO)/design.json
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_DIR=$(ID_ECO)/eqcheck EQUIVALENCE_DB=$(ID_ECO)/final.odb \
	  EQUIVALENCE_RTL="$(ID_RTL)" EQUIVALENCE_HINTS=$(BUILD)/id_synth/synth/stages

# The changed block's hand-off views and their checks, in build/id_eco/handoff
.PHONY: id-views
id-views:
	$(MAKE) --no-print-directory views check-abstract $(ID_BLOCK)
