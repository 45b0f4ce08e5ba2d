# gme_slice, hardened and placed four times in gme_top

export PLATFORM        = asap7
export DESIGN_NAME     = gme_slice
export DESIGN_NICKNAME = gme_slice

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_SCRIPTS  = $(PROJECT_ROOT)/flow/scripts
ASAP7_DIR     = $(FLOW_HOME)/platforms/asap7

# Sources
# Only the slice's own modules, so that an edit to the top's RTL does not rebuild the slice
SLICE_MODULES = gme_clock_gate gme_acc_ram gme_fp32_add gme_lane gme_bank gme_slice_input gme_slice_drain gme_slice
export VERILOG_FILES ?= $(foreach module,$(SLICE_MODULES),$(PROJECT_ROOT)/rtl/$(module).v)
export SDC_FILE      ?= $(PROJECT_ROOT)/constraints/gme_slice.sdc

# Macros
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export ASAP7_USE_VT            = LVT RVT
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_AREA                = 0

# Floorplan. The core is four column groups of 26.3 um wide (1948 sites), each two RAMs of
# 8.36 um around an 8.64 um channel. Its height follows from the utilization. Placement, the
# tree and hold repair grew the synthesized and scan-swapped cells by 15% up to routing, taps
# included, so the outline allows 12% on them.
export SLICE_WIDTH         = 105.192
export CORE_MARGIN_UM      = 2.16
export TARGET_UTILIZATION  = 54
export PLACE_GROWTH        = 1.12
# The placed cells grew by 11.7% up to routing in run 33, tree and hold buffers included
export ROUTE_GROWTH        = 1.12
export RAM_CHANNEL_UM      = 8.64
export RAM_NAME_REGEX      = u_bank([01])/u_ram([0-3])/u_ram
export RAM_NAME_ORDER      = bank macro
export MACRO_HALO_UM       = 1.08
export MACRO_ROWS_HALO_X   = $(MACRO_HALO_UM)
export MACRO_ROWS_HALO_Y   = $(MACRO_HALO_UM)
export MACRO_PLACE_HALO    = $(MACRO_HALO_UM) $(MACRO_HALO_UM)
export PRE_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/slice_outline.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/slice_macros.tcl
export SCAN_ENABLE_NET     = scan_en
export PDN_TCL             = $(FLOW_SCRIPTS)/slice_pdn.tcl
# The abstract gives each M6 supply strap as one pin shape over each column group
export SLICE_PIN_PIECES    = 4
export POST_PDN_TCL        = $(FLOW_SCRIPTS)/m4_landings.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H       = M4
export IO_PLACER_V       = M5

# Placement
export PLACE_DENSITY_LB_ADDON   = 0.10
export GPL_TIMING_DRIVEN        = 1
export GPL_ROUTABILITY_DRIVEN   = 1
export PRE_IO_PLACEMENT_TCL     = $(FLOW_SCRIPTS)/slice_pins.tcl
export POST_GLOBAL_PLACE_TCL    = $(FLOW_SCRIPTS)/supply_connect.tcl
export POST_RESIZE_TCL          = $(FLOW_SCRIPTS)/supply_connect.tcl
export POST_DETAIL_PLACE_TCL    = $(FLOW_SCRIPTS)/place_repair.tcl
export REPAIR_MODE              = func
export SIGNOFF_CONFIG           = $(PROJECT_ROOT)/signoff/gme_slice.toml

# Scan chains, stitched by location once the cells have a first place
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CLOCK_ROOTS         = clk
export SCAN_CHAINS              = 8

# Clock tree. The RAMs get a branch of their own from the clock pin, delayed to the
# flops' mean latency, since the builder would put them on an early macro tree.
export CTS_BUF_LIST             = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_HANG_MASTERS         = fakeregfile_128x64
export PRE_CTS_TCL              = $(FLOW_SCRIPTS)/clock_prepare.tcl
export SKIP_CTS_REPAIR_TIMING   = 1
export POST_CTS_TCL             = $(FLOW_SCRIPTS)/clock_repair.tcl
export CLOCK_RAM_BUFFER         = BUFx12_ASAP7_75t_L
export CLOCK_RAM_CLOCK          = core_clk
export CLOCK_DELAY_BUFFER       = BUFx2_ASAP7_75t_L
export CLOCK_TOLERANCE_PS       = 8
export FLOW_SDC                 = $(PROJECT_ROOT)/constraints/gme_slice.sdc

# Timing repair from the tree on. The hold margin covers the few picoseconds
# that flat timing of both levels reads worse inside the slice.
export HOLD_SLACK_MARGIN        = 15

# Final report
export SKIP_REPORT_METRICS      = 1
export POST_FINAL_REPORT_TCL    = $(FLOW_SCRIPTS)/final_timing.tcl
