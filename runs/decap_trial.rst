Decap cells among the fillers
=============================

Up to commit 7d225a4 the route stage filled the rows after detailed routing with the plain
filler cells only, on the grounds that the kit's decap cells break its Metal1 rule M1.b. No run
record showed it, so the layout of 7d225a4 was routed once more with the decap cells added to the
filler list, placed after detailed routing as before, and checked.

Trial
-----

The change was one line in a scratch copy of the route stage (``sg13g2_decap_*`` beside
``sg13g2_fill_*`` in the filler list). Filling put 9,267 ``sg13g2_decap_4`` and 2,337
``sg13g2_decap_8`` cells into the routed rows. Two checks were run on the result:

* the kit's KLayout DRC deck, Metal1 table only (``run_drc.py --table=metal1 --no_density``, 158 s
  on four parts), on the merged GDS,
* the sign-off command's router check (``signoff run ... --only routing``).

Both were clean. From the DRC log::

    Executing rule M1.a
    Executing rule M1.b
    Executing rule M1.e
    Executing rule M1.f
    Executing rule M1.g
    KLayout DRC Check Passed: No DRC violations detected in the layout.

The router check passed with its only note on non-default-rule nets held to the LEF's spacing.

Cause
-----

The fault could not be reproduced on this layout, with this layout's rails and track grid. A decap cell
has Metal1 in its body (the supply fingers of its capacitor), where a plain filler has only the
rails, so a wire that the router laid over an empty site can end up next to that metal once the
site is filled. In this layout no Metal1 wire came close enough. Nothing in the rail width or grid
was found to cause the fault, and it would depend on where the router happens to use Metal1.

Fix
---

The decap cells now go in with the fillers ahead of each detailed route, in the route stage and
in the ECO stage (flow/fill.tcl), so the router sees their Metal1 as obstructions and keeps its
own wires clear of them. Fillers are taken out before each repair that needs free sites and put
back before the route that follows. On commit ff8849f the route stage placed 9,186
``sg13g2_decap_4`` and 2,388 ``sg13g2_decap_8`` cells, the router ended with 0 violations, and
the sign-off router check passed. The whole sign-off DRC on the released layout is recorded in
its own run record.

Not analysed
------------

Dynamic drop was not analysed, so the benefit of the decap cells is not measured. Static drop
(the sign-off ``ir`` check) does not count them.
