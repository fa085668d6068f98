# Flow from RTL to global route, included by the top Makefile
THREADS ?= 8
LANES ?= 3
FLOW_BUILD := build/flow
FLOW_RTL ?= rtl/douse_pkg.sv $(filter-out rtl/douse_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_HOME ?= /opt/orfs/flow

ORFS_WORK := $(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/douse_tile/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/douse_tile/base

# The platform sets DONT_USE_CELLS with '=', so only the command line can add DFFHQx4, which has no scan twin.
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

OPENROAD_STEP = mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports && \
	FLOW_BUILD=$(FLOW_BUILD) THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen \
	env time -f '%e s, %M kB' -o $(FLOW_BUILD)/logs/$(1).time \
	openroad -no_init -no_splash -exit -threads $(THREADS) flow/$(2).tcl > $(FLOW_BUILD)/logs/$(1).log 2>&1 \
	|| { tail -n 20 $(FLOW_BUILD)/logs/$(1).log; rm -f $@; false; }

# A stage reruns only when the content of its inputs changes: each stamp holds a hash of the stage's
# inputs, settings and the stamp of the stage before, and is rewritten only when that hash differs.
define STAMP
	@mkdir -p $(FLOW_BUILD)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

OPENROAD_COMMON := flow/load.tcl constraints/func.sdc constraints/interfaces.sdc

.PHONY: synth floorplan place groute cts grt route vt-eco eco final gds views images flow-clean FORCE

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/3_place.odb
groute: $(FLOW_BUILD)/4_groute.odb
cts: $(FLOW_BUILD)/4_cts.odb
grt: $(FLOW_BUILD)/5_1_grt.odb
route: $(FLOW_BUILD)/5_route.odb
vt-eco: $(FLOW_BUILD)/5_vt.odb
eco: $(FLOW_BUILD)/5_eco.odb
final: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds
views: $(FLOW_BUILD)/douse_tile_slow.lib $(FLOW_BUILD)/douse_tile_fast.lib
images: $(FLOW_BUILD)/reports/final_routing.png

# Synthesis
$(FLOW_BUILD)/synth.stamp: FORCE
	$(call STAMP,$(FLOW_RTL) flow/config.mk flow/synth.tcl flow/fold_reset.v constraints/func.sdc,LANES=$(LANES) RTL=$(FLOW_RTL))

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/synth.stamp
	rm -rf $(ORFS_RESULTS) $(ORFS_REPORTS)
	mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	env time -f '%e s, %M kB' -o $(FLOW_BUILD)/logs/1_synth.time \
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(ORFS_WORK)) \
		NUM_CORES=$(THREADS) LANES=$(LANES) RTL_FILES="$(abspath $(FLOW_RTL))" DONT_USE_CELLS="$(ORFS_DONT_USE)" \
		$(abspath $(ORFS_RESULTS))/1_2_yosys.v > $(FLOW_BUILD)/logs/1_synth.log 2>&1
	cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_BUILD)/reports/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# Floorplan: outline, macros, pins, taps and grid
$(FLOW_BUILD)/2_1_floorplan.stamp: $(FLOW_BUILD)/synth.stamp FORCE
	$(call STAMP,$< flow/floorplan.tcl flow/scan_swap.tcl $(OPENROAD_COMMON),)

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/2_1_floorplan.stamp $(FLOW_BUILD)/1_synth.v
	$(call OPENROAD_STEP,2_1_floorplan,floorplan)

$(FLOW_BUILD)/2_2_macros.stamp: $(FLOW_BUILD)/2_1_floorplan.stamp FORCE
	$(call STAMP,$< flow/macros.tcl $(OPENROAD_COMMON),)

$(FLOW_BUILD)/2_2_macros.odb: $(FLOW_BUILD)/2_2_macros.stamp $(FLOW_BUILD)/2_1_floorplan.odb
	$(call OPENROAD_STEP,2_2_macros,macros)

$(FLOW_BUILD)/2_3_pins.stamp: $(FLOW_BUILD)/2_2_macros.stamp FORCE
	$(call STAMP,$< flow/pins.tcl $(OPENROAD_COMMON),)

$(FLOW_BUILD)/2_3_pins.odb: $(FLOW_BUILD)/2_3_pins.stamp $(FLOW_BUILD)/2_2_macros.odb
	$(call OPENROAD_STEP,2_3_pins,pins)

$(FLOW_BUILD)/2_floorplan.stamp: $(FLOW_BUILD)/2_3_pins.stamp FORCE
	$(call STAMP,$< flow/pdn.tcl $(OPENROAD_COMMON),)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/2_floorplan.stamp $(FLOW_BUILD)/2_3_pins.odb
	$(call OPENROAD_STEP,2_4_pdn,pdn)

# Placement and repair
$(FLOW_BUILD)/3_place.stamp: $(FLOW_BUILD)/2_floorplan.stamp FORCE
	$(call STAMP,$< flow/place.tcl flow/scan_stitch.tcl flow/reports.tcl $(OPENROAD_COMMON),)

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_place.stamp $(FLOW_BUILD)/2_floorplan.odb
	$(call OPENROAD_STEP,3_place,place)

# Global route for the congestion map
$(FLOW_BUILD)/4_groute.stamp: $(FLOW_BUILD)/3_place.stamp FORCE
	$(call STAMP,$< flow/groute.tcl flow/images.tcl flow/reports.tcl $(OPENROAD_COMMON),)

$(FLOW_BUILD)/4_groute.odb: $(FLOW_BUILD)/4_groute.stamp $(FLOW_BUILD)/3_place.odb
	$(call OPENROAD_STEP,4_groute,groute)

