# Global placement of rtxq

source [file join [file dirname [info script]] load.tcl]
open_stage 2_4_pdn

# Routing layers for the congestion estimate
set_routing_layers -signal [join $signal_layers -]
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Place the cells. Timing-driven mode is left off with scan flip-flops on this
# kit, where it has failed before.
set options [list -density $place_density -routability_driven]
if {$timing_driven_placement} {
    lappend options -timing_driven
}
global_placement {*}$options

save_stage 3_1_global
