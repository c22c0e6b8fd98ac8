# Outline figures

# The top's cell and SRAM areas, every flop at its scan twin's size, from
# the top synthesis that the 4.5:1 outline was built on. Both levels size
# the strip from these fixed figures, so that a later change of the top's
# RTL leaves the outline alone and shows only in the top's utilization.
set outline_top_cell_area 4712.1
set outline_sram_area 18960.5
