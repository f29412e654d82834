# Scrubbird-ARE block on ASAP7

FLOW_DIR    := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
HOOKS       := $(PROJECT_DIR)/flow/hooks

export DESIGN_NAME     = scrubbird
export DESIGN_NICKNAME = scrubbird
export PLATFORM        = asap7

# Netlist and constraints
# The scan enable and test mode pins stay free in the flow's SDC, so that placement and repair
# also see the shift paths.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/scrubbird.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/scrubbird_func.sdc
export SDC_TEST_PINS_FREE   = 1
export FLOW_CONSTRAINTS     = $(SDC_FILE)

# Libraries: the threshold voltages of synthesis, whose first gives the flops, slow and fast corners
export ASAP7_USE_VT ?= LVT RVT
export CORNER        = WC
export CORNERS       = slow fast
export SRAM_LEF      = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
export SRAM_LIB      = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)

# Floorplan
# Cells, taps and macros are to fill 46% of the core once the clock tree and repair are in.
# The first full pass of this netlist, in a core sized from its placement, ended with 11,995 um2
# of cells, taps and spares (11,205 um2 at detailed placement, the rest mostly hold buffers). With
# 6,224 um2 of SRAM that is 18,219 um2, in a core of 39,644 um2 (4,688 sites by 580 rows). The
# die is exactly 1.6:1, and the core sits 2.16 um inside it, so that pins on M4 and M5 have
# room to turn up before the macros and straps.
export DIE_AREA  ?= 0 0 257.472 160.92
export CORE_AREA ?= 2.16 2.16 255.312 158.76
export MACRO_PLACEMENT_TCL = $(HOOKS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(HOOKS)/pins.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(HOOKS)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Scan
export POST_FLOORPLAN_TCL    = $(HOOKS)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(HOOKS)/place_post.tcl
export SCAN_CHAINS_CORE = 16

# Spare cells, one for every hundred logic cells
export SPARE_CELLS_PERCENT ?= 1

# Placement
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY         ?= 0.60

# Clock tree
# The SRAM clock pins come off the clock net before the tree and go onto the register tree
# after it. Timing repair then runs in the post-tree hook, on the constraints sourced again,
# so that port budgets count from the tree's mean arrival.
export PRE_CTS_TCL            = $(HOOKS)/cts_pre.tcl
export POST_CTS_TCL           = $(HOOKS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Gates of the stage pairs, each pair fed from one tree net: the fronthaul's first and second stages.
# The local stage's gate and the reduction's operand gate are no longer paired: at 800 ps the
# operand branch below the shared net ended late, two operand registers stood 49.6 ps after the
# mean against sign-off's 40 ps (signoff_09), and the pair cost 913 hold buffers (route_13).
export CLOCK_STAGE_PAIRS ?= u_fronthaul.g_half[0].u_first_gate,u_fronthaul.g_half[0].u_second_gate \
  u_fronthaul.g_half[1].u_first_gate,u_fronthaul.g_half[1].u_second_gate
# A delay cell between the clock port and the root buffer moves the mean arrival by its delay.
# The grade's tree needs none: with a BUFx6f there, route_14 and route_15 came out 12.7 ps late at
# SS against the die's figure (route_15's sign-off parasitics), and without it 1.4 ps late on the
# flow's extraction.
export CLOCK_ROOT_DELAY_CELL ?=

# Timing repair, at the slow and the fast corner
# Hold margins by class (hold_margins.tcl): internal paths, input ports, and the fronthaul and
# core scan inputs after global routing. The routed layout is then repaired to the floor that
# sign-off must show, 6.8 ps, with 1.2 ps for the difference between the two extractions.
# The margins ahead of routing may lie under what routing takes, because the routed repair holds
# every endpoint to its floor with one sized cell: on route_16's netlist 8, 11 and 13 ps gave
# 5,461 hold buffers against 5,653 at 9, 12 and 15 ps, with 18 cells in the routed repair.
export HOLD_SLACK_MARGIN      ?= 8
export PORT_HOLD_MARGIN       ?= 11
export HELD_INPUT_HOLD_MARGIN ?= 13
export HOLD_ECO_MARGIN        ?= 8
export HOLD_ECO_PORT_MARGIN   ?= 12


# Hold repair on the routed layout, ahead of the filler cells
export PRE_FILLCELL_TCL = $(HOOKS)/hold_eco.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(HOOKS)/final_pre.tcl

# Global route
export PRE_GLOBAL_ROUTE_TCL  = $(HOOKS)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(HOOKS)/grt_post.tcl
