# Dunkeld-IM implementation flow. Tool commands are in tools/tools.mk.

# Thread count pinned, so runs compare and leave room beside them
NUM_THREADS := 8
export NUM_THREADS

include tools/tools.mk
include tests/tests.mk

TOP := dunkeld_im
BUILD := build/flow
export FLOW_DIR := $(BUILD)

# Kit views, slow, typical and fast corners. The platform's copies are the ones sign-off reads:
# its technology LEF names the via rules that the power grid writes into the DEF.
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SRAM_LEFS := $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export CELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SRAM_LIBS_SLOW := $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export CELL_LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export SRAM_LIBS_FAST := $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export CELL_LIB_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export SRAM_LIBS_TYP := $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# Sources, package first
RTL_FILES ?= rtl/dim_pkg.sv $(filter-out rtl/dim_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/ports.tcl

.PHONY: all synth synth-units floorplan place cts scan-tree grt route final layout-picture timing check pictures ci-flow clean
all: final

# Each stage reruns when the content of its inputs changes: a stage's .sum
# file is rewritten only when the hashes of its inputs differ.
define content_sum
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Gates on a routed step: each prints one line that starts with its name
# and PASS or FAIL. A miss (status 1 with that FAIL line) passes only while
# signoff/pending lists the gate's key, and says so. A report or database
# that cannot be read (status 2, or no verdict) never passes.
GATES_DIR ?= build/gates
PENDING ?= signoff/pending
define gate
	@mkdir -p $(GATES_DIR)
	@$(3) > $(GATES_DIR)/$(1).log 2>&1; status=$$?; \
	  grep '^$(2): ' $(GATES_DIR)/$(1).log || { echo "$(2): FAIL no verdict, see $(GATES_DIR)/$(1).log"; status=2; }; \
	  if [ $$status -eq 0 ] && ! grep -q '^$(2): PASS' $(GATES_DIR)/$(1).log; then status=2; fi; \
	  if [ $$status -eq 1 ] && grep -q '^$(2): FAIL' $(GATES_DIR)/$(1).log && grep -qs '^$(1) ' $(PENDING); then \
	    echo "$(2): passed as a listed miss ($(1) in $(PENDING))"; status=0; fi; \
	  exit $$status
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

# Extraction rules at the RC of sign-off's slow and fast corners, whose
# capacitance is 1.12 and 0.88 times the kit's nominal rules
RC_RULES := $(BUILD)/rules/max_rc.rules $(BUILD)/rules/min_rc.rules
$(BUILD)/rules/max_rc.rules: $(PLATFORM_DIR)/rcx_patterns.rules flow/scale_rules.py
	@mkdir -p $(dir $@)
	python3 flow/scale_rules.py $< 1.12 $@
$(BUILD)/rules/min_rc.rules: $(PLATFORM_DIR)/rcx_patterns.rules flow/scale_rules.py
	@mkdir -p $(dir $@)
	python3 flow/scale_rules.py $< 0.88 $@

# Layout stages: each reads the previous stage's checkpoint
LAYOUT_SETTINGS := $(PNR_CMD)

$(BUILD)/floorplan.sum: $(NETLIST) FORCE
	$(call content_sum,$(NETLIST) flow/setup.tcl flow/kit.tcl tools/layout.tcl flow/floorplan.tcl flow/scan.tcl $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS),$(LAYOUT_SETTINGS))
$(BUILD)/pins.sum: $(BUILD)/floorplan.odb FORCE
	$(call content_sum,$(BUILD)/floorplan.odb flow/setup.tcl flow/kit.tcl tools/layout.tcl flow/pins.tcl,$(LAYOUT_SETTINGS))
$(BUILD)/pdn.sum: $(BUILD)/pins.odb FORCE
	$(call content_sum,$(BUILD)/pins.odb flow/setup.tcl flow/kit.tcl tools/layout.tcl flow/pdn.tcl,$(LAYOUT_SETTINGS))
$(BUILD)/place.sum: $(BUILD)/pdn.odb FORCE
	$(call content_sum,$(BUILD)/pdn.odb flow/setup.tcl flow/kit.tcl tools/layout.tcl flow/place.tcl flow/spares.tcl flow/scan.tcl flow/routing.tcl $(SDC_FILES),$(LAYOUT_SETTINGS))
$(BUILD)/cts.sum: $(BUILD)/place.odb FORCE
	$(call content_sum,$(BUILD)/place.odb flow/setup.tcl flow/kit.tcl tools/layout.tcl flow/cts.tcl flow/routing.tcl $(SDC_FILES),$(LAYOUT_SETTINGS))
$(BUILD)/scan_tree.sum: $(BUILD)/cts.odb FORCE
	$(call content_sum,$(BUILD)/cts.odb flow/setup.tcl flow/kit.tcl tools/layout.tcl flow/scan_tree.tcl flow/routing.tcl $(SDC_FILES),$(LAYOUT_SETTINGS))
$(BUILD)/grt.sum: $(BUILD)/scan_tree.odb FORCE
	$(call content_sum,$(BUILD)/scan_tree.odb flow/setup.tcl flow/kit.tcl tools/layout.tcl flow/grt.tcl flow/routing.tcl $(SDC_FILES),$(LAYOUT_SETTINGS))
$(BUILD)/route.sum: $(BUILD)/grt.odb $(RC_RULES) FORCE
	$(call content_sum,$(BUILD)/grt.odb $(RC_RULES) flow/setup.tcl flow/kit.tcl tools/layout.tcl flow/route.tcl flow/routing.tcl $(SDC_FILES),$(LAYOUT_SETTINGS))

# A stage's checkpoint follows only the content sum of its inputs
$(BUILD)/%.odb: $(BUILD)/%.sum
	NETLIST=$(NETLIST) $(PNR_CMD) -log $(BUILD)/$*.log flow/$*.tcl > /dev/null || (tail -30 $(BUILD)/$*.log; exit 1)

# Global route fails on overflow in its congestion table or after repair, unless
# signoff/pending lists the overflow as an open miss; the router then takes it
$(BUILD)/grt.odb: $(BUILD)/grt.sum
	NETLIST=$(NETLIST) $(PNR_CMD) -log $(BUILD)/grt.log flow/grt.tcl > /dev/null || (tail -30 $(BUILD)/grt.log; exit 1)
	@awk '/GRT-0096/ { table = 1 } table && /^Total/ { total = $$NF; table = 0 } \
	  /^grt: after repair [0-9]+ gcell edges/ { repaired = $$4 } \
	  END { if (total == "" || repaired == "") { print "grt: FAIL no congestion table or no count after repair"; exit 2 } \
	    print "grt: overflow " total " tracks, " repaired " gcell edges after repair"; exit (total != 0 || repaired != 0) }' \
	  $(BUILD)/grt.log; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q '^grt_overflow ' signoff/pending; then echo "grt: overflow listed in signoff/pending"; status=0; fi; \
	  [ $$status -eq 0 ] || { rm -f $@; exit 1; }

