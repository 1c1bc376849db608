Worst slack by endpoint group: release_1.2 and release_1.3
==========================================================

Slack in ns, timed by ``scripts/compare_paths.py`` one mode and corner a session. The difference is release_1.3 minus release_1.2, so a positive figure means more slack in release_1.3.

release_1.2
   Database ``make_adopt2: build/flow/results/ihp-sg13g2/ofdr_chip/eco/6_final.odb``
   Slow corner ``make_adopt2: build/flow/signoff_all/signoff/parasitics/slow_1p08V_125C.spef``
   Typ corner ``make_adopt2: build/flow/signoff_all/signoff/parasitics/typ_1p20V_25C.spef``
   Fast corner ``make_adopt2: build/flow/signoff_all/signoff/parasitics/fast_1p32V_m40C.spef``

release_1.3
   Database ``make_r13c: build/flow/results/ihp-sg13g2/ofdr_chip/eco/6_final.odb``
   Slow corner ``make_r13c: build/flow/signoff_all/signoff/parasitics/slow_1p08V_125C.spef``
   Typ corner ``make_r13c: build/flow/signoff_all/signoff/parasitics/typ_1p20V_25C.spef``
   Fast corner ``make_r13c: build/flow/signoff_all/signoff/parasitics/fast_1p32V_m40C.spef``

Setup endpoints are counted before / after. A group that has no endpoint of a check on either side reads none.

.. table:: Worst slack of each mode and corner

   =====  ======  =================  =================  ==========  ================  ================  ==========
   Mode   Corner  Setup release_1.2  Setup release_1.3  Difference  Hold release_1.2  Hold release_1.3  Difference
   =====  ======  =================  =================  ==========  ================  ================  ==========
   func   slow    +0.130             +0.178             +0.048      +0.136            +0.144            +0.007
   func   typ     +0.505             +0.418             -0.088      +0.120            +0.127            +0.007
   func   fast    +0.318             +0.286             -0.033      +0.026            +0.031            +0.005
   bist   slow    +0.130             +0.178             +0.048      +0.136            +0.144            +0.007
   bist   typ     +0.505             +0.418             -0.088      +0.120            +0.127            +0.007
   bist   fast    +0.318             +0.286             -0.033      +0.026            +0.031            +0.005
   shift  slow    +12.917            +12.990            +0.073      +0.251            +0.204            -0.047
   shift  typ     +17.027            +17.087            +0.060      +0.120            +0.127            +0.007
   shift  fast    +19.200            +19.254            +0.055      +0.026            +0.031            +0.005
   =====  ======  =================  =================  ==========  ================  ================  ==========

Mode func
---------

.. table:: func, slow corner, by unit

   =================  ===============  =================  =================  ==========  ================  ================  ==========
   Unit               Setup endpoints  Setup release_1.2  Setup release_1.3  Difference  Hold release_1.2  Hold release_1.3  Difference
   =================  ===============  =================  =================  ==========  ================  ================  ==========
   (output ports)     20 / 20          +0.859             +0.721             -0.139      +0.136            +0.144            +0.007
   (top level)        95 / 103         +2.806             +2.459             -0.347      +0.376            +0.402            +0.027
   u_adc_capture      204 / 204        +1.445             +1.773             +0.327      +0.417            +0.488            +0.071
   u_afe_cordic       937 / 937        +1.681             +1.568             -0.114      +0.300            +0.316            +0.016
   u_afe_hilbert      1519 / 1519      +1.976             +1.430             -0.546      +0.300            +0.307            +0.007
   u_align_delay      24 / 24          +3.276             +2.880             -0.397      +0.504            +0.514            +0.010
   u_align_ram        308 / 308        +1.775             +1.530             -0.245      +0.295            +0.290            -0.005
   u_bank_ram0        201 / 201        +1.661             +0.752             -0.909      +0.362            +0.409            +0.047
   u_bank_ram1        201 / 201        +1.850             +0.979             -0.870      +0.323            +0.373            +0.050
   u_bank_ram2        201 / 201        +2.184             +2.113             -0.071      +0.482            +0.485            +0.003
   u_bank_ram3        201 / 201        +2.080             +2.192             +0.112      +0.400            +0.419            +0.020
   u_clk_rst          76 / 76          +2.191             +1.827             -0.364      +0.417            +0.493            +0.076
   u_hist_ram         319 / 319        +2.897             +2.141             -0.757      +0.407            +0.467            +0.060
   u_interp_a         593 / 593        +2.041             +1.258             -0.783      +0.251            +0.346            +0.095
   u_interp_b         560 / 560        +0.130             +0.212             +0.083      +0.325            +0.365            +0.040
   u_lsq_estimator    3001 / 3001      +0.594             +0.178             -0.416      +0.286            +0.280            -0.005
   u_mbist            165 / 165        +3.361             +1.826             -1.536      +0.375            +0.410            +0.035
   u_obuf_ram         322 / 322        +2.628             +1.907             -0.721      +0.462            +0.459            -0.003
   u_out_framer       406 / 406        +2.764             +3.132             +0.367      +0.290            +0.302            +0.013
   u_reg_file         413 / 413        +1.728             +0.978             -0.750      +0.349            +0.350            +0.001
   u_resample_gen     557 / 557        +0.295             +0.935             +0.640      +0.347            +0.340            -0.007
   u_spi_slave        219 / 219        +0.622             +0.908             +0.286      +0.476            +0.481            +0.005
   u_sweep_corrector  2170 / 2170      +0.946             +0.338             -0.607      +0.293            +0.204            -0.089
   u_sweep_ctrl       579 / 579        +1.309             +1.153             -0.156      +0.341            +0.334            -0.007
   =================  ===============  =================  =================  ==========  ================  ================  ==========

