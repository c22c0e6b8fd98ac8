# Black box parameters

# Drop the partition's parameters from its instances. The hardened partition
# is built with its defaults, and OpenROAD's Verilog reader rejects a cell
# instance that carries parameters.
setparam -unset PENDING_ENTRIES t:lamprey_channel

# Keep the per-partition copies of the reset flags, clears and half_phase.
# Synthesis would otherwise merge each set into one flop that drives all four
# partitions from the middle of the strip.
setattr -set keep 1 w:*_copy w:channel_half_phase %u {%ci1:+$dff[Q]} {t:$dff} %i

# Keep the name of the ck_mem tree's root net. Flattened without it, the
# net took the name of a lockup latch's clock port.
setattr -set keep 1 lamprey_ecc/w:mem_clock