floorplan: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
scan-tree: $(BUILD)/scan_tree.odb
grt: $(BUILD)/grt.odb

# The routed layout leaves no router violation and no signal net unrouted
# (keys router_drc and unrouted_nets)
ROUTER_REPORT ?= $(BUILD)/route_drc.rpt
UNROUTED_LAYOUT ?= $(BUILD)/route.odb
.PHONY: gate-router gate-unrouted
route: $(BUILD)/route.odb
	@$(MAKE) -k --no-print-directory gate-router gate-unrouted

gate-router:
	$(call gate,router_drc,router-drc,python3 checks/routed.py router --step a_step $(ROUTER_REPORT))

gate-unrouted:
	$(call gate,unrouted_nets,unrouted,CHECK_STEP=a_step CHECK_LAYOUT=$(UNROUTED_LAYOUT) $(PNR_CMD) checks/unrouted.tcl)

# Final DEF and netlist, and the GDS merged with the kit's layouts by KLayout
PYTHON_EXE ?= python3
OPENROAD ?= openroad
FINAL_DIR := $(BUILD)/final
FIGURES := doc/figures
KIT_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/gds/$(sram).gds)

$(BUILD)/final.sum: $(BUILD)/route.odb FORCE
	$(call content_sum,$(BUILD)/route.odb flow/setup.tcl flow/kit.tcl tools/layout.tcl flow/final.tcl flow/gds_merge.py $(KIT_GDS),$(LAYOUT_SETTINGS))

$(FINAL_DIR)/$(TOP).gds: $(BUILD)/final.sum
	$(PNR_CMD) -log $(BUILD)/final.log flow/final.tcl > /dev/null || (tail -30 $(BUILD)/final.log; exit 1)
	$(PYTHON_EXE) flow/gds_merge.py --def $(FINAL_DIR)/$(TOP).def --top $(TOP) --out $@.tmp \
	  --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --gds $(KIT_GDS) --map $(PLATFORM_DIR)/sg13g2.map > $(BUILD)/gds.log 2>&1 \
	  || (tail -20 $(BUILD)/gds.log; exit 1)
	mv $@.tmp $@

# Layout picture of the final DEF, drawn by KLayout. Metal5 and TopMetal1
# are left out, so the SRAM rows, channels and the cell band show.
LAYOUT_PICTURE_OPTIONS := --fill "sg13g2_fill_*" --wires Metal2 Metal3 Metal4 --width 560
$(BUILD)/layout_picture.sum: $(FINAL_DIR)/$(TOP).gds FORCE
	$(call content_sum,$(FINAL_DIR)/$(TOP).def flow/layout_picture.py $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS),$(LAYOUT_PICTURE_OPTIONS))

$(FIGURES)/layout.png: $(BUILD)/layout_picture.sum
	$(PYTHON_EXE) flow/layout_picture.py --def $(FINAL_DIR)/$(TOP).def --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) \
	  $(LAYOUT_PICTURE_OPTIONS) --out $(BUILD)/layout.png > $(BUILD)/layout_picture.log 2>&1 \
	  || (tail -20 $(BUILD)/layout_picture.log; exit 1)
	mv $(BUILD)/layout.png $@

layout-picture: $(FIGURES)/layout.png
final: $(FINAL_DIR)/$(TOP).gds timing layout-picture

# Timing of the routed layout in each mode at the slow and fast corners, as
# sign-off times it: parasitics extracted by OpenROAD from the final DEF
# (flow/views_extract.tcl, as for the views), their capacitance scaled for
# the corner's RC. The router's own extraction, which the route stage's
# repair uses, read r20's worst setup path 50 ps slower than sign-off.
TIMING_REPORTS := $(foreach mode,func shift,$(foreach corner,slow fast,$(BUILD)/timing/$(mode)_$(corner).rpt))
timing_scale_slow := 1.12
timing_scale_fast := 0.88
timing: $(TIMING_REPORTS)
	@$(MAKE) -k --no-print-directory gate-slack gate-reset-edge

$(BUILD)/timing/extract.sum: $(FINAL_DIR)/$(TOP).gds FORCE
	$(call content_sum,$(FINAL_DIR)/$(TOP).def flow/views_extract.tcl tools/tools.mk,$(OPENROAD))
$(BUILD)/timing/reports.sum: $(BUILD)/route.odb FORCE
	$(call content_sum,$(BUILD)/route.odb flow/timing.tcl $(SDC_FILES) tools/tools.mk,$(PNR_CMD))
$(BUILD)/timing/nominal.spef: $(BUILD)/timing/extract.sum
	@mkdir -p $(dir $@)
	VIEWS_DEF=$(FINAL_DIR)/$(TOP).def VIEWS_SPEF=$@.tmp $(OPENROAD) -exit -no_splash -threads $(NUM_THREADS) \
	  flow/views_extract.tcl > $(BUILD)/timing/extract.log 2>&1 || (tail -20 $(BUILD)/timing/extract.log; exit 1)
	mv $@.tmp $@
