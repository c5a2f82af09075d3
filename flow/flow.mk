# Flow stages

FLOW_BUILD ?= build/flow
DESIGN_JSON ?= design.json
DESIGN_TOP ?= chindwin_pbch
CORE_PERIOD_NS ?= 7.30
NUM_THREADS ?= 4
OPENROAD ?= openroad
YOSYS ?= yosys

export FLOW_BUILD DESIGN_JSON DESIGN_TOP CORE_PERIOD_NS NUM_THREADS

# Read the source list of the design
DESIGN_SOURCES := $(addprefix $(dir $(DESIGN_JSON)),$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null))

FLOW_NETLIST := $(FLOW_BUILD)/synth/$(DESIGN_TOP).v

# Rebuild on content, not dates
# Each source has a checksum file that is rewritten only when the checksum
# changes, and the stages depend on those files. A fresh checkout with an
# old build folder restored then restarts only where a source changed.
STAMPS := $(FLOW_BUILD)/stamps
stamp = $(addprefix $(STAMPS)/,$(addsuffix .md5,$(1)))

$(STAMPS)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $* > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
.PRECIOUS: $(STAMPS)/%.md5
FORCE:

FLOW_SETTINGS := $(call stamp,flow/settings.tcl flow/layer_rc.tcl)
FLOW_CONSTRAINTS := $(call stamp,constraints/func.sdc constraints/shift.sdc constraints/common.tcl)

# Run a stage script, keeping its log beside its database
define run_openroad
	@mkdir -p $(FLOW_BUILD)/$(1)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -log $(FLOW_BUILD)/$(1)/$(1).log -exit flow/$(1).tcl
endef

.PHONY: synth scan floorplan pdn place stitch cts repair grt antenna route eco eco2 final gds flow-place flow-final
.DELETE_ON_ERROR:

synth: $(FLOW_NETLIST)
scan: $(FLOW_BUILD)/scan/scan.odb
floorplan: $(FLOW_BUILD)/floorplan/floorplan.odb
pdn: $(FLOW_BUILD)/pdn/pdn.odb
place: $(FLOW_BUILD)/place/place.odb
stitch: $(FLOW_BUILD)/stitch/stitch.odb
cts: $(FLOW_BUILD)/cts/cts.odb
repair: $(FLOW_BUILD)/repair/repair.odb
grt: $(FLOW_BUILD)/grt/grt.odb
antenna: $(FLOW_BUILD)/antenna/antenna.odb
route: $(FLOW_BUILD)/route/route.odb
eco: $(FLOW_BUILD)/eco/eco.odb
eco2: $(FLOW_BUILD)/eco2/eco2.odb
final: $(FLOW_BUILD)/final/$(DESIGN_TOP).odb
gds: $(FLOW_BUILD)/final/$(DESIGN_TOP).gds
flow-final: gds
flow-place: place

# ABC hangs where TMPDIR is long, so synthesis runs with /tmp.
$(FLOW_NETLIST): $(call stamp,flow/synth.tcl) $(call stamp,$(DESIGN_JSON)) $(call stamp,$(DESIGN_SOURCES))
	@mkdir -p $(FLOW_BUILD)/synth
	STAGE_DIR=$(FLOW_BUILD)/synth TMPDIR=/tmp $(YOSYS) -l $(FLOW_BUILD)/synth/synth.log -c flow/synth.tcl

$(FLOW_BUILD)/scan/scan.odb: $(FLOW_NETLIST) $(call stamp,flow/scan.tcl) $(FLOW_SETTINGS) $(FLOW_CONSTRAINTS)
	$(call run_openroad,scan)

$(FLOW_BUILD)/floorplan/floorplan.odb: $(FLOW_BUILD)/scan/scan.odb $(call stamp,flow/floorplan.tcl flow/outline.tcl) $(FLOW_SETTINGS)
	$(call run_openroad,floorplan)

