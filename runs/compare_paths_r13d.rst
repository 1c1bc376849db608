Worst slack by endpoint group: release_1.2 and release_1.3
==========================================================

Slack in ns, timed by ``scripts/compare_paths.py`` one mode and corner a session. The difference is release_1.3 minus release_1.2, so a positive figure means more slack in release_1.3.

release_1.2
   Database ``/var/cache/ofdr/make_adopt2/repo/build/flow/results/ihp-sg13g2/ofdr_chip/eco/6_final.odb``
   Slow corner ``/var/cache/ofdr/make_adopt2/repo/build/flow/signoff_all/signoff/parasitics/slow_1p08V_125C.spef``
   Typ corner ``/var/cache/ofdr/make_adopt2/repo/build/flow/signoff_all/signoff/parasitics/typ_1p20V_25C.spef``
   Fast corner ``/var/cache/ofdr/make_adopt2/repo/build/flow/signoff_all/signoff/parasitics/fast_1p32V_m40C.spef``

release_1.3
   Database ``/var/cache/ofdr/make_r13d/repo/build/flow/results/ihp-sg13g2/ofdr_chip/eco/6_final.odb``
   Slow corner ``/var/cache/ofdr/make_r13d/repo/build/flow/signoff_all/signoff/parasitics/slow_1p08V_125C.spef``
   Typ corner ``/var/cache/ofdr/make_r13d/repo/build/flow/signoff_all/signoff/parasitics/typ_1p20V_25C.spef``
   Fast corner ``/var/cache/ofdr/make_r13d/repo/build/flow/signoff_all/signoff/parasitics/fast_1p32V_m40C.spef``

Setup endpoints are counted before / after. A group that has no endpoint of a check on either side reads none.

.. table:: Worst slack of each mode and corner

   =====  ======  =================  =================  ==========  ================  ================  ==========
   Mode   Corner  Setup release_1.2  Setup release_1.3  Difference  Hold release_1.2  Hold release_1.3  Difference
   =====  ======  =================  =================  ==========  ================  ================  ==========
   func   slow    +0.130             +0.594             +0.464      +0.136            +0.124            -0.012
   func   typ     +0.505             +0.394             -0.112      +0.120            +0.122            +0.002
   func   fast    +0.318             +0.262             -0.056      +0.026            +0.027            +0.001
   bist   slow    +0.130             +0.594             +0.464      +0.136            +0.124            -0.012
   bist   typ     +0.505             +0.394             -0.112      +0.120            +0.122            +0.002
   bist   fast    +0.318             +0.262             -0.056      +0.026            +0.027            +0.001
   shift  slow    +12.917            +12.756            -0.161      +0.251            +0.193            -0.058
   shift  typ     +17.027            +16.921            -0.106      +0.120            +0.122            +0.002
   shift  fast    +19.200            +19.131            -0.068      +0.026            +0.027            +0.001
   =====  ======  =================  =================  ==========  ================  ================  ==========

Mode func
---------

.. table:: func, slow corner, by unit

   =================  ===============  =================  =================  ==========  ================  ================  ==========
   Unit               Setup endpoints  Setup release_1.2  Setup release_1.3  Difference  Hold release_1.2  Hold release_1.3  Difference
   =================  ===============  =================  =================  ==========  ================  ================  ==========
   (output ports)     20 / 20          +0.859             +0.710             -0.149      +0.136            +0.124            -0.012
   (top level)        95 / 95          +2.806             +2.846             +0.040      +0.376            +0.425            +0.049
   u_adc_capture      204 / 204        +1.445             +1.899             +0.454      +0.417            +0.348            -0.069
   u_afe_cordic       937 / 937        +1.681             +1.560             -0.121      +0.300            +0.193            -0.106
   u_afe_hilbert      1519 / 1519      +1.976             +2.307             +0.331      +0.300            +0.324            +0.024
   u_align_delay      24 / 24          +3.276             +3.666             +0.389      +0.504            +0.513            +0.009
   u_align_ram        308 / 308        +1.775             +2.299             +0.524      +0.295            +0.270            -0.026
   u_bank_ram0        201 / 201        +1.661             +1.690             +0.029      +0.362            +0.399            +0.037
   u_bank_ram1        201 / 201        +1.850             +1.908             +0.059      +0.323            +0.334            +0.011
   u_bank_ram2        201 / 201        +2.184             +2.141             -0.043      +0.482            +0.483            +0.001
   u_bank_ram3        201 / 201        +2.080             +2.179             +0.100      +0.400            +0.324            -0.076
   u_clk_rst          76 / 76          +2.191             +2.107             -0.084      +0.417            +0.274            -0.144
   u_hist_ram         319 / 319        +2.897             +2.782             -0.116      +0.407            +0.471            +0.064
   u_interp_a         593 / 593        +2.041             +2.075             +0.034      +0.251            +0.338            +0.087
   u_interp_b         560 / 560        +0.130             +0.820             +0.691      +0.325            +0.352            +0.027
   u_lsq_estimator    3001 / 3001      +0.594             +0.594             +0.000      +0.286            +0.271            -0.014
   u_mbist            165 / 165        +3.361             +3.303             -0.059      +0.375            +0.409            +0.034
   u_obuf_ram         322 / 322        +2.628             +2.666             +0.037      +0.462            +0.455            -0.007
   u_out_framer       406 / 406        +2.764             +2.959             +0.195      +0.290            +0.219            -0.071
   u_reg_file         413 / 413        +1.728             +1.885             +0.157      +0.349            +0.332            -0.017
   u_resample_gen     557 / 557        +0.295             +1.168             +0.873      +0.347            +0.344            -0.003
   u_spi_slave        219 / 219        +0.622             +0.968             +0.347      +0.476            +0.480            +0.005
   u_sweep_corrector  2170 / 2170      +0.946             +0.779             -0.166      +0.293            +0.258            -0.035
   u_sweep_ctrl       579 / 579        +1.309             +1.228             -0.081      +0.341            +0.327            -0.013
   =================  ===============  =================  =================  ==========  ================  ================  ==========

