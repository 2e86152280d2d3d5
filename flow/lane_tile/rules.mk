# Lane tile flow targets

TILE_LOGS := $(TILE_WORK)/logs/asap7/lane_tile/base
TILE_BACK_END := $(PROJECT_ROOT)/flow/lane_tile/back_end.mk

# Inputs of each stage
# A stage runs again when the content of one of its inputs changes, and then every later stage
# runs too. Settings of the clock tree and later stages are kept in back_end.mk, so that a change
# there leaves synthesis and placement as they are.
TILE_SYNTH_INPUTS = $(TILE_CONFIG) $(TILE_RTL) \
  $(PROJECT_ROOT)/flow/scripts/synth.tcl $(PROJECT_ROOT)/constraints/lane_tile_func.sdc
TILE_FLOORPLAN_INPUTS = $(addprefix $(PROJECT_ROOT)/flow/lane_tile/,outline.tcl pins.tcl pdn.tcl) \
  $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
TILE_PLACE_INPUTS = $(addprefix $(PROJECT_ROOT)/flow/scripts/,scan_stitch.tcl place_repair.tcl)
TILE_CTS_INPUTS = $(TILE_BACK_END) $(PROJECT_ROOT)/flow/lane_tile/post_cts.tcl \
  $(PROJECT_ROOT)/flow/scripts/pre_cts.tcl

# Hash one stage's inputs and settings, and touch the hash file only when one of them changes
define tile_hash
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo "$(3)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "lane_tile: $(2) inputs changed"; fi
endef

$(TILE_WORK)/synth.sha256: FORCE
	$(call tile_hash,$(TILE_SYNTH_INPUTS),synthesis,$(TILE_SYNTH_DONT_USE))
$(TILE_WORK)/floorplan.sha256: FORCE
	$(call tile_hash,$(TILE_FLOORPLAN_INPUTS),floorplan,$(TILE_DONT_USE))
$(TILE_WORK)/place.sha256: FORCE
	$(call tile_hash,$(TILE_PLACE_INPUTS),placement)
$(TILE_WORK)/cts.sha256: FORCE
	$(call tile_hash,$(TILE_CTS_INPUTS),clock tree)

# Synthesize from a clean result folder
$(TILE_WORK)/synth.stamp: $(TILE_WORK)/synth.sha256
	rm -rf $(TILE_WORK)/results $(TILE_WORK)/logs $(TILE_WORK)/reports $(TILE_WORK)/objects
	$(ORFS_TILE) DONT_USE_CELLS="$(TILE_SYNTH_DONT_USE)" synth
	touch $@

# Floorplan, pins, scan swap and power grid
$(TILE_WORK)/floorplan.stamp: $(TILE_WORK)/synth.stamp $(TILE_WORK)/floorplan.sha256
	$(ORFS_TILE) DONT_USE_CELLS="$(TILE_DONT_USE)" clean_floorplan clean_place
	$(ORFS_TILE) DONT_USE_CELLS="$(TILE_DONT_USE)" floorplan
	touch $@

# Placement with the chains stitched
$(TILE_WORK)/place.stamp: $(TILE_WORK)/floorplan.stamp $(TILE_WORK)/place.sha256
	$(ORFS_TILE) DONT_USE_CELLS="$(TILE_DONT_USE)" clean_place
	$(ORFS_TILE) DONT_USE_CELLS="$(TILE_DONT_USE)" place
	touch $@

# Clock tree with the edge offsets, and repair
$(TILE_WORK)/cts.stamp: $(TILE_WORK)/place.stamp $(TILE_WORK)/cts.sha256
	$(ORFS_TILE) DONT_USE_CELLS="$(TILE_DONT_USE)" clean_cts
	$(ORFS_TILE) DONT_USE_CELLS="$(TILE_DONT_USE)" do-cts
	touch $@

# Global route, to judge congestion before the detailed route
$(TILE_WORK)/grt.stamp: $(TILE_WORK)/cts.stamp
	$(ORFS_TILE) DONT_USE_CELLS="$(TILE_DONT_USE)" clean_route
	$(ORFS_TILE) DONT_USE_CELLS="$(TILE_DONT_USE)" do-5_1_grt
	touch $@

$(TILE_WORK)/route.stamp: $(TILE_WORK)/grt.stamp
	$(ORFS_TILE) DONT_USE_CELLS="$(TILE_DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Metal fill, final report and GDS
$(TILE_WORK)/final.stamp: $(TILE_WORK)/route.stamp
	$(ORFS_TILE) DONT_USE_CELLS="$(TILE_DONT_USE)" clean_finish
	$(ORFS_TILE) DONT_USE_CELLS="$(TILE_DONT_USE)" do-finish do-gds
	touch $@

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final tile-check tile-check-bad tile-views tile-scan tile-scan-bad tile-clean
tile-synth: $(TILE_WORK)/synth.stamp
tile-floorplan: $(TILE_WORK)/floorplan.stamp
tile-place: $(TILE_WORK)/place.stamp
tile-cts: $(TILE_WORK)/cts.stamp
tile-grt: $(TILE_WORK)/grt.stamp
tile-route: $(TILE_WORK)/route.stamp
tile-final: $(TILE_WORK)/final.stamp