$(BUILD)/timing/slow.spef $(BUILD)/timing/fast.spef: $(BUILD)/timing/%.spef: $(BUILD)/timing/nominal.spef
	sed -e '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $(timing_scale_$*) PF/' $< > $@.tmp
	@head -20 $@.tmp | grep -q '^\*C_UNIT $(timing_scale_$*) PF$$' || \
	  { echo "timing: FAIL no capacitance unit of 1 PF in $<"; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
.SECONDEXPANSION:
$(BUILD)/timing/%.rpt: $(BUILD)/timing/$$(lastword $$(subst _, ,$$*)).spef $(BUILD)/timing/reports.sum
	@mkdir -p $(dir $@)
	TIMING_MODE=$(firstword $(subst _, ,$*)) TIMING_CORNER=$(lastword $(subst _, ,$*)) \
	  TIMING_SPEF=$(BUILD)/timing/$(lastword $(subst _, ,$*)).spef \
	  $(PNR_CMD) -log $@.log flow/timing.tcl > /dev/null || (tail -30 $@.log; exit 1)
	mv $@.log $@
	@grep -E "^timing: (func|shift)|^worst slack" $@

# No negative setup or hold slack in any mode and corner (key routed_slack)
SLACK_REPORTS ?= $(TIMING_REPORTS)
.PHONY: gate-slack
gate-slack:
	$(call gate,routed_slack,routed-slack,python3 checks/routed.py slack --step a_step $(SLACK_REPORTS))

# The reset edge reaches both handshake ports on a timed path that meets
# their budgets, at both corners (key reset_edge)
RESET_EDGE_REPORTS ?= $(filter $(BUILD)/timing/func_%,$(TIMING_REPORTS))
.PHONY: gate-reset-edge
gate-reset-edge:
	$(call gate,reset_edge,reset-edge,python3 checks/routed.py reset --step a_step $(RESET_EDGE_REPORTS))

# Floorplan and scan targets on the placed design
check: $(BUILD)/place.odb
	python3 flow/check_floorplan.py --floorplan $(BUILD)/floorplan.def --placed $(BUILD)/place.def \
	  --lef $(CELL_LEF) $(SRAM_LEFS) --routing flow/routing.tcl

# Pictures, drawn from the DEF files by OpenROAD, and the router's congestion map
pictures: $(BUILD)/grt.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/pdn.def PICTURE_PNG=$(FIGURES)/floorplan.png \
	  PICTURE_OPTIONS="Layers/Metal1 false Layers/Metal2 false Layers/Metal3 false" \
	  $(OPENROAD) -exit -no_splash flow/picture.tcl > $(BUILD)/picture_floorplan.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/place.def PICTURE_PNG=$(FIGURES)/placement.png PICTURE_WIDTH=700 \
	  PICTURE_OPTIONS="Layers/Metal1 false Layers/Metal5 false Layers/TopMetal1 false" \
	  $(OPENROAD) -exit -no_splash flow/picture.tcl > $(BUILD)/picture_place.log 2>&1
	python3 flow/congestion_map.py $(BUILD)/grt.def $(BUILD)/grt_congestion.rpt $(FIGURES)/congestion.png

# Hand-off views of one step, built into build/views/STEP from the step's
# routed database and final files. VIEWS_STEP=b_step takes the ECO's layout;
# VIEWS_LAYOUT, VIEWS_ODB and VIEWS_FINAL point at another copy.
VIEWS_STEP ?= a_step
ifeq ($(VIEWS_STEP),b_step)
VIEWS_LAYOUT ?= build/bstep
VIEWS_ODB ?= $(VIEWS_LAYOUT)/eco3.odb
VIEWS_FUNC_SDC ?= constraints/func_b.sdc
VIEWS_SHIFT_SDC ?= constraints/shift_b.sdc
else
VIEWS_LAYOUT ?= $(BUILD)
VIEWS_FUNC_SDC ?= constraints/func.sdc
VIEWS_SHIFT_SDC ?= constraints/shift.sdc
endif
VIEWS_ODB ?= $(VIEWS_LAYOUT)/route.odb
VIEWS_FINAL ?= $(VIEWS_LAYOUT)/final
VIEWS_DIR := build/views/$(VIEWS_STEP)
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_REPORTS := $(VIEWS_DIR)/reports
VIEWS_MODES := func shift
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
views_sdc_func := $(VIEWS_FUNC_SDC)
views_sdc_shift := $(VIEWS_SHIFT_SDC)
views_env = VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK)

# Sign-off's RC corners: the nominal extraction with its capacitance unit
# scaled, 1.12 for maximum RC at the slow corner and 0.88 for minimum at the fast
spef_scale_slow_1p08V_125C := 1.12
spef_scale_typ_1p20V_25C := 1
spef_scale_fast_1p32V_m40C := 0.88

VIEWS := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v _pg.v _pins.txt) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef $(VIEWS_DIR)/$(TOP)_$(corner).lib) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc) \
  $(VIEWS_DIR)/timing.txt $(VIEWS_DIR)/ir.txt

VIEWS_COMMITTED := $(TOP).lef $(foreach corner,$(VIEWS_CORNERS),$(TOP)_$(corner).lib) \
  $(foreach mode,$(VIEWS_MODES),$(TOP)_$(mode).sdc) $(TOP)_pins.txt timing.txt ir.txt

.PHONY: views views-sums views-update
views: $(VIEWS)
	flow/views_sums.sh $(VIEWS_DIR)

views-sums:
	flow/views_sums.sh $(VIEWS_DIR)

# The small views go into views/STEP, to be committed with their layout
views-update: $(VIEWS)
	mkdir -p views/$(VIEWS_STEP)
	cp $(addprefix $(VIEWS_DIR)/,$(VIEWS_COMMITTED)) views/$(VIEWS_STEP)/

