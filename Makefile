# Shetland-TLR build

FLOW_HOME ?= /opt/orfs/flow
# The clock report and flat timing scripts read the kit's views from FLOW_HOME, and an empty
# environment (make signoff from a clean shell) has none.
export FLOW_HOME
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
NUM_CORES ?= 4
TASKSET ?=

# Lane tile flow
TILE_WORK := $(PROJECT_ROOT)/build/flow/lane_tile
TILE_CONFIG := $(PROJECT_ROOT)/flow/lane_tile/config.mk
TILE_RESULTS := $(TILE_WORK)/results/asap7/lane_tile/base
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*

# Synthesis maps to LVT and RVT plain flops only. Scan flops come from the swap, and SLVT from
# timing repair where a path needs it, which keeps the SLVT share low.
TILE_SYNTH_DONT_USE := $(TILE_DONT_USE) SDFH* *_ASAP7_75t_SL
TILE_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv))

ORFS_TILE = $(TASKSET) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_WORK) \
  PROJECT_ROOT=$(PROJECT_ROOT) LANE_TILE_RTL="$(TILE_RTL)" NUM_CORES=$(NUM_CORES)

.PHONY: ci FORCE

-include $(PROJECT_ROOT)/flow/lane_tile/rules.mk

tile-clean:
	rm -rf $(TILE_WORK)

FORCE:

# Tile models against the routed tile timed flat between abutting tiles, pin by pin at SS, TT and FF
# TILE_FLAT_OUT moves the logs and figures out of build/tile_flat_timing.
.PHONY: tile-flat-timing tile-flat-timing-bad
tile-flat-timing tile-flat-timing-bad: TILE_FLAT_OUT ?= $(PROJECT_ROOT)/build/tile_flat_timing
tile-flat-timing:
	scripts/tile_flat_timing.sh --tile $(TILE_RESULTS)/$(TILE_VIEW_SOURCE) --views $(TILE_VIEWS) \
	  --out $(TILE_FLAT_OUT)/intact

# Show the comparison rejecting the slow model timed at the fast corner
tile-flat-timing-bad:
	scripts/tile_flat_timing.sh --tile $(TILE_RESULTS)/$(TILE_VIEW_SOURCE) --views $(TILE_VIEWS) \
	  --out $(TILE_FLAT_OUT)/slow_model_at_FF --bad

# Four-state reset check of the top RTL
.PHONY: four-state four-state-bad
four-state:
	scripts/four_state_sim.sh

# Show the four-state check rejecting a register without its reset
four-state-bad:
	scripts/four_state_sim.sh --remove-reset u_axi.bvalid_q

# Rebuild both levels to GDS and run the sign-off command and the project's own checks
.PHONY: signoff
signoff:
	scripts/signoff_all.sh

# Checks of every landing
ci:
	scripts/ci.sh

-include $(PROJECT_ROOT)/flow/tiler/rules.mk
