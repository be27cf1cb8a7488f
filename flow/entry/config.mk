# ----------------------------------------------------------------------------
# config.mk
# Flow settings of the release 1.4 reset entry ECO
# ----------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# ============================================================================
# Design
# ============================================================================

# The patched copy of the RTL, which make writes from release 1.3's patch and
# eco/reset_entry.patch
ENTRY_SOURCE ?= $(PROJECT_DIR)/build/entry/source

export VERILOG_FILES = $(ENTRY_SOURCE)/rtl/tad_pkg.sv \
                       $(filter-out %/tad_pkg.sv,$(sort $(wildcard $(ENTRY_SOURCE)/rtl/*.sv)))
