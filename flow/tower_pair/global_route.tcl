source flow/common/padding.tcl

# Less capacity on the lower layers, where the pins and rails crowd, halves
# the detailed routing on sky130hd. Set here only, because the placer would
# read it as congestion and inflate the cells.
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
