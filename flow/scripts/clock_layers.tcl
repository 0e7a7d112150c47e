# Clock nets on M4 and above
#
# The tree is built and repaired with M5's resistance (pre_cts.tcl). Left free, the
# router took the top's clock trunks down to M2 and M3, which have about twice that:
# the top's register clock arrivals then spread over 163 ps at SS once extracted,
# against the tree builder's estimate, and the leaf buffers' inputs broke the slew limit.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
