Cell counts and the pending-write setting
=========================================

The planned sizes count placed cells. The table gives the counts at the first
synthesis and the first placement of each level, taken from the flow's
``synth_stat.txt`` and the placement reports (taps and end caps are not
counted).

================= ================ ============== ============ ==============
Level             Run              Synthesized    Placed       Flip-flops
================= ================ ============== ============ ==============
lamprey_channel   channel-place-1  53,708         55,219       14,034
                  (32 entries)
lamprey_channel   channel-place-2  53,708         55,163       14,034
                  (32 entries)
lamprey_channel   channel-place-3  51,862         53,413       13,690
                  (16 entries)
lamprey_ecc       top-place-0      25,216         37,845       7,509
                  (own cells)
================= ================ ============== ============ ==============

Placement adds about 3% to the partition, where every port already has its
pin register, and about 50% to the top, whose port buffers and repair of the
long center-slot wires are added after synthesis.

Prediction
----------

With 32 pending-write entries the block predicts 4 x 55,200 + 37,800 =
258,600 placed cells. Setting ``PENDING_ENTRIES`` to 16 removes 1,846 cells
from each synthesized partition and 1,750 from each placed one, about 7,000
in all, so the block predicts 4 x 53,400 + 37,800 = 251,400. That is the
setting nearest the planned 116,000, and it is the one the design uses.

The difference that remains is not one the parameter can trim. Each
partition holds 13,690 flip-flops (the eight-word host buffer alone is 4,096,
the forward buffer 1,024, the pin registers about 3,700 and the read path
2,600), and ASAP7 scan flip-flops have only an inverted output, which adds
about 8,600 inverters. The corrected planned size, with its reason, is in the
plan's section "Sizes". The design is neither padded nor cut to meet a size.
