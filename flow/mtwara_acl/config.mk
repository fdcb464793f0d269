# ==============================================================================
# config.mk : ORFS settings for mtwara_acl
# ==============================================================================

# ==============================================================================
# Design
# ==============================================================================

export DESIGN_NAME        = mtwara_acl
export DESIGN_NICKNAME    = mtwara_acl
export PLATFORM           = asap7

export VERILOG_FILES      = $(DESIGN_FILES)
export SDC_FILE           = $(PROJECT_ROOT)/constraints/mtwara_acl.func.sdc
export FLOW_SDC           = $(SDC_FILE)
export FLOW_SCAN_FREE     = 1

# The partition enters as its placed abstract. The SRAM views are loaded as
# well, so that the SRAM derates in the constraints name real cells.
PARTITION_VIEWS           = $(FLOW_BUILD)/acl_partition/abstract
SRAMS                     = fakeram_256x128 fakeram7_256x34 fakeregfile_64x64
SRAM_LIBS                 = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export ADDITIONAL_LEFS    = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) \
                            $(PARTITION_VIEWS)/acl_partition.lef
export ADDITIONAL_LIBS    = $(SRAM_LIBS) $(PARTITION_VIEWS)/acl_partition_slow.lib

# ==============================================================================
# Corners
# ==============================================================================

export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PARTITION_VIEWS)/acl_partition_slow.lib
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PARTITION_VIEWS)/acl_partition_fast.lib

# ==============================================================================
# Synthesis
# ==============================================================================

export SYNTH_HDL_FRONTEND = slang
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/mtwara_acl/synth_keep.tcl
export ABC_CLOCK_PERIOD_IN_PS = 888.8

# ==============================================================================
# Floorplan
# ==============================================================================

# Two rows of four 109.512 x 182.25 um partitions, 8.424 um apart, around a
# 39.96 um strip (148 rows) that holds all top logic. The partition pitch
# of 117.936 um is a multiple of both the site (0.054 um) and the M5 track
# pitch (0.048 um), so every partition starts on a site and its M5 pins sit
# on the top's tracks. The die is 8,580 sites wide.
export DIE_AREA           = 0 0 463.32 404.46
export CORE_AREA          = 0 0 463.32 404.46
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

export PIN_ORDER          = $(PROJECT_ROOT)/pins/mtwara_acl.pins
export FOOTPRINT_TCL      = $(FLOW_DIR)/scripts/pin_order.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_flops.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/mtwara_acl/macros.tcl
export MACRO_PLACE_HALO   = 2.0 2.0
export MACRO_ROWS_HALO_X  = 2.0
export MACRO_ROWS_HALO_Y  = 2.0
export TAPCELL_TCL        = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL            = $(FLOW_DIR)/mtwara_acl/pdn.tcl
export POST_PDN_TCL       = $(FLOW_DIR)/mtwara_acl/post_pdn.tcl
export PORT_BAND_CLEAR    = 2.2
export PARTITION_PIN_BAND = 1.0
export SUPPLY_PIN_LAYER   = M9

# ==============================================================================
# Placement
# ==============================================================================

export PLACE_DENSITY      = 0.55
# Run 12 read 67 pins over the slow corner's slew limit after routing (449
# ps against 320) on long buffered wires and scan enables, where the flow
# had repaired to the limit itself, and -2.9 ps of hold at the fast corner
# on scan paths that the flow had repaired to a 10 ps margin before
# routing. Repair therefore aims 30% under the slew limit, 20% under the
# capacitance limit, and 20 ps over hold before the tree (15 ps after it,
# in backend.mk).
export SLEW_MARGIN        = 30
export CAP_MARGIN         = 20
export HOLD_SLACK_MARGIN  = 20
export SKIP_REPORT_METRICS = 1

export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/mtwara_acl/mouth.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export SCAN_CHAINS        = 4
export SCAN_EDGE          = west
export SCAN_OUT_BUFFER    = BUFx2_ASAP7_75t_L

# Clock tree, routing and final settings stand apart, so that changing them
# reruns only the stages after placement.
include $(FLOW_DIR)/mtwara_acl/backend.mk
