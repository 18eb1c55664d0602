# ============================================================================
# flow.mk : synthesis, floorplan and placement through ORFS
# ============================================================================

FLOW_VARIANT ?= base
FLOW_BUILD   := build/flow
FLOW_OUT     := $(FLOW_BUILD)/$(FLOW_VARIANT)
FLOW_RESULTS := $(FLOW_BUILD)/orfs/results/ihp-sg13g2/dce/$(FLOW_VARIANT)
FLOW_LOGS    := $(FLOW_BUILD)/orfs/logs/ihp-sg13g2/dce/$(FLOW_VARIANT)
PLACED_ODB   := $(FLOW_OUT)/placed.odb

# RTL from design.json
FLOW_RTL_LIST := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC := constraints/func.sdc

ORFS := $(MAKE) -C $(FLOW_HOME) --no-print-directory \
        DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
        WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/orfs \
        FLOW_VARIANT=$(FLOW_VARIANT) \
        FLOW_RTL="$(addprefix $(CURDIR)/,$(FLOW_RTL_LIST))" \
        NUM_CORES=$(NUM_CORES)

FLOW_SYNTH_HOOKS     := $(FLOW_OUT)/settings-synthesis $(FLOW_OUT)/settings-macros-and-corners flow/synth.tcl
FLOW_FLOORPLAN_HOOKS := $(FLOW_OUT)/settings-floorplan $(FLOW_OUT)/settings-routing-layers \
                        flow/macros.tcl flow/rows.tcl flow/pdn.tcl flow/parasitics.tcl \
                        flow/tracks.tcl flow/taps.tcl
FLOW_PLACE_HOOKS     := $(FLOW_OUT)/settings-placement flow/scan_stitch.tcl flow/scan_restitch.tcl flow/test_tree.tcl flow/pins.tcl flow/global_place.tcl flow/resize.tcl flow/place_repair.tcl

.PHONY: synth floorplan place place-ci check-floorplan layout-image flow-clean

synth: $(FLOW_OUT)/synth.v
floorplan: $(FLOW_OUT)/floorplan.odb
place: $(PLACED_ODB)

# ------------------------------------------------------------ settings by stage
# Each section of config.mk is copied to a file that changes only when the
# section does, so a stage reruns only when its own settings change.
$(FLOW_OUT)/settings-%: FORCE
	@mkdir -p $(@D)
	@awk -v section="$(subst -, ,$*)" '/^# -+ /{sub(/^# -+ /, ""); keep = ($$0 == section); next} keep' \
	  flow/config.mk > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

FORCE:

# ------------------------------------------------------------ constraints
# The flow times every mode at once: bist_mode and test_se stay free, so the
# BIST muxes are timed and the shift paths get hold repair.
$(FLOW_OUT)/dce_flow.sdc: $(FLOW_SDC) constraints/common.tcl
	mkdir -p $(@D)
	printf 'source %s\nunset_case_analysis [get_ports bist_mode]\nunset_case_analysis [get_ports test_se]\n' \
	  $(CURDIR)/$< > $@

# ------------------------------------------------------------ synthesis
$(FLOW_OUT)/synth.v: $(FLOW_RTL_LIST) $(FLOW_SYNTH_HOOKS) $(FLOW_OUT)/dce_flow.sdc
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $@

FLOW_CORE_AREA := $(shell sed -n 's/^export CORE_AREA *= *//p' flow/config.mk)

$(FLOW_OUT)/utilization.txt: $(FLOW_OUT)/synth.v flow/core_size.tcl $(FLOW_OUT)/settings-floorplan
	FLOW_RESULTS=$(FLOW_RESULTS) FLOW_OUT=$(FLOW_OUT) CORE_AREA="$(FLOW_CORE_AREA)" \
	  openroad -no_init -exit -threads 8 -log $(FLOW_OUT)/core_size.log flow/core_size.tcl

# ------------------------------------------------------------ floorplan
$(FLOW_OUT)/floorplan.odb: $(FLOW_OUT)/utilization.txt $(FLOW_FLOORPLAN_HOOKS)
	$(ORFS) clean_floorplan
	$(ORFS) floorplan
	cp $(FLOW_RESULTS)/2_floorplan.odb $@

# ------------------------------------------------------------ placement
$(PLACED_ODB): $(FLOW_OUT)/floorplan.odb $(FLOW_PLACE_HOOKS)
	$(ORFS) clean_place
	$(ORFS) place
	cp $(FLOW_RESULTS)/3_place.odb $@
	cp $(FLOW_RESULTS)/3_place.sdc $(FLOW_OUT)/placed.sdc

place-ci: place

check-floorplan: $(PLACED_ODB)
	CHECK_ODB=$(PLACED_ODB) openroad -no_init -exit -threads 8 -log $(FLOW_OUT)/check_floorplan.log \
	  scripts/check_floorplan.tcl

# ------------------------------------------------------------ layout picture
FLOW_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
             $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

layout-image: $(FLOW_OUT)/placed.png

$(FLOW_OUT)/placed.png: $(PLACED_ODB) flow/layout_image.py
	echo 'read_db $(PLACED_ODB); write_def $(FLOW_OUT)/placed.def' | openroad -no_init -exit
	klayout -zz -r flow/layout_image.py -rd layout=$(FLOW_OUT)/placed.def -rd lefs="$(FLOW_LEFS)" \
	  -rd image=$@ -rd width=1200 -rd height=800

flow-clean:
	rm -rf $(FLOW_BUILD)/orfs/*/ihp-sg13g2/dce/$(FLOW_VARIANT) $(FLOW_OUT)
