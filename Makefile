export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export NUM_CORES ?= 4

STAGE := flow/common/stage.sh
KIT := build/kit

.PHONY: all kit ci-flow
all: tower_pair-place

# run-time copies of the SRAM views
kit:
	flow/common/kit_views.sh $(KIT)

# stages of one level, each kept while the content of its inputs is unchanged
define level_rules
.PHONY: $(1)-synth $(1)-floorplan $(1)-global_place $(1)-place $(1)-cts $(1)-route $(1)-final $(1)-abstract $(1)-clean

$(1)-synth: $$($(1)_synth_prerequisites)
	$(STAGE) $(1) synth - $$($(1)_synth_inputs)

$(1)-floorplan: $(1)-synth
	$(STAGE) $(1) floorplan synth $$($(1)_floorplan_inputs)

$(1)-global_place: $(1)-floorplan
	$(STAGE) $(1) global_place floorplan $$($(1)_global_place_inputs)

$(1)-place: $(1)-global_place
	$(STAGE) $(1) place global_place $$($(1)_place_inputs)

$(1)-cts: $(1)-place
	$(STAGE) $(1) cts place $$($(1)_cts_inputs)

$(1)-route: $(1)-$$($(1)_route_after)
	$(STAGE) $(1) route $$($(1)_route_after) $$($(1)_route_inputs)

$(1)-final: $(1)-$$($(1)_final_after)
	$(STAGE) $(1) final $$($(1)_final_after) $$($(1)_final_inputs)

$(1)-abstract: $(1)-$$($(1)_abstract_stage)
	flow/common/abstract.sh $(1) $$($(1)_abstract_source) slow
	flow/common/abstract.sh $(1) $$($(1)_abstract_source) fast
	flow/common/abstract.sh $(1) $$($(1)_abstract_source) typical

$(1)-clean:
	rm -rf build/$(1)/results build/$(1)/logs build/$(1)/reports build/$(1)/objects build/$(1)/stamps build/$(1)/abstract build/$(1)/early_abstract
endef

tower_pair_synth_inputs := \
  flow/tower_pair/config.mk \
  constraints/tower_pair/flow.sdc \
  constraints/tower_pair/interface.sdc
tower_pair_floorplan_inputs := \
  flow/tower_pair/pins.tcl \
  flow/tower_pair/pdn.tcl \
  flow/tower_pair/floorplan.tcl \
  flow/common/scan.tcl
tower_pair_global_place_inputs := \
  flow/tower_pair/global_place.tcl \
  flow/common/scan.tcl \
  flow/common/checks.tcl
tower_pair_place_inputs := flow/common/padding.tcl
tower_pair_cts_inputs := flow/common/padding.tcl flow/common/post_cts.tcl
tower_pair_route_after := cts
tower_pair_route_inputs := flow/tower_pair/global_route.tcl flow/common/padding.tcl
tower_pair_final_inputs := flow/common/stream.mk
tower_pair_final_after := route
tower_pair_abstract_stage := final
tower_pair_abstract_source := 6_final

$(eval $(call level_rules,tower_pair))

include flow/common/stream.mk

# Views of the partition from its clock-tree database, so that CI can
# synthesize the top without routing the partition. The top reads them only
# with TOWER_PAIR_ABSTRACT=early_abstract, and reads the routed views otherwise.
.PHONY: tower_pair-early_abstract
tower_pair-early_abstract: tower_pair-cts
	flow/common/abstract.sh tower_pair 4_cts slow build/tower_pair/early_abstract
	flow/common/abstract.sh tower_pair 4_cts fast build/tower_pair/early_abstract
	flow/common/abstract.sh tower_pair 4_cts typical build/tower_pair/early_abstract

export TOWER_PAIR_ABSTRACT ?= abstract

# the partition through global placement, with the flow's checks fatal
ci-flow: tower_pair-global_place

-include flow/gila_tpg/gila_tpg.mk

# every check of a landing, as CI runs it
.PHONY: ci
ci:
	scripts/ci.sh

# every level from an empty build folder, sign-off and the project's checks
.PHONY: signoff handoff
signoff:
	scripts/signoff.sh

handoff:
	scripts/handoff.sh
