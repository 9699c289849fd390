..
   ==========================================================================
   19_model_flat.rst                Timing models against a flat reading
   ==========================================================================

########################################
Timing Models Against a Flat Reading
########################################

1 The Earlier Figure
====================

The integration notes of release 1.0 (doc/interface.rst, section 5.8) said that the Liberty models followed a flat
reading of the block's netlist and parasitics without derate to within 6 ps. ``git log -S 'within 6 ps'`` finds that
sentence only in the commit that wrote the notes (e1de12a), and ``git log -S 'flat reading'`` only in later edits of
the README and the notes. No script, make target or run record of the repository holds such a reading:
runs/09_release.rst has none, and ``scripts/chip_read.tcl`` (``make views-check``) times the committed views alone.
How the figure was made could therefore not be found, and it could not be repeated.

2 The Target
============

``make model-flat`` makes the comparison repeatable. A chip top (tests/cases/model_flat_top.v) holds the block and an
LVT register at one port of each interface: ``layer_data[0]``, ``layer_data[127]``, ``layer_valid[0]``,
``fb_data[0]``, ``fb_valid`` and ``tx_hold`` on ``clk``, ``ahb_hsel``, ``ahb_haddr[0]`` and ``ahb_hwdata[31]`` on
``hclk``, and registers that capture ``dac_data[0]``, ``dac_data[127]``, ``dac_valid``, ``layer_ready[0]``,
``ahb_hrdata[0]`` and ``ahb_hreadyout``. ``scripts/model_flat.tcl`` reads it in OpenSTA at SS and at FF, one session
each, once with the block as its Liberty model (``MODEL_FLAT_VIEWS``) and once as its netlist and SPEF
(``MODEL_FLAT_NETLIST``, ``MODEL_FLAT_SPEF``, by default the ones that ``make views`` writes). Both readings take the
clocks and uncertainty of the views' SDC at the chip's ports, propagated, with ``scan_en`` at 0 and no derate.
``scripts/model_flat.py`` then compares the setup and hold slack of each path. A missing report, path or line fails,
and so does a difference over ``MODEL_FLAT_LIMIT`` (6 ps, the figure of the notes).

Read under a chip top, the timer left the block's port nets without parasitics (the input pin of ``tx_hold`` loaded
its driver with 0.38 fF in place of the 10.1 fF of its wire). ``model_flat.py ports`` therefore writes each port net
of the block's SPEF again as a net of the chip top, with the chip register's pin in place of the port, and the flat
reading reads it after the block's SPEF.

``make model-flat-selftest``, now a CI step, requires a model without the input ports
(tests/cases/chip_block_no_layer.lib) to stop the model reading and the comparison to refuse a folder without
reports.

3 Results
=========

The target was run on the committed views of release 1.1 (commit 727cc5d) with the final netlist and SPEF of its
rebuild (the one of runs/17_stage_timing.rst), and on the views of release 1.0 (commit b81cbf2) with those of run
26a. It failed on both. The table gives the range of the model's slack less the flat slack in ps over the paths of
each kind, and the last column the models of release 1.1 written again without derate (section 4).

==========  ============  ======  =================  =================  =================
Corner      Paths         Check   Release 1.0        Release 1.1        1.1 without derate
==========  ============  ======  =================  =================  =================
SS          inputs (9)    setup   -17.26 to -7.20    -17.85 to -8.17    -1.00 to -0.10
SS          inputs (9)    hold    -17.45 to -6.31    -17.65 to -7.26    +0.04 to +1.31
SS          outputs (6)   setup   -0.51 to -0.03     -0.29 to -0.12     -0.29 to -0.12
SS          outputs (6)   hold    -0.08 to +0.15     -0.26 to 0.00      -0.26 to 0.00
FF          inputs (9)    setup   -10.40 to -4.42    -10.79 to -5.13    -1.15 to -0.04
FF          inputs (9)    hold    -9.97 to -3.30     -10.09 to -3.54    -0.18 to +1.67
FF          outputs (6)   setup   -0.33 to -0.01     -0.34 to +0.06     -0.34 to +0.06
FF          outputs (6)   hold    -0.14 to +0.02     -0.07 to -0.01     -0.07 to -0.01
==========  ============  ======  =================  =================  =================

Lines of the release 1.1 run follow.

.. code-block:: text

   corner  path     port              check      model       flat  model-flat  register inside the block
   SS      input    layer_data[0]     setup     667.78     685.36      -17.58  u_carillon/g_layer[0].u_layer_buf.data_pin_q[0]$_DFF_P_/D
   SS      input    layer_data[0]     hold      -90.53     -73.07      -17.46  u_carillon/g_layer[0].u_layer_buf.data_pin_q[0]$_DFF_P_/D
   SS      output   dac_data[0]       setup     226.60     226.76       -0.16  u_carillon/g_chain[0].u_farrow.dout_q[0]$_SDFF_PP0_/QN
   largest difference 17.85 ps over 60 paths (slack in ps; model-flat is the slack that the model gives over the flat reading)
   MODEL FLAT FAIL: 17.85 ps over the limit of 6 ps

4 Cause and Fix
===============

The outputs agree within 0.51 ps, and every input path loses slack in the model on setup and hold alike, about 5% of
the block's clock tree and input path. The model writer carried the SDC's derate (0.95 early and 1.05 late) into the
setup and hold arcs of the inputs, and not into the clock-to-output or clock-tree arcs. A flat reading with the
block's derates put in by hand confirmed it, because the inputs then came within 6.3 ps of the models and the outputs
moved 10 to 23 ps away from them.

``flow/timing_model.tcl`` now removes the derate before it writes each model (commit 08bcfc4), as the integration notes
ask, since the chip applies its own derate over the block's arcs. Written again from the final database of the
release 1.1 rebuild with the committed views' SDC, the script of 727cc5d gave the committed models byte for byte below
their first line, and the fixed script gave models that follow the flat reading within 1.67 ps (last column above),
which passes the 6 ps limit.

The committed models of releases 1.0 and 1.1 still carry the derate in their input arcs, so a chip that applies its
own derate over them counts it twice on the inputs: up to 17.9 ps of setup and hold slack at SS and 10.8 ps at FF.
doc/interface.rst (section 5.8) now says so. The models of the next ``make views`` are written without it, which also
changes the input slacks of ``make views-check``. Until the views are committed again (``make release-views``), the
committed models no longer equal those of a fresh ``make views``, which the sign-off's rebuilt check compares.

The committed views of release 1.2, written from the layout of run 36 (commit 2f68795), follow the flat reading of
that layout's netlist and SPEF within 1.69 ps over the 60 paths at SS and FF (the layout of run 33 gave the same) (``make model-flat``, MODEL FLAT PASS
against the 6 ps limit).

5 Not Done or Not Checked
=========================

The models of release 1.1 were not committed again, and ``make views-check`` was not run on the fixed models. The
comparison covers 15 ports, one or two of each interface, in functional mode; the reset pins, the scan ports and the
shift mode are not compared, and there is no TT model. The flat reading uses the flow's SPEF, not the sign-off's
extraction, and runs in OpenSTA, where sign-off runs OpenROAD. The run for the views of release 1.2 is left to that
release.
