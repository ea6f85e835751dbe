Hand-off views of run F3b
=========================

``make views-only views-check`` on run F3b's final databases, at two
threads a session: A0 (``VIEWS_VARIANT=base``, the database signed off in
``full_pass3b.rst``) and A1 (``VIEWS_VARIANT=a1``, the database of
``full_pass3b.rst``'s last section). Lines from the logs; the table rows
of the model comparison are the check's own (block and model figures in
ps, the offset, its limit, and the block figure with derates for
reference). The rows of the model comparison are shown at SS; TT and FF
have the same rows, and their offsets are summed up below the lines.

A0
--

::

   views: ss corner written to VIEWS_OUT in 250 s, peak 1.8 GB
   views: tt corner written to VIEWS_OUT in 205 s, peak 1.5 GB
   views: ff corner written to VIEWS_OUT in 212 s, peak 1.5 GB
   views: func constraints written to VIEWS_OUT in 113 s, peak 1.4 GB
   views: shift constraints written to VIEWS_OUT in 89 s, peak 1.4 GB
   views: capture constraints written to VIEWS_OUT in 94 s, peak 1.4 GB
   check_views: 12 view files and the GDS: passed
   check_views: ss SPEF: 69040 nets for 69040 routed in the database, 2391 drivers unannotated (0 with loads), 0 partially
   check_views: func constraints at ss: clocks core_clk fab_clk, worst setup 27.18 ps, worst hold 23.85 ps
   check_views: ss database with SPEF and functional constraints: passed
   check_views: ss SPEF: 69040 nets for 69040 routed in the database, 2391 drivers unannotated (0 with loads), 0 partially
   check_views: func constraints at ss: clocks core_clk fab_clk, worst setup 27.18 ps, worst hold 23.85 ps
   check_views: ss netlist with SPEF and functional constraints: passed
   check_views: LEF 185922 x 149580, 237 pins (0 wrong), obstructions on M1 M2 M3 M4 M5 M6 M7
   check_views: ss model nominal nom_voltage 0.63 nom_temperature 100.0, kit nom_voltage 0.63 nom_temperature 100
   check_views: ss  port         figure    block    model     off  limit  derated
   check_views: ss  q_tready     max      645.90   652.17    6.28   10.0   678.19
   check_views: ss  f_tvalid     max      488.15   495.08    6.92   10.0   512.56
   check_views: ss  f_tlast      max      458.65   466.43    7.78   10.0   481.58
   check_views: ss  f_tdata[0]   max      474.74   482.75    8.01   10.0   498.47
   check_views: ss  f_tdata[63]  max      457.85   465.75    7.90   10.0   480.75
   check_views: ss  f_tkeep[7]   max      475.10   483.04    7.94   10.0   498.85
   check_views: ss  f_tdest[1]   max      458.01   465.79    7.78   10.0   480.91
   check_views: ss  q_tvalid     setup    938.23   940.25    2.02    5.0   913.58
   check_views: ss  q_tlast      setup    927.67   932.25    4.58    5.0   904.75
   check_views: ss  q_tdata[0]   setup    944.57   948.84    4.27    5.0   922.45
   check_views: ss  q_tdata[127] setup    913.43   917.09    3.65    5.0   889.79
   check_views: ss  q_tuser[3]   setup    847.46   851.99    4.53    5.0   820.82
   check_views: ss  f_tready     setup   1108.42  1110.22    1.79    5.0  1073.62
   check_views: ss  q_tvalid     hold     150.01   151.30    1.29    5.0   174.08
   check_views: ss  q_tlast      hold     139.32   142.46    3.15    5.0   161.54
   check_views: ss  q_tdata[0]   hold     152.00   156.37    4.37    5.0   173.62
   check_views: ss  q_tdata[127] hold     155.53   159.05    3.52    5.0   179.05
   check_views: ss  q_tuser[3]   hold     121.03   125.84    4.81    5.0   144.06
   check_views: ss  f_tready     hold     160.47   160.97    0.50    5.0   186.26
   check_views: ss  q_tready     min      475.06   643.23  168.17      -   451.31
   check_views: ss  f_tvalid     min      465.45   494.19   28.74      -   442.18
   check_views: ss  f_tlast      min      437.51   463.54   26.03      -   415.64
   check_views: ss  f_tdata[0]   min      447.78   476.61   28.83      -   425.39
   check_views: ss  f_tdata[63]  min      431.32   460.20   28.87      -   409.76
   check_views: ss  f_tkeep[7]   min      452.20   478.49   26.29      -   429.59
   check_views: ss  f_tdest[1]   min      436.12   462.97   26.85      -   414.32
   check_views: ss LEF, Liberty model and one-instance top: passed
   check_views: tt SPEF: 69040 nets for 69040 routed in the database, 2391 drivers unannotated (0 with loads), 0 partially
   check_views: func constraints at tt: clocks core_clk fab_clk, worst setup 227.45 ps, worst hold 11.70 ps
   check_views: tt database with SPEF and functional constraints: passed
   check_views: tt SPEF: 69040 nets for 69040 routed in the database, 2391 drivers unannotated (0 with loads), 0 partially
   check_views: func constraints at tt: clocks core_clk fab_clk, worst setup 227.45 ps, worst hold 11.70 ps
   check_views: tt netlist with SPEF and functional constraints: passed
   check_views: LEF 185922 x 149580, 237 pins (0 wrong), obstructions on M1 M2 M3 M4 M5 M6 M7
   check_views: tt model nominal nom_voltage 0.70 nom_temperature 25.0, kit nom_voltage 0.7 nom_temperature 25
   check_views: tt LEF, Liberty model and one-instance top: passed
   check_views: ff SPEF: 69040 nets for 69040 routed in the database, 2391 drivers unannotated (0 with loads), 0 partially
   check_views: func constraints at ff: clocks core_clk fab_clk, worst setup 296.12 ps, worst hold 5.11 ps
   check_views: ff database with SPEF and functional constraints: passed
   check_views: ff SPEF: 69040 nets for 69040 routed in the database, 2391 drivers unannotated (0 with loads), 0 partially
   check_views: func constraints at ff: clocks core_clk fab_clk, worst setup 296.12 ps, worst hold 5.11 ps
   check_views: ff netlist with SPEF and functional constraints: passed
   check_views: LEF 185922 x 149580, 237 pins (0 wrong), obstructions on M1 M2 M3 M4 M5 M6 M7
   check_views: ff model nominal nom_voltage 0.77 nom_temperature 0.0, kit nom_voltage 0.77 nom_temperature 0
   check_views: ff LEF, Liberty model and one-instance top: passed
   check_views: shift constraints at ss: clocks scan_clk, worst setup 1276.32 ps, worst hold 14.07 ps
   check_views: shift constraints: passed
   check_views: capture constraints at ss: clocks scan_clk, worst setup 1276.32 ps, worst hold 14.07 ps
   check_views: capture constraints: passed
   views-check: every view read back within its tolerance

