..
   ==========================================================================
   eco/README.rst                   Scripts of earlier ECOs and metal changes
   ==========================================================================

###################################
Earlier ECOs and metal changes
###################################

This folder keeps the scripts and the change file of the two releases that were built as a change on a routed layout.
The current release is built by the full flow, which needs none of them, so neither ``make`` nor CI reads this folder.
Each set runs only from a checkout of the commit that the following table names, where it stands under its own path
and its Makefile targets drive it.

===========  ==========  =========================================  ==================================================
Release      Commit      Files                                      Path at that commit
===========  ==========  =========================================  ==================================================
1.2          2f68795     eco_function.tcl                           flow/
                         eco_patch.py, eco_picture.py,              scripts/
                         frozen_except.py
1.4          44dd718     metal_db.tcl, metal_pins.tcl,              flow/
                         metal_route.tcl, revision3.change
                         metal_change.py, change_picture.py         scripts/
===========  ==========  =========================================  ==================================================

Release 1.2 is revision 2 as a functional ECO on the routed layout of release 1.1, and release 1.4 is revision 3 in
spare cells and metal alone on the routed layout of release 1.3. ``make`` in a fresh checkout of each commit rebuilds
the start layout and applies the change.
