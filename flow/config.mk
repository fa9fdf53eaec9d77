export PLATFORM        = asap7
export DESIGN_NAME     = ranchi_mta
export DESIGN_NICKNAME = ranchi_mta

export PROJECT_HOME := $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_SCRIPTS := $(PROJECT_HOME)/flow
export WORK_HOME    ?= $(PROJECT_HOME)/build/flow

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES ?= $(PROJECT_HOME)/build/synth/ranchi_mta.v
export SDC_FILE            ?= $(PROJECT_HOME)/build/synth/ranchi_mta.sdc

# LIBRARIES
# LVT is the base flavour and SLVT serves late paths, as in synthesis. RVT is
# barred from the repairs, and is taken only by the leakage recovery below and
# as the port driver that the constraints name.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER       = WC
export CORNERS      = slow fast

export SRAM_LEF      = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
export SRAM_LIB      = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)

# The platform assigns its own list after this file is read, so the list is
# overridden here. DFFHQx4 has no scan twin, and the x1p and xp cells crowd the
# pins of M1. FAx1 times its SN output from its own CON output, an arc that the
# timing-view writer leaves out, so a port path through a full adder read up to
# 8 ps optimistic in the Liberty view. The hold repairs lift the bar on the
# delay cells HB3 and HB4 for their own calls.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7* DFFHQx4* DFFLQx4* SDFL* *_ASAP7_75t_R

# FLOORPLAN
# 53% of the core holds 6,428 um2 of synthesized cells (five clients, banks
# gated), 1,108 um2 more for the scan flops, 319 um2 of taps and 27,096 um2 of
# SRAM, so the core is 65,960 um2: 867 rows of 0.27 um by 5,218 sites of
# 0.054 um. The die is 1.2:1 and 2.16 um wider than the core on every side.
export DIE_AREA  = 0 0 286.092 238.410
export CORE_AREA = 2.160 2.160 283.932 236.250

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_insert.tcl
export IO_CONSTRAINTS      = $(FLOW_SCRIPTS)/pins.tcl
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl

export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.62

# PINS
# The bus pins and their registers are placed after the power grid, so that
# the pins keep clear of the M6 straps and no row is cut around a register.
export IO_PLACER_H = M6
export IO_PLACER_V = M5
export POST_PDN_TCL = $(FLOW_SCRIPTS)/bus_registers.tcl

# ROUTING
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export FASTROUTE_TCL         = $(FLOW_SCRIPTS)/route_layers.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_HOME)/tools/route_eco.tcl

# The last layouts ended the global route with one or two gcell edges one
# track over after the stock 30 rounds of rip-up, each round still moving the
# overflow from one spot to another, so it gets 100.
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose

# LEAKAGE RECOVERY
# After the routed ECO and before the fillers, logic cells with slack take
# their RVT twins, which the kit draws with the same outline and pins, and the
# slack left is then spent on smaller cells, whose nets are routed again. A
# path is taken no lower than these slacks, or left no worse where it starts
# under them. Sign-off's extraction gives long wires more capacitance than
# the stage's own: with a 75 ps floor, sign-off read 42.0 ps on the path from
# scan_in[13] that the stage read at 80.5 ps (8.3 against 7.1 fF on its first
# net). The floor is therefore 100 ps, so that sign-off keeps the 50 ps of
# setup slack that the SRAM's typical-only view calls for. The hold floor is
# the routed ECO's margin.
export PRE_FILLCELL_TCL     = $(FLOW_SCRIPTS)/leakage_recovery.tcl
export RECOVERY_SETUP_SLACK = 100
export RECOVERY_HOLD_SLACK  = 8

# PLACEMENT
# The rate adapter's register array was packed to the target density just
# south of the centre column, where the global route stayed one track over
# on two or three gcell edges, so the target leaves more room between cells.
export PLACE_DENSITY          = 0.50

# Scan chains are stitched and spare cells placed once the cells have their
# global places.
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/global_place_post.tcl

# CLOCK TREE
# Timing repair waits until the constraints are read again with the tree.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/clock_tree.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/clock_tree_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC             = $(PROJECT_HOME)/constraints/flow.sdc
# The clock tree stage repairs hold to 5 ps on placement estimates. The global
# route stage, which may use only BUFx2, repairs just the ends that still
# fail: with 5 ps there it padded about 700 ends that stood between 0 and
# 5 ps, and the routed ECO, on extracted wires and with the delay cells,
# padded about 700 more.
export CTS_HOLD_SLACK_MARGIN  = 5
export HOLD_SLACK_MARGIN      = 0

# The registers that capture the pass-through bus clock ahead of the mean
# arrival by what their hold needs at FF: the derates of both clock paths
# (about 19 ps), the hold uncertainty of 8 ps and the hold time, less the
# port's own buffer. The stage judges the lead on placement estimates, and
# routed registers come a few ps later than estimated, so it aims at 25 ps.
# The limit holds at every corner and keeps 5 ps below the port skew bound,
# 5% of the period or 50 ps from the mean; at SS a lead is about 1.6 times
# what it is at FF.
# The client and line inputs keep their place in the tree: their capturing
# registers feed the next stage over short paths, and clocked ahead they
# moved the hold cells there one for one (ingress: 99 fewer at the ports, 118
# more into the encoder).
export PORT_CLOCK_BUSES       = tm_in_data tm_in_valid
export PORT_CLOCK_LEAD        = 25
export PORT_CLOCK_LEAD_LIMIT  = 45


