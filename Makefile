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

.PHONY: all model synth floorplan place cts route eco final views views_update model_check bench early floorplan_check floorplan_faults floorplan_final placed_netlist scan_placed scan_final reset_placed reset_final placed_timing picture picture_final ir_drop clock_check ir_final exceptions reset_arcs exception_faults ci signoff clean

all: final

# MODEL AND VECTORS
model:
	python3 model/generate_cases.py --window 12

# STAGE INPUTS
# ORFS follows file dates and not every hook script, so a stage whose inputs' content changed is cleaned first.
SYNTH_INPUTS     = rtl/*.sv flow/config.mk constraints/*.sdc
FLOORPLAN_INPUTS = flow/config.mk constraints/*.sdc flow/lugworm_keep.tcl flow/lugworm_pins.tcl \
                   flow/lugworm_macros.tcl flow/lugworm_ties.tcl flow/lugworm_scan_replace.tcl flow/lugworm_grid.tcl flow/lugworm_tracks.tcl \
                   flow/lugworm_route_layers.tcl flow/lugworm_supply.tcl flow/lugworm_scan_stitch.tcl flow/lugworm_rc.tcl flow/lugworm_global_place.tcl
CTS_INPUTS       = flow/lugworm_clock_macros.tcl flow/lugworm_clock.tcl flow/lugworm_clock_procs.tcl
ROUTE_INPUTS     = constraints/lugworm_reset_arcs.sdc flow/lugworm_global_route.tcl flow/lugworm_clock_procs.tcl flow/lugworm_detail_route.tcl flow/lugworm_extract.tcl \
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
	cp $(ORFS_RESULTS)/5_3_fillcell.odb $(BUILD)/routed.odb

# ECO
# flow/lugworm_eco.tcl mends what the routed stage leaves on its database (5_3_fillcell.odb) and writes the
# finish stage's input, 5_route.odb. It runs again when its inputs or the routed database change.
ECO_INPUTS = flow/lugworm_eco.tcl flow/lugworm_extract.tcl flow/lugworm_spef_scale.py flow/lugworm_route_layers.tcl \
             constraints/lugworm_reset_arcs.sdc

eco: route
	@digest=$$(cat $(ECO_INPUTS) $(ORFS_RESULTS)/5_3_fillcell.odb | sha1sum | cut -c1-40); \
	if [ "$$(cat $(BUILD)/eco.digest 2>/dev/null)" = "$$digest" ]; then \
	  echo "eco: up to date"; \
	else \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lugworm_eco.tcl RUN_LOG_NAME_STEM=5_4_eco > $(BUILD)/eco.log 2>&1 \
	    && grep -q "^ECO, after" $(BUILD)/eco.log \
	    || { tail -20 $(BUILD)/eco.log; echo "FAIL eco, see $(BUILD)/eco.log"; exit 1; }; \
	  echo $$digest > $(BUILD)/eco.digest; \
	fi
	@grep -E -A3 "^ECO, (before|after)" $(BUILD)/eco.log
	@grep -E "^(ECO (area before|leaf buffers|cells upsized|cells downsized|nets routed)|Design area)" $(BUILD)/eco.log
	cp $(ORFS_RESULTS)/5_route.odb $(BUILD)/eco.odb

final: eco
	$(ORFS) finish
	cp $(ORFS_RESULTS)/6_final.odb $(BUILD)/final.odb
	cp $(ORFS_RESULTS)/6_final.gds $(BUILD)/final.gds
	cp $(ORFS_RESULTS)/6_final.v $(BUILD)/final.v

# HAND-OFF VIEWS
# VIEWS_FROM is the folder of the final database, GDS, netlist and chain map. Pointed at another build, the views
# are made from it without running the flow here. The extraction and its scaling to the slow and fast corners
# are those of the routed stage.
VIEWS_FROM ?= $(BUILD)
VIEWS       = $(BUILD)/views
VIEWS_ENV   = VIEWS_FROM=$(VIEWS_FROM) VIEWS=$(VIEWS) FLOW_HOME=$(FLOW_HOME)
VIEWS_RUN   = openroad -exit -no_splash -threads $(NUM_CORES)
COMMITTED_VIEWS = lugworm.lef lugworm_slow.lib lugworm_typ.lib lugworm_fast.lib \
                  lugworm_shift_slow.lib lugworm_shift_typ.lib lugworm_shift_fast.lib lugworm_chains.tsv

views: $(if $(filter $(BUILD),$(VIEWS_FROM)),final)
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(VIEWS_FROM)/final.gds $(VIEWS)/lugworm.gds
	cp $(VIEWS_FROM)/final.v $(VIEWS)/lugworm.v

	EXTRACT_ODB=$(VIEWS_FROM)/final.odb EXTRACT_SPEF=$(VIEWS)/lugworm_typ.spef \
	  RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  $(VIEWS_RUN) flow/lugworm_extract.tcl > $(VIEWS)/extract.log 2>&1
	python3 flow/lugworm_spef_scale.py $(VIEWS)/lugworm_typ.spef $(VIEWS)/lugworm_slow.spef 1.12
	python3 flow/lugworm_spef_scale.py $(VIEWS)/lugworm_typ.spef $(VIEWS)/lugworm_fast.spef 0.88

	for mode in func shift capture bist jtag; do \
	  VIEWS_MODE=$$mode $(VIEWS_ENV) $(VIEWS_RUN) flow/lugworm_views_sdc.tcl > $(VIEWS)/sdc_$$mode.log 2>&1 \
	    || { tail -3 $(VIEWS)/sdc_$$mode.log; exit 1; }; \
	done
	for mode in func shift; do for corner in slow typ fast; do \
	  VIEWS_MODE=$$mode VIEWS_CORNER=$$corner $(VIEWS_ENV) $(VIEWS_RUN) flow/lugworm_views_model.tcl \
	    > $(VIEWS)/model_$${mode}_$$corner.log 2>&1 || { tail -3 $(VIEWS)/model_$${mode}_$$corner.log; exit 1; }; \
	done; done
	$(VIEWS_ENV) $(VIEWS_RUN) flow/lugworm_views_lef.tcl > $(VIEWS)/lef.log 2>&1
	grep '^LEF abstract' $(VIEWS)/lef.log
	$(VIEWS_ENV) $(VIEWS_RUN) flow/lugworm_views_chains.tcl > $(VIEWS)/chains.log 2>&1
	grep '^Chain map' $(VIEWS)/chains.log
	$(VIEWS_ENV) $(VIEWS_RUN) scripts/pin_table.tcl > $(VIEWS)/pins.log 2>&1
	grep '^Pin table' $(VIEWS)/pins.log

	FLOW_HOME=$(FLOW_HOME) scripts/check_views.sh $(VIEWS)
	FLOW_HOME=$(FLOW_HOME) scripts/check_views_faults.sh $(VIEWS) $(VIEWS_FROM)

# The committed views are copies of the built ones, which sign-off's rebuilt check compares.
views_update:
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) views/
	cp $(VIEWS)/pins.rst doc/pins.rst

model_check:
	FLOW_HOME=$(FLOW_HOME) scripts/model_compare.sh $(VIEWS) $(VIEWS_FROM)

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
SIGNOFF_FLAGS ?= --record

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

floorplan_final: final
	ODB=$(BUILD)/final.odb openroad -exit -no_splash scripts/check_floorplan.tcl

ir_drop: place
	python3 scripts/ir_drop.py --odb $(BUILD)/placed.odb

clock_check: final
	ODB=$(BUILD)/final.odb openroad -exit -no_splash scripts/clock_report.tcl

ir_final: final
	python3 scripts/ir_drop.py --odb $(BUILD)/final.odb

exceptions: final
	ODB=$(BUILD)/final.odb openroad -exit -no_init -no_splash -threads 1 scripts/exception_coverage.tcl

reset_arcs: views
	openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/reset_arc_timing.tcl

exception_faults: place
	scripts/exception_coverage_faults.sh $(BUILD)/placed.odb

# .ci/run builds this with make -j, so the bench and the flow run side by side, with BENCH_CORES and NUM_CORES
# splitting the machine between them.
ci: bench early floorplan_check floorplan_faults scan_placed reset_placed

# The routed floorplan check runs after the sign-off run, so that a utilization above its limit still leaves
# the sign-off's verdict.
signoff: final views clock_check scan_final reset_final ir_final exceptions reset_arcs
	$(SIGNOFF) $(SIGNOFF_FLAGS) -j $(NUM_CORES)
	$(MAKE) --no-print-directory floorplan_final

clean:
	rm -rf build/orfs $(BUILD)
