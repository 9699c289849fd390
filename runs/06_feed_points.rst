..
   ==========================================================================
   06_feed_points.rst               East supply pins and stale feed points
   ==========================================================================

#########################################
Run 11: Feed Points of the Frozen Outline
#########################################

1 Finding
=========

The drop analysis of runs 05 to 10 fed each rail at 19 M7 strap columns, from x = 2.8 to 198.3 um, on a die 217.89 um
wide. The M7 pitch of 10.8 um puts one more VSS and VDD pair near x = 208 to 209.6 um, over the capture memory, the
``fb_`` input registers and the ``dac_`` output registers.

2 Cause
=======

The grid has that pair. The final DEF of run 09 holds M7 stripes on both rails east of x = 198 um, over the full core
height, and the LEF abstract gives the VDD one as a pin:

.. code-block:: text

   NEW M7 544 + SHAPE STRIPE ( 209098 531 ) ( 209098 144729 )       (VDD)
   NEW M7 544 + SHAPE STRIPE ( 208010 531 ) ( 208010 144729 )       (VSS)
   RECT  208.826 0.531 209.37 144.729 ;                              (LEF, PIN VDD, M7)

The fault was in the feed points. They were written once by scripts/power_sources.py from a layout of an earlier, narrower
outline and pasted into the sign-off configuration. When the outline was frozen and later widened for the history bound,
nothing compared them with the layout, so the east pair carried no feed point and its 19 um strip was fed only across
M5 and M6 from the column at 198.3 um. The chip's M8 can reach that pair, so the block's supply pins have no hole; the
analysis understated what the chip supplies there and put the worst drop in that strip.

3 Fix
=====

The points that sign-off uses now follow the layout that it judges:

* ``make power-sources`` writes signoff/carillon.power.toml from the final DEF, and the sign-off configuration includes
  that file.
* ``make check-power-sources`` compares the listed points with the final DEF and fails on any missing point or any
  point off a strap. ``make signoff`` runs it before the sign-off command, and CI runs it after the flow.
* The check was seen to fail on the old 19-column list (tests/cases/power_sources_stale.toml), with
  ``VDD: 140 points in the layout, 133 listed, 7 missing``, in ``make check-power-sources-selftest``. The sign-off
  configuration plants the same list as the fault ``stale_feed_points``.

4 Result
========

Run 11 is ``signoff run signoff/carillon.toml --only power,ir`` on the layout of run 09, with 140 points a rail. The
table gives the drop of each rail before (run 10, 133 points) and after, over the whole die and over the east strip
(x of 198.57 um and more), from the sign-off command's voltage reports.

======  ==================  ==================  ==================  ==================
Rail    Worst, before (mV)  Worst, after (mV)   East worst, before  East worst, after
======  ==================  ==================  ==================  ==================
VDD     15.28               13.99               15.28               8.19
VSS     16.56               13.54               16.56               8.51
======  ==================  ==================  ==================  ==================

The sign-off figure fell from 2.37% (16.56 mV) to 2.00% (13.99 mV) of the 0.7 V supply. The worst drop is no longer at
the east edge. doc/drop_map.png (``make drop-map``) shows VDD above VSS, with run 10 on the left and run 11 on the right,
on one colour scale from 0 to 16.6 mV. Power was unchanged at 126.12 mW, and the drop remains an estimate, because the
SRAMs' power is the stated figure of their typical views.