.. table:: func, slow corner, by kind

   ==================  ===============  =================  =================  ==========  ================  ================  ==========
   Kind                Setup endpoints  Setup release_1.2  Setup release_1.3  Difference  Hold release_1.2  Hold release_1.3  Difference
   ==================  ===============  =================  =================  ==========  ================  ================  ==========
   SRAM macro pin      670 / 670        +2.742             +2.407             -0.335      +0.323            +0.373            +0.050
   clock-gate enable   108 / 108        +2.806             +2.459             -0.347      +0.376            +0.402            +0.027
   other               2 / 10           +7.482             +7.354             -0.128      none              none
   output port         20 / 20          +0.859             +0.721             -0.139      +0.136            +0.144            +0.007
   register data pin   10758 / 10758    +0.130             +0.178             +0.048      +0.251            +0.204            -0.047
   register reset pin  1733 / 1733      +0.882             +0.752             -0.130      +1.051            +1.319            +0.268
   ==================  ===============  =================  =================  ==========  ================  ================  ==========

.. table:: func, typ corner, by unit

   =================  ===============  =================  =================  ==========  ================  ================  ==========
   Unit               Setup endpoints  Setup release_1.2  Setup release_1.3  Difference  Hold release_1.2  Hold release_1.3  Difference
   =================  ===============  =================  =================  ==========  ================  ================  ==========
   (output ports)     20 / 20          +0.505             +0.418             -0.088      +1.310            +1.336            +0.026
   (top level)        95 / 103         +3.205             +3.273             +0.067      +0.208            +0.230            +0.021
   u_adc_capture      204 / 204        +2.915             +3.126             +0.212      +0.214            +0.284            +0.069
   u_afe_cordic       937 / 937        +3.604             +3.682             +0.077      +0.189            +0.184            -0.005
   u_afe_hilbert      1519 / 1519      +3.462             +3.397             -0.065      +0.161            +0.162            +0.001
   u_align_delay      24 / 24          +5.813             +5.590             -0.222      +0.293            +0.301            +0.007
   u_align_ram        308 / 308        +4.930             +4.745             -0.185      +0.169            +0.180            +0.012
   u_bank_ram0        201 / 201        +4.814             +4.300             -0.514      +0.196            +0.221            +0.025
   u_bank_ram1        201 / 201        +4.933             +4.438             -0.495      +0.186            +0.218            +0.033
   u_bank_ram2        201 / 201        +5.240             +5.206             -0.034      +0.278            +0.280            +0.001
   u_bank_ram3        201 / 201        +5.177             +5.248             +0.072      +0.201            +0.196            -0.005
   u_clk_rst          76 / 76          +5.163             +4.972             -0.191      +0.234            +0.289            +0.054
   u_hist_ram         319 / 319        +5.490             +5.053             -0.437      +0.234            +0.274            +0.040
   u_interp_a         593 / 593        +5.014             +4.651             -0.363      +0.120            +0.164            +0.044
   u_interp_b         560 / 560        +3.621             +3.612             -0.009      +0.193            +0.198            +0.004
   u_lsq_estimator    3001 / 3001      +4.375             +4.140             -0.234      +0.124            +0.127            +0.003
   u_mbist            165 / 165        +5.849             +5.010             -0.839      +0.217            +0.208            -0.009
   u_obuf_ram         322 / 322        +5.349             +4.947             -0.402      +0.264            +0.266            +0.002
   u_out_framer       406 / 406        +5.582             +5.714             +0.132      +0.158            +0.162            +0.003
   u_reg_file         413 / 413        +4.866             +4.442             -0.424      +0.203            +0.197            -0.006
   u_resample_gen     557 / 557        +3.957             +4.367             +0.410      +0.199            +0.192            -0.007
   u_spi_slave        219 / 219        +1.898             +2.094             +0.196      +0.274            +0.279            +0.005
   u_sweep_corrector  2170 / 2170      +4.537             +4.269             -0.268      +0.162            +0.139            -0.023
   u_sweep_ctrl       579 / 579        +2.728             +2.628             -0.100      +0.193            +0.186            -0.007
   =================  ===============  =================  =================  ==========  ================  ================  ==========

