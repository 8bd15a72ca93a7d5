SHELL        = /bin/bash
FLOW_HOME   ?= /opt/orfs/flow
NUM_CORES   ?= 4
BENCH_CORES ?= $(NUM_CORES)
BUILD        = build/lugworm
ORFS_WORK    = $(CURDIR)/build/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/lugworm/base

# ORFS runs serially even under make -j. Its synthesis rule names two targets, which a parallel make would
# build twice at once, so its steps never share the job slots.
ORFS         = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
               WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES)

.PHONY: all model synth floorplan place cts route final bench early floorplan_check floorplan_faults placed_netlist scan_placed scan_final reset_placed reset_final placed_timing picture picture_final ir_drop clock_check ir_final ci signoff clean

all: final

# MODEL AND VECTORS
model:
	python3 model/generate_cases.py --window 12

# STAGE INPUTS
# ORFS follows file dates and not every hook script, so a stage whose inputs' content changed is cleaned first.
SYNTH_INPUTS     = rtl/*.sv flow/config.mk constraints/*.sdc
FLOORPLAN_INPUTS = flow/config.mk constraints/*.sdc flow/lugworm_keep.tcl flow/lugworm_pins.tcl \
                   flow/lugworm_macros.tcl flow/lugworm_scan_replace.tcl flow/lugworm_grid.tcl flow/lugworm_tracks.tcl \
                   flow/lugworm_route_layers.tcl flow/lugworm_supply.tcl flow/lugworm_scan_stitch.tcl flow/lugworm_rc.tcl flow/lugworm_global_place.tcl
CTS_INPUTS       = flow/lugworm_clock_macros.tcl flow/lugworm_clock.tcl flow/lugworm_clock_procs.tcl
ROUTE_INPUTS     = flow/lugworm_global_route.tcl flow/lugworm_clock_procs.tcl flow/lugworm_detail_route.tcl flow/lugworm_extract.tcl \
                   flow/lugworm_spef_scale.py

define stage_guard
	@mkdir -p $(BUILD)
	@digest=$$(cat $(2) | sha1sum | cut -c1-40); \
	if [ "$$(cat $(BUILD)/$(1).digest 2>/dev/null)" != "$$digest" ]; then \
	  echo "inputs of $(1) changed, cleaning"; $(ORFS) $(3) > /dev/null; \
	fi; \
	echo $$digest > $(BUILD)/$(1).digest.next
endef

# FLOW STAGES
synth:
	$(call stage_guard,synth,$(SYNTH_INPUTS),clean_synth)
	$(ORFS) synth
	mv $(BUILD)/synth.digest.next $(BUILD)/synth.digest
	mkdir -p $(BUILD)
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth.v

floorplan: synth
	$(call stage_guard,floorplan,$(FLOORPLAN_INPUTS),clean_floorplan clean_place clean_cts clean_route clean_finish)
	$(ORFS) floorplan
	mv $(BUILD)/floorplan.digest.next $(BUILD)/floorplan.digest
	cp $(ORFS_RESULTS)/2_floorplan.odb $(BUILD)/floorplan.odb

place: floorplan
	$(ORFS) place
	cp $(ORFS_RESULTS)/3_place.odb $(BUILD)/placed.odb

cts: place
	$(call stage_guard,cts,$(CTS_INPUTS),clean_cts clean_route clean_finish)
	$(ORFS) cts
	mv $(BUILD)/cts.digest.next $(BUILD)/cts.digest
	cp $(ORFS_RESULTS)/4_cts.odb $(BUILD)/cts.odb

route: cts
	$(call stage_guard,route,$(ROUTE_INPUTS),clean_route clean_finish)
	$(ORFS) route
	mv $(BUILD)/route.digest.next $(BUILD)/route.digest
	cp $(ORFS_RESULTS)/5_route.odb $(BUILD)/routed.odb

final: route
	$(ORFS) finish
	cp $(ORFS_RESULTS)/6_final.odb $(BUILD)/final.odb
	cp $(ORFS_RESULTS)/6_final.gds $(BUILD)/final.gds
	cp $(ORFS_RESULTS)/6_final.v $(BUILD)/final.v

placed_timing: place
	ODB=$(BUILD)/placed.odb REPORT=$(BUILD)/placed_timing.txt FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_splash -threads $(NUM_CORES) scripts/placed_timing.tcl
	head -2 $(BUILD)/placed_timing.txt

# PICTURE
picture: place
	openroad -exit -no_splash -threads 1 <(echo "read_db $(BUILD)/placed.odb; write_def $(BUILD)/placed.def")
	python_exe=$${PYTHON_EXE:-python3}; $$python_exe scripts/layout_picture.py $(BUILD)/placed.def runs/placed.png

picture_final: final
	python_exe=$${PYTHON_EXE:-python3}; $$python_exe scripts/layout_picture.py $(ORFS_RESULTS)/6_final.def runs/routed.png

# CHECKS
SIGNOFF = signoff run signoff/lugworm.toml

bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(BENCH_CORES) --out build/signoff/bench

early: place
	$(SIGNOFF) --early $(BUILD)/placed.odb -j $(NUM_CORES) --out build/signoff/early

placed_netlist: place
	openroad -exit -no_splash -threads 1 <(echo "read_db $(BUILD)/placed.odb; write_verilog $(BUILD)/placed.v")

scan_placed: placed_netlist
	scripts/scan_shift_sim.sh --netlist $(BUILD)/placed.v --map $(BUILD)/chain_map.tsv --jobs $(NUM_CORES)

reset_placed: placed_netlist
	scripts/reset_xcheck.sh --netlist $(BUILD)/placed.v

reset_final: final
	scripts/reset_xcheck.sh --netlist $(BUILD)/final.v

scan_final: final
	scripts/scan_shift_sim.sh --netlist $(BUILD)/final.v --map $(BUILD)/chain_map.tsv --jobs $(NUM_CORES)

floorplan_check: place
	ODB=$(BUILD)/placed.odb openroad -exit -no_splash scripts/check_floorplan.tcl

floorplan_faults: floorplan
	scripts/check_floorplan_faults.sh $(BUILD)/floorplan.odb

ir_drop: place
	python3 scripts/ir_drop.py --odb $(BUILD)/placed.odb

clock_check: final
	ODB=$(BUILD)/final.odb openroad -exit -no_splash scripts/clock_report.tcl

ir_final: final
	python3 scripts/ir_drop.py --odb $(BUILD)/final.odb

# .ci/run builds this with make -j, so the bench and the flow run side by side, with BENCH_CORES and NUM_CORES
# splitting the machine between them.
ci: bench early floorplan_check floorplan_faults scan_placed reset_placed

signoff: final clock_check scan_final reset_final ir_final
	$(SIGNOFF) --record -j $(NUM_CORES)

clean:
	rm -rf build/orfs $(BUILD)
