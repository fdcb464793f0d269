# ==============================================================================
# config.mk : ORFS settings for acl_partition
# ==============================================================================

# ==============================================================================
# Design
# ==============================================================================

export DESIGN_NAME        = acl_partition
export DESIGN_NICKNAME    = acl_partition
export PLATFORM           = asap7

export VERILOG_FILES      = $(DESIGN_FILES)
export SDC_FILE           = $(PROJECT_ROOT)/constraints/acl_partition.func.sdc
export FLOW_SDC           = $(SDC_FILE)
export FLOW_SCAN_FREE     = 1

SRAMS                     = fakeram_256x128 fakeram7_256x34 fakeregfile_64x64
export ADDITIONAL_LEFS    = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS    = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export GDS_ALLOW_EMPTY    = fake.*

# ==============================================================================
# Corners
# ==============================================================================

export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical view serves only the partition's own timing model.
export TYPICAL_LIB_FILES  = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ==============================================================================
# Synthesis
# ==============================================================================

export SYNTH_HDL_FRONTEND = slang
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 888.8

# ==============================================================================
# Floorplan
# ==============================================================================

export DIE_AREA           = 0 0 109.512 182.25
export CORE_AREA          = 0 0 109.512 182.25
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6

export PIN_ORDER          = $(PROJECT_ROOT)/pins/acl_partition.pins
export FOOTPRINT_TCL      = $(FLOW_DIR)/scripts/pin_order.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_flops.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/acl_partition/macros.tcl
export MACRO_PLACE_HALO   = 2.0 2.0
export MACRO_ROWS_HALO_X  = 2.0
export MACRO_ROWS_HALO_Y  = 2.0
export TAPCELL_TCL        = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL            = $(FLOW_DIR)/acl_partition/pdn.tcl
export POST_PDN_TCL       = $(FLOW_DIR)/scripts/supply_pins.tcl
export SUPPLY_PIN_LAYER   = M6

# ==============================================================================
# Placement
# ==============================================================================

export PLACE_DENSITY      = 0.62
export HOLD_SLACK_MARGIN  = 10
export SKIP_REPORT_METRICS = 1

# Two chains, each running south from the pin edge and back north.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export SCAN_CHAINS        = 2
export SCAN_EDGE          = north
export SCAN_OUT_BUFFER    = BUFx2_ASAP7_75t_L

# Clock tree, routing and final stages
include $(FLOW_DIR)/acl_partition/backend.mk