# Hold the placed tile to the floorplan and scan targets
tile-check: $(TILE_WORK)/place.stamp
	openroad -python -exit -no_splash $(PROJECT_ROOT)/scripts/check_floorplan.py \
	  --odb $(TILE_RESULTS)/3_place.odb --config $(TILE_CONFIG)

# Show the floorplan check rejecting a tile with one pin moved
tile-check-bad: $(TILE_WORK)/place.stamp
	GOOD_ODB=$(TILE_RESULTS)/3_place.odb BAD_ODB=$(TILE_WORK)/bad_pin.odb \
	  openroad -no_splash -exit $(PROJECT_ROOT)/tests/faults/move_tile_pin.tcl
	openroad -python -exit -no_splash $(PROJECT_ROOT)/scripts/check_floorplan.py \
	  --odb $(TILE_WORK)/bad_pin.odb --config $(TILE_CONFIG)

# Write the tile's views from the routed tile or, in CI, the placed one
# LEF and Liberty come one corner a session, then the netlist, one SPEF a sign-off corner and one
# SDC a mode. The placed tile has no wires, so it gets no SPEF.
TILE_VIEWS := $(PROJECT_ROOT)/build/views
TILE_CORNERS := slow typical fast
TILE_MODES := func shift
TILE_VIEW_SOURCE ?= 6_final
TILE_VIEW_STAMP = $(TILE_WORK)/$(if $(filter 3_place,$(TILE_VIEW_SOURCE)),place,final).stamp
VIEW_SCRIPTS := $(addprefix $(PROJECT_ROOT)/flow/scripts/,write_views.tcl write_netlist_views.tcl write_mode_sdc.tcl)

$(TILE_WORK)/views_$(TILE_VIEW_SOURCE).stamp: $(TILE_VIEW_STAMP) $(VIEW_SCRIPTS)
	mkdir -p $(TILE_VIEWS)
	rm -f $(TILE_WORK)/views_*.stamp $(TILE_VIEWS)/lane_tile.v $(TILE_VIEWS)/lane_tile_*.spef $(TILE_VIEWS)/lane_tile_*.sdc
	for corner in $(TILE_CORNERS); do \
	  $(ORFS_TILE) DONT_USE_CELLS="$(TILE_DONT_USE)" run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/write_views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner VIEW_SOURCE=$(TILE_VIEW_SOURCE) || exit 1; \
	  cp $(TILE_RESULTS)/lane_tile_$$corner.lib $(TILE_RESULTS)/lane_tile_$$corner.insertion \
	    $(TILE_RESULTS)/lane_tile_$$corner.insertion_range $(TILE_VIEWS)/; \
	done
	cp $(TILE_RESULTS)/lane_tile.lef $(TILE_RESULTS)/lane_tile.pins $(TILE_VIEWS)/
	if [ "$(TILE_VIEW_SOURCE)" = 6_final ]; then cp $(TILE_RESULTS)/6_final.gds $(TILE_VIEWS)/lane_tile.gds; fi
	$(ORFS_TILE) DONT_USE_CELLS="$(TILE_DONT_USE)" run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/write_netlist_views.tcl \
	  RUN_LOG_NAME_STEM=views_netlist VIEW_SOURCE=$(TILE_VIEW_SOURCE) VIEW_DIR=$(TILE_VIEWS)
	grep -q "^Views: done" $(TILE_LOGS)/views_netlist.log
	for mode in $(TILE_MODES); do \
	  $(ORFS_TILE) DONT_USE_CELLS="$(TILE_DONT_USE)" run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/write_mode_sdc.tcl \
	    RUN_LOG_NAME_STEM=views_sdc_$$mode VIEW_MODE=$$mode VIEW_SOURCE=$(TILE_VIEW_SOURCE) VIEW_DIR=$(TILE_VIEWS) || exit 1; \
	  grep -q "^Views: $$mode constraints" $(TILE_LOGS)/views_sdc_$$mode.log || exit 1; \
	done
	touch $@

tile-views: $(TILE_WORK)/views_$(TILE_VIEW_SOURCE).stamp

# Shift a pattern through every scan chain of the tile that the views come from
tile-scan: $(TILE_VIEW_STAMP)
	scripts/scan_shift_sim.sh --tile $(TILE_RESULTS)/$(TILE_VIEW_SOURCE).odb --list $(TILE_RESULTS)/scan_chains.txt \
	  --out $(PROJECT_ROOT)/build/scan_sim/lane_tile/intact

