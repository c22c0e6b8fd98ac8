run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
channel-cts-1,lamprey_channel,cts,,,-26.3,,,69157,10145.7,chains stitched by location; 11435 hold buffers
channel-cts-2,lamprey_channel,cts,-55.9,-169.7,-8.4,,,62250,9608.4,chains reordered by clock leaf; pw_rd_valid drives a clock gate enable from its pin
channel-cts-3,lamprey_channel,cts,-56.2,-128.1,-8.4,0,,60829,9426.5,scan_en buffer tree built before global route; 5468 hold buffers