.. table:: func, typ corner, by kind

   ==================  ===============  =================  =================  ==========  ================  ================  ==========
   Kind                Setup endpoints  Setup release_1.2  Setup release_1.3  Difference  Hold release_1.2  Hold release_1.3  Difference
   ==================  ===============  =================  =================  ==========  ================  ================  ==========
   SRAM macro pin      670 / 670        +5.447             +5.258             -0.190      +0.186            +0.196            +0.010
   clock-gate enable   108 / 108        +3.205             +3.273             +0.067      +0.208            +0.230            +0.021
   other               2 / 10           +8.460             +8.373             -0.087      none              none
   output port         20 / 20          +0.505             +0.418             -0.088      +1.310            +1.336            +0.026
   register data pin   10758 / 10758    +1.898             +2.094             +0.196      +0.120            +0.127            +0.007
   register reset pin  1733 / 1733      +2.883             +2.766             -0.118      +0.601            +0.758            +0.156
   ==================  ===============  =================  =================  ==========  ================  ================  ==========

.. table:: func, fast corner, by unit

   =================  ===============  =================  =================  ==========  ================  ================  ==========
   Unit               Setup endpoints  Setup release_1.2  Setup release_1.3  Difference  Hold release_1.2  Hold release_1.3  Difference
   =================  ===============  =================  =================  ==========  ================  ================  ==========
   (output ports)     20 / 20          +0.318             +0.286             -0.033      +1.989            +2.018            +0.028
   (top level)        95 / 103         +3.413             +3.461             +0.048      +0.139            +0.146            +0.008
   u_adc_capture      204 / 204        +3.707             +3.833             +0.125      +0.102            +0.166            +0.064
   u_afe_cordic       937 / 937        +4.187             +4.233             +0.045      +0.105            +0.101            -0.004
   u_afe_hilbert      1519 / 1519      +4.074             +4.027             -0.046      +0.077            +0.071            -0.006
   u_align_delay      24 / 24          +7.248             +7.111             -0.137      +0.175            +0.178            +0.003
   u_align_ram        308 / 308        +6.681             +6.551             -0.130      +0.055            +0.118            +0.063
   u_bank_ram0        201 / 201        +6.603             +6.300             -0.303      +0.099            +0.113            +0.013
   u_bank_ram1        201 / 201        +6.675             +6.380             -0.295      +0.105            +0.127            +0.021
   u_bank_ram2        201 / 201        +6.948             +6.838             -0.110      +0.151            +0.169            +0.018
   u_bank_ram3        201 / 201        +6.926             +6.911             -0.015      +0.100            +0.097            -0.003
   u_clk_rst          76 / 76          +6.888             +6.772             -0.115      +0.112            +0.163            +0.051
   u_hist_ram         319 / 319        +6.953             +6.690             -0.263      +0.129            +0.161            +0.032
   u_interp_a         593 / 593        +6.651             +6.571             -0.080      +0.051            +0.072            +0.021
   u_interp_b         560 / 560        +4.248             +4.224             -0.024      +0.101            +0.094            -0.007
   u_lsq_estimator    3001 / 3001      +6.515             +6.382             -0.133      +0.026            +0.031            +0.005
   u_mbist            165 / 165        +7.209             +6.817             -0.392      +0.109            +0.092            -0.017
   u_obuf_ram         322 / 322        +6.884             +6.649             -0.235      +0.149            +0.152            +0.004
   u_out_framer       406 / 406        +7.171             +7.141             -0.030      +0.124            +0.109            -0.014
   u_reg_file         413 / 413        +6.658             +6.408             -0.250      +0.108            +0.110            +0.002
   u_resample_gen     557 / 557        +6.003             +6.288             +0.286      +0.102            +0.095            -0.007
   u_spi_slave        219 / 219        +2.583             +2.723             +0.140      +0.164            +0.164            +0.000
   u_sweep_corrector  2170 / 2170      +6.323             +6.302             -0.021      +0.093            +0.087            -0.006
   u_sweep_ctrl       579 / 579        +3.486             +3.416             -0.070      +0.106            +0.102            -0.004
   =================  ===============  =================  =================  ==========  ================  ================  ==========

.. table:: func, fast corner, by kind

   ==================  ===============  =================  =================  ==========  ================  ================  ==========
   Kind                Setup endpoints  Setup release_1.2  Setup release_1.3  Difference  Hold release_1.2  Hold release_1.3  Difference
   ==================  ===============  =================  =================  ==========  ================  ================  ==========
   SRAM macro pin      670 / 670        +6.948             +6.838             -0.110      +0.100            +0.097            -0.003
   clock-gate enable   108 / 108        +3.413             +3.461             +0.048      +0.139            +0.146            +0.008
   other               2 / 10           +9.003             +8.937             -0.066      none              none
   output port         20 / 20          +0.318             +0.286             -0.033      +1.989            +2.018            +0.028
   register data pin   10758 / 10758    +2.583             +2.723             +0.140      +0.026            +0.031            +0.005
   register reset pin  1733 / 1733      +3.198             +3.140             -0.058      +0.356            +0.445            +0.089
   ==================  ===============  =================  =================  ==========  ================  ================  ==========

