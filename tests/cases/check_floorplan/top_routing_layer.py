# Signal routing allowed on the mesh layers
# Expect: goes above M7

# Let placement route signals up to M9
settings["place.tcl"] += "\nset_routing_layers -signal M2-M9 -clock M4-M7\n"