Offsets of the model against the block (from all rows of the comparison):
clock-to-output 6.28 to 8.01 ps at SS, 6.03 to 6.50 at TT, 4.99 to 5.25 at
FF (limit 10 ps); setup and hold limits 0.50 to 4.81 ps at SS, 1.58 to
4.12 at TT, 1.54 to 3.48 at FF (limit 5 ps). Writing took 963 s in all.

A1
--

Written beside A1's sign-off run::

   views: ss corner written to VIEWS_OUT in 229 s, peak 1.8 GB
   views: tt corner written to VIEWS_OUT in 194 s, peak 1.5 GB
   views: ff corner written to VIEWS_OUT in 221 s, peak 1.5 GB
   views: func constraints written to VIEWS_OUT in 140 s, peak 1.4 GB
   views: shift constraints written to VIEWS_OUT in 95 s, peak 1.4 GB
   views: capture constraints written to VIEWS_OUT in 103 s, peak 1.4 GB
   check_views: 12 view files and the GDS: passed
   check_views: ss SPEF: 69058 nets for 69058 routed in the database, 2373 drivers unannotated (0 with loads), 0 partially
   check_views: func constraints at ss: clocks core_clk fab_clk, worst setup 27.17 ps, worst hold 24.09 ps
   check_views: ss database with SPEF and functional constraints: passed
   check_views: ss SPEF: 69058 nets for 69058 routed in the database, 2373 drivers unannotated (0 with loads), 0 partially
   check_views: func constraints at ss: clocks core_clk fab_clk, worst setup 27.17 ps, worst hold 24.09 ps
   check_views: ss netlist with SPEF and functional constraints: passed
   check_views: LEF 185922 x 149580, 237 pins (0 wrong), obstructions on M1 M2 M3 M4 M5 M6 M7
   check_views: ss model nominal nom_voltage 0.63 nom_temperature 100.0, kit nom_voltage 0.63 nom_temperature 100
   check_views: ss  port         figure    block    model     off  limit  derated
   check_views: ss  q_tready     max      645.93   652.21    6.28   10.0   678.23
   check_views: ss  f_tvalid     max      488.16   495.08    6.92   10.0   512.56
   check_views: ss  f_tlast      max      458.65   466.43    7.78   10.0   481.58
   check_views: ss  f_tdata[0]   max      474.74   482.76    8.02   10.0   498.48
   check_views: ss  f_tdata[63]  max      457.86   465.75    7.90   10.0   480.75
   check_views: ss  f_tkeep[7]   max      475.10   483.04    7.94   10.0   498.85
   check_views: ss  f_tdest[1]   max      458.01   465.79    7.78   10.0   480.91
   check_views: ss  q_tvalid     setup    938.23   940.25    2.02    5.0   913.58
   check_views: ss  q_tlast      setup    927.67   932.25    4.58    5.0   904.75
   check_views: ss  q_tdata[0]   setup    944.57   948.84    4.27    5.0   922.45
   check_views: ss  q_tdata[127] setup    913.43   917.09    3.65    5.0   889.79
   check_views: ss  q_tuser[3]   setup    847.46   851.99    4.53    5.0   820.82
   check_views: ss  f_tready     setup   1108.43  1110.22    1.79    5.0  1073.62
   check_views: ss  q_tvalid     hold     150.01   151.30    1.29    5.0   174.08
   check_views: ss  q_tlast      hold     139.32   142.46    3.15    5.0   161.54
   check_views: ss  q_tdata[0]   hold     152.00   156.37    4.37    5.0   173.62
   check_views: ss  q_tdata[127] hold     155.53   159.05    3.52    5.0   179.05
   check_views: ss  q_tuser[3]   hold     121.03   125.84    4.81    5.0   144.06
   check_views: ss  f_tready     hold     160.47   160.98    0.50    5.0   186.26
   check_views: ss  q_tready     min      475.06   643.26  168.20      -   451.31
   check_views: ss  f_tvalid     min      465.45   494.20   28.75      -   442.18
   check_views: ss  f_tlast      min      437.51   463.54   26.03      -   415.64
   check_views: ss  f_tdata[0]   min      447.78   476.61   28.83      -   425.39
   check_views: ss  f_tdata[63]  min      431.33   460.20   28.87      -   409.76
   check_views: ss  f_tkeep[7]   min      452.20   478.49   26.29      -   429.59
   check_views: ss  f_tdest[1]   min      436.12   462.97   26.85      -   414.32
   check_views: ss LEF, Liberty model and one-instance top: passed
   check_views: tt SPEF: 69058 nets for 69058 routed in the database, 2373 drivers unannotated (0 with loads), 0 partially
   check_views: func constraints at tt: clocks core_clk fab_clk, worst setup 227.43 ps, worst hold 11.70 ps
   check_views: tt database with SPEF and functional constraints: passed
   check_views: tt SPEF: 69058 nets for 69058 routed in the database, 2373 drivers unannotated (0 with loads), 0 partially
   check_views: func constraints at tt: clocks core_clk fab_clk, worst setup 227.43 ps, worst hold 11.70 ps
   check_views: tt netlist with SPEF and functional constraints: passed
   check_views: LEF 185922 x 149580, 237 pins (0 wrong), obstructions on M1 M2 M3 M4 M5 M6 M7
   check_views: tt model nominal nom_voltage 0.70 nom_temperature 25.0, kit nom_voltage 0.7 nom_temperature 25
   check_views: tt LEF, Liberty model and one-instance top: passed
   check_views: ff SPEF: 69058 nets for 69058 routed in the database, 2373 drivers unannotated (0 with loads), 0 partially
   check_views: func constraints at ff: clocks core_clk fab_clk, worst setup 296.10 ps, worst hold 5.11 ps
   check_views: ff database with SPEF and functional constraints: passed
   check_views: ff SPEF: 69058 nets for 69058 routed in the database, 2373 drivers unannotated (0 with loads), 0 partially
   check_views: func constraints at ff: clocks core_clk fab_clk, worst setup 296.10 ps, worst hold 5.11 ps
   check_views: ff netlist with SPEF and functional constraints: passed
   check_views: LEF 185922 x 149580, 237 pins (0 wrong), obstructions on M1 M2 M3 M4 M5 M6 M7
   check_views: ff model nominal nom_voltage 0.77 nom_temperature 0.0, kit nom_voltage 0.77 nom_temperature 0
   check_views: ff LEF, Liberty model and one-instance top: passed
   check_views: shift constraints at ss: clocks scan_clk, worst setup 1276.28 ps, worst hold 14.07 ps
   check_views: shift constraints: passed
   check_views: capture constraints at ss: clocks scan_clk, worst setup 1276.28 ps, worst hold 14.07 ps
   check_views: capture constraints: passed
   views-check: every view read back within its tolerance

Offsets of the model against the block: clock-to-output 6.28 to 8.02 ps
at SS, 6.03 to 6.50 at TT, 4.99 to 5.25 at FF; setup and hold limits 0.50
to 4.81 ps at SS, 1.58 to 4.12 at TT, 1.54 to 3.48 at FF. Writing took
982 s in all. A1's database has 18 routed nets more than A0's (nets that
the two changes made), and its worst setup and hold at each corner are
within 0.3 ps of A0's.
