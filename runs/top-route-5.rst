top-route-5: the top's global route over the partitions' pin bands (exploratory)
================================================================================

A trial of the pin bands of commit b25a396 at the top's global route,
without routing the partition again: the partition's floorplan was run
alone to place the new pins, and a copy of channel-route-5's abstract was
patched with the new pin positions (a script in the trial's build folder,
not committed). The top then ran from floorplan through the clock stage and
the first routing session on that abstract, with ``route.tcl`` keeping the
clock nets' non-default rules. 5 threads, so its placement differs from
make's.

=========================================== ======= ===== ===== ===== ========
Run                                         Rules   M2    M4    M6    Total
=========================================== ======= ===== ===== ===== ========
top-route-4, old pins                       off     274   252   647   1,174
same database, global route again           off     272   207   621   1,101
pin bands, global route only                kept    303   234   766   1,303
pin bands, global route only                off     345   251   826   1,422
pin bands, full run (r2)                    kept    288   284   831   1,403
=========================================== ======= ===== ===== ===== ========

With the rules kept the router took six minutes and gave no GRT-0273,
which had stopped top-route-1 and -2. After repair at global route (r2)::

  slow setup worst slack -220.3 ps, tns -599.3 ps
  fast setup worst slack -136.7 ps, tns -136.7 ps
  slow hold  worst slack  -84.4 ps
  fast hold  worst slack -106.4 ps, tns -28,723 ps

The overflow is all horizontal, over the inner partitions and in the port
bands beside them. Over a block the global router counts only half of the
layer above the block's highest obstruction, 4 of the 8 or 9 M6 tracks of
a gcell, about 870 across an inner partition, against the 949 nets of the
outer partition's buses (the plan's "Partition pins" counts 2,033 free
tracks). A small test design built from the partition's LEF showed the
halving. No pin placement can therefore bring this count to zero; the
detailed router has every track, and on top-route-3 it cleared 534 M6
overflows and left no marker. Three trials were rejected: the partitions
treated as covers in global routing (overflow 205, but 851 of u_channel1's
977 center-side pins were then reached through vias inside the partition),
an M6 adjustment of -1.0 (3 overflows by the router's count, 12,773 gcell
edges over the real tracks by a separate count), and ``-use_cugr`` (44,895).
In the port bands, placement legalizes the outer buses' repeaters: 206
pw_req repeaters stand in the north band (``place.tcl`` was not changed).
