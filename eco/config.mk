# Functional ECO 1: release 1.0's flow settings, with the patched RTL from build/eco1/src
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

export VERILOG_FILES = $(PROJECT_DIR)/build/eco1/src/rtl/mwd_pkg.sv \
                       $(filter-out %/mwd_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/build/eco1/src/rtl/*.sv)))