$(FLOW_BUILD)/pdn/pdn.odb: $(FLOW_BUILD)/floorplan/floorplan.odb $(call stamp,flow/pdn.tcl) $(FLOW_SETTINGS)
	$(call run_openroad,pdn)

$(FLOW_BUILD)/place/place.odb: $(FLOW_BUILD)/pdn/pdn.odb $(call stamp,flow/place.tcl) $(FLOW_SETTINGS) $(FLOW_CONSTRAINTS)
	$(call run_openroad,place)

$(FLOW_BUILD)/stitch/stitch.odb: $(FLOW_BUILD)/place/place.odb $(call stamp,flow/stitch.tcl) $(FLOW_SETTINGS) $(FLOW_CONSTRAINTS)
	$(call run_openroad,stitch)

$(FLOW_BUILD)/cts/cts.odb: $(FLOW_BUILD)/stitch/stitch.odb $(call stamp,flow/cts.tcl) $(FLOW_SETTINGS) $(FLOW_CONSTRAINTS)
	$(call run_openroad,cts)

$(FLOW_BUILD)/repair/repair.odb: $(FLOW_BUILD)/cts/cts.odb $(call stamp,flow/repair.tcl flow/rebuffer_chains.tcl) $(FLOW_SETTINGS) $(FLOW_CONSTRAINTS)
	$(call run_openroad,repair)

$(FLOW_BUILD)/grt/grt.odb: $(FLOW_BUILD)/repair/repair.odb $(call stamp,flow/grt.tcl flow/rebuffer_chains.tcl) $(FLOW_SETTINGS) $(FLOW_CONSTRAINTS)
	$(call run_openroad,grt)

$(FLOW_BUILD)/antenna/antenna.odb: $(FLOW_BUILD)/grt/grt.odb $(call stamp,flow/antenna.tcl) $(FLOW_SETTINGS) $(FLOW_CONSTRAINTS)
	$(call run_openroad,antenna)

$(FLOW_BUILD)/route/route.odb: $(FLOW_BUILD)/antenna/antenna.odb $(call stamp,flow/route.tcl) $(FLOW_SETTINGS)
	$(call run_openroad,route)

$(FLOW_BUILD)/eco/eco.odb: $(FLOW_BUILD)/route/route.odb $(call stamp,flow/eco.tcl) $(call stamp,flow/antenna_buffers.tcl) $(call stamp,flow/extract.tcl) $(call stamp,flow/extract_spef.tcl) $(FLOW_SETTINGS) $(FLOW_CONSTRAINTS)
	$(call run_openroad,eco)

# The second round repairs what the first round's own changes left
$(FLOW_BUILD)/eco2/eco2.odb: $(FLOW_BUILD)/eco/eco.odb $(call stamp,flow/eco.tcl) $(call stamp,flow/antenna_buffers.tcl) $(call stamp,flow/extract.tcl) $(call stamp,flow/extract_spef.tcl) $(FLOW_SETTINGS) $(FLOW_CONSTRAINTS)
	@mkdir -p $(FLOW_BUILD)/eco2
	ECO_FROM=eco ECO_STAGE=eco2 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -log $(FLOW_BUILD)/eco2/eco2.log -exit flow/eco.tcl

$(FLOW_BUILD)/final/$(DESIGN_TOP).odb: $(FLOW_BUILD)/eco2/eco2.odb $(call stamp,flow/final.tcl) $(call stamp,flow/extract.tcl) $(FLOW_SETTINGS) $(FLOW_CONSTRAINTS)
	$(call run_openroad,final)

$(FLOW_BUILD)/final/$(DESIGN_TOP).gds: $(FLOW_BUILD)/final/$(DESIGN_TOP).odb $(call stamp,flow/gds.sh)
	bash flow/gds.sh

$(FLOW_BUILD)/final/$(DESIGN_TOP).v $(FLOW_BUILD)/final/$(DESIGN_TOP).def: $(FLOW_BUILD)/final/$(DESIGN_TOP).odb
