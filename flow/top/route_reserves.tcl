# slc_top global route reserves

# Reserve less capacity for the route than for placement
# The placer keeps the floorplan's reserves, which spread cells away from
# the spine. The spine's horizontal layers carry long buses with little pin
# access, and at the floorplan's 0.3 on Metal3 and 0.15 on Metal5 the stretch
# beside u_part0 and u_part3 overflowed by some 1,600 tracks.
set_global_routing_layer_adjustment Metal2 $::env(SLC_GRT_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(SLC_GRT_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(SLC_GRT_UPPER)