.. table:: func, slow corner, by kind

   ==================  ===============  =================  =================  ==========  ================  ================  ==========
   Kind                Setup endpoints  Setup release_1.2  Setup release_1.3  Difference  Hold release_1.2  Hold release_1.3  Difference
   ==================  ===============  =================  =================  ==========  ================  ================  ==========
   SRAM macro pin      670 / 670        +2.742             +2.739             -0.003      +0.323            +0.324            +0.001
   clock-gate enable   108 / 108        +2.806             +2.846             +0.040      +0.376            +0.425            +0.049
   other               2 / 2            +7.482             +7.494             +0.012      none              none
   output port         20 / 20          +0.859             +0.710             -0.149      +0.136            +0.124            -0.012
   register data pin   10758 / 10758    +0.130             +0.594             +0.464      +0.251            +0.193            -0.058
   register reset pin  1733 / 1733      +0.882             +1.690             +0.807      +1.051            +0.979            -0.073
   ==================  ===============  =================  =================  ==========  ================  ================  ==========

.. table:: func, typ corner, by unit

   =================  ===============  =================  =================  ==========  ================  ================  ==========
   Unit               Setup endpoints  Setup release_1.2  Setup release_1.3  Difference  Hold release_1.2  Hold release_1.3  Difference
   =================  ===============  =================  =================  ==========  ================  ================  ==========
   (output ports)     20 / 20          +0.505             +0.394             -0.112      +1.310            +1.321            +0.011
   (top level)        95 / 95          +3.205             +3.251             +0.046      +0.208            +0.250            +0.041
   u_adc_capture      204 / 204        +2.915             +3.164             +0.249      +0.214            +0.202            -0.013
   u_afe_cordic       937 / 937        +3.604             +3.689             +0.085      +0.189            +0.130            -0.059
   u_afe_hilbert      1519 / 1519      +3.462             +3.439             -0.023      +0.161            +0.176            +0.015
   u_align_delay      24 / 24          +5.813             +6.046             +0.233      +0.293            +0.301            +0.008
   u_align_ram        308 / 308        +4.930             +5.192             +0.262      +0.169            +0.171            +0.002
   u_bank_ram0        201 / 201        +4.814             +4.816             +0.002      +0.196            +0.216            +0.020
   u_bank_ram1        201 / 201        +4.933             +4.946             +0.013      +0.186            +0.195            +0.009
   u_bank_ram2        201 / 201        +5.240             +5.221             -0.019      +0.278            +0.278            +0.000
   u_bank_ram3        201 / 201        +5.177             +5.241             +0.064      +0.201            +0.138            -0.062
   u_clk_rst          76 / 76          +5.163             +5.206             +0.043      +0.234            +0.181            -0.053
   u_hist_ram         319 / 319        +5.490             +5.410             -0.080      +0.234            +0.276            +0.042
   u_interp_a         593 / 593        +5.014             +5.055             +0.041      +0.120            +0.161            +0.041
   u_interp_b         560 / 560        +3.621             +3.642             +0.021      +0.193            +0.183            -0.011
   u_lsq_estimator    3001 / 3001      +4.375             +4.371             -0.004      +0.124            +0.122            -0.002
   u_mbist            165 / 165        +5.849             +5.829             -0.019      +0.217            +0.219            +0.002
   u_obuf_ram         322 / 322        +5.349             +5.376             +0.026      +0.264            +0.263            -0.001
   u_out_framer       406 / 406        +5.582             +5.710             +0.129      +0.158            +0.123            -0.035
   u_reg_file         413 / 413        +4.866             +4.943             +0.077      +0.203            +0.191            -0.012
   u_resample_gen     557 / 557        +3.957             +4.517             +0.560      +0.199            +0.196            -0.004
   u_spi_slave        219 / 219        +1.898             +2.138             +0.240      +0.274            +0.278            +0.004
   u_sweep_corrector  2170 / 2170      +4.537             +4.476             -0.060      +0.162            +0.184            +0.022
   u_sweep_ctrl       579 / 579        +2.728             +2.674             -0.054      +0.193            +0.182            -0.011
   =================  ===============  =================  =================  ==========  ================  ================  ==========

.. table:: func, typ corner, by kind

   ==================  ===============  =================  =================  ==========  ================  ================  ==========
   Kind                Setup endpoints  Setup release_1.2  Setup release_1.3  Difference  Hold release_1.2  Hold release_1.3  Difference
   ==================  ===============  =================  =================  ==========  ================  ================  ==========
   SRAM macro pin      670 / 670        +5.447             +5.450             +0.003      +0.186            +0.138            -0.048
   clock-gate enable   108 / 108        +3.205             +3.251             +0.046      +0.208            +0.250            +0.041
   other               2 / 2            +8.460             +8.462             +0.003      none              none
   output port         20 / 20          +0.505             +0.394             -0.112      +1.310            +1.321            +0.011
   register data pin   10758 / 10758    +1.898             +2.138             +0.240      +0.120            +0.122            +0.002
   register reset pin  1733 / 1733      +2.883             +2.896             +0.012      +0.601            +0.564            -0.037
   ==================  ===============  =================  =================  ==========  ================  ================  ==========

.. table:: func, fast corner, by unit

   =================  ===============  =================  =================  ==========  ================  ================  ==========
   Unit               Setup endpoints  Setup release_1.2  Setup release_1.3  Difference  Hold release_1.2  Hold release_1.3  Difference
   =================  ===============  =================  =================  ==========  ================  ================  ==========
   (output ports)     20 / 20          +0.318             +0.262             -0.056      +1.989            +2.006            +0.017
   (top level)        95 / 95          +3.413             +3.441             +0.028      +0.139            +0.152            +0.013
   u_adc_capture      204 / 204        +3.707             +3.857             +0.150      +0.102            +0.111            +0.009
   u_afe_cordic       937 / 937        +4.187             +4.240             +0.053      +0.105            +0.086            -0.019
   u_afe_hilbert      1519 / 1519      +4.074             +4.054             -0.020      +0.077            +0.083            +0.006
   u_align_delay      24 / 24          +7.248             +7.386             +0.138      +0.175            +0.178            +0.003
   u_align_ram        308 / 308        +6.681             +6.822             +0.141      +0.055            +0.115            +0.060
   u_bank_ram0        201 / 201        +6.603             +6.591             -0.012      +0.099            +0.111            +0.012
   u_bank_ram1        201 / 201        +6.675             +6.666             -0.009      +0.105            +0.114            +0.008
   u_bank_ram2        201 / 201        +6.948             +6.960             +0.012      +0.151            +0.139            -0.013
   u_bank_ram3        201 / 201        +6.926             +6.967             +0.041      +0.100            +0.057            -0.043
   u_clk_rst          76 / 76          +6.888             +6.920             +0.032      +0.112            +0.111            -0.001
   u_hist_ram         319 / 319        +6.953             +6.896             -0.056      +0.129            +0.162            +0.033
   u_interp_a         593 / 593        +6.651             +6.664             +0.013      +0.051            +0.071            +0.020
   u_interp_b         560 / 560        +4.248             +4.258             +0.011      +0.101            +0.086            -0.015
   u_lsq_estimator    3001 / 3001      +6.515             +6.515             -0.000      +0.026            +0.027            +0.001
   u_mbist            165 / 165        +7.209             +7.295             +0.086      +0.109            +0.095            -0.014
   u_obuf_ram         322 / 322        +6.884             +6.903             +0.019      +0.149            +0.151            +0.002
   u_out_framer       406 / 406        +7.171             +7.251             +0.080      +0.124            +0.102            -0.021
   u_reg_file         413 / 413        +6.658             +6.693             +0.035      +0.108            +0.107            -0.001
   u_resample_gen     557 / 557        +6.003             +6.382             +0.380      +0.102            +0.097            -0.005
   u_spi_slave        219 / 219        +2.583             +2.748             +0.164      +0.164            +0.163            -0.000
   u_sweep_corrector  2170 / 2170      +6.323             +6.284             -0.038      +0.093            +0.099            +0.006
   u_sweep_ctrl       579 / 579        +3.486             +3.448             -0.038      +0.106            +0.100            -0.006
   =================  ===============  =================  =================  ==========  ================  ================  ==========

.. table:: func, fast corner, by kind

   ==================  ===============  =================  =================  ==========  ================  ================  ==========
   Kind                Setup endpoints  Setup release_1.2  Setup release_1.3  Difference  Hold release_1.2  Hold release_1.3  Difference
   ==================  ===============  =================  =================  ==========  ================  ================  ==========
   SRAM macro pin      670 / 670        +6.948             +6.985             +0.037      +0.100            +0.057            -0.043
   clock-gate enable   108 / 108        +3.413             +3.441             +0.028      +0.139            +0.152            +0.013
   other               2 / 2            +9.003             +8.999             -0.004      none              none
   output port         20 / 20          +0.318             +0.262             -0.056      +1.989            +2.006            +0.017
   register data pin   10758 / 10758    +2.583             +2.748             +0.164      +0.026            +0.027            +0.001
   register reset pin  1733 / 1733      +3.198             +3.208             +0.010      +0.356            +0.337            -0.019
   ==================  ===============  =================  =================  ==========  ================  ================  ==========

Mode bist
---------

.. table:: bist, slow corner, by unit

   =================  ===============  =================  =================  ==========  ================  ================  ==========
   Unit               Setup endpoints  Setup release_1.2  Setup release_1.3  Difference  Hold release_1.2  Hold release_1.3  Difference
   =================  ===============  =================  =================  ==========  ================  ================  ==========
   (output ports)     20 / 20          +0.859             +0.710             -0.149      +0.136            +0.124            -0.012
   (top level)        95 / 95          +2.806             +2.846             +0.040      +0.376            +0.425            +0.049
   u_adc_capture      204 / 204        +1.445             +1.899             +0.454      +0.417            +0.348            -0.069
   u_afe_cordic       937 / 937        +1.681             +1.560             -0.121      +0.300            +0.193            -0.106
   u_afe_hilbert      1519 / 1519      +1.976             +2.307             +0.331      +0.300            +0.324            +0.024
   u_align_delay      24 / 24          +3.276             +3.666             +0.389      +0.504            +0.513            +0.009
   u_align_ram        308 / 308        +1.775             +2.299             +0.524      +0.295            +0.270            -0.026
   u_bank_ram0        201 / 201        +1.661             +1.690             +0.029      +0.362            +0.399            +0.037
   u_bank_ram1        201 / 201        +1.850             +1.908             +0.059      +0.323            +0.334            +0.011
   u_bank_ram2        201 / 201        +2.184             +2.141             -0.043      +0.482            +0.483            +0.001
   u_bank_ram3        201 / 201        +2.080             +2.179             +0.100      +0.400            +0.324            -0.076
   u_clk_rst          76 / 76          +2.191             +2.107             -0.084      +0.417            +0.274            -0.144
   u_hist_ram         319 / 319        +2.897             +2.782             -0.116      +0.407            +0.471            +0.064
   u_interp_a         593 / 593        +2.041             +2.075             +0.034      +0.251            +0.338            +0.087
   u_interp_b         560 / 560        +0.130             +0.820             +0.691      +0.325            +0.352            +0.027
   u_lsq_estimator    3001 / 3001      +0.594             +0.594             +0.000      +0.286            +0.271            -0.014
   u_mbist            165 / 165        +3.361             +3.303             -0.059      +0.375            +0.409            +0.034
   u_obuf_ram         322 / 322        +2.628             +2.666             +0.037      +0.462            +0.455            -0.007
   u_out_framer       406 / 406        +2.764             +2.959             +0.195      +0.290            +0.219            -0.071
   u_reg_file         413 / 413        +1.728             +1.885             +0.157      +0.349            +0.332            -0.017
   u_resample_gen     557 / 557        +0.295             +1.168             +0.873      +0.347            +0.344            -0.003
   u_spi_slave        219 / 219        +0.622             +0.968             +0.347      +0.476            +0.480            +0.005
   u_sweep_corrector  2170 / 2170      +0.946             +0.779             -0.166      +0.293            +0.258            -0.035
   u_sweep_ctrl       579 / 579        +1.309             +1.228             -0.081      +0.341            +0.327            -0.013
   =================  ===============  =================  =================  ==========  ================  ================  ==========

.. table:: bist, slow corner, by kind

   ==================  ===============  =================  =================  ==========  ================  ================  ==========
   Kind                Setup endpoints  Setup release_1.2  Setup release_1.3  Difference  Hold release_1.2  Hold release_1.3  Difference
   ==================  ===============  =================  =================  ==========  ================  ================  ==========
   SRAM macro pin      670 / 670        +2.742             +2.739             -0.003      +0.323            +0.324            +0.001
   clock-gate enable   108 / 108        +2.806             +2.846             +0.040      +0.376            +0.425            +0.049
   other               2 / 2            +7.482             +7.494             +0.012      none              none
   output port         20 / 20          +0.859             +0.710             -0.149      +0.136            +0.124            -0.012
   register data pin   10758 / 10758    +0.130             +0.594             +0.464      +0.251            +0.193            -0.058
   register reset pin  1733 / 1733      +0.882             +1.690             +0.807      +1.051            +0.979            -0.073
   ==================  ===============  =================  =================  ==========  ================  ================  ==========

.. table:: bist, typ corner, by unit

   =================  ===============  =================  =================  ==========  ================  ================  ==========
   Unit               Setup endpoints  Setup release_1.2  Setup release_1.3  Difference  Hold release_1.2  Hold release_1.3  Difference
   =================  ===============  =================  =================  ==========  ================  ================  ==========
   (output ports)     20 / 20          +0.505             +0.394             -0.112      +1.310            +1.321            +0.011
   (top level)        95 / 95          +3.205             +3.251             +0.046      +0.208            +0.250            +0.041
   u_adc_capture      204 / 204        +2.915             +3.164             +0.249      +0.214            +0.202            -0.013
   u_afe_cordic       937 / 937        +3.604             +3.689             +0.085      +0.189            +0.130            -0.059
   u_afe_hilbert      1519 / 1519      +3.462             +3.439             -0.023      +0.161            +0.176            +0.015
   u_align_delay      24 / 24          +5.813             +6.046             +0.233      +0.293            +0.301            +0.008
   u_align_ram        308 / 308        +4.930             +5.192             +0.262      +0.169            +0.171            +0.002
   u_bank_ram0        201 / 201        +4.814             +4.816             +0.002      +0.196            +0.216            +0.020
   u_bank_ram1        201 / 201        +4.933             +4.946             +0.013      +0.186            +0.195            +0.009
   u_bank_ram2        201 / 201        +5.240             +5.221             -0.019      +0.278            +0.278            +0.000
   u_bank_ram3        201 / 201        +5.177             +5.241             +0.064      +0.201            +0.138            -0.062
   u_clk_rst          76 / 76          +5.163             +5.206             +0.043      +0.234            +0.181            -0.053
   u_hist_ram         319 / 319        +5.490             +5.410             -0.080      +0.234            +0.276            +0.042
   u_interp_a         593 / 593        +5.014             +5.055             +0.041      +0.120            +0.161            +0.041
   u_interp_b         560 / 560        +3.621             +3.642             +0.021      +0.193            +0.183            -0.011
   u_lsq_estimator    3001 / 3001      +4.375             +4.371             -0.004      +0.124            +0.122            -0.002
   u_mbist            165 / 165        +5.849             +5.829             -0.019      +0.217            +0.219            +0.002
   u_obuf_ram         322 / 322        +5.349             +5.376             +0.026      +0.264            +0.263            -0.001
   u_out_framer       406 / 406        +5.582             +5.710             +0.129      +0.158            +0.123            -0.035
   u_reg_file         413 / 413        +4.866             +4.943             +0.077      +0.203            +0.191            -0.012
   u_resample_gen     557 / 557        +3.957             +4.517             +0.560      +0.199            +0.196            -0.004
   u_spi_slave        219 / 219        +1.898             +2.138             +0.240      +0.274            +0.278            +0.004
   u_sweep_corrector  2170 / 2170      +4.537             +4.476             -0.060      +0.162            +0.184            +0.022
   u_sweep_ctrl       579 / 579        +2.728             +2.674             -0.054      +0.193            +0.182            -0.011
   =================  ===============  =================  =================  ==========  ================  ================  ==========

.. table:: bist, typ corner, by kind

   ==================  ===============  =================  =================  ==========  ================  ================  ==========
   Kind                Setup endpoints  Setup release_1.2  Setup release_1.3  Difference  Hold release_1.2  Hold release_1.3  Difference
   ==================  ===============  =================  =================  ==========  ================  ================  ==========
   SRAM macro pin      670 / 670        +5.447             +5.450             +0.003      +0.186            +0.138            -0.048
   clock-gate enable   108 / 108        +3.205             +3.251             +0.046      +0.208            +0.250            +0.041
   other               2 / 2            +8.460             +8.462             +0.003      none              none
   output port         20 / 20          +0.505             +0.394             -0.112      +1.310            +1.321            +0.011
   register data pin   10758 / 10758    +1.898             +2.138             +0.240      +0.120            +0.122            +0.002
   register reset pin  1733 / 1733      +2.883             +2.896             +0.012      +0.601            +0.564            -0.037
   ==================  ===============  =================  =================  ==========  ================  ================  ==========

.. table:: bist, fast corner, by unit

   =================  ===============  =================  =================  ==========  ================  ================  ==========
   Unit               Setup endpoints  Setup release_1.2  Setup release_1.3  Difference  Hold release_1.2  Hold release_1.3  Difference
   =================  ===============  =================  =================  ==========  ================  ================  ==========
   (output ports)     20 / 20          +0.318             +0.262             -0.056      +1.989            +2.006            +0.017
   (top level)        95 / 95          +3.413             +3.441             +0.028      +0.139            +0.152            +0.013
   u_adc_capture      204 / 204        +3.707             +3.857             +0.150      +0.102            +0.111            +0.009
   u_afe_cordic       937 / 937        +4.187             +4.240             +0.053      +0.105            +0.086            -0.019
   u_afe_hilbert      1519 / 1519      +4.074             +4.054             -0.020      +0.077            +0.083            +0.006
   u_align_delay      24 / 24          +7.248             +7.386             +0.138      +0.175            +0.178            +0.003
   u_align_ram        308 / 308        +6.681             +6.822             +0.141      +0.055            +0.115            +0.060
   u_bank_ram0        201 / 201        +6.603             +6.591             -0.012      +0.099            +0.111            +0.012
   u_bank_ram1        201 / 201        +6.675             +6.666             -0.009      +0.105            +0.114            +0.008
   u_bank_ram2        201 / 201        +6.948             +6.960             +0.012      +0.151            +0.139            -0.013
   u_bank_ram3        201 / 201        +6.926             +6.967             +0.041      +0.100            +0.057            -0.043
   u_clk_rst          76 / 76          +6.888             +6.920             +0.032      +0.112            +0.111            -0.001
   u_hist_ram         319 / 319        +6.953             +6.896             -0.056      +0.129            +0.162            +0.033
   u_interp_a         593 / 593        +6.651             +6.664             +0.013      +0.051            +0.071            +0.020
   u_interp_b         560 / 560        +4.248             +4.258             +0.011      +0.101            +0.086            -0.015
   u_lsq_estimator    3001 / 3001      +6.515             +6.515             -0.000      +0.026            +0.027            +0.001
   u_mbist            165 / 165        +7.209             +7.295             +0.086      +0.109            +0.095            -0.014
   u_obuf_ram         322 / 322        +6.884             +6.903             +0.019      +0.149            +0.151            +0.002
   u_out_framer       406 / 406        +7.171             +7.251             +0.080      +0.124            +0.102            -0.021
   u_reg_file         413 / 413        +6.658             +6.693             +0.035      +0.108            +0.107            -0.001
   u_resample_gen     557 / 557        +6.003             +6.382             +0.380      +0.102            +0.097            -0.005
   u_spi_slave        219 / 219        +2.583             +2.748             +0.164      +0.164            +0.163            -0.000
   u_sweep_corrector  2170 / 2170      +6.323             +6.284             -0.038      +0.093            +0.099            +0.006
   u_sweep_ctrl       579 / 579        +3.486             +3.448             -0.038      +0.106            +0.100            -0.006
   =================  ===============  =================  =================  ==========  ================  ================  ==========

.. table:: bist, fast corner, by kind

   ==================  ===============  =================  =================  ==========  ================  ================  ==========
   Kind                Setup endpoints  Setup release_1.2  Setup release_1.3  Difference  Hold release_1.2  Hold release_1.3  Difference
   ==================  ===============  =================  =================  ==========  ================  ================  ==========
   SRAM macro pin      670 / 670        +6.948             +6.985             +0.037      +0.100            +0.057            -0.043
   clock-gate enable   108 / 108        +3.413             +3.441             +0.028      +0.139            +0.152            +0.013
   other               2 / 2            +9.003             +8.999             -0.004      none              none
   output port         20 / 20          +0.318             +0.262             -0.056      +1.989            +2.006            +0.017
   register data pin   10758 / 10758    +2.583             +2.748             +0.164      +0.026            +0.027            +0.001
   register reset pin  1733 / 1733      +3.198             +3.208             +0.010      +0.356            +0.337            -0.019
   ==================  ===============  =================  =================  ==========  ================  ================  ==========

Mode shift
----------

.. table:: shift, slow corner, by unit

   =================  ===============  =================  =================  ==========  ================  ================  ==========
   Unit               Setup endpoints  Setup release_1.2  Setup release_1.3  Difference  Hold release_1.2  Hold release_1.3  Difference
   =================  ===============  =================  =================  ==========  ================  ================  ==========
   (output ports)     20 / 20          +12.917            +12.756            -0.161      +7.460            +7.371            -0.089
   (top level)        186 / 186        +17.761            +17.007            -0.753      +0.376            +0.425            +0.049
   u_adc_capture      204 / 204        +17.629            +17.771            +0.143      +0.417            +0.348            -0.069
   u_afe_cordic       1346 / 1346      +18.387            +17.304            -1.083      +0.300            +0.193            -0.106
   u_afe_hilbert      2163 / 2163      +18.480            +17.387            -1.093      +0.300            +0.324            +0.024
   u_align_delay      24 / 24          +19.054            +19.218            +0.164      +0.504            +0.513            +0.009
   u_align_ram        308 / 308        +17.300            +17.578            +0.277      +0.295            +0.270            -0.026
   u_bank_ram0        201 / 201        +18.817            +17.421            -1.396      +0.362            +0.399            +0.037
   u_bank_ram1        201 / 201        +18.785            +18.535            -0.251      +0.323            +0.334            +0.011
   u_bank_ram2        201 / 201        +19.177            +18.654            -0.523      +0.482            +0.483            +0.001
   u_bank_ram3        201 / 201        +19.017            +18.686            -0.331      +0.400            +0.324            -0.076
   u_clk_rst          91 / 91          +17.519            +16.703            -0.816      +0.417            +0.274            -0.144
   u_hist_ram         319 / 319        +18.315            +17.915            -0.400      +0.407            +0.471            +0.064
   u_interp_a         867 / 867        +17.780            +17.312            -0.468      +0.251            +0.338            +0.087
   u_interp_b         834 / 834        +17.425            +17.497            +0.072      +0.325            +0.352            +0.027
   u_lsq_estimator    4011 / 4011      +18.172            +17.842            -0.331      +0.286            +0.271            -0.014
   u_mbist            165 / 165        +18.423            +18.654            +0.231      +0.375            +0.409            +0.034
   u_obuf_ram         322 / 322        +17.627            +17.713            +0.086      +0.462            +0.455            -0.007
   u_out_framer       519 / 519        +17.810            +17.998            +0.188      +0.290            +0.219            -0.071
   u_reg_file         413 / 413        +18.986            +18.486            -0.500      +0.305            +0.325            +0.020
   u_resample_gen     726 / 726        +17.340            +17.512            +0.171      +0.347            +0.344            -0.003
   u_spi_slave        219 / 219        +19.219            +18.607            -0.613      +0.476            +0.480            +0.005
   u_sweep_corrector  2925 / 2925      +18.067            +17.446            -0.620      +0.293            +0.258            -0.035
   u_sweep_ctrl       579 / 579        +18.016            +17.582            -0.434      +0.341            +0.327            -0.013
   =================  ===============  =================  =================  ==========  ================  ================  ==========

