flow-1: first placement of the full RTL
=======================================

The first run of the whole RTL through ``make place`` stopped in the place
stage at the legality check after detailed placement::

   [WARNING DPL-0004] Placed in rows check failed (1388).
   [ERROR DPL-0033] detailed placement checks failed.

All 1,388 failures were endcaps (``PHY_EDGE_ROW_*``) at x = 35.42, 72.36,
167.51 and 204.44 um, that is at the row ends beside the four bank pin
edges. Those rows lay under the 4 um blockages along the pin edges, which
were partial blockages at 50% density. The detailed placer treats such a
blockage as blocked rows, so the endcaps that tapcell had put there count
as outside any row.

The blockages are now soft: global placement keeps them free for the wires
that turn at the pin edges, and the legalizer and repair may still use them.
Global placement itself reached WNS -92.4 ps and TNS -1,649.3 ps at SS
before repair.
