top-cts-5: the div_sync register on a branch of its own
========================================================

``make top-cts`` as top-cts-4, with the ``div_sync`` register
(``u_clock_root.div_sync_seen``) taken off the register tree and hung on
the ck_mem root through delay buffers, to the middle of the window that its
port budget and the divider leave (``cts.tcl``). On 8 threads; make rebuilt
the chain from the abstract, because the abstract's copy of the partition
LEF kept the source's time in whole seconds and read as older than it
(``abstract.tcl`` now dates the copy).

Figures
-------

From ``reports/cts.txt``::

  div_sync register: 13 delay buffers, clock at 527.6 ps slow (target 530.4), 284.0 ps fast
  after setup repair
    ck_mem  slow registers  insertion  824.7 ps, earliest  526.5, latest  897.8, 5303 registers
    ck_mem  slow partition flops from  823.1 to  844.4 ps
    ck_half slow registers  insertion  825.6 ps, earliest  800.7, latest  980.7, 2480 registers
    ck_qtr  slow registers  insertion  822.2 ps, skew 36.0 ps, 434 registers
  after setup repair, functional mode (both corners in one session)
    slow setup worst slack -19.3 ps, tns -19.3 ps
  before hold repair, fast corner alone
    setup worst slack 174.8 ps
    hold  worst slack -165.3 ps, tns -43226.4 ps
  after hold repair, fast corner alone
    hold  worst slack 2.3 ps, tns 0.0 ps
  placed cells 42810

The path from the register into the divider, -157 ps in top-cts-4, is no
longer the worst. The earliest ck_mem register is now the ``div_sync``
register itself, on purpose; the top's skew figures therefore include it,
the four ``channel_half_phase`` flops and the late gated ck_half branches.
Insertion is unchanged at about 825 ps against 590 ps.
