# Snapshots

Generated files, written by `make channel-snapshot` or `make top-snapshot`
(`mk/snapshot.mk`, `flow/common/snapshot.tcl`); not to be edited. A plain
`make` never reads them: it rebuilds every level from its sources.

`lamprey_channel/` holds the partition's final database from run
channel-route-11 and its ECO (`make channel-snapshot`): the DEF
(`layout.def.gz`), the placement statuses and dont_touch flags that DEF
doesn't carry (`attributes.txt`), the database's facts (`facts.txt`), the
scan chain list and the checksums of its hand-off views. That build ran at
12 threads; the partition's stages are now pinned at 6, so a plain `make`
routes the partition again and doesn't give this database back.

`make channel-restore` rebuilds `build/lamprey_channel/final.odb` and
`final.gds` from it, stops unless the database writes the DEF back and
gives the same facts, writes the views again and stops unless they match
their checksums.
