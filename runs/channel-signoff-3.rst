channel-signoff-3: the partition on the 4.5:1 outline, without its ECO
======================================================================

``signoff run signoff/lamprey_channel.toml -j 10`` (no ``--record``) in a
clean worktree of commit 8f6ee3b, on the partition of channel-route-4.
Its ECO stops at DRT-1231 (channel-eco-4), so the routed database was
copied in place of ``eco.odb`` by hand before ``finish.tcl`` and the
three timing views ran. The run took 17 minutes.

::

  SIGNOFF FAIL lamprey_channel (not signed off): 20 passed; failed: gatesim, rtl, constrained, record; open: slack, clocks, electrical
  figures: die_area_um2=16638 cell_area_um2=9361.9 power_mw=18.89 setup_slack_ns=-0.072771 hold_slack_ns=-0.046772

============== ==================================================================
Check          Result
============== ==================================================================
gatesim, rtl   nothing fails any more under their pending rows (commit 014f7fc's
               reset-qualified checks and packed arrays), so the rows are removed
goals          die area 16,638 um2 against 16,750 um2
drc, lvs, ir   pass
constrained    9 scan links from ck_mem to ck_half flops lose their crossing
               bound under the functional mode's false path to every SI pin
record         the figures differ from channel-signoff-2's record (rebuilt
               layout, no ECO, the SI false path widens the exceptions)
slack          setup -53.5 ps at SS (pw_rd_data into u_pending_port.read_data),
               output setup -72.8 ps (scan_out[14], now timed in this mode),
               hold -20.9 ps at FF
clocks         clock slew 64.3 ps at TT on one pin
electrical     data slew over 320 ps on 40 pins at SS
============== ==================================================================

Each remaining miss is listed in ``signoff/pending``. The partition passes
DRC, LVS, IR and its outline goal on the 4.5:1 outline.

.. image:: channel-route-4.png
