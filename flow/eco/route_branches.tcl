# Routing of the ECO's new branches

# Read the session: every net but the new ones is held as special wiring
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(SLC_SESSION)

# Route the new nets on Metal1 to Metal3 only
# The masks from Via3 up stay as they are, so nothing may leave Metal3.
set_routing_layers -signal Metal2-Metal3
global_route -verbose
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal3 -output_drc $::env(SLC_DRC) -verbose 1
write_def $::env(SLC_ROUTED)
puts "route_branches: routed session $::env(SLC_ROUTED)"