# Each view follows the content of its own inputs
views_files := $(VIEWS_ODB) $(addprefix $(VIEWS_FINAL)/$(TOP),.def .v .gds)
views_inputs_copy := $(VIEWS_FINAL)/$(TOP).gds
views_inputs_write := $(VIEWS_ODB) $(VIEWS_FINAL)/$(TOP).v flow/views_write.tcl
views_inputs_extract := $(VIEWS_FINAL)/$(TOP).def flow/views_extract.tcl
views_inputs_timing := $(VIEWS_ODB) $(wildcard constraints/*) flow/views_model.tcl flow/views_timing.tcl
views_inputs_scan := $(VIEWS_FINAL)/$(TOP).v checks/common.sh checks/scan_shift.sh checks/scan_shift_tb.sv
views_inputs_ir := $(VIEWS_ODB) $(wildcard constraints/*) flow/views_ir.tcl flow/ir_grid.tcl $(TECH_LEF)
views_inputs_text := $(VIEWS_FINAL)/$(TOP).def flow/views.py runs/ir_signoff.csv

$(VIEWS_WORK)/%.sum: FORCE
	@for file in $(views_files); do \
	  test -f $$file || { echo "views: FAIL no $$file"; exit 1; }; done
	$(call content_sum,$(views_inputs_$*) tools/tools.mk,$(VIEWS_STEP) $(PNR_CMD) $(foreach corner,$(VIEWS_CORNERS),$(corner)=$(spef_scale_$(corner))))

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_WORK)/copy.sum
	cp $(VIEWS_FINAL)/$(TOP).gds $@.tmp
	mv $@.tmp $@

# Abstract and netlists. The netlist must equal the step's final one, or the
# database and the DEF that the extraction reads are not the same layout.
$(VIEWS_WORK)/abstract_occupied.lef $(VIEWS_WORK)/abstract_plain.lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_pg.v &: $(VIEWS_WORK)/write.sum
	$(views_env) $(PNR_CMD) -log $(VIEWS_WORK)/write.log flow/views_write.tcl > /dev/null || (tail -20 $(VIEWS_WORK)/write.log; exit 1)
	@cmp -s $(VIEWS_DIR)/$(TOP).v $(VIEWS_FINAL)/$(TOP).v || \
	  { echo "views: FAIL the netlist of $(VIEWS_ODB) differs from $(VIEWS_FINAL)/$(TOP).v"; rm -f $(VIEWS_DIR)/$(TOP).v; exit 1; }

$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_WORK)/abstract_occupied.lef $(VIEWS_WORK)/text.sum
	python3 flow/views.py lef --occupied $< --plain $(VIEWS_WORK)/abstract_plain.lef --out $@

# Parasitics. The router's own extraction read the median net of r16 with 5.7%
# more capacitance than sign-off's, so OpenROAD extracts from the final DEF.
$(VIEWS_WORK)/$(TOP)_nominal.spef: $(VIEWS_WORK)/extract.sum
	VIEWS_DEF=$(VIEWS_FINAL)/$(TOP).def VIEWS_SPEF=$@.tmp $(OPENROAD) -exit -no_splash -threads $(NUM_THREADS) \
	  flow/views_extract.tcl > $(VIEWS_WORK)/extract.log 2>&1 || (tail -20 $(VIEWS_WORK)/extract.log; exit 1)
	mv $@.tmp $@

# The date line is cleared so that equal layouts give equal files
$(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_WORK)/$(TOP)_nominal.spef
	sed -e '1,20s/^\*DATE .*/*DATE ""/' -e '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $(spef_scale_$*) PF/' $< > $@.tmp
	@head -20 $@.tmp | grep -q '^\*C_UNIT $(spef_scale_$*) PF$$' || \
	  { echo "views: FAIL no capacitance unit of 1 PF in $<"; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# Timing models, one corner a session: with several corners loaded, a fast
# model takes the slow corner's clock-to-output delays
$(VIEWS_WORK)/model_%.lib: $(VIEWS_DIR)/$(TOP)_%.spef $(VIEWS_WORK)/timing.sum
	$(views_env) VIEWS_CORNER=$* VIEWS_SPEF=$< VIEWS_SDC=$(views_sdc_func) VIEWS_MODEL_SDC=$(VIEWS_WORK)/model_$*.sdc \
	  VIEWS_LIB=$@.tmp $(PNR_CMD) -log $(VIEWS_WORK)/model_$*.log flow/views_model.tcl > /dev/null \
	  || (tail -20 $(VIEWS_WORK)/model_$*.log; exit 1)
	mv $@.tmp $@

.SECONDARY: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/model_$(corner).lib)
$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_WORK)/model_%.lib $(VIEWS_WORK)/text.sum
	python3 flow/views.py liberty --in $< --step $(VIEWS_STEP) --out $@

# Timing reports of each mode at each corner, a session each
define views_timing
	$(views_env) VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_SPEF=$< VIEWS_SDC=$(views_sdc_$(1)) \
	  VIEWS_REPORTS=$(VIEWS_REPORTS)/$(2)/$(1) $(PNR_CMD) -log $(VIEWS_WORK)/timing_$(1)_$(2).log flow/views_timing.tcl \
	  > /dev/null || (tail -20 $(VIEWS_WORK)/timing_$(1)_$(2).log; exit 1)
endef

$(VIEWS_REPORTS)/%/func.figures: $(VIEWS_DIR)/$(TOP)_%.spef $(VIEWS_WORK)/timing.sum
	$(call views_timing,func,$*)

$(VIEWS_REPORTS)/%/shift.figures: $(VIEWS_DIR)/$(TOP)_%.spef $(VIEWS_WORK)/timing.sum
	$(call views_timing,shift,$*)

# Each mode's SDC as the slow corner's session wrote it
$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_REPORTS)/slow_1p08V_125C/%.figures $(VIEWS_WORK)/text.sum
	python3 flow/views.py sdc --in $(VIEWS_REPORTS)/slow_1p08V_125C/$*.sdc --source $(views_sdc_$*) \
	  --step $(VIEWS_STEP) --out $@

$(VIEWS_DIR)/timing.txt: $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_REPORTS)/$(corner)/$(mode).figures)) \
  $(VIEWS_WORK)/text.sum
	python3 flow/views.py timing --reports $(VIEWS_REPORTS) --modes $(VIEWS_MODES) --corners $(VIEWS_CORNERS) \
	  --def $(VIEWS_FINAL)/$(TOP).def --step $(VIEWS_STEP) --out $@

# Static drop at the typical corner with the kit's resistances, fed at the
# TopMetal1 pins: in the functional mode at the timer's default activity,
# and in scan shift with the activity of the last 300 cycles of the scan
# flush on the step's netlist
views_ir = $(views_env) VIEWS_SPEF=$< VIEWS_REPORTS=$(VIEWS_REPORTS)/ir VIEWS_ACTIVITY=$(1) VIEWS_SDC=$(views_sdc_$(2)) \
  $(3) $(PNR_CMD) -log $(VIEWS_WORK)/ir_$(1).log flow/views_ir.tcl > /dev/null || (tail -20 $(VIEWS_WORK)/ir_$(1).log; exit 1)

$(VIEWS_WORK)/shift.vcd: $(VIEWS_WORK)/scan.sum
	SCAN_OUT=$(VIEWS_WORK)/scan SCAN_VCD=$@ checks/scan_shift.sh $(VIEWS_FINAL)/$(TOP).v || { rm -f $@; exit 1; }

$(VIEWS_REPORTS)/ir/default/VDD.rpt $(VIEWS_REPORTS)/ir/default/VSS.rpt &: $(VIEWS_DIR)/$(TOP)_typ_1p20V_25C.spef $(VIEWS_WORK)/ir.sum
	$(call views_ir,default,func)

$(VIEWS_REPORTS)/ir/shift/VDD.rpt $(VIEWS_REPORTS)/ir/shift/VSS.rpt &: $(VIEWS_DIR)/$(TOP)_typ_1p20V_25C.spef $(VIEWS_WORK)/ir.sum \
  $(VIEWS_WORK)/shift.vcd
	$(call views_ir,shift,shift,VIEWS_VCD=$(VIEWS_WORK)/shift.vcd VIEWS_VCD_SCOPE=scan_shift_tb/dut)

