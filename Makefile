# Dunkeld-IM implementation flow. Tool commands are in tools/tools.mk.

NUM_THREADS ?= 8
export NUM_THREADS

include tools/tools.mk

TOP := dunkeld_im
BUILD := build/flow
export FLOW_DIR := $(BUILD)

# Kit views, slow corner. The platform's copies are the ones sign-off reads:
# its technology LEF names the via rules that the power grid writes into the DEF.
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SRAM_LEFS := $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export CELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SRAM_LIBS_SLOW := $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)

# Sources, package first
RTL_FILES ?= rtl/dim_pkg.sv $(filter-out rtl/dim_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/ports.tcl

.PHONY: all synth synth-units floorplan place cts grt check pictures clean
all: grt

# Each stage reruns when the content of its inputs changes: a stage's .sum
# file is rewritten only when the hashes of its inputs differ.
define content_sum
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
synth: $(NETLIST)

$(SYNTH_DIR)/synth.sum: FORCE
	$(call content_sum,$(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW),$(SYNTH_CMD))

$(NETLIST): $(SYNTH_DIR)/synth.sum
	SYNTH_TOP=$(TOP) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(SYNTH_DIR) SYNTH_SDC=constraints/func.sdc \
	RTL_FILES="$(RTL_FILES)" $(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -E "FLOW-040|^cells|^area|worst slack" $(SYNTH_DIR)/synth.log

# Cell count of each unit, from a run that keeps the units apart
UNITS := dim_ingress dim_chirp_queue dim_detector dim_descriptor_queue dim_delay_line dim_vector_queue \
  dim_read_sequencer dim_lane_array dim_cov_store dim_solver dim_egress dim_reset_sync dim_slot_timer
synth-units: $(SYNTH_DIR)/units/synth.log
$(SYNTH_DIR)/units/synth.log: $(SYNTH_DIR)/synth.sum
	@mkdir -p $(dir $@)
	SYNTH_TOP=$(TOP) SYNTH_NETLIST=$(SYNTH_DIR)/units/$(TOP).v SYNTH_REPORTS=$(SYNTH_DIR)/units \
	SYNTH_SDC=constraints/func.sdc SYNTH_KEEP_UNITS="$(UNITS)" RTL_FILES="$(RTL_FILES)" \
	$(SYNTH_CMD) > $@.tmp 2>&1 && mv $@.tmp $@

# Layout stages: each reads the previous stage's checkpoint
LAYOUT_SETTINGS := $(PNR_CMD)

$(BUILD)/floorplan.sum: $(NETLIST) FORCE
	$(call content_sum,$(NETLIST) flow/setup.tcl flow/floorplan.tcl flow/scan.tcl $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS),$(LAYOUT_SETTINGS))
$(BUILD)/pins.sum: $(BUILD)/floorplan.odb FORCE
	$(call content_sum,$(BUILD)/floorplan.odb flow/setup.tcl flow/pins.tcl,$(LAYOUT_SETTINGS))
$(BUILD)/pdn.sum: $(BUILD)/pins.odb FORCE
	$(call content_sum,$(BUILD)/pins.odb flow/setup.tcl flow/pdn.tcl,$(LAYOUT_SETTINGS))
$(BUILD)/place.sum: $(BUILD)/pdn.odb FORCE
	$(call content_sum,$(BUILD)/pdn.odb flow/setup.tcl flow/place.tcl flow/scan.tcl flow/routing.tcl $(SDC_FILES),$(LAYOUT_SETTINGS))
$(BUILD)/cts.sum: $(BUILD)/place.odb FORCE
	$(call content_sum,$(BUILD)/place.odb flow/setup.tcl flow/cts.tcl flow/routing.tcl $(SDC_FILES),$(LAYOUT_SETTINGS))
$(BUILD)/grt.sum: $(BUILD)/cts.odb FORCE
	$(call content_sum,$(BUILD)/cts.odb flow/setup.tcl flow/grt.tcl flow/routing.tcl $(SDC_FILES),$(LAYOUT_SETTINGS))

# A stage's checkpoint follows only the content sum of its inputs
$(BUILD)/%.odb: $(BUILD)/%.sum
	NETLIST=$(NETLIST) $(PNR_CMD) -log $(BUILD)/$*.log flow/$*.tcl > /dev/null || (tail -30 $(BUILD)/$*.log; exit 1)

floorplan: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
grt: $(BUILD)/grt.odb

# Floorplan and scan targets on the placed design
check: $(BUILD)/place.odb
	python3 flow/check_floorplan.py --floorplan $(BUILD)/floorplan.def --placed $(BUILD)/place.def \
	  --lef $(CELL_LEF) $(SRAM_LEFS) --routing flow/routing.tcl

# Pictures, drawn from the DEF files by OpenROAD, and the router's congestion map
OPENROAD ?= openroad
FIGURES := doc/figures
pictures: $(BUILD)/grt.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/pdn.def PICTURE_PNG=$(FIGURES)/floorplan.png \
	  PICTURE_OPTIONS="Layers/Metal1 false Layers/Metal2 false Layers/Metal3 false" \
	  $(OPENROAD) -exit -no_splash flow/picture.tcl > $(BUILD)/picture_floorplan.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/place.def PICTURE_PNG=$(FIGURES)/placement.png PICTURE_WIDTH=700 \
	  PICTURE_OPTIONS="Layers/Metal1 false Layers/Metal5 false Layers/TopMetal1 false" \
	  $(OPENROAD) -exit -no_splash flow/picture.tcl > $(BUILD)/picture_place.log 2>&1
	python3 flow/congestion_map.py $(BUILD)/grt.def $(BUILD)/grt_congestion.rpt $(FIGURES)/congestion.png

clean:
	rm -rf $(BUILD)

FORCE:
