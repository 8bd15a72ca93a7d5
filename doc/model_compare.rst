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
     - 0.982
     - 0.981
     - 0.001
     - 0.332
     - 0.208
     - 0.207
     - 0.001
     - 0.137
   * - pixel in ``s_pix_*``
     - clock to output
     - func
     - 7.210
     - 7.215
     - -0.005
     - 0.366
     - 2.979
     - 2.981
     - -0.002
     - 0.151
   * - reference in ``s_ref_*``
     - setup at inputs
     - func
     - 0.487
     - 0.487
     - -0.000
     - 0.310
     - 0.039
     - 0.039
     - -0.000
     - 0.132
   * - reference in ``s_ref_*``
     - clock to output
     - func
     - 5.960
     - 5.962
     - -0.002
     - 0.301
     - 2.484
     - 2.486
     - -0.002
     - 0.127
   * - corrected out ``m_cor_*``
     - setup at inputs
     - func
     - 0.739
     - 0.739
     - 0.001
     - 0.313
     - 0.020
     - 0.021
     - -0.001
     - 0.126
   * - corrected out ``m_cor_*``
     - clock to output
     - func
     - 7.313
     - 7.314
     - -0.001
     - 0.367
     - 3.060
     - 3.061
     - -0.001
     - 0.154
   * - AXI4-Lite ``s_axil_*``
     - setup at inputs
     - func
     - 0.559
     - 0.559
     - -0.000
     - 0.303
     - -0.020
     - -0.020
     - 0.001
     - 0.120
   * - AXI4-Lite ``s_axil_*``
     - clock to output
     - func
     - 5.646
     - 5.646
     - 0.000
     - 0.283
     - 2.340
     - 2.340
     - 0.000
     - 0.117
   * - JTAG ``jtag_*``
     - setup at inputs
     - func
     - 0.739
     - 0.739
     - 0.000
     - 0.053
     - 0.265
     - 0.265
     - 0.000
     - 0.022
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
     - 3.858
     - 3.858
     - -0.000
     - 0.461
     - 1.148
     - 1.147
     - 0.001
     - 0.178
   * - scan ``scan_*``
     - clock to output
     - shift
     - 5.063
     - 5.068
     - -0.005
     - 0.258
     - 2.195
     - 2.202
     - -0.007
     - 0.117

.. list-table::
   :header-rows: 1

   * - clock port
     - slow earliest (ns)
     - slow latest (ns)
     - fast earliest (ns)
     - fast latest (ns)
   * - ``bus_clk``
     - 2.951
     - 3.231
     - 1.271
     - 1.374
   * - ``core_clk``
     - 2.089
     - 3.285
     - 0.916
     - 1.456
   * - ``jtag_tck``
     - 0.338
     - 0.414
     - 0.153
     - 0.186