# Show the scan shift check rejecting a tile with one chain broken
tile-scan-bad: $(TILE_VIEW_STAMP)
	scripts/scan_shift_sim.sh --tile $(TILE_RESULTS)/$(TILE_VIEW_SOURCE).odb --break-chain 3 \
	  --out $(PROJECT_ROOT)/build/scan_sim/lane_tile/broken_chain_3

# Measure the tile's insertion delay, skew, edge offsets and SLVT share on the routed tile
tile-clock-report:
	mkdir -p $(PROJECT_ROOT)/build/clock_report
	CLOCK_LEVEL=tile CLOCK_ODB=$(TILE_RESULTS)/6_final.odb CLOCK_SPEF=$(TILE_RESULTS)/6_final.spef \
	  openroad -exit -no_splash -threads 3 -log $(PROJECT_ROOT)/build/clock_report/tile.log \
	  $(PROJECT_ROOT)/scripts/clock_report.tcl

# Show the clock report rejecting a tile without its clock tree
tile-clock-report-bad:
	mkdir -p $(PROJECT_ROOT)/build/clock_report
	CLOCK_LEVEL=tile CLOCK_ODB=$(TILE_RESULTS)/3_place.odb \
	  openroad -exit -no_splash -threads 3 -log $(PROJECT_ROOT)/build/clock_report/tile_bad.log \
	  $(PROJECT_ROOT)/scripts/clock_report.tcl

# Read-backs of the hand-off views
# Each reads one kind of view back and compares it with the database that the views come from.
# The -bad targets give each one a view with a deliberate fault.
TILE_READBACK := $(PROJECT_ROOT)/build/readback/lane_tile
TILE_VIEW_ODB = $(TILE_RESULTS)/$(TILE_VIEW_SOURCE).odb
ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_CELL_LIBS := $(foreach family,AO INVBUF OA SEQ SIMPLE,$(wildcard $(ASAP7_NLDM)/asap7sc7p5t_$(family)_*VT_SS_nldm_*.lib*))
SIGNOFF_CORNERS := SS TT FF

.PHONY: tile-lef-check tile-lef-check-bad tile-gds-check tile-gds-check-bad tile-netlist-check \
  tile-netlist-check-bad tile-netlist-check-gate-bad tile-netlist-check-enable-bad \
  tile-model-check tile-model-check-bad
tile-lef-check:
	openroad -python -exit -no_splash $(PROJECT_ROOT)/scripts/lef_check.py --lef $(TILE_VIEWS)/lane_tile.lef \
	  --odb $(TILE_VIEW_ODB) --config $(TILE_CONFIG)

# Show the LEF read-back rejecting a LEF without one result pin
tile-lef-check-bad:
	mkdir -p $(TILE_READBACK)
	$(PYTHON_EXE) $(PROJECT_ROOT)/tests/faults/drop_lef_pin.py --lef $(TILE_VIEWS)/lane_tile.lef --pin 'res_out[7]' \
	  --out $(TILE_READBACK)/no_pin.lef
	openroad -python -exit -no_splash $(PROJECT_ROOT)/scripts/lef_check.py --lef $(TILE_READBACK)/no_pin.lef \
	  --odb $(TILE_VIEW_ODB) --config $(TILE_CONFIG)

tile-gds-check:
	mkdir -p $(TILE_READBACK)
	openroad -python -exit -no_splash $(PROJECT_ROOT)/scripts/gds_check.py --odb $(TILE_RESULTS)/6_final.odb \
	  --summary $(TILE_READBACK)/layout.json
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/gds_check.py --gds $(TILE_VIEWS)/lane_tile.gds --summary $(TILE_READBACK)/layout.json

# Show the GDS read-back rejecting a GDS with one job pin's label removed
tile-gds-check-bad:
	mkdir -p $(TILE_READBACK)
	openroad -python -exit -no_splash $(PROJECT_ROOT)/scripts/gds_check.py --odb $(TILE_RESULTS)/6_final.odb \
	  --summary $(TILE_READBACK)/layout.json
	$(PYTHON_EXE) $(PROJECT_ROOT)/tests/faults/drop_gds_label.py --gds $(TILE_VIEWS)/lane_tile.gds --label 'job_in[5]' \
	  --out $(TILE_READBACK)/no_label.gds
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/gds_check.py --gds $(TILE_READBACK)/no_label.gds --summary $(TILE_READBACK)/layout.json

# Read the netlist with each corner's SPEF and each mode's SDC in OpenSTA
TILE_NETLIST_CHECK = CHECK_DESIGN=lane_tile CHECK_NETLIST=$(TILE_VIEWS)/lane_tile.v CHECK_LIBS="$(SS_CELL_LIBS)" \
  CHECK_OUT=$(TILE_READBACK)
