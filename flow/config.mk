export DESIGN_NAME = lvd
export DESIGN_NICKNAME = lvd
export PLATFORM = ihp-sg13g2

LVD_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
LVD_ROOT := $(patsubst %/,%,$(dir $(LVD_FLOW)))
export LVD_FLOW LVD_ROOT

# sources
# the RTL list is design.json's, so that the flow and sign-off read the same files
LVD_DESIGN_JSON ?= $(LVD_ROOT)/design.json
ifneq ($(wildcard $(LVD_DESIGN_JSON)),)
  export VERILOG_FILES := $(addprefix $(LVD_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LVD_DESIGN_JSON)))
else
  export VERILOG_FILES := $(sort $(wildcard $(LVD_ROOT)/rtl/*.sv))
endif
export SDC_FILE = $(LVD_ROOT)/constraints/lvd.sdc

PDK_ROOT ?= /opt/pdk

# memories
# all views from the PDK: the platform's copy of the 512x64 Liberty gives A_DOUT a max_capacitance
# of 6.4e-14 pF, which stops repair_design (RSZ-0169); the PDK's gives 0.064 pF
LVD_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
LVD_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(foreach m,$(LVD_SRAMS),$(LVD_SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(LVD_SRAMS),$(LVD_SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(LVD_SRAMS),$(LVD_SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(LVD_SRAMS),$(LVD_SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(LVD_SRAMS),$(LVD_SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# corners
# timing repair sees both corners, synthesis maps against the slow one
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
# slang reads the SystemVerilog as written, and ABC_AREA selects the ABC script that maps for delay.
# No clock gates are inferred: the RTL instantiates sg13g2_slgcp_1 itself with scan_en on SCE, and the platform's
# DONT_USE entry for that cell only keeps ABC from choosing it.
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export SYNTH_HIERARCHICAL = 0

# floorplan
# the L's bounding box, whose southwest quarter of the core is the notch, from one of two outlines:
# estimate (the first estimate), sized (42% over the L at RTL freeze) or reduced (the sized one with
# the strip given up); flow variants whose name begins with "sized" or "reduced" take that outline
LVD_OUTLINE ?= $(if $(filter reduced%,$(FLOW_VARIANT)),reduced,$(if $(filter sized%,$(FLOW_VARIANT)),sized,estimate))
include $(LVD_FLOW)/outline_$(LVD_OUTLINE).mk
export LVD_UTILIZATION_TARGET ?= 42
export MAKE_TRACKS = $(LVD_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(LVD_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(LVD_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LVD_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(LVD_FLOW)/pins.tcl
export TAPCELL_TCL = $(LVD_FLOW)/rows.tcl
export PDN_TCL = $(LVD_FLOW)/pdn.tcl
export POST_PDN_TCL = $(LVD_FLOW)/pdn_check.tcl
export PRE_GLOBAL_PLACE_TCL = $(LVD_FLOW)/pin_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(LVD_FLOW)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(LVD_FLOW)/detail_place_post.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# placement
# timing-driven placement keeps the walk's 32:1 select compact: -5.27 ns without it, +0.97 ns with it (runs/05)
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree (later stage)
# each SRAM clock pin is to be clocked about 0.3 ns ahead of its pin registers for the fast-corner hold of its inputs,
# and Liberty's fanout limit of 8 binds the tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# left to itself the tree builder takes sg13g2_buf_16 for every buffer, which drew 18.7 of the
# workload's 70.1 mW; a leaf drives at most eight sinks, which sg13g2_buf_4 serves
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8

# fill, without decap cells (rule M1.b)
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

include $(LVD_FLOW)/backend.mk
