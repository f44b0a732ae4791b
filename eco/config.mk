include $(dir $(lastword $(MAKEFILE_LIST)))../flow/rxmd_top/config.mk

# the released settings, with the patched copy of the RTL
ECO_RTL ?= $(PROJECT_ROOT)/build/eco/rtl
export VERILOG_FILES = $(TOP_UNITS:%=$(ECO_RTL)/%.v)