Mode bist
---------

.. table:: bist, slow corner, by unit

   =================  ===============  =================  =================  ==========  ================  ================  ==========
   Unit               Setup endpoints  Setup release_1.2  Setup release_1.3  Difference  Hold release_1.2  Hold release_1.3  Difference
   =================  ===============  =================  =================  ==========  ================  ================  ==========
   (output ports)     20 / 20          +0.859             +0.721             -0.139      +0.136            +0.144            +0.007
   (top level)        95 / 103         +2.806             +2.459             -0.347      +0.376            +0.402            +0.027
   u_adc_capture      204 / 204        +1.445             +1.773             +0.327      +0.417            +0.488            +0.071
   u_afe_cordic       937 / 937        +1.681             +1.568             -0.114      +0.300            +0.316            +0.016
   u_afe_hilbert      1519 / 1519      +1.976             +1.430             -0.546      +0.300            +0.307            +0.007
   u_align_delay      24 / 24          +3.276             +2.880             -0.397      +0.504            +0.514            +0.010
   u_align_ram        308 / 308        +1.775             +1.530             -0.245      +0.295            +0.290            -0.005
   u_bank_ram0        201 / 201        +1.661             +0.752             -0.909      +0.362            +0.409            +0.047
   u_bank_ram1        201 / 201        +1.850             +0.979             -0.870      +0.323            +0.373            +0.050
   u_bank_ram2        201 / 201        +2.184             +2.113             -0.071      +0.482            +0.485            +0.003
   u_bank_ram3        201 / 201        +2.080             +2.192             +0.112      +0.400            +0.419            +0.020
   u_clk_rst          76 / 76          +2.191             +1.827             -0.364      +0.417            +0.493            +0.076
   u_hist_ram         319 / 319        +2.897             +2.141             -0.757      +0.407            +0.467            +0.060
   u_interp_a         593 / 593        +2.041             +1.258             -0.783      +0.251            +0.346            +0.095
   u_interp_b         560 / 560        +0.130             +0.212             +0.083      +0.325            +0.365            +0.040
   u_lsq_estimator    3001 / 3001      +0.594             +0.178             -0.416      +0.286            +0.280            -0.005
   u_mbist            165 / 165        +3.361             +1.826             -1.536      +0.375            +0.410            +0.035
   u_obuf_ram         322 / 322        +2.628             +1.907             -0.721      +0.462            +0.459            -0.003
   u_out_framer       406 / 406        +2.764             +3.132             +0.367      +0.290            +0.302            +0.013
   u_reg_file         413 / 413        +1.728             +0.978             -0.750      +0.349            +0.350            +0.001
   u_resample_gen     557 / 557        +0.295             +0.935             +0.640      +0.347            +0.340            -0.007
   u_spi_slave        219 / 219        +0.622             +0.908             +0.286      +0.476            +0.481            +0.005
   u_sweep_corrector  2170 / 2170      +0.946             +0.338             -0.607      +0.293            +0.204            -0.089
   u_sweep_ctrl       579 / 579        +1.309             +1.153             -0.156      +0.341            +0.334            -0.007
   =================  ===============  =================  =================  ==========  ================  ================  ==========

.. table:: bist, slow corner, by kind

   ==================  ===============  =================  =================  ==========  ================  ================  ==========
   Kind                Setup endpoints  Setup release_1.2  Setup release_1.3  Difference  Hold release_1.2  Hold release_1.3  Difference
   ==================  ===============  =================  =================  ==========  ================  ================  ==========
   SRAM macro pin      670 / 670        +2.742             +2.407             -0.335      +0.323            +0.373            +0.050
   clock-gate enable   108 / 108        +2.806             +2.459             -0.347      +0.376            +0.402            +0.027
   other               2 / 10           +7.482             +7.354             -0.128      none              none
   output port         20 / 20          +0.859             +0.721             -0.139      +0.136            +0.144            +0.007
   register data pin   10758 / 10758    +0.130             +0.178             +0.048      +0.251            +0.204            -0.047
   register reset pin  1733 / 1733      +0.882             +0.752             -0.130      +1.051            +1.319            +0.268
   ==================  ===============  =================  =================  ==========  ================  ================  ==========

.. table:: bist, typ corner, by unit

   =================  ===============  =================  =================  ==========  ================  ================  ==========
   Unit               Setup endpoints  Setup release_1.2  Setup release_1.3  Difference  Hold release_1.2  Hold release_1.3  Difference
   =================  ===============  =================  =================  ==========  ================  ================  ==========
   (output ports)     20 / 20          +0.505             +0.418             -0.088      +1.310            +1.336            +0.026
   (top level)        95 / 103         +3.205             +3.273             +0.067      +0.208            +0.230            +0.021
   u_adc_capture      204 / 204        +2.915             +3.126             +0.212      +0.214            +0.284            +0.069
   u_afe_cordic       937 / 937        +3.604             +3.682             +0.077      +0.189            +0.184            -0.005
   u_afe_hilbert      1519 / 1519      +3.462             +3.397             -0.065      +0.161            +0.162            +0.001
   u_align_delay      24 / 24          +5.813             +5.590             -0.222      +0.293            +0.301            +0.007
   u_align_ram        308 / 308        +4.930             +4.745             -0.185      +0.169            +0.180            +0.012
   u_bank_ram0        201 / 201        +4.814             +4.300             -0.514      +0.196            +0.221            +0.025
   u_bank_ram1        201 / 201        +4.933             +4.438             -0.495      +0.186            +0.218            +0.033
   u_bank_ram2        201 / 201        +5.240             +5.206             -0.034      +0.278            +0.280            +0.001
   u_bank_ram3        201 / 201        +5.177             +5.248             +0.072      +0.201            +0.196            -0.005
   u_clk_rst          76 / 76          +5.163             +4.972             -0.191      +0.234            +0.289            +0.054
   u_hist_ram         319 / 319        +5.490             +5.053             -0.437      +0.234            +0.274            +0.040
   u_interp_a         593 / 593        +5.014             +4.651             -0.363      +0.120            +0.164            +0.044
   u_interp_b         560 / 560        +3.621             +3.612             -0.009      +0.193            +0.198            +0.004
   u_lsq_estimator    3001 / 3001      +4.375             +4.140             -0.234      +0.124            +0.127            +0.003
   u_mbist            165 / 165        +5.849             +5.010             -0.839      +0.217            +0.208            -0.009
   u_obuf_ram         322 / 322        +5.349             +4.947             -0.402      +0.264            +0.266            +0.002
   u_out_framer       406 / 406        +5.582             +5.714             +0.132      +0.158            +0.162            +0.003
   u_reg_file         413 / 413        +4.866             +4.442             -0.424      +0.203            +0.197            -0.006
   u_resample_gen     557 / 557        +3.957             +4.367             +0.410      +0.199            +0.192            -0.007
   u_spi_slave        219 / 219        +1.898             +2.094             +0.196      +0.274            +0.279            +0.005
   u_sweep_corrector  2170 / 2170      +4.537             +4.269             -0.268      +0.162            +0.139            -0.023
   u_sweep_ctrl       579 / 579        +2.728             +2.628             -0.100      +0.193            +0.186            -0.007
   =================  ===============  =================  =================  ==========  ================  ================  ==========

.. table:: bist, typ corner, by kind

   ==================  ===============  =================  =================  ==========  ================  ================  ==========
   Kind                Setup endpoints  Setup release_1.2  Setup release_1.3  Difference  Hold release_1.2  Hold release_1.3  Difference
   ==================  ===============  =================  =================  ==========  ================  ================  ==========
   SRAM macro pin      670 / 670        +5.447             +5.258             -0.190      +0.186            +0.196            +0.010
   clock-gate enable   108 / 108        +3.205             +3.273             +0.067      +0.208            +0.230            +0.021
   other               2 / 10           +8.460             +8.373             -0.087      none              none
   output port         20 / 20          +0.505             +0.418             -0.088      +1.310            +1.336            +0.026
   register data pin   10758 / 10758    +1.898             +2.094             +0.196      +0.120            +0.127            +0.007
   register reset pin  1733 / 1733      +2.883             +2.766             -0.118      +0.601            +0.758            +0.156
   ==================  ===============  =================  =================  ==========  ================  ================  ==========

