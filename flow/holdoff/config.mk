# ----------------------------------------------------------------------------
# config.mk
# Flow settings of the release 1.3 alarm hold-off ECO
# ----------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# ============================================================================
# Design
# ============================================================================

# The patched copy of the RTL, which make writes from eco/alarm_holdoff.patch
HOLDOFF_SOURCE ?= $(PROJECT_DIR)/build/holdoff/source

export VERILOG_FILES = $(HOLDOFF_SOURCE)/rtl/tad_pkg.sv \
                       $(filter-out %/tad_pkg.sv,$(sort $(wildcard $(HOLDOFF_SOURCE)/rtl/*.sv)))
