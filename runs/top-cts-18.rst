top-cts-18: the top's clock stage padded with cells that scale as the partitions' trees do
=========================================================================================

``make top-route TOP_PARTITION_DB=build/lamprey_channel/final.odb`` on
the current sources, 8 threads: the partition's final views of
channel-signoff-12 (abstract, placement and stitch rebuilt by ``make``),
the clock stage run twice on the same stitched database, first with
commit 3a54529's ``cts.tcl`` and then with commit 81538ec's. A trial of
the second at 6 threads in a separate work tree gave the same figures.

Cause, from top-route-13 and the kit's tables (cell delay at 30 ps of
input slew, SS against FF): the stage balances at SS and pads the top's
branches, about 240 ps at SS, while the partitions' flops sit behind SLVT
BUFx24 feeds and the partitions' SLVT trees::

  cell                 load 2 fF   load 8 fF   (FF delay / SS delay)
  BUFx4_ASAP7_75t_L      0.626       0.592     the padding cell before
  BUFx12_ASAP7_75t_SL    0.677       0.660     the padding cell now
  BUFx24_ASAP7_75t_SL    0.689       0.683     partition feeds
  ICGx4_ASAP7_75t_R      0.553 (5 fF)  0.505 (20 fF)   gated branches before
  ICGx4_ASAP7_75t_SL     0.615 (5 fF)  0.566 (20 fF)   gated branches now
  partitions' trees      0.68 (views: 168.9 / 245.8 ps ck_mem)

Clock stage, from ``reports/cts.txt`` and ``logs/cts_hold.log``::

                                   before (3a54529)   after (81538ec)
  balance buffers                        130                180
  SRAM lead delay buffers                109                145
  FF, ck_mem registers mean            391.6 ps           403.9 ps
      partition ck_mem flops       400.7 to 410.0     402.5 to 409.5
  FF, ck_half registers mean           366.0 ps           381.7 ps
      partition ck_half flops      386.4 to 403.4     390.6 to 402.8
  FF, ck_qtr registers mean            360.6 ps           381.6 ps
  SS, ck_mem skew with partitions       97.8 ps            83.0 ps
  FF hold before repair            -40.4 ps,          -39.5 ps,
                                   tns -7.49 ns       tns -0.81 ns
  endpoints repaired / hold buffers  1,918 / 2,475      547 / 607
  placed cells                        41,899             40,118

The balance targets (ck_mem 609.0, ck_half 600.5 ps at SS) and the
partition pin target (362.9 ps) are unchanged. The top's ck_half
registers still clock 9 to 21 ps before the partitions' flops at FF,
against 20 to 37 ps before.