.. table:: bist, fast corner, by unit

   =================  ===============  =================  =================  ==========  ================  ================  ==========
   Unit               Setup endpoints  Setup release_1.2  Setup release_1.3  Difference  Hold release_1.2  Hold release_1.3  Difference
   =================  ===============  =================  =================  ==========  ================  ================  ==========
   (output ports)     20 / 20          +0.318             +0.286             -0.033      +1.989            +2.018            +0.028
   (top level)        95 / 103         +3.413             +3.461             +0.048      +0.139            +0.146            +0.008
   u_adc_capture      204 / 204        +3.707             +3.833             +0.125      +0.102            +0.166            +0.064
   u_afe_cordic       937 / 937        +4.187             +4.233             +0.045      +0.105            +0.101            -0.004
   u_afe_hilbert      1519 / 1519      +4.074             +4.027             -0.046      +0.077            +0.071            -0.006
   u_align_delay      24 / 24          +7.248             +7.111             -0.137      +0.175            +0.178            +0.003
   u_align_ram        308 / 308        +6.681             +6.551             -0.130      +0.055            +0.118            +0.063
   u_bank_ram0        201 / 201        +6.603             +6.300             -0.303      +0.099            +0.113            +0.013
   u_bank_ram1        201 / 201        +6.675             +6.380             -0.295      +0.105            +0.127            +0.021
   u_bank_ram2        201 / 201        +6.948             +6.838             -0.110      +0.151            +0.169            +0.018
   u_bank_ram3        201 / 201        +6.926             +6.911             -0.015      +0.100            +0.097            -0.003
   u_clk_rst          76 / 76          +6.888             +6.772             -0.115      +0.112            +0.163            +0.051
   u_hist_ram         319 / 319        +6.953             +6.690             -0.263      +0.129            +0.161            +0.032
   u_interp_a         593 / 593        +6.651             +6.571             -0.080      +0.051            +0.072            +0.021
   u_interp_b         560 / 560        +4.248             +4.224             -0.024      +0.101            +0.094            -0.007
   u_lsq_estimator    3001 / 3001      +6.515             +6.382             -0.133      +0.026            +0.031            +0.005
   u_mbist            165 / 165        +7.209             +6.817             -0.392      +0.109            +0.092            -0.017
   u_obuf_ram         322 / 322        +6.884             +6.649             -0.235      +0.149            +0.152            +0.004
   u_out_framer       406 / 406        +7.171             +7.141             -0.030      +0.124            +0.109            -0.014
   u_reg_file         413 / 413        +6.658             +6.408             -0.250      +0.108            +0.110            +0.002
   u_resample_gen     557 / 557        +6.003             +6.288             +0.286      +0.102            +0.095            -0.007
   u_spi_slave        219 / 219        +2.583             +2.723             +0.140      +0.164            +0.164            +0.000
   u_sweep_corrector  2170 / 2170      +6.323             +6.302             -0.021      +0.093            +0.087            -0.006
   u_sweep_ctrl       579 / 579        +3.486             +3.416             -0.070      +0.106            +0.102            -0.004
   =================  ===============  =================  =================  ==========  ================  ================  ==========

.. table:: bist, fast corner, by kind

   ==================  ===============  =================  =================  ==========  ================  ================  ==========
   Kind                Setup endpoints  Setup release_1.2  Setup release_1.3  Difference  Hold release_1.2  Hold release_1.3  Difference
   ==================  ===============  =================  =================  ==========  ================  ================  ==========
   SRAM macro pin      670 / 670        +6.948             +6.838             -0.110      +0.100            +0.097            -0.003
   clock-gate enable   108 / 108        +3.413             +3.461             +0.048      +0.139            +0.146            +0.008
   other               2 / 10           +9.003             +8.937             -0.066      none              none
   output port         20 / 20          +0.318             +0.286             -0.033      +1.989            +2.018            +0.028
   register data pin   10758 / 10758    +2.583             +2.723             +0.140      +0.026            +0.031            +0.005
   register reset pin  1733 / 1733      +3.198             +3.140             -0.058      +0.356            +0.445            +0.089
   ==================  ===============  =================  =================  ==========  ================  ================  ==========

Mode shift
----------

.. table:: shift, slow corner, by unit

   =================  ===============  =================  =================  ==========  ================  ================  ==========
   Unit               Setup endpoints  Setup release_1.2  Setup release_1.3  Difference  Hold release_1.2  Hold release_1.3  Difference
   =================  ===============  =================  =================  ==========  ================  ================  ==========
   (output ports)     20 / 20          +12.917            +12.990            +0.073      +7.460            +7.377            -0.084
   (top level)        186 / 186        +17.761            +17.143            -0.617      +0.376            +0.402            +0.027
   u_adc_capture      204 / 204        +17.629            +17.896            +0.268      +0.417            +0.488            +0.071
   u_afe_cordic       1346 / 1346      +18.387            +17.037            -1.350      +0.300            +0.316            +0.016
   u_afe_hilbert      2163 / 2163      +18.480            +17.127            -1.353      +0.300            +0.307            +0.007
   u_align_delay      24 / 24          +19.054            +19.013            -0.041      +0.504            +0.514            +0.010
   u_align_ram        308 / 308        +17.300            +17.348            +0.048      +0.295            +0.290            -0.005
   u_bank_ram0        201 / 201        +18.817            +17.750            -1.067      +0.362            +0.409            +0.047
   u_bank_ram1        201 / 201        +18.785            +19.247            +0.462      +0.323            +0.373            +0.050
   u_bank_ram2        201 / 201        +19.177            +18.773            -0.404      +0.482            +0.485            +0.003
   u_bank_ram3        201 / 201        +19.017            +19.427            +0.409      +0.400            +0.419            +0.020
   u_clk_rst          91 / 91          +17.519            +17.118            -0.401      +0.417            +0.493            +0.076
   u_hist_ram         319 / 319        +18.315            +18.732            +0.417      +0.407            +0.467            +0.060
   u_interp_a         867 / 867        +17.780            +18.297            +0.517      +0.251            +0.346            +0.095
   u_interp_b         834 / 834        +17.425            +17.487            +0.062      +0.325            +0.365            +0.040
   u_lsq_estimator    4011 / 4011      +18.172            +17.570            -0.602      +0.286            +0.280            -0.005
   u_mbist            165 / 165        +18.423            +17.748            -0.675      +0.375            +0.410            +0.035
   u_obuf_ram         322 / 322        +17.627            +17.774            +0.146      +0.462            +0.459            -0.003
   u_out_framer       519 / 519        +17.810            +17.463            -0.347      +0.290            +0.302            +0.013
   u_reg_file         413 / 413        +18.986            +18.192            -0.793      +0.305            +0.326            +0.020
   u_resample_gen     726 / 726        +17.340            +17.407            +0.066      +0.347            +0.340            -0.007
   u_spi_slave        219 / 219        +19.219            +18.532            -0.687      +0.476            +0.481            +0.005
   u_sweep_corrector  2925 / 2925      +18.067            +17.178            -0.888      +0.293            +0.204            -0.089
   u_sweep_ctrl       579 / 579        +18.016            +17.288            -0.728      +0.341            +0.334            -0.007
   =================  ===============  =================  =================  ==========  ================  ================  ==========

