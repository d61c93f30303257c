# GDS of both levels
# The kit's LEF/DEF layer map draws each pin on its metal layer as well as
# its pin layer. The platform's map draws pins on the pin layer alone, and
# the router's wires cover only part of a pin, so a wire that meets the pin
# at the outline found no metal. The kit's map has no layer for placement
# blockages, which the GDS leaves out with a warning.
tower_pair-final gila_tpg-final: export GDS_LAYER_MAP := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
