# ============================================================================
# config.mk : ORFS settings for dce, by stage of the flow
# ============================================================================

FLOW_ROOT  := $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_HOOKS := $(FLOW_ROOT)/flow
FLOW_OUT   := $(FLOW_ROOT)/build/flow/$(FLOW_VARIANT)

export DESIGN_NAME     = dce
export DESIGN_NICKNAME = dce
export PLATFORM        = ihp-sg13g2

# ------------------------------------------------------------ macros and corners
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS  = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
export ADDITIONAL_GDS       = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# Repair sees both corners, and synthesis maps against the slow one.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# ------------------------------------------------------------ synthesis
# The RTL list comes from design.json through flow.mk (FLOW_RTL).
export VERILOG_FILES          = $(FLOW_RTL)
export SDC_FILE               = $(FLOW_OUT)/dce_flow.sdc
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = $(FLOW_HOOKS)/synth.tcl
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8000
export SYNTH_MEMORY_MAX_BITS  = 65536

# ------------------------------------------------------------ floorplan
# The outline is fixed at the RTL freeze: a 3:2 core at 53% starting
# utilization of the frozen RTL, within whole-site and whole-row margins
# (specification section 10.1). A change in synthesis moves utilization,
# which flow/core_size.tcl reports, and never the die.
export DIE_AREA  = 0 0 2906.40 1946.70
export CORE_AREA = 10.08 11.34 2896.32 1935.36

export REMOVE_ABC_BUFFERS  = 1
export MACRO_PLACE_HALO    = 20 20
export MACRO_PLACEMENT_TCL = $(FLOW_HOOKS)/macros.tcl
export TAPCELL_TCL         = $(FLOW_HOOKS)/rows.tcl
export PDN_TCL             = $(FLOW_HOOKS)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_HOOKS)/taps.tcl
export MAKE_TRACKS         = $(FLOW_HOOKS)/tracks.tcl

# ------------------------------------------------------------ placement
export PLACE_DENSITY                 = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_HOOKS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_HOOKS)/pins.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_HOOKS)/global_place.tcl
export PRE_RESIZE_TCL                = $(FLOW_HOOKS)/resize.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_HOOKS)/place_repair.tcl
export SETUP_SLACK_MARGIN            = 0.05
export HOLD_SLACK_MARGIN             = 0.05

# ------------------------------------------------------------ routing layers
# Signals stay on Metal2 to TopMetal1. TopMetal2 carries supply only.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export LAYER_PARASITICS_FILE = $(FLOW_HOOKS)/parasitics.tcl

# ------------------------------------------------------------ clock tree
# The SRAM clock pins leave the tree builder's view and come back one level
# ahead of their capture flops (flow/cts_prepare.tcl, flow/cts_repair.tcl).
# Clusters of 8 keep every leaf within the Liberty fanout limit. Clock wire
# delay is small against a buffer's here, so repeaters stand 500 um apart;
# at 100 um the tree was 15 levels deep (5.2 ns, skew 1.9 ns). Timing is
# repaired only after the constraints are read again on the built tree.
export PRE_CTS_TCL            = $(FLOW_HOOKS)/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_HOOKS)/cts_repair.tcl
export BACKEND_SDC            = $(FLOW_OUT)/dce_flow.sdc
export SHIFT_SDC              = $(FLOW_ROOT)/constraints/shift.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_CLUSTER_SIZE       = 8
export CTS_CLUSTER_DIAMETER   = 60
export CTS_BUF_DISTANCE       = 500
export CTS_ARGS               = -sink_clustering_enable -sink_clustering_size 8 \
                                -sink_clustering_max_diameter 60 -distance_between_buffers 500 \
                                -repair_clock_nets -apply_ndr none

# Trials, off by default: clock gates moved to the centre of their
# registers before the tree is built, wide clock gates copied once per
# cluster of their registers (flow/cts_gate_clone.tcl), a repeated trunk
# from each clock pin to its tree's first buffer, and leaf buffers moved to
# the centre of their registers (flow/cts_prepare.tcl, flow/cts_repair.tcl).
export CTS_GATE_CENTRE ?= 0
export CTS_GATE_CLONE  ?= 0
export CTS_PIN_TRUNK   ?= 0
# 1 leaves the pclk tree out of the spread-leaf cut (flow/cts_repair.tcl)
export CTS_SPREAD_SKIP_PCLK ?= 0
export CTS_LEAF_CENTRE ?= 0
# 1 takes the tree builder's surplus delay out of late branches after the
# root moves and leaf cuts, ahead of the leaf balance (flow/cts_trim.tcl)
export CTS_DELAY_TRIM ?= 1
# 1 builds the H-tree to one tap per tile with gates copied per tile
# (flow/cts_top_tree.tcl, flow/cts_tile_balance.tcl)
export CTS_TILE_TREE ?= 0

# ------------------------------------------------------------ global route
# Layer capacity and the trunk rule are set just before routing, so the
# placer never sees them. flow/backend.mk routes with flow/route_global.tcl
# in place of the stock step, then runs flow/route_repair.tcl in a session
# of its own, which repairs slew, load, setup and hold on the global
# routes, routes again and repairs antennas.
export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_HOOKS)/route_layers.tcl

# Fifteen extra iterations clear the overflow at these capacities. Any left
# after them goes to the detailed router, because each further round gives
# up the trunk rule of one more clock net (GRT-0273).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose

# ------------------------------------------------------------ detailed route
# Plain fill only: the decap cells break M1.b.
# The router falls to about a hundred markers in six passes. In signoff-07
# the seventh pass then ran 15 minutes on one thread for 12 fewer, so it
# stops after six and the ECO stage's route, which works on the markers
# left as well as on its own nets, takes the rest (signoff-06's ECO route
# ended with no routing marker from 61).
# One antenna round follows. The few violations after it go to the ECO
# stage's antenna rounds.
export DETAILED_ROUTE_END_ITERATION  = 6
export PRE_DETAIL_ROUTE_TCL          = $(FLOW_HOOKS)/antenna_threads.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1
export FILL_CELLS                   = sg13g2_fill_1 sg13g2_fill_2

# ------------------------------------------------------------ finishing
export USE_FILL = 0
export PRE_FINAL_REPORT_TCL = $(FLOW_HOOKS)/finish_names.tcl
