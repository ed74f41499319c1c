# DESIGN
DESIGN_JSON ?= design.json
design_field = $(shell python3 -c 'import json, sys; value = json.load(open("$(DESIGN_JSON)"))$(1); print(" ".join(value) if isinstance(value, list) else value)')
ifneq ($(wildcard $(DESIGN_JSON)),)
TOP := $(call design_field,["top"])
RTL_FILES := $(call design_field,["files"])
RTL_INCLUDES := $(call design_field,.get("inc") or [])
endif
SDC_FILE = constraints/pilotfish_ldpc.func.sdc
SIGNOFF_SDC_DIR = /opt/signoff

# PLATFORM
# LVT is the main flavour and SLVT is added only for timing repair.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
CORNER = WC
ASAP7_USE_VT = LVT SLVT
include $(PLATFORM_DIR)/config.mk

# The platform appends the other flavours' files to lists that it exports and sets with ?=,
# so a nested make finds the SLVT files twice. Each file is kept once, in its first place, so
# that the lists and the stamps' digests are the same at every level of make.
unique = $(if $(1),$(firstword $(1)) $(call unique,$(filter-out $(firstword $(1)),$(1))))
SLOW_LIB_FILES = $(strip $(call unique,$(WC_NLDM_LIB_FILES)))
TYPICAL_LIB_FILES = $(strip $(call unique,$(TC_NLDM_LIB_FILES)))
FAST_LIB_FILES = $(strip $(call unique,$(BC_NLDM_LIB_FILES)))
CELL_LEFS = $(SC_LEF) $(ADDITIONAL_LEFS)
MACROS = fakeram7_256x256 fakeram7_64x256
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# SYNTHESIS
# Synthesis maps at the slow corner with LVT cells alone. DFFHQx4 and DFFLQx4 have no scan
# twin, and scan flops and clock gates come only from the scan swap and the RTL.
SYNTH_LIBS = $(foreach file,$(SLOW_LIB_FILES),$(if $(findstring _LVT_,$(file)),$(file)))
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* SDF*

# LAYOUT
# The layout keeps the small-drive bar and the flops without scan twins, and frees the
# scan flops for sizing.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN*
TAP_CELL = TAPCELL_ASAP7_75t_L