$(VIEWS_DIR)/ir.txt: $(foreach activity,default shift,$(foreach net,VDD VSS,$(VIEWS_REPORTS)/ir/$(activity)/$(net).rpt)) \
  $(VIEWS_WORK)/text.sum
	python3 flow/views.py ir --reports $(VIEWS_REPORTS)/ir --signoff runs/ir_signoff.csv \
	  --def $(VIEWS_FINAL)/$(TOP).def --step $(VIEWS_STEP) --out $@

$(VIEWS_DIR)/$(TOP)_pins.txt: $(VIEWS_WORK)/text.sum
	python3 flow/views.py pins --def $(VIEWS_FINAL)/$(TOP).def --step $(VIEWS_STEP) --out $@

# The workload's drop on this flow's grid model, with each instance's power
# from a sign-off run of the same layout (IR_RUN names its folder)
IR_RUN ?=
IR_COMPARE := build/ir_compare/$(notdir $(IR_RUN))
.PHONY: ir-compare
ir-compare:
	@test -f "$(IR_RUN)/power/instances.tsv" -a -f "$(IR_RUN)/layout/final.odb" || \
	  (echo "ir: FAIL no sign-off power and database in '$(IR_RUN)'"; exit 1)
	@mkdir -p $(IR_COMPARE)
	@COMPARE_ODB=$(IR_RUN)/layout/final.odb COMPARE_POWER=$(IR_RUN)/power/instances.tsv COMPARE_REPORTS=$(IR_COMPARE) \
	  $(OPENROAD) -exit -no_splash -threads $(NUM_THREADS) flow/ir_compare.tcl > $(IR_COMPARE)/compare.log 2>&1 || \
	  (tail -5 $(IR_COMPARE)/compare.log; exit 1)
	@grep '^ir: ' $(IR_COMPARE)/compare.log
	@for net in VDD VSS; do echo "ir: $$net $$(grep -h -E '^(Worstcase IR drop|Percentage drop)' $(IR_COMPARE)/$$net.rpt | tr -s ' ' | tr '\n' ' ')"; done

# The flow at full size through the final views, the floorplan check and the
# early sign-off on the placed DEF. CI_CHECKS names further check targets.
CI_CHECKS ?=
ci-flow:
	$(MAKE) synth floorplan place cts grt route final check
	signoff run signoff/$(TOP).toml --early $(BUILD)/place.def --out build/signoff_early
	$(if $(strip $(CI_CHECKS)),$(MAKE) $(CI_CHECKS))

clean:
	rm -rf $(BUILD)

FORCE:

# Equivalence of each step's layout netlist to the RTL, a proof each in the
# step's own folder: the A-step's furthest layout and the B-step's final DEF.
# equiv-step proves one step (OWN_STEP); EQUIV_LAYOUT picks another layout
# (.odb or .def). The proof's commands are in tools/.
CHECKS_DIR = build/checks/$(OWN_STEP)

.PHONY: equiv equiv-step
equiv:
	@failed=""; \
	for step in a_step b_step; do \
	  $(MAKE) --no-print-directory equiv-step OWN_STEP=$$step || failed="$$failed $$step"; \
	done; \
	test -z "$$failed" || (echo "equiv failed:$$failed"; exit 1)

equiv-step:
	@mkdir -p $(CHECKS_DIR)
	@test -n "$(EQUIV_LAYOUT)" -a -f "$(EQUIV_LAYOUT)" || (echo "equiv: FAIL $(OWN_STEP) no layout $(EQUIV_LAYOUT)"; exit 1)
	@echo "equiv: $(OWN_STEP) layout $(EQUIV_LAYOUT)"
	NETLIST_LAYOUT=$(EQUIV_LAYOUT) NETLIST_OUT=$(CHECKS_DIR)/equiv_layout.v $(PNR_CMD) checks/write_netlist.tcl \
	  > $(CHECKS_DIR)/equiv_netlist.log 2>&1 || (tail -5 $(CHECKS_DIR)/equiv_netlist.log; exit 1)
	EQUIV_DIR=$(CHECKS_DIR)/equiv RTL_FILES="$(RTL_FILES)" tools/equivalence.sh $(CHECKS_DIR)/equiv_layout.v

# The project's own checks of the targets that sign-off does not measure.
# Each prints one PASS or FAIL line; checks/README.rst lists them.
# OWN_STEP=b_step points the layout checks at the B-step's layout.
OWN_STEP ?= a_step
ifeq ($(OWN_STEP),b_step)
SCAN_LAYOUT ?= build/bstep/final/$(TOP).def
INSERTION_LAYOUT ?= build/bstep/eco3.odb
INSERTION_SPEF ?= build/bstep/eco3_slow.spef
HOLD_LAYOUT ?= build/bstep/eco3.odb
SCAN_EN_LAYOUT ?= build/bstep/eco3.odb
SCAN_EN_SPEF_slow ?= build/bstep/eco3_slow.spef
SCAN_EN_SPEF_fast ?= build/bstep/eco3_fast.spef
SCAN_EN_SDC ?= constraints/shift_b.sdc
SPARES_LAYOUT ?= build/bstep/eco3.odb
EQUIV_LAYOUT ?= build/bstep/final/$(TOP).def
else
SCAN_LAYOUT ?= $(firstword $(wildcard $(BUILD)/final/$(TOP).def $(BUILD)/route.def $(BUILD)/place.def))
INSERTION_LAYOUT ?= $(firstword $(wildcard $(BUILD)/route.odb $(BUILD)/grt.odb $(BUILD)/cts.odb))
INSERTION_SPEF ?= $(wildcard $(BUILD)/timing/slow.spef)
SCAN_EN_LAYOUT ?= $(BUILD)/route.odb
SCAN_EN_SPEF_slow ?= $(BUILD)/timing/slow.spef
SCAN_EN_SPEF_fast ?= $(BUILD)/timing/fast.spef
SCAN_EN_SDC ?= constraints/shift.sdc
HOLD_LAYOUT ?= $(firstword $(wildcard $(BUILD)/route.odb $(BUILD)/grt.odb $(BUILD)/cts.odb))
SPARES_LAYOUT ?= $(firstword $(wildcard $(BUILD)/route.odb $(BUILD)/grt.odb $(BUILD)/cts.odb $(BUILD)/place.odb))
EQUIV_LAYOUT ?= $(firstword $(wildcard $(BUILD)/final/$(TOP).def $(BUILD)/route.odb $(BUILD)/place.odb))
endif
OWN_CHECKS := check-scan check-xprop check-insertion check-hold-area check-latency check-footprint check-scan-enable \
  check-spares
