top_02_stitch_repair: repair after scan stitching
=================================================

Global placement without routability mode finished in 387 iterations. The next step, in the
same session, stitched the scan chains, buffered the ports and ran ``repair_design``. It made
no progress in 15 minutes: every repaired net updated the whole timing graph, and the single
``scan_en`` net of 5,413 loads was reduced to a pi model again after every buffer.

Decision: placement runs in two sessions, global placement with stitching and port buffers
first, repair and legalization second. ``scan_en`` is split into 20 um tiles, one BUFx4 for
each, before repair.
