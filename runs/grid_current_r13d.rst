Grid current density
====================

This report was written by ``scripts/grid_current.py`` from ``6_final.odb`` and the solver results in ``/var/cache/ofdr/make_r13d/repo/build/flow/signoff_all/signoff/ir``, checked at 105 C.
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

The pads feed 54.36 mA, and the solver drew 54.33 mA.

=========  ============  ==============================  =============  =====  =======
Item       Worst         Where (um)                      Limit          Ratio  Verdict
=========  ============  ==============================  =============  =====  =======
Metal1     0.376 mA/um   371.5, 1255.2 (0.26 um wide)    1.385 mA/um    0.271  ok
Via1       0.011 mA/cut  345.2, 1277.6 (1 cuts)          0.400 mA/cut   0.028  ok
Metal2     0.042 mA/um   418.1, 1693.4 (0.29 um wide)    2.069 mA/um    0.020  ok
Via2       0.011 mA/cut  345.2, 1277.6 (1 cuts)          0.400 mA/cut   0.028  ok
Metal3     0.186 mA/um   1931.0, 2389.2 (18.00 um wide)  2.000 mA/um    0.093  ok
Via3       0.011 mA/cut  345.2, 1277.6 (1 cuts)          0.400 mA/cut   0.028  ok
Metal4     0.187 mA/um   1952.1, 2389.2 (15.80 um wide)  2.000 mA/um    0.093  ok
Via4       0.011 mA/cut  345.2, 1277.6 (1 cuts)          0.400 mA/cut   0.028  ok
Metal5     0.186 mA/um   1951.0, 2389.2 (18.00 um wide)  2.000 mA/um    0.093  ok
TopVia1    0.060 mA/cut  419.6, 662.5 (6 cuts)           1.400 mA/cut   0.043  ok
TopMetal1  0.675 mA/um   289.0, 1462.3 (18.00 um wide)   15.000 mA/um   0.045  ok
TopVia2    0.173 mA/cut  1895.0, 2348.0 (30 cuts)        10.000 mA/cut  0.017  ok
TopMetal2  0.390 mA/um   1900.0, 2348.0 (13.33 um wide)  16.000 mA/um   0.024  ok
=========  ============  ==============================  =============  =====  =======

============  ============  =====  ======  ===============================
Pad           Current (mA)  Share  Rating  Verdict
============  ============  =====  ======  ===============================
u_pad_vdd_e0  14.48         26.6%  none    unchecked: no rating in the kit
u_pad_vdd_n0  4.13          7.6%   none    unchecked: no rating in the kit
u_pad_vdd_s0  6.29          11.6%  none    unchecked: no rating in the kit
u_pad_vdd_s1  5.26          9.7%   none    unchecked: no rating in the kit
u_pad_vdd_w0  24.21         44.5%  none    unchecked: no rating in the kit
============  ============  =====  ======  ===============================

VSS
---

The pads feed 54.36 mA, and the solver drew 54.33 mA.

=========  ============  =============================  =============  =====  =======
Item       Worst         Where (um)                     Limit          Ratio  Verdict
=========  ============  =============================  =============  =====  =======
Metal1     0.677 mA/um   536.1, 1266.1 (0.26 um wide)   1.385 mA/um    0.489  ok
Via1       0.008 mA/cut  1872.3, 2294.5 (1 cuts)        0.400 mA/cut   0.020  ok
Metal2     0.053 mA/um   758.3, 994.1 (0.29 um wide)    2.069 mA/um    0.026  ok
Via2       0.008 mA/cut  1872.3, 2294.5 (1 cuts)        0.400 mA/cut   0.020  ok
Metal3     0.108 mA/um   289.0, 1312.8 (18.00 um wide)  2.000 mA/um    0.054  ok
Via3       0.008 mA/cut  1872.3, 2294.5 (1 cuts)        0.400 mA/cut   0.020  ok
Metal4     0.108 mA/um   310.1, 1312.8 (15.80 um wide)  2.000 mA/um    0.054  ok
Via4       0.008 mA/cut  1872.3, 2294.5 (1 cuts)        0.400 mA/cut   0.020  ok
Metal5     0.137 mA/um   364.3, 1538.5 (2.00 um wide)   2.000 mA/um    0.068  ok
TopVia1    0.060 mA/cut  1742.6, 2397.3 (6 cuts)        1.400 mA/cut   0.043  ok
TopMetal1  0.714 mA/um   309.0, 1335.8 (18.00 um wide)  15.000 mA/um   0.048  ok
TopVia2    0.148 mA/cut  358.2, 1339.7 (30 cuts)        10.000 mA/cut  0.015  ok
TopMetal2  0.336 mA/um   1743.2, 2421.5 (6.00 um wide)  16.000 mA/um   0.021  ok
=========  ============  =============================  =============  =====  =======

============  ============  =====  ======  ===============================
Pad           Current (mA)  Share  Rating  Verdict
============  ============  =====  ======  ===============================
u_pad_vss_e0  17.52         32.2%  none    unchecked: no rating in the kit
u_pad_vss_n0  3.34          6.1%   none    unchecked: no rating in the kit
u_pad_vss_s0  3.70          6.8%   none    unchecked: no rating in the kit
u_pad_vss_s1  4.72          8.7%   none    unchecked: no rating in the kit
u_pad_vss_w0  25.10         46.2%  none    unchecked: no rating in the kit
============  ============  =====  ======  ===============================

