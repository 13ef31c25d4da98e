# Clock layers and global-route capacity

set_routing_layers -clock $::env(MCE_CLOCK_LAYERS)

if {[info exists ::env(MCE_LAYER_ADJUSTMENT)]} {
  foreach {layer adjustment} $::env(MCE_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
