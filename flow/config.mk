# Meadowlark-OBS flow settings

# Paths
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(FLOW_DIR)/..)
RTL_DIR ?= $(REPO_DIR)/rtl

# Design
export PLATFORM = asap7
export DESIGN_NAME = obs_analyzer
export DESIGN_NICKNAME = obs_analyzer

# Constraints
# The flow reads a copy of the mode file from its results folder,
# so the shared constraints are found through OBS_CONSTRAINTS_DIR.
export SDC_FILE = $(FLOW_DIR)/constraints/func.sdc
export OBS_CONSTRAINTS_DIR = $(FLOW_DIR)/constraints
export OBS_FUNC_SDC = $(FLOW_DIR)/constraints/func.sdc
export OBS_SHIFT_SDC = $(FLOW_DIR)/constraints/shift.sdc

# Macros
OBS_MACROS = fakeram_256x128 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(OBS_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(OBS_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# Corners
# The SRAMs have one typical view, which both corners read.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Library
# LVT comes first, so flops and clock buffers are LVT. DONT_USE_CELLS is
# given on make's command line, because the platform overwrites it here.
export ASAP7_USE_VT = LVT RVT SLVT
export OBS_SLVT_MAX_PCT = 28

# Synthesis
export VERILOG_FILES = $(RTL_DIR)/obs_pkg.sv \
                       $(filter-out $(RTL_DIR)/obs_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SYNTH_HDL_FRONTEND = slang
# The stock adder map (FAx1, HAxp5) and the ABC pass inside synth give slow arithmetic at this size.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/scripts/synth_keep.tcl
export SYNTH_MINIMUM_KEEP_SIZE = 1000000000
# The demux NCO tables are 256 x 32 ROMs, which map to logic.
export SYNTH_MEMORY_MAX_BITS = 16384

# Layers
# M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Floorplan
# flow/scripts/floorplan.py writes DIE_AREA and CORE_AREA, and the plan that the two scripts below follow.
export OBS_FLOORPLAN_DIR = $(WORK_HOME)/floorplan
-include $(OBS_FLOORPLAN_DIR)/floorplan.mk
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/footprint.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_place.tcl
export MACRO_PLACE_HALO = 3 3
export MACRO_ROWS_HALO_X = 3
export MACRO_ROWS_HALO_Y = 3
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_replace.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/pdn_check.tcl
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/layer_rc.tcl

# Placement
export OBS_SCAN_DIR = $(WORK_HOME)/scan
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/post_global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/scripts/scan_enable.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Repair aims 10% inside the slew and capacitance limits in every stage, because
# routed wires came out longer than the estimates and left pins up to 5% over.
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# Large nets
# Nets of 48 loads or more are cut into clusters of at most 24 nearby loads after placement repair.
# Below 48 loads the routed slew came within 1.12 times the estimate at the median.
export POST_RESIZE_TCL = $(FLOW_DIR)/scripts/large_nets.tcl
export OBS_LARGE_NET_LOADS = 48
export OBS_LARGE_NET_CLUSTER = 24

# CTS
# The tree is built from BUFx12f on M5 estimates, with the SRAM clock pins joined afterwards
# OBS_SRAM_LEAD ps ahead of their input registers. The SDC is read again once the tree exists,
# so port budgets follow the mean clock arrival.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/pre_cts.tcl
export OBS_FLOW_SCRIPTS = $(FLOW_DIR)/scripts
export OBS_SRAM_LEAD = 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
# Setup is repaired 25 ps beyond the target after the tree and at global route. On the route_p3
# database, the worst endpoints had up to 25 ps more slack on estimated wires than on extracted ones.
export SETUP_SLACK_MARGIN = 25

# Routing
# The detailed route runs to its end, so that the routed repair judges finished wires.

# Routed repair
# Slew, capacitance, setup and hold are repaired on the extracted wires of the finished route.
# New and changed nets carry no wire estimate in that step, so setup keeps 12 ps and hold 10 ps.
# Slew keeps the 10% margin of the other stages, since after the split of large nets no pin of the
# first route came over 264.5 ps (run route_p6).
export OBS_REPAIR_SLEW_MARGIN = 10
export OBS_REPAIR_SETUP_MARGIN = 12
export OBS_REPAIR_HOLD_MARGIN = 10

# Every signal net is routed again after the repair, from its guides. The route of the changed nets
# alone, with every other net held (OBS_ROUTE_CHANGED_ONLY = 1), left corner-spacing faults
# against held wires that the router does not report: 183, then 83 and 64 after two more attempts
# of the nets in them (run route_p8).
export OBS_ROUTE_CHANGED_ONLY = 0

# The route of the changed nets runs on 8 threads whatever NUM_CORES is, and stops after six
# passes. Its first stubborn-tiles pass (the seventh) grew past 37 GB on 8 threads and past the
# machine's 47 GB on 14, without fixing any of the 57 violations left. The nets in the violations
# that remain after six passes are routed again with every other net held.
export OBS_ROUTE_THREADS = 8
export OBS_ROUTE_PASSES = 6

# Closing ECO
# The new route of the routed repair moves a few endpoints by a few ps. The closing ECO mends them
# on sign-off's extraction with threshold-voltage swaps alone, which leave every wire as it is:
# setup to a 15 ps margin, hold misses under 3 ps by a slower flavour where setup allows, and
# pins over the routed repair's slew target by a faster flavour on their driver.
# At 5 ps the swaps left the frozen database at +13.2 ps and the ECO database at +6.9 ps, below
# release 1.0's +14.0 and +9.1 ps. The routed repair aims at 12 ps on the wires before its route,
# and the new wires of the nets that it changes take a few ps of that.
export OBS_CLOSE_SETUP_MARGIN = 15
export OBS_CLOSE_HOLD_MARGIN = 3

# Final report
# The stock static IR analysis in the final report runs at the slow corner with default switching
# activity and its own source points, none of which is the block's case. Sign-off's analysis reads
# the workload activity and feeds each rail at its M9 pins, so the stock one is switched off.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