LAYOUT_CHECKS := check-scan check-insertion check-hold-area check-footprint check-scan-enable check-spares
export SIM_CMD

# A layout check passes only on its own PASS line
define layout_check
	@mkdir -p $(CHECKS_DIR)
	@test -n "$(2)" || (echo "$(3): FAIL no layout"; exit 1)
	@echo "$(3): $(OWN_STEP) layout $(2)"
	@CHECK_LAYOUT=$(2) $(PNR_CMD) checks/$(1).tcl > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
	  grep '^$(3): ' $(CHECKS_DIR)/$(1).log || echo "$(3): FAIL no verdict, see $(CHECKS_DIR)/$(1).log"; \
	  test $$status -eq 0 && grep -q '^$(3): PASS' $(CHECKS_DIR)/$(1).log
endef

.PHONY: own-checks own-checks-b $(OWN_CHECKS)
check-scan:
	@mkdir -p $(CHECKS_DIR)
	@test -n "$(SCAN_LAYOUT)" || (echo "scan: FAIL no layout"; exit 1)
	@echo "scan: $(OWN_STEP) layout $(SCAN_LAYOUT)"
	@NETLIST_LAYOUT=$(SCAN_LAYOUT) NETLIST_OUT=$(CHECKS_DIR)/scan_layout.v $(PNR_CMD) checks/write_netlist.tcl \
	  > $(CHECKS_DIR)/scan_netlist.log 2>&1 || (echo "scan: FAIL no netlist from $(SCAN_LAYOUT)"; exit 1)
	@SCAN_OUT=$(CHECKS_DIR)/scan checks/scan_shift.sh $(CHECKS_DIR)/scan_layout.v

check-xprop:
	@checks/xprop.sh

# Insertion is read at sign-off's maximum RC where the step's extraction at
# that RC exists
check-insertion: export CHECK_SPEF := $(INSERTION_SPEF)
check-insertion:
	$(call layout_check,insertion_delay,$(INSERTION_LAYOUT),insertion)

check-hold-area:
	$(call layout_check,hold_area,$(HOLD_LAYOUT),hold-area)

check-latency:
	@checks/latency.sh

# Spare-cell clusters by kind, and each register's reach to the nearest one
check-spares:
	$(call layout_check,spares,$(SPARES_LAYOUT),spares)

# scan_en's own change between capture and unload, at the scan flops' and the
# clock gates' test enables, one corner a session; CHECK_SCAN_EN_MAX moves
# its late budget
check-scan-enable:
	@mkdir -p $(CHECKS_DIR)
	@status=0; for corner in slow fast; do \
	  spef=$(SCAN_EN_SPEF_slow); test $$corner = slow || spef=$(SCAN_EN_SPEF_fast); \
	  CHECK_CORNER=$$corner CHECK_LAYOUT=$(SCAN_EN_LAYOUT) CHECK_SPEF=$$spef CHECK_SDC=$(SCAN_EN_SDC) \
	    $(PNR_CMD) checks/scan_enable.tcl > $(CHECKS_DIR)/scan_enable_$$corner.log 2>&1 || status=1; \
	  grep '^scan-enable: ' $(CHECKS_DIR)/scan_enable_$$corner.log \
	    || { echo "scan-enable: FAIL $$corner no verdict, see $(CHECKS_DIR)/scan_enable_$$corner.log"; status=1; }; \
	  grep -q '^scan-enable: PASS' $(CHECKS_DIR)/scan_enable_$$corner.log || status=1; \
	done; test $$status -eq 0

# The check must fail on a late scan_en budget
.PHONY: test-scan-enable
test-scan-enable:
	@tests/scan_enable/run.sh

# The spare check must fail on a copy of the layout with one cluster removed
.PHONY: test-spares
test-spares:
	@PNR_CMD="$(PNR_CMD)" tests/spares/run.sh

# Each gate on a routed step must fail on a bad input; it needs the A-step's
# route.odb
.PHONY: test-routed-gates
test-routed-gates:
	@PNR_CMD="$(PNR_CMD)" tests/routed/run.sh

# The abstract built by make views keeps release 1.0's outline, pins and pin order
check-footprint:
	@echo "footprint: $(OWN_STEP) views build/views/$(OWN_STEP)"
	@python3 checks/footprint.py check --ref tests/cases/footprint_1.0.txt \
	  build/views/$(OWN_STEP)/$(TOP).lef build/views/$(OWN_STEP)/$(TOP)_pins.txt

# Every check runs, and the target fails if any of them did. The B-step
# keeps the A-step's logic (sign-off's frozen check), so only the layout
# checks run again on its layout.
own-checks:
	@failed=""; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	test -z "$$failed" || (echo "own checks failed:$$failed"; exit 1)

own-checks-b:
	@failed=""; \
	for target in $(LAYOUT_CHECKS) check-sram-origin; do \
	  $(MAKE) --no-print-directory OWN_STEP=b_step $$target || failed="$$failed $$target"; \
	done; \
	test -z "$$failed" || (echo "own checks of the B-step failed:$$failed"; exit 1)

# B-step reliability ECO, a script on the routed A-step database. ASTEP_ODB
# can name a copy of an A-step layout, which is then taken as it is.
ASTEP_ODB ?= $(BUILD)/route.odb
BSTEP_DIR := build/bstep
BSTEP_SDC_FILES := constraints/func_b.sdc constraints/shift_b.sdc $(SDC_FILES)
BSTEP_SCRIPTS := flow/setup.tcl flow/routing.tcl tools/layout.tcl eco/bstep_setup.tcl
BSTEP_TIMING := $(foreach layout,astep eco,$(foreach mode,func shift,$(BSTEP_DIR)/timing_$(layout)_$(mode).log))

.PHONY: bstep check-sram-origin
bstep: $(BSTEP_DIR)/final/$(TOP).gds $(BSTEP_DIR)/eco_report.txt
	@$(MAKE) -k --no-print-directory gate-bstep-slack gate-bstep-router gate-bstep-unrouted gate-bstep-reset-edge
.SECONDARY: $(foreach round,1 2 3,$(BSTEP_DIR)/eco$(round).odb $(BSTEP_DIR)/eco$(round)_slow.spef)

