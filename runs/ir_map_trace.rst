IR map trace: why the map's VDD drop doubled
============================================

On release 1.2 (run ``make_adopt2``) ``scripts/ir_map.py`` read a worst VDD
drop of 5.80 mV (0.48%), and on the release 1.3 candidate (run
``make_r13c``) 11.20 mV (0.93%). Over the same two databases the sign-off
command's IR check went only from 4.60 mV (0.383%) to 5.01 mV (0.417%). The
rise comes from the layer resistances that the map's grid session gave the
solver, which turn small changes in the candidate's rails into millivolts.
Neither the decaps, the spares nor the load explain it. The sign-off figures
are the right ones, and the map now solves the grid at the kit's
resistances.

Both databases, their full-load activity and their extraction were copied
from the two runs and mapped again on 2 threads with
``flow/trials/ir_map_trace/run_map.sh``. Runs ``ir_trace_adopt2`` and
``ir_trace_r13c`` repeat the two maps to the last digit.

Cause
-----

The solver takes a layer's resistance from the parasitics estimator and uses
the technology's value only when the estimator has none. The power setup
sources the platform's ``setRC.tcl``, and the flow (``flow/layer_rc.tcl``)
stores the same kind of signal-wire fits in the database. Run
``ir_trace_layers`` (``flow/trials/ir_map_trace/layer_values.tcl``) printed
what the solver therefore used, the same on both databases:

.. table:: Layer resistances in the map's grid session (run ``ir_trace_layers``) and in the kit's technology LEF

   ===================  ==========================  ==============
   Layer                Map before the fix          Kit
   ===================  ==========================  ==============
   Metal1               1.367 ohm per square        0.135
   Metal2, Metal3       0.507 and 0.309             0.103
   Metal4, Metal5       0.126 and 0.137             0.103
   Via1 to Via4         2.0 ohm per cut             20
   TopVia1, TopVia2     0.4 and 0.22 ohm per cut    4 and 2.2
   TopMetal1, 2         0.021 and 0.0145            same
   ===================  ==========================  ==============

The sign-off command sets the kit's values in its own session. Note that
runs/ir_trace.rst took the map's session to use them as well, which it did
not.

With Metal1 ten times the kit's value, the worst pin of the map is set by a
single short Metal1 rail. On release 1.2 and on the candidate this is the
rail at y = 1829.5 um, which ends at x = 935.5 um against ``u_bank_ram0``
and reaches the grid only through the via stack at x = 873 um. On the
candidate the rail at y = 854.3 um, between the stacks at x = 1326.8 and
1402.4 um, comes second. The solver's model of these rails has steps of
several millivolts within a few microns (3.3 to 9.7 mV between x = 900.8
and 903.8 um on the candidate). The 25 uW drawn beyond that step cannot
drive it through 3 um of a 0.44 um rail at either value, since even at
1.367 ohm per square it would take 0.7 mA. Sign-off's voltages
show the same steps at about a tenth of the size (0.56 mV at the same
place). Where the steps fall depends on the cells' pin shapes, which the
solver merges into the rail, so the candidate's layout moved them:

- Decaps. Without the 63,396 decaps (run ``ir_trace_r13c_nodecap``) the rail
  at y = 854.3 um drops from 10.6 to 2.1 mV. A decap's VDD pin is the rail's
  own strip plus fingers that end inside the cell, so it cannot change how
  the rail conducts, and all decaps together draw 0.047 mW. The worst pin,
  at y = 1829.5 um, stays at 11.32 mV, because there the steps come from
  cells placed around the locked decaps.
- Spares. Without the 1,430 spare cells (run ``ir_trace_r13c_nospare``) VDD
  stays at 11.20 mV. They draw 0.3 uW.
- Load. The map's sessions draw 74.3 and 75.7 mW (run ``ir_trace_load``,
  ``flow/trials/ir_feed/load_map.tcl``). The rail at y = 1829.5 um carries
  63.8 uW on release 1.2 and 48.3 uW on the candidate, mostly two
  ``sg13g2_buf_16`` clock buffers, so its load fell while its drop doubled.
  The mean VDD drop over all cell pins stayed at 1.90 and 1.93 mV.
- Feed. Both maps feed the same five pads at the same points.

Which figure is right
---------------------

