export DESIGN_NAME = gila_tpg
export DESIGN_NICKNAME = gila_tpg
export PLATFORM = sky130hd

PROJECT_HOME := $(abspath $(dir $(DESIGN_CONFIG))/../..)
LEVEL_HOME := $(PROJECT_HOME)/flow/gila_tpg
COMMON_HOME := $(PROJECT_HOME)/flow/common
SC_LIB_HOME := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
KIT_HOME := $(PROJECT_HOME)/build/kit

# hardened partition, from its routed abstract or in CI its early one
TOWER_PAIR_ABSTRACT ?= abstract
TOWER_PAIR_VIEWS ?= $(PROJECT_HOME)/build/tower_pair/$(TOWER_PAIR_ABSTRACT)
TOWER_PAIR_LEF ?= $(TOWER_PAIR_VIEWS)/tower_pair.lef
TOWER_PAIR_SLOW_LIB ?= $(TOWER_PAIR_VIEWS)/tower_pair_slow.lib
TOWER_PAIR_FAST_LIB ?= $(TOWER_PAIR_VIEWS)/tower_pair_fast.lib

# table banks, typical view only, from the run-time copies of make kit
SRAM_LEF ?= $(KIT_HOME)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SRAM_LIB ?= $(KIT_HOME)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

export ADDITIONAL_LEFS = $(SRAM_LEF) $(TOWER_PAIR_LEF)
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
  $(PROJECT_HOME)/build/tower_pair/results/6_final.gds
export ADDITIONAL_LIBS = $(SRAM_LIB) $(TOWER_PAIR_SLOW_LIB)

# synthesis
export VERILOG_FILES = $(addprefix $(PROJECT_HOME)/rtl/, \
  gila_tpg.sv \
  clock_reset.sv \
  axi_slave.sv \
  reg_block.sv \
  link_input.sv \
  link_aligner.sv \
  table_access.sv \
  table_request.sv \
  table_return.sv \
  table_bank.sv \
  bank_read.sv \
  crossbar_slice.sv \
  crossbar.sv \
  slot_register.sv \
  output_stage.sv \
  clock_gate.sv \
  sync_cell.sv)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = tower_pair
export SDC_FILE = $(PROJECT_HOME)/constraints/gila_tpg/flow.sdc
export LEVEL_SDC = $(SDC_FILE)

# Every module keeps its hierarchy, so that the 11 crossbar slices stay
# apart. The stock ABC script and adder map are used, because the settings
# for arithmetic at size (ABC_AREA with -noabc and no adder map) gave 72,868
# cells, 56,292 of them in the crossbar, against 29,332 with the stock ones.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_HOME)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB) $(TOWER_PAIR_SLOW_LIB)
export FAST_LIB_FILES = $(SC_LIB_HOME)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB) $(TOWER_PAIR_FAST_LIB)

# floorplan
export DIE_AREA = 0 0 3376 0 3376 1400 2036 1400 2036 2206 0 2206
export CORE_AREA = $(DIE_AREA)
export FOOTPRINT_TCL = $(LEVEL_HOME)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_HOME)/macro_place.tcl
export TAPCELL_TCL = $(LEVEL_HOME)/tapcell.tcl
export PDN_TCL = $(LEVEL_HOME)/pdn.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_HOME)/floorplan.tcl
export MAX_ROUTING_LAYER = met5

# placement
export PLACE_DENSITY = 0.55
# Two sites of padding on each side spread the crossbar in the exit
# channel, which lowered the first global route's overflow from 54,334 to
# 47,257 gcell edges. Fences and an array placement of the crossbar in the
# band did worse (run record place-03).
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2

# The timing-driven passes of global placement each ran repair_design over
# the whole top, and the first had not ended after five minutes. Timing is
# repaired after placement instead.
export GPL_TIMING_DRIVEN = 0
# The routability passes inflated the crossbar and did not converge (overflow
# stayed near 0.73 after 5,000 iterations), so congestion is judged by the
# first global route instead.
export GPL_ROUTABILITY_DRIVEN = 0
export SKIP_REPORT_METRICS = 1
# Wire repair puts buffers along nets that cross the partitions, and the
# nearest free row can lie 300 um away from one over the middle of a
# partition.
export DETAIL_PLACEMENT_ARGS = -max_displacement {800 500}
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_HOME)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_HOME)/global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(COMMON_HOME)/padding.tcl
# Every legalization keeps one site free on each side of a cell. With none,
# the cells that the placement scripts move into their regions (860 crossbar
# cells onto the regions' edges, 704 output registers and zeroing gates onto
# their slices, 1,024 read registers beside their banks' dout pins) were
# packed edge to edge: 30 um tiles at 0.6 to 0.8 of their area in cells held
# 938 of the 5,976 detailed-routing violations after iteration 10 of run
# gila_tpg-route-12b, mostly met1 and met2 shorts at the pins.
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# clock tree
export PRE_CTS_TCL = $(LEVEL_HOME)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_HOME)/post_cts.tcl
# Clock nets of the register tree whose sinks read over this slew at the
# slow corner (ns) get a second driver (split_clock_nets.tcl); empty leaves
# the tree as built. At 0.18 the routed trial cts-02 had no register clock
# pin over 150 ps at tt, against 40 in release 1.0, but setup fell to
# -1.332 ns and hold to -0.140 ns at ss (run record cts-02), so it is off.
export CLOCK_SPLIT_SLEW ?=
export HOLD_SLACK_MARGIN = 0.05

# routing
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_HOME)/global_route.tcl
# The first global route may finish with overflow, so that a congested
# placement reaches detailed routing and shows where it fails. With the
# junction blockages 30 rip-up iterations left one gcell edge and 69 units of
# overflow in the layer assignment, and the flow's incremental route after
# it stopped (GRT-0116); 50 cleared it after 34 (run record route-17).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose -allow_congestion
# Setup, slew and hold are repaired on the global route by repair.sh, one
# corner and mode a session, in place of the flow's repair with both corners
# loaded, where the AXI clock's latency mixes them and the scan links into
# the AXI registers read about 5 ns short of hold (run record cts-01).
export SKIP_INCREMENTAL_REPAIR = 1
# A slew margin of 50% gave 60% more repair buffers after placement (8,852
# against 5,534 at 20%), most of them in the crossbar's region. With 20%
# the global route had no overflow, against 170 gcell edges in run
# gila_tpg-route-13 (trial slew-01).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# final
export PRE_FINAL_REPORT_TCL = $(LEVEL_HOME)/final_report.tcl