.. table:: shift, slow corner, by kind

   =================  ===============  =================  =================  ==========  ================  ================  ==========
   Kind               Setup endpoints  Setup release_1.2  Setup release_1.3  Difference  Hold release_1.2  Hold release_1.3  Difference
   =================  ===============  =================  =================  ==========  ================  ================  ==========
   SRAM macro pin     670 / 670        +32.742            +32.739            -0.003      +0.323            +0.324            +0.001
   clock-gate enable  216 / 216        +17.519            +16.703            -0.816      +0.376            +0.425            +0.049
   output port        20 / 20          +12.917            +12.756            -0.161      +7.460            +7.371            -0.089
   register data pin  16139 / 16139    +17.300            +17.304            +0.003      +0.251            +0.193            -0.058
   =================  ===============  =================  =================  ==========  ================  ================  ==========

.. table:: shift, typ corner, by unit

   =================  ===============  =================  =================  ==========  ================  ================  ==========
   Unit               Setup endpoints  Setup release_1.2  Setup release_1.3  Difference  Hold release_1.2  Hold release_1.3  Difference
   =================  ===============  =================  =================  ==========  ================  ================  ==========
   (output ports)     20 / 20          +17.027            +16.921            -0.106      +4.357            +4.295            -0.062
   (top level)        186 / 186        +20.156            +19.654            -0.502      +0.208            +0.249            +0.041
   u_adc_capture      204 / 204        +20.068            +20.215            +0.147      +0.214            +0.202            -0.013
   u_afe_cordic       1346 / 1346      +20.502            +19.815            -0.687      +0.189            +0.130            -0.059
   u_afe_hilbert      2163 / 2163      +20.554            +19.890            -0.664      +0.161            +0.176            +0.015
   u_align_delay      24 / 24          +20.964            +21.074            +0.110      +0.293            +0.301            +0.008
   u_align_ram        308 / 308        +19.899            +20.075            +0.176      +0.169            +0.171            +0.002
   u_bank_ram0        201 / 201        +20.880            +19.921            -0.958      +0.196            +0.216            +0.020
   u_bank_ram1        201 / 201        +20.842            +20.704            -0.138      +0.186            +0.195            +0.009
   u_bank_ram2        201 / 201        +21.184            +20.747            -0.438      +0.278            +0.258            -0.020
   u_bank_ram3        201 / 201        +21.069            +20.798            -0.271      +0.201            +0.138            -0.062
   u_clk_rst          91 / 91          +20.032            +19.609            -0.423      +0.234            +0.181            -0.053
   u_hist_ram         319 / 319        +20.561            +20.328            -0.234      +0.234            +0.276            +0.042
   u_interp_a         867 / 867        +20.198            +19.915            -0.284      +0.120            +0.161            +0.041
   u_interp_b         834 / 834        +19.985            +20.043            +0.058      +0.193            +0.183            -0.011
   u_lsq_estimator    4011 / 4011      +20.416            +20.186            -0.230      +0.124            +0.122            -0.002
   u_mbist            165 / 165        +20.546            +20.684            +0.138      +0.217            +0.219            +0.002
   u_obuf_ram         322 / 322        +20.040            +20.086            +0.047      +0.264            +0.263            -0.001
   u_out_framer       519 / 519        +20.168            +20.265            +0.097      +0.158            +0.123            -0.035
   u_reg_file         413 / 413        +20.936            +20.567            -0.369      +0.164            +0.174            +0.010
   u_resample_gen     726 / 726        +19.934            +20.041            +0.108      +0.199            +0.196            -0.004
   u_spi_slave        219 / 219        +20.997            +20.628            -0.369      +0.274            +0.278            +0.004
   u_sweep_corrector  2925 / 2925      +20.303            +19.931            -0.372      +0.162            +0.184            +0.022
   u_sweep_ctrl       579 / 579        +20.330            +20.017            -0.313      +0.193            +0.182            -0.011
   =================  ===============  =================  =================  ==========  ================  ================  ==========

