Accuracy search of the CORDIC and the interpolator (run ``accuracy_search``)
============================================================================

``python3 scripts/accuracy_search.py --jobs 4`` (424 s) implements the
documented CORDIC and Farrow arithmetic in NumPy, checks it against the
models first (100,008 CORDIC inputs and 100,001 Farrow cases per setting,
every one equal), and then searches. It gives the figures of the front end's
section "CORDIC" and the interpolator's section "Arithmetic".

The CORDIC search is exhaustive: every I = 16 x for x from -512 to 511
against every Q code that the Hilbert filter can reach (-16,832 to 16,832),
34,472,960 inputs. The sentence it corrects gave 2 LSB from a magnitude of
4,000 and an RMS of 0.9 LSB at 4,800::

   CORDIC over 34,472,960 inputs, 4 s
   Magnitude    Worst (LSB)       I       Q     Size   Phase      Exact
   >= 2000            7.270    1168   -1836     2176   55069   55061.73
   >= 4000            3.937   -3664    2332     4343   26860   26856.06
   >= 8000            2.242    5328   -8384     9934   55059   55056.76
   >= 16000           1.553    1248   16107    16155   15579   15577.45
   RMS over every input of magnitude 4800 +- 24: 0.801 LSB (90,492 inputs)
   RMS over 65,536 phases of I = 16 round(300 cos), Q = round(4800 sin): 0.816 LSB, worst 2.861 LSB

The Farrow search runs at every one of the 4,096 mu codes over a grid of
near-full-scale windows, 400,000 random windows, corner windows, a focus on
the mu codes with the largest bound and 4.8 million cases near the worst one
found. The worst errors found are search results. The bound is computed from
the rounding steps, assuming no register wraps, which the widths ensure: at
every mu code it adds the largest effect of the error of M on the largest
Horner value, the Horner roundings carried through M, and the final rounding.
The sentence it corrects gave 0.6 LSB, and the table gave 0.557 to 0.593 LSB
from the model's self-test. At TAPS = 3 the bound is 0.5625 LSB, given as
0.563 in the table::

   TAPS 3     worst y -31728, exact -31728.562, error 0.562 LSB, bound 0.562 LSB at mu 4095, 80 s
   TAPS 4     worst y 32646, exact 32645.355, error 0.645 LSB, bound 0.646 LSB at mu 4094, 99 s
   TAPS 5     worst y 32037, exact 32036.319, error 0.681 LSB, bound 0.687 LSB at mu 4094, 57 s
   TAPS 6     worst y 32570, exact 32569.270, error 0.730 LSB, bound 0.742 LSB at mu 4082, 141 s

The model self-tests of both units (``model/farrow.py``, ``model/afe.py``)
still assert the old figures, 0.6 LSB and 2 LSB from a magnitude of 4,000,
on the inputs they draw, and pass. They belong to the frozen release 1.3 and
were not changed.
