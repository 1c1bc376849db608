Grid current density
====================

This report was written by ``scripts/grid_current.py`` from ``6_final.odb`` and the solver results in ``make_r13c: build/flow/signoff_all/signoff/ir``, checked at 105 C.
The limits are those of the SG13G2 Process Specification Rev. 1.2, section 2.15 (11 years at 105 C, note A.v), and the technology LEF is compared with them.
Each wire segment is divided by the narrowest metal width along it. Each via carries the solver branches within 10 um, spread evenly over its cuts.
The kit gives no current-density limit above 105 C, so the grid at the 125 C of the slow corner is unchecked.

=========  ==============  =====================  ==================  ==========  ==============
Layer      Limit at 105 C  Narrow lines           Source              LEF         LEF against it
=========  ==============  =====================  ==================  ==========  ==============
Metal1     1 mA/um         0.36 mA up to 0.36 um  specification 2.15  1 mA/um     same
Metal2     2 mA/um         0.6 mA up to 0.3 um    specification 2.15  2 mA/um     same
Metal3     2 mA/um         0.6 mA up to 0.3 um    specification 2.15  2 mA/um     same
Metal4     2 mA/um         0.6 mA up to 0.3 um    specification 2.15  2 mA/um     same
Metal5     2 mA/um         0.6 mA up to 0.3 um    specification 2.15  2 mA/um     same
TopMetal1  15 mA/um        none                   specification 2.15  15 mA/um    same
TopMetal2  16 mA/um        none                   specification 2.15  16 mA/um    same
Cont       0.3 mA/cut      none                   specification 2.15  none        not in the LEF
Via1       0.4 mA/cut      none                   specification 2.15  0.4 mA/cut  same
Via2       0.4 mA/cut      none                   specification 2.15  0.4 mA/cut  same
Via3       0.4 mA/cut      none                   specification 2.15  0.4 mA/cut  same
Via4       0.4 mA/cut      none                   specification 2.15  0.4 mA/cut  same
TopVia1    1.4 mA/cut      none                   specification 2.15  1.4 mA/cut  same
TopVia2    10 mA/cut       none                   specification 2.15  10 mA/cut   same
=========  ==============  =====================  ==================  ==========  ==============

VDD
---

The pads feed 54.38 mA, and the solver drew 54.42 mA.

=========  ============  ==============================  =============  =====  =======
Item       Worst         Where (um)                      Limit          Ratio  Verdict
=========  ============  ==============================  =============  =====  =======
Metal1     0.320 mA/um   371.5, 1262.8 (0.26 um wide)    1.385 mA/um    0.231  ok
Via1       0.010 mA/cut  345.2, 1428.8 (1 cuts)          0.400 mA/cut   0.026  ok
Metal2     0.046 mA/um   418.1, 1693.4 (0.29 um wide)    2.069 mA/um    0.022  ok
Via2       0.010 mA/cut  345.2, 1428.8 (1 cuts)          0.400 mA/cut   0.026  ok
Metal3     0.188 mA/um   1931.0, 2389.2 (18.00 um wide)  2.000 mA/um    0.094  ok
Via3       0.010 mA/cut  345.2, 1428.8 (1 cuts)          0.400 mA/cut   0.026  ok
Metal4     0.188 mA/um   1952.1, 2389.2 (15.80 um wide)  2.000 mA/um    0.094  ok
Via4       0.010 mA/cut  345.2, 1428.8 (1 cuts)          0.400 mA/cut   0.026  ok
Metal5     0.188 mA/um   1951.0, 2389.2 (18.00 um wide)  2.000 mA/um    0.094  ok
TopVia1    0.063 mA/cut  419.6, 662.5 (6 cuts)           1.400 mA/cut   0.045  ok
TopMetal1  0.672 mA/um   289.0, 1462.3 (18.00 um wide)   15.000 mA/um   0.045  ok
TopVia2    0.175 mA/cut  1895.0, 2348.0 (30 cuts)        10.000 mA/cut  0.017  ok
TopMetal2  0.394 mA/um   1900.0, 2348.0 (13.33 um wide)  16.000 mA/um   0.025  ok
=========  ============  ==============================  =============  =====  =======

============  ============  =====  ======  ===============================
Pad           Current (mA)  Share  Rating  Verdict
============  ============  =====  ======  ===============================
u_pad_vdd_e0  14.58         26.8%  none    unchecked: no rating in the kit
u_pad_vdd_n0  4.15          7.6%   none    unchecked: no rating in the kit
u_pad_vdd_s0  6.32          11.6%  none    unchecked: no rating in the kit
u_pad_vdd_s1  5.36          9.8%   none    unchecked: no rating in the kit
u_pad_vdd_w0  23.99         44.1%  none    unchecked: no rating in the kit
============  ============  =====  ======  ===============================

VSS
---

The pads feed 54.39 mA, and the solver drew 54.42 mA.

=========  ============  =============================  =============  =====  =======
Item       Worst         Where (um)                     Limit          Ratio  Verdict
=========  ============  =============================  =============  =====  =======
Metal1     0.237 mA/um   371.5, 1379.9 (0.26 um wide)   1.385 mA/um    0.171  ok
Via1       0.005 mA/cut  352.7, 1387.3 (1 cuts)         0.400 mA/cut   0.013  ok
Metal2     0.024 mA/um   359.6, 1455.3 (0.29 um wide)   2.069 mA/um    0.012  ok
Via2       0.005 mA/cut  352.7, 1387.3 (1 cuts)         0.400 mA/cut   0.013  ok
Metal3     0.106 mA/um   289.0, 1312.8 (18.00 um wide)  2.000 mA/um    0.053  ok
Via3       0.005 mA/cut  352.7, 1387.3 (1 cuts)         0.400 mA/cut   0.013  ok
Metal4     0.106 mA/um   310.1, 1312.8 (15.80 um wide)  2.000 mA/um    0.053  ok
Via4       0.005 mA/cut  352.7, 1387.3 (1 cuts)         0.400 mA/cut   0.013  ok
Metal5     0.142 mA/um   364.3, 1538.5 (2.00 um wide)   2.000 mA/um    0.071  ok
TopVia1    0.063 mA/cut  1742.6, 2397.3 (6 cuts)        1.400 mA/cut   0.045  ok
TopMetal1  0.711 mA/um   309.0, 1335.8 (18.00 um wide)  15.000 mA/um   0.047  ok
TopVia2    0.147 mA/cut  358.2, 1339.7 (30 cuts)        10.000 mA/cut  0.015  ok
TopMetal2  0.357 mA/um   1743.2, 2421.5 (6.00 um wide)  16.000 mA/um   0.022  ok
=========  ============  =============================  =============  =====  =======

============  ============  =====  ======  ===============================
Pad           Current (mA)  Share  Rating  Verdict
============  ============  =====  ======  ===============================
u_pad_vss_e0  17.49         32.2%  none    unchecked: no rating in the kit
u_pad_vss_n0  3.39          6.2%   none    unchecked: no rating in the kit
u_pad_vss_s0  3.70          6.8%   none    unchecked: no rating in the kit
u_pad_vss_s1  4.81          8.8%   none    unchecked: no rating in the kit
u_pad_vss_w0  25.00         46.0%  none    unchecked: no rating in the kit
============  ============  =====  ======  ===============================

