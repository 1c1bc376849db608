Worst paths of two databases: runs compare_self_adopt2 and compare_base_adopt2
==============================================================================

``scripts/compare_paths.py`` times two routed databases in every mode
(func, bist, shift) and corner (slow, typ, fast) and writes the worst setup
and hold slack of each endpoint group side by side, with the difference, as
a reStructuredText report. Groups are formed by unit (the instance prefix
under ``u_core``) and by kind of endpoint. It is a comparison, not a check,
and it exits nonzero only when an input cannot be read, a session fails or
a group has endpoints of a check on one side and none on the other.

Use
---

To compare the next release with release 1.2, give each side its signed-off
database and the folder of SPEF files that sign-off extracted from it:

::

   R1=/path/to/release_1.2/build/flow; R2=/path/to/next/build/flow
   $PYTHON_EXE scripts/compare_paths.py \
     --before $R1/results/ihp-sg13g2/ofdr_chip/eco/6_final.odb \
     --before-spef $R1/signoff_all/signoff/parasitics --before-name release_1.2 \
     --after $R2/results/ihp-sg13g2/ofdr_chip/eco/6_final.odb \
     --after-spef $R2/signoff_all/signoff/parasitics --after-name next \
     --report compare.rst --work build/compare --jobs 3

A folder is searched for one ``slow_*.spef``, ``typ_*.spef`` and
``fast_*.spef``. You can give ``CORNER=FILE`` instead, once for each corner.
``--modes`` and ``--corners`` narrow the runs, and ``--reuse`` writes the
report again from the slack lists of an earlier run in ``--work``. Each mode and corner of each
side is timed by ``scripts/endpoint_slacks.tcl`` in an openroad session of
its own on one thread, because with several corners loaded the fast corner
takes slow delays. ``--jobs`` sets how many sessions run at once.

Each session reads the corner's Liberty views as sign-off does (standard
cells from the platform, pads and SRAMs from the kit), the database, the
mode's SDC sourced from the repository's root with ``SIGNOFF_MODE``,
``SIGNOFF_CORNER`` and ``SIGNOFF_ROLE`` set, and the SPEF once the
constraints are in. Clocks are propagated, and the analysis is on-chip
variation with recovery, removal and clock-gating checks. The 5% derates
come from the SDC files. Every endpoint with a finite setup or hold slack
is listed with its unit and kind.

.. table:: Endpoint kinds

   ====================  ==================================================
   Kind                  Endpoints
   ====================  ==================================================
   register data pin     inputs of cells that have a register clock pin,
                         other than their reset pins
   register reset pin    ``RESET_B`` and ``SET_B`` (recovery and removal)
   SRAM macro pin        pins of the SRAM macros
   clock-gate enable     pins of the ``*lgcp*`` clock-gate cells
   output port           top-level output ports
   pad pin, other        pad cell pins and anything else, such as a
                         clock-gating check on a plain gate
   ====================  ==================================================

Output ports form the unit ``(output ports)``. Cells outside the named units
(the clock-gate cells ``_1838xx_``, for example) form ``(top level)``.

Runs
----

Both runs read run ``make_adopt2``'s databases, with 3 sessions at once
(under 2 min each).

``compare_self_adopt2``
   The signed-off database (``eco/6_final.odb``) and sign-off's SPEF files
   on both sides. Every difference is +0.000, and the worst figures equal
   sign-off's for func at the slow corner (setup +0.130, hold +0.136 ns)
   and the release's hold (+0.026 ns at the fast corner).

``compare_base_adopt2``
   Before: the routed flow database before the repair rounds
   (``base/6_final.odb``), with the slow SPEF of the round ``slow_func``,
   the flow's nominal ``base/6_final.spef`` for typ, and a fast SPEF made
   by ``flow/extract.tcl`` at 0.88 times nominal. After: the signed-off
   database with sign-off's SPEF files.

.. table:: Run compare_base_adopt2, worst slack in ns (difference is after minus before)

   =====  ======  ==========  ===========  ==========  =========  ==========  ==========
   Mode   Corner  Setup base  Setup after  Difference  Hold base  Hold after  Difference
   =====  ======  ==========  ===========  ==========  =========  ==========  ==========
   func   slow    -1.164      +0.130       +1.294      +0.091     +0.136      +0.045
   func   typ     -0.033      +0.505       +0.538      +0.058     +0.120      +0.062
   func   fast    -0.048      +0.318       +0.367      +0.006     +0.026      +0.020
   bist   slow    -1.164      +0.130       +1.294      +0.091     +0.136      +0.045
   shift  slow    +13.714     +12.917      -0.796      -1.436     +0.251      +1.687
   shift  fast    +19.522     +19.200      -0.323      -0.747     +0.026      +0.773
   =====  ======  ==========  ===========  ==========  =========  ==========  ==========

In func at the slow corner the setup miss of ``u_interp_b`` (-1.164 ns, run
``trace_interp_b``) became +0.130 ns, still the design's worst. The repairs
spent setup elsewhere: ``u_adc_capture`` went from +3.454 to +1.445 ns,
``u_align_ram`` from +4.005 to +1.775 ns and ``u_spi_slave`` from +2.326
to +0.622 ns. Before the repairs the shift mode's hold misses lay on
register data pins (-1.436 ns at the slow corner) and clock-gate enables
(-0.160 ns).

Limits
------

- bist mode reads ``constraints/bist.sdc``, which sources the functional
  constraints, so its figures equal func's.
- The base's SPEF files come from the flow's extraction, which keeps the
  via resistances that the database holds, while sign-off sets its own. Its
  figures are therefore close to, not equal to, what sign-off would give
  on that database.
- The script reads a database, not the netlist ``eco/6_final.v``.
- A session that fails stops the script (tried with a truncated SPEF). A
  group empty on one side was not met on these inputs. With ``--reuse``,
  which reads the slack lists already in ``--work``, that exit was seen on
  a copy of run ``compare_base_adopt2``'s lists with the SRAM macro pins
  taken out of one side: the report listed the group for setup and hold,
  and the script ended with status 1.
