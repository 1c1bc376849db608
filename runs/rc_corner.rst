Trial rc_corner: layer values scaled to each corner
===================================================

The repair after global route estimates wire capacitance from the layer
values of ``flow/layer_rc.tcl``, which were fitted to the nominal extraction.
Sign-off and the repair rounds take the slow corner at 1.12 times nominal
capacitance, so the repair judged long nets about 12% light at the corner it
repairs. In releases 1.2 and 1.3 that left ``u_interp_b``'s nets round
``u_align_ram`` short of setup once routed (runs/trace_interp_b.rst).

Trial ``rc_corner`` (``flow/trials/rc_corner/layer_rc.tcl``) sets the layer
values per corner, 1.12 times the fit at the slow corner and 0.88 times at
the fast one, and nothing else. It ran the global route and detailed route
steps on run ``make_r13c``'s clock tree database (``4_cts.odb``) on 4
threads, beside that run (``flow/trials/rc_corner/route_trial.sh``). Both
routed databases were then extracted at the slow corner (``flow/extract.tcl``, 1.12 times nominal) and timed in
functional mode at the slow corner.

.. table:: Routed flow databases before the repair rounds (slow corner, func)

   ====================================  =======================  =======================
   Figure                                ``make_r13c`` (release)  ``rc_corner``
   ====================================  =======================  =======================
   repair after global route, start      -3.163 ns, 171 ends      -3.966 ns, 280 ends
   repair after global route, end        +0.033 ns (RSZ-0062)     +0.271 ns
   worst ``adc_clk`` end point, routed   -0.009 ns               +0.73 ns
   ``part_low[22]``, routed              -0.009 ns               +1.00 ns
   worst ``out_clk`` end point, routed   -0.19 ns                -0.22 ns
   wire                                  2,444,229 um            2,446,575 um
   decaps                                63,396                  63,357
   detailed routing passes               24 (four antenna loops)  11
   ====================================  =======================  =======================

With the slow corner's capacitance, the repair saw the interpolator paths
0.8 ns worse and met its 0.2 ns margin on all 280 end points, with 16
sizings and 4 buffers. Routed, the ``adc_clk`` paths gained 0.74 ns. The
bus paths to ``out_data`` are left to the port clock step of the repair
rounds in both, and read alike.

The change is not in release 1.3. Its clean run, ``make_r13c``, had passed
the route when the trace found the cause, and a second clean run takes
three and a half hours. It stays under ``flow/trials/rc_corner`` for the next release, where
it needs its own clean run: the repair rounds, hold and the electrical
checks were not run on it.