# DEF and parasitics at sign-off's corners of the A-step layout and of each
# round's result
$(BSTEP_DIR)/astep.sum: $(ASTEP_ODB) FORCE
	$(call content_sum,$(ASTEP_ODB) $(BSTEP_SCRIPTS) eco/bstep_extract.tcl,$(LAYOUT_SETTINGS))
$(BSTEP_DIR)/astep_slow.spef: $(BSTEP_DIR)/astep.sum
	BSTEP_LAYOUT=$(ASTEP_ODB) BSTEP_SPEF=$(BSTEP_DIR)/astep $(PNR_CMD) -log $(BSTEP_DIR)/astep.log eco/bstep_extract.tcl \
	  > /dev/null || (tail -30 $(BSTEP_DIR)/astep.log; exit 1)
$(BSTEP_DIR)/extract.sum: FORCE
	$(call content_sum,$(BSTEP_SCRIPTS) eco/bstep_extract.tcl,$(LAYOUT_SETTINGS))
$(BSTEP_DIR)/eco%_slow.spef: $(BSTEP_DIR)/eco%.odb $(BSTEP_DIR)/extract.sum
	BSTEP_LAYOUT=$< BSTEP_SPEF=$(BSTEP_DIR)/eco$* $(PNR_CMD) -log $(BSTEP_DIR)/eco$*_extract.log eco/bstep_extract.tcl \
	  > /dev/null || (tail -30 $(BSTEP_DIR)/eco$*_extract.log; exit 1)

# Three rounds of repair, legalization and routing: the second mends what
# the first one's routes left, on their extraction, and the third hold in
# scan shift
$(BSTEP_DIR)/eco1.sum: $(BSTEP_DIR)/astep_slow.spef FORCE
	$(call content_sum,$(BSTEP_DIR)/astep.sum $(BSTEP_SCRIPTS) eco/bstep.tcl $(BSTEP_SDC_FILES),$(LAYOUT_SETTINGS))
$(BSTEP_DIR)/eco1.odb: $(BSTEP_DIR)/eco1.sum
	BSTEP_INPUT=$(ASTEP_ODB) BSTEP_SPEF=$(BSTEP_DIR)/astep BSTEP_OUTPUT=$@ BSTEP_ROUND=1 BSTEP_MODE=func BSTEP_DIR=$(BSTEP_DIR) \
	  $(PNR_CMD) -log $(BSTEP_DIR)/eco1.log eco/bstep.tcl > /dev/null || (tail -30 $(BSTEP_DIR)/eco1.log; exit 1)
$(BSTEP_DIR)/eco2.odb: $(BSTEP_DIR)/eco1_slow.spef
	BSTEP_INPUT=$(BSTEP_DIR)/eco1.odb BSTEP_SPEF=$(BSTEP_DIR)/eco1 BSTEP_OUTPUT=$@ BSTEP_ROUND=2 BSTEP_MODE=func BSTEP_DIR=$(BSTEP_DIR) \
	  $(PNR_CMD) -log $(BSTEP_DIR)/eco2.log eco/bstep.tcl > /dev/null || (tail -30 $(BSTEP_DIR)/eco2.log; exit 1)
$(BSTEP_DIR)/eco3.odb: $(BSTEP_DIR)/eco2_slow.spef
	BSTEP_INPUT=$(BSTEP_DIR)/eco2.odb BSTEP_SPEF=$(BSTEP_DIR)/eco2 BSTEP_OUTPUT=$@ BSTEP_ROUND=3 BSTEP_MODE=shift BSTEP_DIR=$(BSTEP_DIR) \
	  $(PNR_CMD) -log $(BSTEP_DIR)/eco3.log eco/bstep.tcl > /dev/null || (tail -30 $(BSTEP_DIR)/eco3.log; exit 1)

# Timing of each mode before and after the ECO
$(BSTEP_DIR)/report.sum: FORCE
	$(call content_sum,$(BSTEP_SCRIPTS) eco/bstep_report.tcl $(BSTEP_SDC_FILES),$(LAYOUT_SETTINGS))
$(BSTEP_DIR)/timing_astep_%.log: $(BSTEP_DIR)/astep_slow.spef $(BSTEP_DIR)/report.sum
	BSTEP_LAYOUT=$(ASTEP_ODB) BSTEP_SPEF=$(BSTEP_DIR)/astep BSTEP_MODE=$* BSTEP_LABEL=before BSTEP_DIR=$(BSTEP_DIR) \
	  $(PNR_CMD) -log $@.tmp eco/bstep_report.tcl > /dev/null || (tail -30 $@.tmp; exit 1)
	mv $@.tmp $@
$(BSTEP_DIR)/timing_eco_%.log: $(BSTEP_DIR)/eco3_slow.spef $(BSTEP_DIR)/report.sum
	BSTEP_LAYOUT=$(BSTEP_DIR)/eco3.odb BSTEP_SPEF=$(BSTEP_DIR)/eco3 BSTEP_MODE=$* BSTEP_LABEL=after BSTEP_DIR=$(BSTEP_DIR) \
	  $(PNR_CMD) -log $@.tmp eco/bstep_report.tcl > /dev/null || (tail -30 $@.tmp; exit 1)
	mv $@.tmp $@

# ECO report: the counts against the A-step, then each mode and corner
# before and after
$(BSTEP_DIR)/eco_report.txt: $(BSTEP_DIR)/final/$(TOP).gds eco/bstep_compare.py $(BSTEP_TIMING)
	@python3 eco/bstep_compare.py --start $(BSTEP_DIR)/astep.def --final $(BSTEP_DIR)/final/$(TOP).def --fill sg13g2_fill_ \
	  > $@.tmp || (cat $@.tmp; exit 1)
	@grep -h '^bstep round [123]: \(nothing\|[0-9]* added\)' $(foreach round,1 2 3,$(BSTEP_DIR)/eco$(round).log) >> $@.tmp
	@grep -h '^bstep \(before\|after\) ' $(BSTEP_TIMING) >> $@.tmp
	@test $$(grep -c '^bstep counts' $@.tmp) -eq 4 && test $$(grep -c '^bstep round' $@.tmp) -eq 3 \
	  && test $$(grep -c '^bstep \(before\|after\) ' $@.tmp) -eq 8 \
	  || (echo "bstep: FAIL the ECO report lacks counts or timing lines"; exit 1)
	@mv $@.tmp $@
	@cat $@

