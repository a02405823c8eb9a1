# Flow settings of lbs_chip for the ihp-sg13g2 platform

export DESIGN_NAME = lbs_chip
export DESIGN_NICKNAME = lbs_chip
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(FLOW_VERILOG)
export SDC_FILE = $(FLOW_SDC)
export LBS_SDC_DIR = $(abspath $(FLOW_DIR)/../constraints)

export FLOW_SCRIPTS = $(FLOW_DIR)/scripts

# Libraries
PLATFORM_LIB = $(PLATFORM_HOME)/$(PLATFORM)/lib
SRAM_HOME = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/gds/$(macro).gds)

export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PLATFORM_LIB)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PLATFORM_LIB)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/lib/$(macro)_typ_1p20V_25C.lib)

# Wire parasitics fitted to the sign-off extraction. The platform's values
# read long Metal5 wires at half their extracted capacitance, vias at a tenth
# of their resistance, and leave out the slow corner's capacitance factor,
# so a routed run that met timing at global route missed by 1.19 ns at
# sign-off.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Synthesis maps at the corner that binds setup
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
#
# ABC_AREA selects the ABC script that maps for delay. The SDC gives its
# periods through Tcl variables, which the platform's reading of the SDC
# misses, so ABC gets the core clock period here. Input pads would
# otherwise serve ABC as buffers.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8474
export REMOVE_ABC_BUFFERS = 1
export DONT_USE_CELLS = sg13g2_IOPad*
export SYNTH_HIERARCHICAL = 0

# The RTL is SystemVerilog beyond what Yosys's own reader takes
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS =
# The sine table of the estimator is a constant array that becomes logic
export SYNTH_MEMORY_MAX_BITS = 8192

# Scan flops from synthesis: every register maps to sg13g2_sdfrbpq_1, and a
# hook after synthesis joins the scan enables to scan_en. Swapping cells later
# would drop the constraints that name them.
export DFF_MAP_FILE = $(FLOW_DIR)/scan_flop_map.v
export POST_SYNTH_TCL = $(FLOW_SCRIPTS)/scan_enable.tcl

# Floorplan
export START_UTILIZATION = 52
export PAD_GAP = 2
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pad_ring.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl

# Macros and power grid
export MACRO_HALO = 20 10
export MACRO_CHANNEL = 110
export CROSS_CHANNEL = 160
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/rows.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pad_straps.tcl

# Placement
#
# The chip's ports end on pads, which must not get buffers of their own.
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/pad_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_post.tcl

# Clock tree
#
# The Liberty fanout limit of 8 binds the tree as well. CTS_ARGS replaces the
# flow's own flags, so they are repeated here. The tree gets no non-default
# rule of its own: cts_post.tcl gives the trunk one, and the other clock nets
# route at minimum width. Timing repair runs in cts_post.tcl, once the macros
# hang on the register tree.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers 200 -sink_clustering_size 8 -apply_ndr none
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.05

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route.tcl

# Finishing: filler cells only, since decaps added after routing can break
# spacing to the wires
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
