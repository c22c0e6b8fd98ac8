channel-signoff-7: SIGNOFF PASS for the partition
=================================================

``signoff run signoff/lamprey_channel.toml -j 6 --out
build/signoff/lamprey_channel_pass`` (no ``--record``; its record check
compares against channel-signoff-6's figures) at commit 26358c8 with the pending rows removed as committed in e5d5ce8, on the
same layout and views as channel-signoff-6 (channel-eco-7), with the two
stale pending rows removed::

  PASS  slack        30 of 30 items passed
  PASS  electrical   13 of 13 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS lamprey_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The layout was built by hand from the ECO's sessions on channel-route-5,
with the center-side pins spread evenly over the east edge; a clean
``make`` now builds the partition from its floorplan with the pin bands,
and that build has not been run or signed off.
