# East-pin revision

# Set the build roots
# The ECO reads a copy of the base routed database from FLOW_BUILD and
# writes under ECO_BUILD, so the base flow and its results stay as they are.
# Set both to run it elsewhere (make east FLOW_BUILD=/scratch/flow
# ECO_BUILD=/scratch/eco).
FLOW_BUILD ?= build/flow
ECO_BUILD ?= build/eco
DESIGN_TOP ?= chindwin_pbch
CORE_PERIOD_NS ?= 7.30
NUM_THREADS ?= 4
OPENROAD ?= openroad
export FLOW_BUILD ECO_BUILD DESIGN_TOP CORE_PERIOD_NS NUM_THREADS

EAST_BASE := $(FLOW_BUILD)/final/$(DESIGN_TOP)
EAST_STAGE := $(ECO_BUILD)/east
EAST_FINAL := $(ECO_BUILD)/final
EAST_PORTS := $(ECO_BUILD)/ports
EAST_SHARED := flow/settings.tcl flow/layer_rc.tcl flow/extract.tcl flow/antenna_buffers.tcl constraints/common.tcl constraints/func_east.sdc constraints/shift_east.sdc

.PHONY: east east-estimate east-ports east-check east-check-floorplan
.DELETE_ON_ERROR:

east: $(EAST_FINAL)/$(DESIGN_TOP).gds east-ports east-check east-check-floorplan
east-estimate: $(ECO_BUILD)/estimate/estimate.log
east-ports: $(EAST_PORTS)/before_func.rpt $(EAST_PORTS)/before_func_east.rpt $(EAST_PORTS)/after_func_east.rpt
east-check: $(ECO_BUILD)/check_frozen.log
east-check-floorplan: $(ECO_BUILD)/check_floorplan/check_floorplan.log

# Record the content of a rule's inputs
# A stamp is written again only when that content changes, so an input that
# is touched but not changed rebuilds nothing behind it.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: inputs of $@ changed"; fi
endef

# Run an OpenROAD script with its log beside its results
# Arguments: script, folder, log, and settings for its environment. The log
# is written as the tool prints, so that a long route can be watched.
define run_eco
	@mkdir -p $(2)
	set -o pipefail; $(4) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit $(1) 2>&1 | tee $(3)
endef

# Stream wire delay estimate, before any change
$(ECO_BUILD)/estimate/inputs.sha256: eco/stream_estimate.tcl flow/settings.tcl
	$(content_stamp)

$(ECO_BUILD)/estimate/estimate.log: $(ECO_BUILD)/estimate/inputs.sha256
	$(call run_eco,eco/stream_estimate.tcl,$(@D),$@)

# Pins, repeaters and routing on a copy of the base database
$(EAST_STAGE)/inputs.sha256: $(EAST_BASE).odb eco/east.tcl $(EAST_SHARED)
	$(content_stamp)

$(EAST_STAGE)/east.odb: $(EAST_STAGE)/inputs.sha256
	cp $(EAST_BASE).odb $(EAST_STAGE)/base.odb
	$(call run_eco,eco/east.tcl,$(@D),$(EAST_STAGE)/east.log)
	rm $(EAST_STAGE)/base.odb

# Final database, DEF, netlist and SPEF of each corner
$(EAST_FINAL)/inputs.sha256: $(EAST_STAGE)/east.odb eco/east_final.tcl $(EAST_SHARED)
	$(content_stamp)

$(EAST_FINAL)/$(DESIGN_TOP).odb $(EAST_FINAL)/$(DESIGN_TOP).def $(EAST_FINAL)/$(DESIGN_TOP).v \
$(EAST_FINAL)/$(DESIGN_TOP)_slow.spef $(EAST_FINAL)/$(DESIGN_TOP)_fast.spef &: $(EAST_FINAL)/inputs.sha256
	$(call run_eco,eco/east_final.tcl,$(@D),$(EAST_FINAL)/final.log)

# GDS, streamed as the base flow streams its own
$(EAST_FINAL)/gds_inputs.sha256: $(EAST_FINAL)/$(DESIGN_TOP).def flow/gds.sh
	$(content_stamp)

$(EAST_FINAL)/$(DESIGN_TOP).gds: $(EAST_FINAL)/gds_inputs.sha256
	FLOW_BUILD=$(ECO_BUILD) bash flow/gds.sh

# Worst port paths before the ECO, at the base's budgets and the east ones, and after it
$(EAST_PORTS)/before_inputs.sha256: $(EAST_BASE).odb $(EAST_BASE)_slow.spef $(EAST_BASE)_fast.spef \
  eco/port_paths.tcl $(EAST_SHARED) constraints/func.sdc
	$(content_stamp)

$(EAST_PORTS)/before_%.rpt: $(EAST_PORTS)/before_inputs.sha256
	$(call run_eco,eco/port_paths.tcl,$(@D),$(EAST_PORTS)/before_$*.log,\
	  PORT_DB=$(EAST_BASE).odb PORT_SPEF=$(EAST_BASE).spef PORT_MODE=$* PORT_REPORT=$@)

$(EAST_PORTS)/after_inputs.sha256: $(EAST_FINAL)/$(DESIGN_TOP).odb $(EAST_FINAL)/$(DESIGN_TOP)_slow.spef \
  $(EAST_FINAL)/$(DESIGN_TOP)_fast.spef eco/port_paths.tcl $(EAST_SHARED)
	$(content_stamp)

$(EAST_PORTS)/after_%.rpt: $(EAST_PORTS)/after_inputs.sha256
	$(call run_eco,eco/port_paths.tcl,$(@D),$(EAST_PORTS)/after_$*.log,\
	  PORT_DB=$(EAST_FINAL)/$(DESIGN_TOP).odb PORT_SPEF=$(EAST_FINAL)/$(DESIGN_TOP).spef PORT_MODE=$* PORT_REPORT=$@)

# Macros and power grid held to the base database
$(ECO_BUILD)/check_inputs.sha256: $(EAST_BASE).odb $(EAST_FINAL)/$(DESIGN_TOP).odb eco/check_frozen.tcl
	$(content_stamp)

$(ECO_BUILD)/check_frozen.log: $(ECO_BUILD)/check_inputs.sha256
	set -o pipefail; FROZEN_START=$(EAST_BASE).odb FROZEN_FINAL=$(EAST_FINAL)/$(DESIGN_TOP).odb \
	  $(OPENROAD) -no_init -no_splash -exit eco/check_frozen.tcl 2>&1 | tee $@

# Floorplan, layer and chain checks of the base flow, with the stream's pins on the east edge
# The base script expects those pins on the south edge, so a patched copy runs.
$(ECO_BUILD)/check_floorplan/check_floorplan.tcl: flow/check_floorplan.tcl eco/check_floorplan_east.patch
	@mkdir -p $(@D)
	cp flow/check_floorplan.tcl $@
	patch --no-backup-if-mismatch $@ eco/check_floorplan_east.patch

$(ECO_BUILD)/check_floorplan/check_floorplan.log: $(ECO_BUILD)/check_floorplan/check_floorplan.tcl $(EAST_FINAL)/$(DESIGN_TOP).odb \
  $(FLOW_BUILD)/floorplan/floorplan.odb
	set -o pipefail; CHECK_PLACED_DB=$(EAST_FINAL)/$(DESIGN_TOP).odb CHECK_CHAINS_DB=$(EAST_FINAL)/$(DESIGN_TOP).odb \
	  $(OPENROAD) -no_init -exit $< 2>&1 | tee $@
