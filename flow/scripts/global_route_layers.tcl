source [file join [file dirname [info script]] cell_padding.tcl]

# LAYER ADJUSTMENTS
# Global routing leaves more of the lower layers to pin access and to the detailed router, which
# halves detailed routing time on this kit. Set here and not in the floorplan, since the placer
# reads them too and would inflate the cells.
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