.. table:: shift, slow corner, by kind

   =================  ===============  =================  =================  ==========  ================  ================  ==========
   Kind               Setup endpoints  Setup release_1.2  Setup release_1.3  Difference  Hold release_1.2  Hold release_1.3  Difference
   =================  ===============  =================  =================  ==========  ================  ================  ==========
   SRAM macro pin     670 / 670        +32.742            +32.407            -0.335      +0.323            +0.373            +0.050
   clock-gate enable  216 / 216        +17.519            +17.118            -0.401      +0.376            +0.402            +0.027
   output port        20 / 20          +12.917            +12.990            +0.073      +7.460            +7.377            -0.084
   register data pin  16139 / 16139    +17.300            +17.037            -0.263      +0.251            +0.204            -0.047
   =================  ===============  =================  =================  ==========  ================  ================  ==========

.. table:: shift, typ corner, by unit

   =================  ===============  =================  =================  ==========  ================  ================  ==========
   Unit               Setup endpoints  Setup release_1.2  Setup release_1.3  Difference  Hold release_1.2  Hold release_1.3  Difference
   =================  ===============  =================  =================  ==========  ================  ================  ==========
   (output ports)     20 / 20          +17.027            +17.087            +0.060      +4.357            +4.300            -0.058
   (top level)        186 / 186        +20.156            +19.723            -0.433      +0.208            +0.230            +0.022
   u_adc_capture      204 / 204        +20.068            +20.205            +0.137      +0.214            +0.284            +0.069
   u_afe_cordic       1346 / 1346      +20.502            +19.632            -0.869      +0.189            +0.184            -0.005
   u_afe_hilbert      2163 / 2163      +20.554            +19.710            -0.844      +0.161            +0.162            +0.001
   u_align_delay      24 / 24          +20.964            +20.913            -0.051      +0.293            +0.301            +0.007
   u_align_ram        308 / 308        +19.899            +19.901            +0.002      +0.169            +0.180            +0.011
   u_bank_ram0        201 / 201        +20.880            +20.115            -0.765      +0.196            +0.221            +0.025
   u_bank_ram1        201 / 201        +20.842            +21.100            +0.257      +0.186            +0.218            +0.033
   u_bank_ram2        201 / 201        +21.184            +20.813            -0.371      +0.278            +0.279            +0.001
   u_bank_ram3        201 / 201        +21.069            +21.202            +0.133      +0.201            +0.196            -0.005
   u_clk_rst          91 / 91          +20.032            +19.796            -0.237      +0.234            +0.289            +0.055
   u_hist_ram         319 / 319        +20.561            +20.781            +0.220      +0.234            +0.274            +0.040
   u_interp_a         867 / 867        +20.198            +20.488            +0.290      +0.120            +0.164            +0.044
   u_interp_b         834 / 834        +19.985            +19.987            +0.002      +0.193            +0.197            +0.004
   u_lsq_estimator    4011 / 4011      +20.416            +20.003            -0.413      +0.124            +0.127            +0.003
   u_mbist            165 / 165        +20.546            +20.152            -0.394      +0.217            +0.208            -0.009
   u_obuf_ram         322 / 322        +20.040            +20.143            +0.104      +0.264            +0.265            +0.002
   u_out_framer       519 / 519        +20.168            +19.960            -0.207      +0.158            +0.162            +0.003
   u_reg_file         413 / 413        +20.936            +20.372            -0.564      +0.164            +0.172            +0.007
   u_resample_gen     726 / 726        +19.934            +19.938            +0.004      +0.199            +0.192            -0.007
   u_spi_slave        219 / 219        +20.997            +20.572            -0.425      +0.274            +0.279            +0.005
   u_sweep_corrector  2925 / 2925      +20.303            +19.752            -0.551      +0.162            +0.139            -0.023
   u_sweep_ctrl       579 / 579        +20.330            +19.813            -0.517      +0.193            +0.186            -0.007
   =================  ===============  =================  =================  ==========  ================  ================  ==========

