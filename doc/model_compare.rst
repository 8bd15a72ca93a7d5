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
     - 0.679
     - 0.679
     - 0.001
     - 0.243
     - 0.050
     - 0.050
     - 0.000
     - 0.132
   * - pixel in ``s_pix_*``
     - clock to output
     - func
     - 7.367
     - 7.368
     - -0.001
     - 0.369
     - 3.045
     - 3.047
     - -0.002
     - 0.154
   * - reference in ``s_ref_*``
     - setup at inputs
     - func
     - 0.197
     - 0.197
     - 0.000
     - 0.295
     - -0.095
     - -0.095
     - 0.000
     - 0.125
   * - reference in ``s_ref_*``
     - clock to output
     - func
     - 6.718
     - 6.720
     - -0.002
     - 0.338
     - 2.604
     - 2.606
     - -0.002
     - 0.133
   * - corrected out ``m_cor_*``
     - setup at inputs
     - func
     - -1.197
     - -1.196
     - -0.001
     - 0.225
     - -0.691
     - -0.691
     - 0.000
     - 0.095
   * - corrected out ``m_cor_*``
     - clock to output
     - func
     - 7.425
     - 7.425
     - 0.000
     - 0.372
     - 3.059
     - 3.060
     - -0.001
     - 0.154
   * - AXI4-Lite ``s_axil_*``
     - setup at inputs
     - func
     - 1.274
     - 1.274
     - -0.000
     - 0.346
     - 0.274
     - 0.275
     - -0.000
     - 0.136
   * - AXI4-Lite ``s_axil_*``
     - clock to output
     - func
     - 5.438
     - 5.438
     - 0.000
     - 0.272
     - 2.244
     - 2.244
     - 0.000
     - 0.112
   * - JTAG ``jtag_*``
     - setup at inputs
     - func
     - 0.775
     - 0.775
     - 0.000
     - 0.055
     - 0.278
     - 0.278
     - -0.000
     - 0.023
   * - JTAG ``jtag_*``
     - clock to output
     - func
     - 0.930
     - 0.930
     - 0.000
     - 0.050
     - 0.390
     - 0.390
     - 0.000
     - 0.020
   * - scan ``scan_*``
     - setup at inputs
     - shift
     - 3.475
     - 3.475
     - -0.000
     - 0.385
     - 1.008
     - 1.009
     - -0.001
     - 0.159
   * - scan ``scan_*``
     - clock to output
     - shift
     - 5.642
     - 5.648
     - -0.006
     - 0.288
     - 2.327
     - 2.334
     - -0.007
     - 0.124

.. list-table::
   :header-rows: 1

   * - clock port
     - slow earliest (ns)
     - slow latest (ns)
     - fast earliest (ns)
     - fast latest (ns)
   * - ``bus_clk``
     - 2.965
     - 3.257
     - 1.275
     - 1.382
   * - ``core_clk``
     - 2.078
     - 3.503
     - 0.918
     - 1.538
   * - ``jtag_tck``
     - 0.340
     - 0.411
     - 0.154
     - 0.184