# Clock tree and repair
$(FLOW_BUILD)/4_cts.stamp: $(FLOW_BUILD)/3_place.stamp FORCE
	$(call STAMP,$< flow/cts.tcl flow/clock_gates.tcl flow/clock_balance.tcl flow/scan_hold.tcl flow/reports.tcl constraints/scan_shift.sdc $(OPENROAD_COMMON),)

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/4_cts.stamp $(FLOW_BUILD)/3_place.odb
	$(call OPENROAD_STEP,4_1_cts,cts)
	$(call OPENROAD_STEP,4_2_scan_hold,scan_hold)

# Global route, repair on its parasitics in every mode, and fill
$(FLOW_BUILD)/5_1_grt.stamp: $(FLOW_BUILD)/4_cts.stamp FORCE
	$(call STAMP,$< flow/grt.tcl flow/reports.tcl constraints/scan_shift.sdc constraints/mbist.sdc $(OPENROAD_COMMON),)

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/5_1_grt.stamp $(FLOW_BUILD)/4_cts.odb
	$(call OPENROAD_STEP,5_1_grt,grt)

# Detailed routing
$(FLOW_BUILD)/5_route.stamp: $(FLOW_BUILD)/5_1_grt.stamp FORCE
	$(call STAMP,$< flow/route.tcl $(OPENROAD_COMMON),)

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/5_route.stamp $(FLOW_BUILD)/5_1_grt.odb
	$(call OPENROAD_STEP,5_route,route)

# Repairs on the routed database: setup and hold with new and resized cells, and a detailed route of the
# nets they touched with every other wire held
$(FLOW_BUILD)/5_eco.stamp: $(FLOW_BUILD)/5_route.stamp FORCE
	$(call STAMP,$< flow/eco.tcl flow/eco_procs.tcl flow/eco_finish.tcl flow/eco_route.tcl flow/eco_check.py \
		flow/eco_spef.py constraints/scan_shift.sdc constraints/mbist.sdc $(OPENROAD_COMMON),)

$(FLOW_BUILD)/5_eco.odb: $(FLOW_BUILD)/5_eco.stamp $(FLOW_BUILD)/5_route.odb
	$(call OPENROAD_STEP,5_eco,eco)
	$(call OPENROAD_STEP,5_eco_finish,eco_finish)

# Threshold-voltage ECO on the routed database: flavour swaps on failing setup paths, no routing
$(FLOW_BUILD)/5_vt.stamp: $(FLOW_BUILD)/5_eco.stamp FORCE
	$(call STAMP,$< flow/vt_eco.tcl constraints/scan_shift.sdc constraints/mbist.sdc $(OPENROAD_COMMON),)

$(FLOW_BUILD)/5_vt.odb: $(FLOW_BUILD)/5_vt.stamp $(FLOW_BUILD)/5_eco.odb
	$(call OPENROAD_STEP,5_vt,vt_eco)

# Final database, extraction, reports and views
$(FLOW_BUILD)/6_final.stamp: $(FLOW_BUILD)/5_vt.stamp FORCE
	$(call STAMP,$< flow/final.tcl flow/reports.tcl $(OPENROAD_COMMON),)

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/6_final.stamp $(FLOW_BUILD)/5_vt.odb
	$(call OPENROAD_STEP,6_final,final)

# GDS, streamed by the kit's layer table from the folder that holds the DEF
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb
	tail -n +2 signoff/bumps.toml | cmp - $(FLOW_BUILD)/bumps.toml
	cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(FLOW_BUILD)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(FLOW_BUILD)/klayout.lyt --reference-dir $(abspath $(FLOW_BUILD)) \
		--lef-files $(abspath $(FLOW_BUILD))/klayout_tech.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
	GDS_ALLOW_EMPTY='fakeram.*' env time -f '%e s, %M kB' -o $(FLOW_BUILD)/logs/6_gds.time \
	klayout -zz -rd design_name=douse_tile -rd in_def=$(abspath $(FLOW_BUILD))/6_final.def \
		-rd in_files="$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
		-rd seal_file= -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(FLOW_BUILD))/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/logs/6_gds.log 2>&1 \
		|| { tail -n 20 $(FLOW_BUILD)/logs/6_gds.log; rm -f $@; false; }
	! grep -i "error\|warning.*via" $(FLOW_BUILD)/logs/6_gds.log

# Timing views, one corner a session
$(FLOW_BUILD)/douse_tile_%.lib: $(FLOW_BUILD)/6_final.odb flow/views.tcl
	mkdir -p $(FLOW_BUILD)/logs && FLOW_BUILD=$(FLOW_BUILD) THREADS=$(THREADS) VIEW_CORNER=$* \
	openroad -no_init -no_splash -exit -threads $(THREADS) flow/views.tcl > $(FLOW_BUILD)/logs/7_view_$*.log 2>&1 \
	|| { tail -n 20 $(FLOW_BUILD)/logs/7_view_$*.log; rm -f $@; false; }

# Pictures of the routed tile for the run records
$(FLOW_BUILD)/reports/final_routing.png: $(FLOW_BUILD)/6_final.odb flow/final_images.tcl
	mkdir -p $(FLOW_BUILD)/logs && FLOW_BUILD=$(FLOW_BUILD) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit flow/final_images.tcl > $(FLOW_BUILD)/logs/7_images.log 2>&1 \
	|| { tail -n 20 $(FLOW_BUILD)/logs/7_images.log; rm -f $@; false; }

flow-clean:
	rm -rf $(FLOW_BUILD)