# Final DEF and netlist, and the GDS merged as for the A-step
$(BSTEP_DIR)/final.sum: $(BSTEP_DIR)/eco3.odb FORCE
	$(call content_sum,$(BSTEP_DIR)/eco1.sum $(BSTEP_SCRIPTS) eco/bstep_final.tcl flow/gds_merge.py $(KIT_GDS),$(LAYOUT_SETTINGS))
$(BSTEP_DIR)/final/$(TOP).gds: $(BSTEP_DIR)/final.sum
	BSTEP_DIR=$(BSTEP_DIR) $(PNR_CMD) -log $(BSTEP_DIR)/final.log eco/bstep_final.tcl > /dev/null || (tail -30 $(BSTEP_DIR)/final.log; exit 1)
	$(PYTHON_EXE) flow/gds_merge.py --def $(BSTEP_DIR)/final/$(TOP).def --top $(TOP) --out $@.tmp \
	  --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --gds $(KIT_GDS) --map $(PLATFORM_DIR)/sg13g2.map > $(BSTEP_DIR)/gds.log 2>&1 \
	  || (tail -20 $(BSTEP_DIR)/gds.log; exit 1)
	mv $@.tmp $@

# Gates on the B-step layout after the ECO, as on the A-step's (keys
# bstep_routed_slack, bstep_router_drc and bstep_unrouted_nets). The router
# report is the last routing round's: a round with nothing to mend copies its
# input and writes none.
BSTEP_SLACK_LOGS ?= $(foreach mode,func shift,$(BSTEP_DIR)/timing_eco_$(mode).log)
BSTEP_ROUTER_REPORT ?= --rounds $(foreach round,1 2 3,$(BSTEP_DIR)/eco$(round).log) --before $(dir $(ASTEP_ODB))route_drc.rpt
BSTEP_UNROUTED_LAYOUT ?= $(BSTEP_DIR)/eco3.odb
.PHONY: gate-bstep-slack gate-bstep-router gate-bstep-unrouted gate-bstep-reset-edge
BSTEP_RESET_EDGE_LOGS ?= $(BSTEP_DIR)/timing_eco_func.log
gate-bstep-reset-edge:
	$(call gate,bstep_reset_edge,reset-edge,python3 checks/routed.py reset --step b_step $(BSTEP_RESET_EDGE_LOGS))

gate-bstep-slack:
	$(call gate,bstep_routed_slack,routed-slack,python3 checks/routed.py slack --step b_step $(BSTEP_SLACK_LOGS))

gate-bstep-router:
	$(call gate,bstep_router_drc,router-drc,python3 checks/routed.py router --step b_step $(BSTEP_ROUTER_REPORT))

gate-bstep-unrouted:
	$(call gate,bstep_unrouted_nets,unrouted,CHECK_STEP=b_step CHECK_LAYOUT=$(BSTEP_UNROUTED_LAYOUT) $(PNR_CMD) checks/unrouted.tcl)

# Every SRAM of the B-step layout keeps its A-step origin and orientation
BSTEP_START ?= $(BSTEP_DIR)/astep.def
BSTEP_LAYOUT ?= $(BSTEP_DIR)/final/$(TOP).def
check-sram-origin:
	@python3 checks/sram_origin.py --start $(BSTEP_START) --layout $(BSTEP_LAYOUT) --macros $(SRAMS)

# Metal-only change rehearsed on the routed B-step database, taken as it is,
# into a folder of its own. METAL_ECO_MOVE=1 also moves one cell, which
# sign-off's frozen check must catch: give that run another METAL_ECO_DIR.
METAL_ECO_INPUT ?= $(BSTEP_DIR)/eco3.odb
METAL_ECO_DIR ?= build/metal_eco
METAL_ECO_MOVE ?= 0
METAL_ECO_SCRIPTS := flow/setup.tcl flow/kit.tcl flow/routing.tcl tools/layout.tcl eco/bstep_setup.tcl eco/metal_only.tcl

.PHONY: metal-eco
metal-eco: $(METAL_ECO_DIR)/final/$(TOP).gds

$(METAL_ECO_DIR)/metal_eco.sum: FORCE
	@test -f $(METAL_ECO_INPUT) || (echo "metal-eco: FAIL no B-step database $(METAL_ECO_INPUT)"; exit 1)
	$(call content_sum,$(METAL_ECO_INPUT) $(METAL_ECO_SCRIPTS) flow/gds_merge.py $(KIT_GDS),$(LAYOUT_SETTINGS) METAL_ECO_MOVE=$(METAL_ECO_MOVE))

# The script fails the stage where any other net's wire or any cell's place
# changed; its summary lines start with metal-eco
$(METAL_ECO_DIR)/final/$(TOP).gds: $(METAL_ECO_DIR)/metal_eco.sum
	METAL_ECO_INPUT=$(METAL_ECO_INPUT) METAL_ECO_DIR=$(METAL_ECO_DIR) METAL_ECO_MOVE=$(METAL_ECO_MOVE) \
	  $(PNR_CMD) -log $(METAL_ECO_DIR)/metal_eco.log eco/metal_only.tcl > /dev/null \
	  || (grep '^metal-eco: ' $(METAL_ECO_DIR)/metal_eco.log; tail -20 $(METAL_ECO_DIR)/metal_eco.log; exit 1)
	@grep '^metal-eco: ' $(METAL_ECO_DIR)/metal_eco.log
	$(PYTHON_EXE) flow/gds_merge.py --def $(METAL_ECO_DIR)/final/$(TOP).def --top $(TOP) --out $@.tmp \
	  --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --gds $(KIT_GDS) --map $(PLATFORM_DIR)/sg13g2.map > $(METAL_ECO_DIR)/gds.log 2>&1 \
	  || (tail -20 $(METAL_ECO_DIR)/gds.log; exit 1)
	mv $@.tmp $@

# The whole sign-off of both steps built from this checkout, with the
# release bars, then the equivalence proofs and the project's own checks on
# the same layouts. A release run compares its figures with runs/signoff.csv
# and cannot write it: after a change that moves them, record them first in
# a run of their own (signoff run CONFIG --record).
SIGNOFF_OUT := build/signoff_full
.PHONY: signoff
signoff: final views bstep
	$(MAKE) --no-print-directory views VIEWS_STEP=b_step
	signoff run signoff/$(TOP).toml -j 6 --release --out $(SIGNOFF_OUT)/a_step
	signoff run signoff/$(TOP)_b.toml -j 6 --release --out $(SIGNOFF_OUT)/b_step
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory own-checks
	$(MAKE) --no-print-directory own-checks-b