.. table:: shift, typ corner, by kind

   =================  ===============  =================  =================  ==========  ================  ================  ==========
   Kind               Setup endpoints  Setup release_1.2  Setup release_1.3  Difference  Hold release_1.2  Hold release_1.3  Difference
   =================  ===============  =================  =================  ==========  ================  ================  ==========
   SRAM macro pin     670 / 670        +35.447            +35.450            +0.003      +0.186            +0.138            -0.048
   clock-gate enable  216 / 216        +20.032            +19.609            -0.423      +0.208            +0.249            +0.041
   output port        20 / 20          +17.027            +16.921            -0.106      +4.357            +4.295            -0.062
   register data pin  16139 / 16139    +19.899            +19.815            -0.084      +0.120            +0.122            +0.002
   =================  ===============  =================  =================  ==========  ================  ================  ==========

.. table:: shift, fast corner, by unit

   =================  ===============  =================  =================  ==========  ================  ================  ==========
   Unit               Setup endpoints  Setup release_1.2  Setup release_1.3  Difference  Hold release_1.2  Hold release_1.3  Difference
   =================  ===============  =================  =================  ==========  ================  ================  ==========
   (output ports)     20 / 20          +19.200            +19.131            -0.068      +2.853            +2.808            -0.046
   (top level)        186 / 186        +21.438            +21.064            -0.374      +0.133            +0.146            +0.014
   u_adc_capture      204 / 204        +21.367            +21.496            +0.129      +0.102            +0.111            +0.009
   u_afe_cordic       1346 / 1346      +21.628            +21.156            -0.471      +0.105            +0.086            -0.019
   u_afe_hilbert      2163 / 2163      +21.660            +21.221            -0.439      +0.077            +0.083            +0.006
   u_align_delay      24 / 24          +21.989            +22.056            +0.067      +0.175            +0.178            +0.003
   u_align_ram        308 / 308        +21.274            +21.383            +0.109      +0.055            +0.115            +0.060
   u_bank_ram0        201 / 201        +21.948            +21.249            -0.700      +0.099            +0.111            +0.012
   u_bank_ram1        201 / 201        +21.915            +21.824            -0.092      +0.105            +0.114            +0.008
   u_bank_ram2        201 / 201        +22.175            +21.846            -0.329      +0.151            +0.118            -0.033
   u_bank_ram3        201 / 201        +22.160            +21.890            -0.270      +0.100            +0.057            -0.043
   u_clk_rst          91 / 91          +21.380            +21.123            -0.258      +0.112            +0.111            -0.001
   u_hist_ram         319 / 319        +21.735            +21.581            -0.154      +0.129            +0.162            +0.033
   u_interp_a         867 / 867        +21.481            +21.293            -0.188      +0.051            +0.071            +0.020
   u_interp_b         834 / 834        +21.348            +21.367            +0.019      +0.101            +0.086            -0.015
   u_lsq_estimator    4011 / 4011      +21.580            +21.442            -0.138      +0.026            +0.027            +0.001
   u_mbist            165 / 165        +21.693            +21.769            +0.076      +0.109            +0.095            -0.014
   u_obuf_ram         322 / 322        +21.334            +21.360            +0.026      +0.149            +0.151            +0.002
   u_out_framer       519 / 519        +21.415            +21.472            +0.057      +0.124            +0.102            -0.021
   u_reg_file         413 / 413        +21.975            +21.681            -0.294      +0.100            +0.089            -0.011
   u_resample_gen     726 / 726        +21.312            +21.377            +0.065      +0.102            +0.097            -0.005
   u_spi_slave        219 / 219        +21.978            +21.720            -0.258      +0.164            +0.121            -0.043
   u_sweep_corrector  2925 / 2925      +21.507            +21.253            -0.254      +0.093            +0.099            +0.006
   u_sweep_ctrl       579 / 579        +21.573            +21.322            -0.251      +0.106            +0.100            -0.006
   =================  ===============  =================  =================  ==========  ================  ================  ==========

.. table:: shift, fast corner, by kind

   =================  ===============  =================  =================  ==========  ================  ================  ==========
   Kind               Setup endpoints  Setup release_1.2  Setup release_1.3  Difference  Hold release_1.2  Hold release_1.3  Difference
   =================  ===============  =================  =================  ==========  ================  ================  ==========
   SRAM macro pin     670 / 670        +36.948            +36.985            +0.037      +0.100            +0.057            -0.043
   clock-gate enable  216 / 216        +21.380            +21.064            -0.316      +0.133            +0.146            +0.014
   output port        20 / 20          +19.200            +19.131            -0.068      +2.853            +2.808            -0.046
   register data pin  16139 / 16139    +21.274            +21.156            -0.118      +0.026            +0.027            +0.001
   =================  ===============  =================  =================  ==========  ================  ================  ==========
