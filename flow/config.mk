export DESIGN_NAME = melanite_btb
export DESIGN_NICKNAME = melanite_btb
export PLATFORM = asap7

# libraries
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

MACRO_NAMES = fakeram7_256x32 fakeram_256x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# DFFHQx4 has no scan equivalent, so repair must not bring it in either. The platform sets
# this list after the design configuration is read, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# outline fixed at RTL freeze: a 1.6:1 die, core at 54.3% of the frozen netlist's area
export CORE_AREA = 2.160 2.160 156.816 97.200
export DIE_AREA = 0 0 158.976 99.360

# floorplan and scan flops
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl

# macros and pins
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(DESIGN_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 0.25 -corner_avoidance 2

# taps and power grid
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(DESIGN_DIR)/tapcell.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/grid_check.tcl

# placement and scan chains
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/spares.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/place_check.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# clock tree, routing and final stages
include $(dir $(lastword $(MAKEFILE_LIST)))config_route.mk
