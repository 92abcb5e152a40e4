include $(dir $(DESIGN_CONFIG))config.mk

# The metal revision's patched copy of the RTL.
export VERILOG_FILES = $(sort $(wildcard $(REPO_DIR)/build/metal/src/rtl/*.sv))
