# Black box parameters

# Drop the partition's parameters from its instances. The hardened partition
# is built with its defaults, and OpenROAD's Verilog reader rejects a cell
# instance that carries parameters.
setparam -unset PENDING_ENTRIES t:lamprey_channel
