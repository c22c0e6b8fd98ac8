# Snapshots

Generated files, written by `make channel-snapshot` or `make top-snapshot`
(`mk/snapshot.mk`, `flow/common/snapshot.tcl`); not to be edited. A plain
`make` never reads them: it rebuilds every level from its sources.

`lamprey_channel/` holds the partition's routed database from run
channel-route-11 (`make channel-snapshot CHANNEL_SNAPSHOT_STAGE=routed`):
the DEF (`layout.def.gz`), the placement statuses and dont_touch flags
that DEF doesn't carry (`attributes.txt`), the database's facts
(`facts.txt`), the scan chain list, the router's report (no marker) and a
checksum of each net's extracted capacitance. That route ran at 12 threads; the
partition's stages are now pinned at 6, so a plain `make` routes the
partition again and doesn't give this database back.

`make channel-restore` rebuilds `build/lamprey_channel/routed.odb` from it,
stops unless the database writes the DEF back, gives the same facts and
the same capacitance on every net, and then runs the partition's ECO, fill and
views (`make channel-views`) from there.
