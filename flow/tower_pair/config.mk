export DESIGN_NAME = tower_pair
export DESIGN_NICKNAME = tower_pair
export PLATFORM = sky130hd

PROJECT_HOME := $(abspath $(dir $(DESIGN_CONFIG))/../..)
LEVEL_HOME := $(PROJECT_HOME)/flow/tower_pair
COMMON_HOME := $(PROJECT_HOME)/flow/common
SC_LIB_HOME := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# synthesis
export VERILOG_FILES = $(addprefix $(PROJECT_HOME)/rtl/, \
  tower_pair.sv \
  config_registers.sv \
  tower.sv \
  depth.sv \
  energy_fraction.sv \
  peak_finder.sv \
  et_compress.sv \
  carry_save_adder.sv \
  carry_select_adder.sv)
export SDC_FILE = $(PROJECT_HOME)/constraints/tower_pair/flow.sdc
export LEVEL_SDC = $(SDC_FILE)

# The arithmetic units keep their hierarchy, so that synthesis cannot merge
# their registers across the towers, and the adders are flattened into them,
# so that their constant operand bits propagate. Against full hierarchy this took the
# netlist from 12,658 to 10,293 cells and 165,000 to 124,000 um2, at the same
# placed slack. The stock ABC script and adder map are kept, because ABC_AREA
# with -noabc and no adder map gave 41,208 cells and 230,000 um2, more than
# the outline holds.
export SYNTH_HIERARCHICAL = 0
export SYNTH_KEEP_MODULES = depth energy_fraction peak_finder et_compress

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_HOME)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB_FILES = $(SC_LIB_HOME)/sky130_fd_sc_hd__ff_n40C_1v95.lib

# floorplan
export DIE_AREA = 0 0 650 480
export CORE_AREA = 5.52 5.44 644.48 474.56
export MAX_ROUTING_LAYER = met4
export PDN_TCL = $(LEVEL_HOME)/pdn.tcl
export FOOTPRINT_TCL = $(LEVEL_HOME)/pins.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_HOME)/floorplan.tcl

# placement
export PLACE_DENSITY = 0.64

# Repair aims 20% under the SDC's 1.0 ns transition limit, because the
# routed slews read at sign-off came out up to 2% over it without a margin.
export SLEW_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(LEVEL_HOME)/global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(COMMON_HOME)/padding.tcl

# clock tree
export PRE_CTS_TCL = $(COMMON_HOME)/padding.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_HOME)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
# Setup is repaired 0.1 ns past the SDC, because sign-off's extraction and
# 5% derates read the configuration read-back path (cfg_addr to cfg_rdata)
# 0.04 ns short where the flow read it 0.02 ns short (run record
# tower_pair-signoff-04).
export SETUP_SLACK_MARGIN = 0.1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_HOME)/global_route.tcl
