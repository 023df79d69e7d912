# ============================================================================
# common.mk
# Kit and stage settings shared by both levels
# ============================================================================

export PLATFORM             = asap7
export NUM_CORES            = 4
export SKIP_REPORT_METRICS  = 1

export MACRO_LEF_DIR        = $(PLATFORM_DIR)/lef
export MACRO_LIB_DIR        = $(PLATFORM_DIR)/lib/NLDM

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Synthesis maps at the slow corner. LVT comes first, so flops and clock
# buffers are LVT, and SLVT is taken only where ABC needs its speed.
export CORNER               = WC
export ASAP7_USE_VT         = LVT RVT SLVT
export SYNTH_HDL_FRONTEND   = slang
export SYNTH_ARGS           = -noabc
export ADDER_MAP_FILE       =
export ABC_CLOCK_PERIOD_IN_PS = 888.9
export SYNTH_CANONICALIZE_TCL = $(OAB_ROOT)/flow/synth_attributes.tcl
export TIE_SEPARATION       = 5

# DONT_USE_CELLS is passed on make's command line (see the Makefile),
# because the platform overwrites any value set here.

# ----------------------------------------------------------------------------
# Timing corners
# ----------------------------------------------------------------------------

# The SRAM views are typical only, so every corner loads the same view and
# the SDC derates it. The typical corner serves the block's own views alone.
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export TYP_LIB_FILES        = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)
export ADDITIONAL_LIBS      = $(MACRO_LIBS)
export ADDITIONAL_LEFS      = $(MACRO_LEFS)
export GDS_ALLOW_EMPTY      = fake.*

export HOLD_SLACK_MARGIN    = 20
export SETUP_SLACK_MARGIN   = 0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Rows stop 1 um short of every macro. The macros' pin sides keep wider
# channels of their own (macros.tcl of each level).
export MACRO_ROWS_HALO_X    = 1
export MACRO_ROWS_HALO_Y    = 1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
