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
     - 0.887
     - 0.887
     - 0.000
     - 0.258
     - 0.104
     - 0.104
     - -0.000
     - 0.103
   * - pixel in ``s_pix_*``
     - clock to output
     - func
     - 7.345
     - 7.347
     - -0.002
     - 0.370
     - 3.016
     - 3.019
     - -0.003
     - 0.153
   * - reference in ``s_ref_*``
     - setup at inputs
     - func
     - 0.106
     - 0.106
     - -0.000
     - 0.286
     - -0.138
     - -0.138
     - -0.001
     - 0.120
   * - reference in ``s_ref_*``
     - clock to output
     - func
     - 6.190
     - 6.192
     - -0.002
     - 0.312
     - 2.550
     - 2.552
     - -0.002
     - 0.130
   * - corrected out ``m_cor_*``
     - setup at inputs
     - func
     - -0.429
     - -0.429
     - 0.000
     - 0.264
     - -0.415
     - -0.415
     - -0.000
     - 0.111
   * - corrected out ``m_cor_*``
     - clock to output
     - func
     - 7.330
     - 7.331
     - -0.001
     - 0.368
     - 3.046
     - 3.046
     - 0.000
     - 0.153
   * - AXI4-Lite ``s_axil_*``
     - setup at inputs
     - func
     - 1.177
     - 1.178
     - -0.001
     - 0.340
     - 0.202
     - 0.202
     - -0.000
     - 0.132
   * - AXI4-Lite ``s_axil_*``
     - clock to output
     - func
     - 5.653
     - 5.653
     - 0.000
     - 0.283
     - 2.335
     - 2.336
     - -0.001
     - 0.118
   * - JTAG ``jtag_*``
     - setup at inputs
     - func
     - 0.754
     - 0.754
     - 0.000
     - 0.055
     - 0.281
     - 0.281
     - 0.000
     - 0.023
   * - JTAG ``jtag_*``
     - clock to output
     - func
     - 0.950
     - 0.950
     - 0.000
     - 0.050
     - 0.390
     - 0.390
     - 0.000
     - 0.020
   * - scan ``scan_*``
     - setup at inputs
     - shift
     - 4.291
     - 4.291
     - -0.000
     - 0.395
     - 1.248
     - 1.248
     - -0.000
     - 0.147
   * - scan ``scan_*``
     - clock to output
     - shift
     - 5.460
     - 5.466
     - -0.006
     - 0.279
     - 2.256
     - 2.263
     - -0.007
     - 0.120

.. list-table::
   :header-rows: 1

   * - clock port
     - slow earliest (ns)
     - slow latest (ns)
     - fast earliest (ns)
     - fast latest (ns)
   * - ``bus_clk``
     - 2.965
     - 3.249
     - 1.276
     - 1.380
   * - ``core_clk``
     - 2.058
     - 3.339
     - 0.900
     - 1.474
   * - ``jtag_tck``
     - 0.337
     - 0.410
     - 0.153
     - 0.183