tile-netlist-check:
	status=0; for mode in $(TILE_MODES); do \
	  $(TILE_NETLIST_CHECK) CHECK_MODE=$$mode CHECK_SDC=$(TILE_VIEWS)/lane_tile_$$mode.sdc \
	    CHECK_SPEF="$(foreach corner,$(SIGNOFF_CORNERS),$(TILE_VIEWS)/lane_tile_$(corner).spef)" \
	    sta -no_splash -exit -threads 3 $(PROJECT_ROOT)/scripts/netlist_check.tcl || status=1; \
	done; exit $$status

# Show the netlist read-back rejecting a SPEF without the net of one job output
tile-netlist-check-bad:
	mkdir -p $(TILE_READBACK)
	$(PYTHON_EXE) $(PROJECT_ROOT)/tests/faults/drop_spef_net.py --spef $(TILE_VIEWS)/lane_tile_SS.spef --net 'job_out[5]' \
	  --out $(TILE_READBACK)/no_net_SS.spef
	$(TILE_NETLIST_CHECK) CHECK_MODE=func CHECK_SDC=$(TILE_VIEWS)/lane_tile_func.sdc CHECK_SPEF=$(TILE_READBACK)/no_net_SS.spef \
	  sta -no_splash -exit -threads 3 $(PROJECT_ROOT)/scripts/netlist_check.tcl

# Show the shift mode rejecting a netlist with one clock gate's clock input left open
tile-netlist-check-gate-bad:
	mkdir -p $(TILE_READBACK)
	$(PYTHON_EXE) $(PROJECT_ROOT)/tests/faults/cut_gate_clock.py --netlist $(TILE_VIEWS)/lane_tile.v \
	  --out $(TILE_READBACK)/open_gate_clock.v
	$(TILE_NETLIST_CHECK) CHECK_NETLIST=$(TILE_READBACK)/open_gate_clock.v CHECK_MODE=shift \
	  CHECK_SDC=$(TILE_VIEWS)/lane_tile_shift.sdc CHECK_SPEF=$(TILE_VIEWS)/lane_tile_SS.spef \
	  sta -no_splash -exit -threads 3 $(PROJECT_ROOT)/scripts/netlist_check.tcl

# Show the shift mode rejecting its constraints without the scan enable held
tile-netlist-check-enable-bad:
	mkdir -p $(TILE_READBACK)
	grep -v '^set_case_analysis' $(TILE_VIEWS)/lane_tile_shift.sdc > $(TILE_READBACK)/loose_enable_shift.sdc
	$(TILE_NETLIST_CHECK) CHECK_MODE=shift CHECK_SDC=$(TILE_READBACK)/loose_enable_shift.sdc \
	  CHECK_SPEF=$(TILE_VIEWS)/lane_tile_SS.spef sta -no_splash -exit -threads 3 $(PROJECT_ROOT)/scripts/netlist_check.tcl

# Time the tile's Liberty in a wrapper at each port group against the tile's own timing
# The tile's own figures come from the views' database in a session a corner, as the views do.
TILE_MODEL_CORNERS ?= $(TILE_CORNERS)
tile-model-check:
	status=0; for corner in $(TILE_MODEL_CORNERS); do \
	  $(ORFS_TILE) DONT_USE_CELLS="$(TILE_DONT_USE)" run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/model_check.tcl \
	    RUN_LOG_NAME_STEM=model_check_$$corner MODEL_PHASE=own MODEL_CORNER=$$corner MODEL_OUT=$(TILE_READBACK) \
	    VIEW_SOURCE=$(TILE_VIEW_SOURCE) || exit 1; \
	  grep -q "^Model check: done" $(TILE_LOGS)/model_check_$$corner.log || exit 1; \
	  DESIGN_NAME=lane_tile MODEL_PHASE=model MODEL_CORNER=$$corner MODEL_OUT=$(TILE_READBACK) \
	    MODEL_LIB=$(TILE_VIEWS)/lane_tile_$$corner.lib sta -no_splash -exit $(PROJECT_ROOT)/scripts/model_check.tcl || status=1; \
	done; exit $$status

# Show the Liberty read-back rejecting a model without the result outputs' arcs
# It reads the own figures that make tile-model-check wrote at the slow corner.
tile-model-check-bad:
	$(PYTHON_EXE) $(PROJECT_ROOT)/tests/faults/drop_model_arcs.py --lib $(TILE_VIEWS)/lane_tile_slow.lib --pins 'res_out' \
	  --out $(TILE_READBACK)/no_arcs_slow.lib
	DESIGN_NAME=lane_tile MODEL_PHASE=model MODEL_CORNER=slow MODEL_OUT=$(TILE_READBACK) \
	  MODEL_LIB=$(TILE_READBACK)/no_arcs_slow.lib sta -no_splash -exit $(PROJECT_ROOT)/scripts/model_check.tcl
