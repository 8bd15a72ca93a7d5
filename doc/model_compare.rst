.. Written by make model_check (scripts/model_compare.sh) from final.odb and the views of make views.

.. list-table::
   :header-rows: 1

   * - interface
     - figure
     - mode
     - slow model
     - slow flat
     - slow model - flat
     - slow derated flat - model
     - fast model
     - fast flat
     - fast model - flat
     - fast derated flat - model
   * - pixel in ``s_pix_*``
     - setup at inputs
     - func
     - 0.734
     - 0.735
     - -0.001
     - 0.315
     - 0.109
     - 0.110
     - -0.000
     - 0.131
   * - pixel in ``s_pix_*``
     - clock to output
     - func
     - 7.283
     - 7.284
     - -0.001
     - 0.365
     - 3.031
     - 3.033
     - -0.002
     - 0.153
   * - reference in ``s_ref_*``
     - setup at inputs
     - func
     - 0.093
     - 0.092
     - 0.001
     - 0.284
     - -0.203
     - -0.202
     - -0.000
     - 0.118
   * - reference in ``s_ref_*``
     - clock to output
     - func
     - 5.149
     - 5.150
     - -0.001
     - 0.259
     - 2.122
     - 2.123
     - -0.001
     - 0.107
   * - corrected out ``m_cor_*``
     - setup at inputs
     - func
     - 0.657
     - 0.656
     - 0.001
     - 0.310
     - 0.037
     - 0.037
     - -0.000
     - 0.127
   * - corrected out ``m_cor_*``
     - clock to output
     - func
     - 6.008
     - 6.009
     - -0.001
     - 0.301
     - 2.425
     - 2.426
     - -0.001
     - 0.122
   * - AXI4-Lite ``s_axil_*``
     - setup at inputs
     - func
     - 1.115
     - 1.115
     - 0.000
     - 0.336
     - 0.202
     - 0.202
     - -0.000
     - 0.132
   * - AXI4-Lite ``s_axil_*``
     - clock to output
     - func
     - 4.023
     - 4.023
     - 0.000
     - 0.201
     - 1.696
     - 1.697
     - -0.001
     - 0.085
   * - JTAG ``jtag_*``
     - setup at inputs
     - func
     - 0.784
     - 0.784
     - 0.000
     - 0.047
     - 0.287
     - 0.287
     - 0.000
     - 0.020
   * - JTAG ``jtag_*``
     - clock to output
     - func
     - 0.850
     - 0.850
     - 0.000
     - 0.040
     - 0.350
     - 0.350
     - 0.000
     - 0.020
   * - scan ``scan_*``
     - setup at inputs
     - shift
     - 3.284
     - 3.284
     - 0.000
     - 0.382
     - 0.974
     - 0.974
     - -0.000
     - 0.148
   * - scan ``scan_*``
     - clock to output
     - shift
     - 5.774
     - 5.780
     - -0.006
     - 0.295
     - 2.368
     - 2.375
     - -0.007
     - 0.125

.. list-table::
   :header-rows: 1

   * - clock port
     - slow earliest (ns)
     - slow latest (ns)
     - fast earliest (ns)
     - fast latest (ns)
   * - ``bus_clk``
     - 2.968
     - 3.150
     - 1.276
     - 1.336
   * - ``core_clk``
     - 2.105
     - 3.270
     - 0.923
     - 1.463
   * - ``jtag_tck``
     - 0.260
     - 0.321
     - 0.116
     - 0.147
