# ----------------------------------------------------------------------------
# config.mk
# Flow settings of the release 1.2 clock tree
# ----------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

TREE_DIR := $(PROJECT_DIR)/flow/tree

# ============================================================================
# Clock tree
# ============================================================================

export PRE_CTS_TCL    = $(TREE_DIR)/cts_prepare.tcl
export TREE_GATE_MOVE = 1

# Leaves of up to 30 registers within 40 um, driven by the smallest buffer
# that carries them, and net roots of BUFx12 in place of the BUFx24 of
# release 1.0. Dummy loads only balance the builder's own estimate. The
# levels above the leaves are built in SLVT and the leaf drivers in LVT
# (balance.tcl). At the tree step (placement parasitics, SS) the registers
# were reached 304.6 to 368.7 ps after the pin, against 340.6 to 406.8 with
# LVT throughout and 297.5 to 360.4 with SLVT throughout; on the proxy at TT
# the clock network drew 4.6% more than in LVT and 7.4% less than in SLVT
# (trials z9, z10 and z11). Cells of the clock network keep their flavour
# in the recovery stage.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -dont_use_dummy_load \
                  -sink_clustering_size 30 -sink_clustering_max_diameter 40 -sink_buffer_max_cap_derate 0.3 \
                  -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
                  -root_buf BUFx12_ASAP7_75t_SL
export TREE_LEAF_VT = L

export POST_CTS_TCL = $(TREE_DIR)/cts.tcl
