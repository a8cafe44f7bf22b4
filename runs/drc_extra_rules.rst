DRC with the kit's extra rules
==============================

Sign-off leaves the kit's extra DRC rules out of a release of over 10,000
cells, so no release 1.0 run had them. They were run once on the release 1.0
GDS (the pass of record, build folder flow9e), with a copy of the release
configuration whose files point at that folder and which adds
``[decks] extra_rules = true``, as
``signoff run CONFIG --only drc -j 4``, on 2026-12-22 from 14:22:59 to
15:10:05 UTC.

::

   PASS  drc          3 of 3 items passed, 2821 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x16_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

The deck item reads "ran 862 KLayout rules" (the main deck, the well rules and
the six parts of the extra rules), with no marker: drc_violations 0. Density
was not checked in this run. Release 1.1's configuration
(signoff/khovsgol_sf_eco1.toml) sets extra_rules, so that its sign-off runs
them on the release 1.1 GDS; that run has not been made yet.
