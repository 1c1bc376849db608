Grid current trace: the VSS Metal1 segment at 49%
=================================================

On release 1.3 (run ``make_r13d``) ``scripts/grid_current.py`` reads its
worst part on a VSS Metal1 segment 0.26 um wide at (536.1, 1266.1) um, at
0.677 of 1.385 mA/um (49% of the 105 C limit). On release 1.2 (run
``grid_current_adopt2``) the worst Metal1 part was 18% (VDD) and the VSS
Metal1 part 16%. The grid has not changed, and no via or strap is missing.
The rise comes from how the grid solver models the decaps' supply pins, so it
is not a current that the metal carries. No metal-only patch was written,
because there is nothing in the grid to patch.

All figures below are from run ``grid_current_trace``, made with the scripts
in ``flow/trials/grid_current_trace`` on 1 to 3 threads. The databases of
both releases (``results/.../eco/6_final.odb``) were only read.

Cause
-----

The solver merges every shape of a net on one layer, rail and cell pins
alike, and cuts the result into rectangles that it joins node to node. Each
cell pin also gets a node of its own, which is tied to the centre of every
rectangle of the pin through a fixed 1 milliohm connection. Those connections
are left out of the solver's current file. A ``sg13g2_decap_8`` has six
Metal1 rectangles on VSS (the rail strip and five fingers), so the 93,284
decaps lay a chain of near-zero bridges along every rail they sit on. The
model's rail then carries grid current between straps, mostly through the
bridges, and where the chain has a gap the whole current must cross real
metal.

At (536.1, 1266.1) that gap lies between ``DECAP_238_343`` and
``DECAP_238_350``, inside the delay cell ``hold16002``
(``sg13g2_dlygate4sd3_1``, MX at 532.80, 1262.52). The segment is the VSS
finger of that cell (x = 535.93 to 536.19 um, 0.26 um wide) where it joins
the 0.44 um rail, so the script divides by 0.26 um and applies the 0.36 mA
narrow-line limit. On release 1.2 the rows there held fillers, whose VSS pin
is the rail strip alone and so bridges nothing.

Evidence
--------

The special wires and vias of VDD and VSS are the same in both databases,
116,766 shapes whose sorted lists are identical (``grid_shapes.py``). The
rail at y = 1266.30 um is one FOLLOWPIN from x = 353.16 to 1887.00 um, and it
reaches the strap at x = 532.96 um through the same stack of 14-cut vias in
both releases.

The cell's own load cannot drive the segment. ``hold16002`` draws 1.375 uW
(1.15 uA) in sign-off's load, against 1.360 uW for ``hold16085`` in its place
on release 1.2, and the decaps draw nothing. The Via1 branches of the rail
within 20 um carry 0.013 mA in all. The sign-off current file of release 1.3
shows the rail branch crossing x = 515, 529, 540 and 555 um at 0.0000 mA,
yet the one crossing x = 536.1 um at 0.1759 mA:

.. code-block:: text

   near_point: largest Metal1 branch 0.1759 mA from (535.995, 1265.985) to (536.190, 1266.300)
   near_point: rail at x = 529.0: 1 branches cross, 0.0000 mA
   near_point: rail at x = 536.1: 1 branches cross, 0.1759 mA
   near_point: rail at x = 540.1: 1 branches cross, 0.0000 mA

The rest of the current runs through the hidden pin bridges. The solver's
network grew from 465,086 to 1,078,401 VSS resistors, and 254 Metal1 branches
now exceed 0.1 mA, against none on release 1.2 (largest 0.0695 mA).

To separate the pins from the metal, ``pin_model.tcl`` solved the VSS grid
again at the kit's layer resistances, fed at the pad pins, with 54 mW spread
over the logic cells by area. The load is not sign-off's, yet it gives the
same rail current on release 1.2 (0.0099 against 0.0105 mA) and a similar
one on release 1.3 (0.1553 against 0.1759 mA).

.. table:: Current in the segment at (536.1, 1266.1) um, VSS, run ``grid_current_trace``

   ===============================  ==========  =================  ========================  ===================
   Case                             Segment     Share of 0.36 mA   Largest Metal1 branch     Branches > 0.1 mA
   ===============================  ==========  =================  ========================  ===================
   Release 1.2, sign-off solve      0.0105 mA   2.9%               0.0695 mA                 0
   Release 1.3, sign-off solve      0.1759 mA   48.9%              0.1759 mA (this one)      254
   Release 1.2, plain load          0.0099 mA   2.8%               0.0513 mA                 0
   Release 1.3, plain load          0.1553 mA   43.1%              0.1553 mA (this one)      99
   Release 1.3, decap pins off      0.0100 mA   2.8%               0.0469 mA                 0
   Release 1.3, decap metal kept    0.0005 mA   0.1%               0.0499 mA                 0
   ===============================  ==========  =================  ========================  ===================

In the last case the decaps' pin rectangles stay on VSS as plain wires, so
the Metal1 is exactly that of release 1.3 and only the decaps' pin nodes are
gone. The segment then carries almost nothing, so the bridges alone raise
it. Real metal joins a decap's fingers only through the rail, and the
current in silicon is that of the rows of the last two cases, about 3% of the
limit or less.

Reproduce the cases with ``flow/trials/grid_current_trace/run.sh`` and the
two databases, and the sign-off lines with ``near_point.py`` on each run's
``signoff_all/signoff/ir/VSS.current.csv``. ``near_point.py`` fails on a
missing file and on a file without the solver's header, as tried once on
each.

Not checked
-----------

- The VDD Metal1 part also rose (23% on ``make_r13c``, 27% on
  ``make_r13d``, 0.26 um wide at 371.5 um). It likely has the same cause,
  but the VDD grid was not solved here.
- The 23% of the first candidate was not traced on its own database.
- ``scripts/grid_current.py`` still rates the solver's branches inside pin
  shapes as grid segments, so its Metal1 figure on release 1.3 overstates
  the current that the rails carry. Rating only the branches on grid wires,
  or solving with the decaps' pin nodes removed, would read the grid
  itself. Neither was done, and the sign-off figure stands as reported.
- The plain load leaves out the SRAMs and pads, and it was used only to
  compare cases with each other.
