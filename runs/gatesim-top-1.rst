gatesim-top-1: the top's gate-level runs after the reset fixes
===============================================================

``signoff run signoff/lamprey_ecc.toml --only gatesim -j 3`` on the top
synthesized from the RTL of commit 1d5ff52, with the final netlist still
that of top-route-3 (the top has not been routed since)::

  OPEN  gatesim      22 of 24 items passed, 367 s
        fail final/test=reset_mem: fails from seed1, seed2, seed3, ones: ... channel 0 parked 00009031 in slot 3, which still holds ...
        fail final/test=reset_qtr: fails from seed1, seed2, seed3, ones: ... channel 0 parked 00009030 in slot 13, which still holds ...

Every run of the synthesized netlist passes from every start. The two
failures are in the old final netlist, which predates the RTL fixes of
commits 014f7fc (parked slots across ``rst_mem_n``) and 1d5ff52 (the
sideband queue's emptying at ``rst_qtr_n``). They are the faults those
commits fixed, and they go once the top is routed again.