The sign-off figures are right. Solved at the kit's values, the map's worst
VDD pins lie on the same two rails as sign-off's. Fed at the bond pads as
sign-off feeds (runs ``ir_trace_adopt2_pin`` and ``ir_trace_r13c_pin``,
``flow/trials/ir_map_trace/pin_feed.tcl``), the map reads the same drop per
milliwatt. Scaled from its own load to the load of sign-off's session
(64.0 and 65.3 mW), it gives 4.55 and 5.01 mV on VDD against sign-off's 4.60
and 5.01 mV, and 3.61 and 3.51 mV on VSS against 3.63 and 3.52 mV. The VSS
mismatch of 1.7 times per milliwatt in runs/ir_trace.rst likely had the
same cause, since that session used the same layer values, but it was not
repeated on that run's database.

Sign-off's own rise of 0.41 mV lies on the rail at y = 854.3 um, where the
decaps' pins raise the solver's reading without adding any conducting metal,
so part of it is likely the same model step.

Fix
---

``scripts/ir_map.py`` reads each grid layer's resistance from the
platform's technology LEF and hands the values to ``scripts/ir_grid.tcl``,
which sets them for every corner before solving and has the solver print
the values it used. The map fails if the LEF lacks a value for a grid layer
or if any list that the solver prints differs from the kit's.
``tests/ir_map_bad.py`` runs these checks on a good log and on spoilt inputs
(run ``ir_trace_bad``):

.. code-block:: text

   ir_map: FAIL, .../no_metal1.lef gives no resistance for Metal1
   ir_map: FAIL, openroad solved with Metal1 at 1.3673216 ohm, not the kit's 0.135, see ...
   ir_map: FAIL, openroad printed 0 layer resistance lists, fewer than one for each net, see ...
   ir_map_bad: PASS, all 5 cases ended as expected

On the candidate's database the fixed map reports (run ``ir_trace_r13c_kit``):

.. code-block:: text

   ir_map: the solver printed the kit's layer resistances in all 4 of its lists
   ir_map: VDD: worst drop 3.43 mV (0.29% of 1.20 V) over the grid, 3.43 mV at the worst of 192542 cell supply pins, 75.7 mW drawn

The map still feeds each net at the core edge of its pads, so it leaves out
the pads' own supply metal and reads less than sign-off.

.. table:: Worst static drop at full load, typical corner

   ===========================  ===========  ====================  ===============  =======
   Run                          Database     VDD                   VSS              Load
   ===========================  ===========  ====================  ===============  =======
   ``make_adopt2`` (sign-off)   release 1.2  4.60 mV (0.383%)      3.63 mV (0.30%)  64.0 mW
   ``make_r13c`` (sign-off)     candidate    5.01 mV (0.417%)      3.52 mV (0.29%)  65.3 mW
   ``ir_trace_adopt2``          release 1.2  5.80 mV (0.48%)       6.00 mV (0.50%)  74.3 mW
   ``ir_trace_r13c``            candidate    11.20 mV (0.93%)      4.45 mV (0.37%)  75.7 mW
   ``ir_trace_r13c_nodecap``    no decaps    11.30 mV (0.94%)      4.45 mV (0.37%)  75.7 mW
   ``ir_trace_r13c_nospare``    no spares    11.20 mV (0.93%)      5.27 mV (0.44%)  75.7 mW
   ``ir_trace_adopt2_kit``      release 1.2  2.95 mV (0.25%)       2.79 mV (0.23%)  74.3 mW
   ``ir_trace_r13c_kit``        candidate    3.43 mV (0.29%)       2.73 mV (0.23%)  75.7 mW
   ``ir_trace_adopt2_pin``      release 1.2  5.28 mV (0.44%)       4.19 mV (0.35%)  74.3 mW
   ``ir_trace_r13c_pin``        candidate    5.81 mV (0.48%)       4.07 mV (0.34%)  75.7 mW
   ===========================  ===========  ====================  ===============  =======

The ``ir_trace_*`` rows up to ``ir_trace_r13c_nospare`` use the map as it
was, the ``_kit`` rows the fixed map, and the ``_pin`` rows the fixed map fed
at the bond pads.

Not checked
-----------

- How the solver splits the merged rail and pin shapes into the pieces that
  give the steps was not read.
- Sign-off's drop on the candidate without the decaps was not computed.
- The per-instance load of run ``ir_load``, which read five times the drop,
  was not repeated at the kit's values.
- The README still quotes the map's old figures from run ``make_adopt2``,
  and ``runs/ir_map.png`` is still the old map.
