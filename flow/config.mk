# ----------------------------------------------------------------------------
# config.mk
# OpenROAD-flow-scripts settings for narok_tad
# ----------------------------------------------------------------------------

# ============================================================================
# Design
# ============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = narok_tad
export DESIGN_NICKNAME = narok_tad

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export VERILOG_FILES      = $(PROJECT_DIR)/rtl/tad_pkg.sv \
                            $(filter-out %/tad_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(FLOW_DIR)/narok_tad_flow.sdc
export NAROK_FUNC_SDC     = $(FLOW_DIR)/narok_tad.sdc

# The flow drops SDC_FILE after synthesis, so the hooks that read the
# constraints again find them by this name
export NAROK_SDC = $(SDC_FILE)

# Threads of every step
export NUM_CORES = 8

# ============================================================================
# Libraries and corners
# ============================================================================

# RVT first: flops, clock buffers, hold buffers, ties and fill take the first
# threshold named. SLVT is left to timing repair.
export ASAP7_USE_VT = RVT LVT

# Synthesis maps at the slow corner, the platform's default is the fast one
export CORNER = WC

# SLVT stays out of synthesis and is given to timing repair alone
SLVT_SLOW_LIB_FILES = $(subst PLACEHOLDER,SL,$(WC_NLDM_LIB_FILES_T))
SLVT_FAST_LIB_FILES = $(subst PLACEHOLDER,SL,$(BC_NLDM_LIB_FILES_T))

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLVT_SLOW_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLVT_FAST_LIB_FILES) $(ADDITIONAL_LIBS)

# Count and state memories, referenced from the platform
MACRO_NAMES = fakeregfile_128x64 fakeregfile_64x64

export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef) \
                         $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_GDS  = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# The register files ship no layout
export GDS_ALLOW_EMPTY = fake.*

# ============================================================================
# Synthesis
# ============================================================================

export ABC_CLOCK_PERIOD_IN_PS = 889

# Lanes and their update blocks keep their module names
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 200

# The stock adder map (FAx1, HAxp5) and the internal ABC pass give slower
# arithmetic on ASAP7, so both are left out.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# ============================================================================
# Floorplan
# ============================================================================

# Die and core of the L outline, generated from the first synthesis
-include $(FLOW_DIR)/outline.mk

export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# ============================================================================
# Placement
# ============================================================================

# Chains are stitched once the flops have a place
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl

export PLACE_DENSITY = 0.62

# ============================================================================
# Clock tree
# ============================================================================

# Macro clock pins leave core_clk before the tree and join the built
# register tree afterwards. Port budgets follow the built tree, so timing
# repair runs in the hook after the SDC is read again.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts.tcl

# The builder's own gate handling balances the gated branches against the
# free registers, which a list of clock nets would switch off. Its options
# replace the flow's, so the stock two are repeated.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
                  -buf_list BUFx12_ASAP7_75t_R -root_buf BUFx24_ASAP7_75t_R

export HOLD_SLACK_MARGIN = 10

# ============================================================================
# Routing
# ============================================================================

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
