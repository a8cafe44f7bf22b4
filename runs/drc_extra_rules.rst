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

Release 1.2
-----------

The kit's extra rules ran once on the release 1.2 GDS of the recovery run of
record (build/eco2/flow/final.gds, runs/eco2.rst), with a copy of
signoff/khovsgol_sf_eco2.toml that sets ``[decks] extra_rules = true``, as
``signoff run CONFIG --only drc -j 4 --out build/signoff/eco2_extra_rules``,
on 2026-12-23 from 16:22:23 to 16:43:40 UTC, beside the clean run of the
three configurations:

::

   PASS  drc          3 of 3 items passed, 1274 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x16_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL khovsgol_sf_eco2_extra_rules (not signed off): 1 passed; not run: lock, design, ... (every other check)

The deck item reads "ran 862 KLayout rules", with no marker:
drc_violations 0, and the GDS has every shape and cell of the database.
Density was not checked. The partial verdict is that of a run of one check;
release 1.2's whole sign-off is in runs/signoff_eco2.txt. Release 1.2's
configuration leaves the extra rules out, with its reason.
