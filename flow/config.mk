# bicm layout settings

# Design
export DESIGN_NAME = bicm
export DESIGN_NICKNAME = bicm
export PLATFORM = asap7
export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
export SDC_FILE = $(PROJECT_DIR)/constraints/bicm_func.sdc

# Libraries
# RVT comes first, so flops, clock buffers, taps and fill are RVT.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
SRAM_MACROS = fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# Timing corners
# Every stage times and repairs at the slow and the fast corner. The SRAMs have a typical view only, which serves both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Cells that repair may not take
# The platform sets this list after the design does, so it is overridden. Flops stay the SDFH of the scan swap, and
# clock gates stay those of the RTL.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDFL* DHL* DLL* ICG*

# Floorplan
# Core of 21,950 um2 at 2:1, fixed at RTL freeze. The scan-inserted base netlist takes 10,535 um2 with its macros and
# taps (40,241 cells, 8,632 scan flops, 3,739 taps), which is 48%. 3,880 sites by 388 rows.
export CORE_WIDTH = 209.52
export CORE_HEIGHT = 104.76
export CORE_SPACE = 2.16
export DIE_AREA = $(shell awk 'BEGIN { print 0, 0, $(CORE_WIDTH) + 2 * $(CORE_SPACE), $(CORE_HEIGHT) + 2 * $(CORE_SPACE) }')
export CORE_AREA = $(shell awk 'BEGIN { print $(CORE_SPACE), $(CORE_SPACE), $(CORE_WIDTH) + $(CORE_SPACE), $(CORE_HEIGHT) + $(CORE_SPACE) }')
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Pass-through band, as a share of the die height, with a strip for each register stage beside its pins
export PASS_BAND_LOW = 0.405
export PASS_BAND_HIGH = 0.715
export PASS_STAGE_WIDTH = 8
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/place_regions.tcl

# Macros
# Paired macros face one shared channel with their pins. The frame store channels are wider for the prefetch registers.
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macro_place.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PARITY_CHANNEL = 12
export FRAME_CHANNEL = 16
export FRAME_STORE_X = 30
export MOUTH_DEPTH = 4
export PAIR_GAP = 2
export STATE_CHANNEL = 12

# Precoder region
# Sized for the phase-hopping drop (about 9,000 cells at 52%). In the base revision the precoder alone fills about 36%
# of it, spread by a partial blockage of 45%. The drop roughly doubles the precoder, so the ph revision raises the
# blockage to the density that the drop needs. This is the only setting that differs between the revisions.
export PRECODER_WIDTH = 44
export PRECODER_HEIGHT = 48
PRECODER_DENSITY.base = 45
PRECODER_DENSITY.ph = 80
PRECODER_DENSITY.base-lp = 45
PRECODER_DENSITY.ph-lp = 80
PRECODER_DENSITY.base-fix = 45
PRECODER_DENSITY.ph-fix = 80
PRECODER_DENSITY.base-fast = 45
PRECODER_DENSITY.ph-fast = 80
export PRECODER_DENSITY = $(PRECODER_DENSITY.$(FLOW_VARIANT))

# Taps and power grid
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# Global placement
# Scan is stitched by location after a first placement without timing, and the placement is then made again with the chains.
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export SCAN_CHAINS = 16
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place_post.tcl

# Detailed placement
# The stock repair and legalization run here, with no settings of their own.

# Clock tree
# The constraints are read again once the tree stands, so that port budgets count from the registers' mean arrival,
# and the hook repairs setup and hold after that. The tree builder's own options come with the tool's command line.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree_post.tcl
export CLOCK_TREE_SDC = $(PROJECT_DIR)/constraints/bicm_func.sdc
export SRAM_CLOCK_LEAD = 35
# The power revisions gate each SRAM port's clock in the RTL, and the hooks hang each gate, not its macro, on the tree.
SRAM_CLOCK_GATES.base-lp = 1
SRAM_CLOCK_GATES.ph-lp = 1
SRAM_CLOCK_GATES.base-fix = 1
SRAM_CLOCK_GATES.ph-fix = 1
SRAM_CLOCK_GATES.base-fast = 1
SRAM_CLOCK_GATES.ph-fast = 1
export SRAM_CLOCK_GATES = $(or $(SRAM_CLOCK_GATES.$(FLOW_VARIANT)),0)
# The speed grade chooses the lead of each gated pin from its paths: the one nearest the common lead that leaves
# SRAM_CLOCK_SETUP_GOAL ps of setup slack on both sides of the macro at the slow corner and SRAM_CLOCK_HOLD_FLOOR ps of
# hold into it at the fast corner. It sets each within SRAM_CLOCK_LEAD_TOLERANCE ps, on branches reached
# SRAM_CLOCK_TRUNK ps after the first tree net, with delay cells after the gate where no tree net gives it
# (flow/clock_tree_leads.tcl).
SRAM_CLOCK_LEADS.base-fast = 1
export SRAM_CLOCK_LEADS = $(or $(SRAM_CLOCK_LEADS.$(FLOW_VARIANT)),0)
export SRAM_CLOCK_HOLD_FLOOR = 10
export SRAM_CLOCK_LEAD_TOLERANCE = 3
export SRAM_CLOCK_SETUP_GOAL = 100
export SRAM_CLOCK_TRUNK = 60
export HOLD_SLACK_MARGIN = 10

# Global route
# The stock repair of slew, setup and hold runs on the global routes, then antennas are repaired.
export SKIP_INCREMENTAL_REPAIR = 0

# Detailed route
# Rows are filled before routing, so the stage after routing has nothing to add. Each threshold needs fill of its own
# implant beside its cells.
export ROW_FILL_CELLS = $(foreach vt,R L SL,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ \
	DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))
override export FILL_CELLS =
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_fill.tcl

# Final
# The fake SRAMs have no layout, so the merge leaves them as empty cells.
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_pre.tcl
# Spares added where the lattice leaves a cell out of reach may sit on runs of fill under up to this many used M2
# tracks of the row's seven (three for the lattice). In base-fix some cells of the pass-through band have no run under
# three or fewer within reach, and clusters built for them spread tens of microns away. ph-fix reaches every cell
# without it, with two clusters fewer.
SPARE_ADDED_CROWDED_TRACKS.base-fix = 7
export SPARE_ADDED_CROWDED_TRACKS = $(or $(SPARE_ADDED_CROWDED_TRACKS.$(FLOW_VARIANT)),3)