.. table:: shift, typ corner, by kind

   =================  ===============  =================  =================  ==========  ================  ================  ==========
   Kind               Setup endpoints  Setup release_1.2  Setup release_1.3  Difference  Hold release_1.2  Hold release_1.3  Difference
   =================  ===============  =================  =================  ==========  ================  ================  ==========
   SRAM macro pin     670 / 670        +35.447            +35.258            -0.190      +0.186            +0.196            +0.010
   clock-gate enable  216 / 216        +20.032            +19.723            -0.309      +0.208            +0.230            +0.022
   output port        20 / 20          +17.027            +17.087            +0.060      +4.357            +4.300            -0.058
   register data pin  16139 / 16139    +19.899            +19.632            -0.267      +0.120            +0.127            +0.007
   =================  ===============  =================  =================  ==========  ================  ================  ==========

.. table:: shift, fast corner, by unit

   =================  ===============  =================  =================  ==========  ================  ================  ==========
   Unit               Setup endpoints  Setup release_1.2  Setup release_1.3  Difference  Hold release_1.2  Hold release_1.3  Difference
   =================  ===============  =================  =================  ==========  ================  ================  ==========
   (output ports)     20 / 20          +19.200            +19.254            +0.055      +2.853            +2.810            -0.043
   (top level)        186 / 186        +21.438            +21.116            -0.322      +0.133            +0.143            +0.011
   u_adc_capture      204 / 204        +21.367            +21.433            +0.066      +0.102            +0.123            +0.022
   u_afe_cordic       1346 / 1346      +21.628            +21.027            -0.600      +0.105            +0.101            -0.004
   u_afe_hilbert      2163 / 2163      +21.660            +21.092            -0.568      +0.077            +0.071            -0.006
   u_align_delay      24 / 24          +21.989            +21.930            -0.058      +0.175            +0.178            +0.003
   u_align_ram        308 / 308        +21.274            +21.251            -0.023      +0.055            +0.118            +0.063
   u_bank_ram0        201 / 201        +21.948            +21.378            -0.571      +0.099            +0.113            +0.013
   u_bank_ram1        201 / 201        +21.915            +22.065            +0.149      +0.105            +0.127            +0.021
   u_bank_ram2        201 / 201        +22.175            +21.887            -0.288      +0.151            +0.169            +0.018
   u_bank_ram3        201 / 201        +22.160            +22.118            -0.043      +0.100            +0.097            -0.003
   u_clk_rst          91 / 91          +21.380            +21.220            -0.160      +0.112            +0.163            +0.051
   u_hist_ram         319 / 319        +21.735            +21.850            +0.114      +0.129            +0.161            +0.032
   u_interp_a         867 / 867        +21.481            +21.658            +0.177      +0.051            +0.072            +0.021
   u_interp_b         834 / 834        +21.348            +21.317            -0.030      +0.101            +0.094            -0.007
   u_lsq_estimator    4011 / 4011      +21.580            +21.313            -0.267      +0.026            +0.031            +0.005
   u_mbist            165 / 165        +21.693            +21.444            -0.250      +0.109            +0.092            -0.017
   u_obuf_ram         322 / 322        +21.334            +21.408            +0.074      +0.149            +0.152            +0.004
   u_out_framer       519 / 519        +21.415            +21.281            -0.134      +0.124            +0.109            -0.014
   u_reg_file         413 / 413        +21.975            +21.547            -0.429      +0.100            +0.101            +0.001
   u_resample_gen     726 / 726        +21.312            +21.283            -0.030      +0.102            +0.095            -0.007
   u_spi_slave        219 / 219        +21.978            +21.673            -0.305      +0.164            +0.147            -0.017
   u_sweep_corrector  2925 / 2925      +21.507            +21.126            -0.381      +0.093            +0.087            -0.006
   u_sweep_ctrl       579 / 579        +21.573            +21.184            -0.388      +0.106            +0.099            -0.007
   =================  ===============  =================  =================  ==========  ================  ================  ==========

.. table:: shift, fast corner, by kind

   =================  ===============  =================  =================  ==========  ================  ================  ==========
   Kind               Setup endpoints  Setup release_1.2  Setup release_1.3  Difference  Hold release_1.2  Hold release_1.3  Difference
   =================  ===============  =================  =================  ==========  ================  ================  ==========
   SRAM macro pin     670 / 670        +36.948            +36.838            -0.110      +0.100            +0.097            -0.003
   clock-gate enable  216 / 216        +21.380            +21.116            -0.265      +0.133            +0.143            +0.011
   output port        20 / 20          +19.200            +19.254            +0.055      +2.853            +2.810            -0.043
   register data pin  16139 / 16139    +21.274            +21.027            -0.246      +0.026            +0.031            +0.005
   =================  ===============  =================  =================  ==========  ================  ================  ==========
