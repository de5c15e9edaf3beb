# clock layers
# The tree is built and repaired against wires on M5, but in a routed slice
# almost half of the clock wiring lay on M2 and M3, at about twice the
# resistance. Clock nets keep to the layers given.
if { [env_var_exists_and_non_empty CLOCK_ROUTING_LAYERS] } {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_ROUTING_LAYERS)
}
