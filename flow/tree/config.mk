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
# release 1.0. Dummy loads only balance the builder's own estimate.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -dont_use_dummy_load \
                  -sink_clustering_size 30 -sink_clustering_max_diameter 40 -sink_buffer_max_cap_derate 0.3 \
                  -buf_list {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
                  -root_buf BUFx12_ASAP7_75t_R

export POST_CTS_TCL = $(TREE_DIR)/cts.tcl
