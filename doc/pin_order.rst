.. Written by flow/handoff/pin_tables.py from the hand-off LEF abstracts (make pin-tables).
   Edit the generator or the layout, not this file.

Lane pins as built
------------------

``mrdb_lane`` is 42.768 x 100.170 um. Positions are the centre of each pin along its
edge, from the west or the south corner. On the north and south edges a row is a run of
consecutive bits in place order. On the west edge the pin placer chose the order, so a row
gives the stretch that one bus takes, and the LEF gives each pin.

North edge, west to east
~~~~~~~~~~~~~~~~~~~~~~~~

====================  =====  =========  =======  =====
pins                  layer  from (um)  to (um)  count
====================  =====  =========  =======  =====
host_wdata[0] to [7]  M5     2.268      18.348   8
hwck                  M5     20.460     20.460   1
host_rdata[0] to [7]  M5     23.004     39.084   8
host_rdata_en         M5     41.196     41.196   1
====================  =====  =========  =======  =====

South edge, west to east
~~~~~~~~~~~~~~~~~~~~~~~~

======================  =====  =========  =======  =====
pins                    layer  from (um)  to (um)  count
======================  =====  =========  =======  =====
pc0_wdata[0] to [7]     M5     1.308      2.700    8
pc0_wdata_en            M5     2.892      2.892    1
pc0_rdata[0] to [7]     M5     3.084      4.476    8
rck0                    M5     4.668      4.668    1
pc0_wr_slice[0] to [7]  M5     4.908      6.732    8
pc0_wr_valid            M5     6.924      6.924    1
rank_pc0_wr[0] to [2]   M5     7.116      7.500    3
pc0_rd_slice[0] to [7]  M5     7.740      9.132    8
rank_pc0_rd[0] to [2]   M5     9.324      9.708    3
wr_slice[0] to [7]      M5     9.900      11.340   8
rd_slice[0] to [7]      M5     11.532     13.308   8
rd_valid                M5     13.500     13.500   1
core_clk                M5     13.692     13.692   1
core_rst_n              M5     13.884     13.884   1
mode_mr                 M5     14.124     14.124   1
recentre                M5     14.316     14.316   1
fifo_ready              M5     14.508     14.508   1
fifo_slip               M5     14.700     14.700   1
cfg_sel                 M5     14.892     14.892   1
cfg_write               M5     15.084     15.084   1
cfg_addr[0] to [7]      M5     15.324     16.716   8
cfg_wdata[0] to [15]    M5     16.908     20.316   16
cfg_rdata[0] to [15]    M5     20.556     23.916   16
cfg_err                 M5     24.108     24.108   1
scan_clk                M5     24.348     24.348   1
scan_mode               M5     24.540     24.540   1
scan_en                 M5     24.732     24.732   1
scan_in[0] to [19]      M5     24.924     29.148   20
scan_out[0] to [19]     M5     29.340     33.180   20
rank_pc1_rd[0] to [2]   M5     33.756     34.140   3
pc1_rd_slice[0] to [7]  M5     34.332     35.724   8
rank_pc1_wr[0] to [2]   M5     35.964     36.348   3
pc1_wr_valid            M5     36.540     36.540   1
pc1_wr_slice[0] to [7]  M5     36.732     38.124   8
rck1                    M5     38.364     38.364   1
pc1_rdata[0] to [7]     M5     38.556     40.380   8
pc1_wdata_en            M5     40.572     40.572   1
pc1_wdata[0] to [7]     M5     40.764     42.156   8
======================  =====  =========  =======  =====

Top pins as built
-----------------

``mrdb`` is 356.400 x 142.560 um. Positions are the centre of each pin along its
edge, from the west or the south corner. On the north and south edges a row is a run of
consecutive bits in place order. On the west edge the pin placer chose the order, so a row
gives the stretch that one bus takes, and the LEF gives each pin.

North edge, west to east
~~~~~~~~~~~~~~~~~~~~~~~~

======================  =====  =========  =======  =====
pins                    layer  from (um)  to (um)  count
======================  =====  =========  =======  =====
host_wdata[0] to [7]    M5     2.268      18.348   8
hwck_0                  M5     20.460     20.460   1
host_rdata[0] to [7]    M5     23.004     39.084   8
host_rdata_en[0]        M5     41.196     41.196   1
host_wdata[8] to [15]   M5     45.036     61.116   8
hwck_1                  M5     63.228     63.228   1
host_rdata[8] to [15]   M5     65.772     81.852   8
host_rdata_en[1]        M5     83.964     83.964   1
host_wdata[16] to [23]  M5     87.804     103.884  8
hwck_2                  M5     105.996    105.996  1
host_rdata[16] to [23]  M5     108.540    124.668  8
host_rdata_en[2]        M5     126.732    126.732  1
host_wdata[24] to [31]  M5     130.572    146.652  8
hwck_3                  M5     148.764    148.764  1
host_rdata[24] to [31]  M5     151.308    167.388  8
host_rdata_en[3]        M5     169.500    169.500  1
cmd_word[0] to [7]      M5     171.996    176.028  8
core_clk_mr             M5     176.604    176.604  1
core_clk_1n             M5     177.180    177.180  1
cmd_word[8] to [15]     M5     177.756    181.788  8
host_wdata[32] to [39]  M5     185.004    201.084  8
hwck_4                  M5     203.196    203.196  1
host_rdata[32] to [39]  M5     205.740    221.868  8
host_rdata_en[4]        M5     223.932    223.932  1
host_wdata[40] to [47]  M5     227.772    243.852  8
hwck_5                  M5     245.964    245.964  1
host_rdata[40] to [47]  M5     248.508    264.588  8
host_rdata_en[5]        M5     266.700    266.700  1
host_wdata[48] to [55]  M5     270.540    286.668  8
hwck_6                  M5     288.732    288.732  1
host_rdata[48] to [55]  M5     291.276    307.356  8
host_rdata_en[6]        M5     309.468    309.468  1
host_wdata[56] to [63]  M5     313.308    329.388  8
hwck_7                  M5     331.500    331.500  1
host_rdata[56] to [63]  M5     334.044    350.124  8
host_rdata_en[7]        M5     352.236    352.236  1
======================  =====  =========  =======  =====

South edge, west to east
~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =========  =======  =====
pins                   layer  from (um)  to (um)  count
=====================  =====  =========  =======  =====
pc0_wdata[0] to [7]    M5     0.876      9.324    8
rck0_0                 M5     10.524     10.524   1
pc0_rdata[0] to [7]    M5     11.724     20.172   8
pc0_wdata_en[0]        M5     21.372     21.372   1
pc0_wdata[8] to [15]   M5     23.148     31.596   8
rck0_1                 M5     32.844     32.844   1
pc0_rdata[8] to [15]   M5     33.996     42.444   8
pc0_wdata_en[1]        M5     43.644     43.644   1
pc0_wdata[16] to [23]  M5     45.420     53.868   8
rck0_2                 M5     55.068     55.068   1
pc0_rdata[16] to [23]  M5     56.268     64.716   8
pc0_wdata_en[2]        M5     65.916     65.916   1
pc0_wdata[24] to [31]  M5     67.692     76.140   8
rck0_3                 M5     77.340     77.340   1
pc0_rdata[24] to [31]  M5     78.540     86.988   8
pc0_wdata_en[3]        M5     88.188     88.188   1
pc0_wdata[32] to [39]  M5     89.964     98.412   8
rck0_4                 M5     99.612     99.612   1
pc0_rdata[32] to [39]  M5     100.812    109.260  8
pc0_wdata_en[4]        M5     110.652    110.652  1
pc0_wdata[40] to [47]  M5     112.236    120.684  8
rck0_5                 M5     121.884    121.884  1
pc0_rdata[40] to [47]  M5     123.084    131.532  8
pc0_wdata_en[5]        M5     132.732    132.732  1
pc0_wdata[48] to [55]  M5     134.508    142.956  8
rck0_6                 M5     144.156    144.156  1
pc0_rdata[48] to [55]  M5     145.356    153.804  8
pc0_wdata_en[6]        M5     155.052    155.052  1
pc0_wdata[56] to [63]  M5     156.732    165.228  8
rck0_7                 M5     166.428    166.428  1
pc0_rdata[56] to [63]  M5     167.532    176.124  8
pc0_wdata_en[7]        M5     177.324    177.324  1
pc1_wdata[0] to [7]    M5     179.052    187.500  8
rck1_0                 M5     188.700    188.700  1
pc1_rdata[0] to [7]    M5     189.900    198.348  8
pc1_wdata_en[0]        M5     199.548    199.548  1
pc1_wdata[8] to [15]   M5     201.324    209.772  8
rck1_1                 M5     210.972    210.972  1
pc1_rdata[8] to [15]   M5     212.172    220.620  8
pc1_wdata_en[1]        M5     221.868    221.868  1
pc1_wdata[16] to [23]  M5     223.596    232.044  8
rck1_2                 M5     233.244    233.244  1
pc1_rdata[16] to [23]  M5     234.492    242.940  8
pc1_wdata_en[2]        M5     244.140    244.140  1
pc1_wdata[24] to [31]  M5     245.868    254.316  8
rck1_3                 M5     255.516    255.516  1
pc1_rdata[24] to [31]  M5     256.764    265.212  8
pc1_wdata_en[3]        M5     266.412    266.412  1
pc1_wdata[32] to [39]  M5     268.140    276.588  8
rck1_4                 M5     277.836    277.836  1
pc1_rdata[32] to [39]  M5     279.036    287.484  8
pc1_wdata_en[4]        M5     288.684    288.684  1
pc1_wdata[40] to [47]  M5     290.460    298.860  8
rck1_5                 M5     300.108    300.108  1
pc1_rdata[40] to [47]  M5     301.308    309.756  8
pc1_wdata_en[5]        M5     310.956    310.956  1
pc1_wdata[48] to [55]  M5     312.732    321.180  8
rck1_6                 M5     322.380    322.380  1
pc1_rdata[48] to [55]  M5     323.580    332.028  8
pc1_wdata_en[6]        M5     333.228    333.228  1
pc1_wdata[56] to [63]  M5     334.956    343.452  8
rck1_7                 M5     344.652    344.652  1
pc1_rdata[56] to [63]  M5     345.756    354.300  8
pc1_wdata_en[7]        M5     355.500    355.500  1
=====================  =====  =========  =======  =====

West edge, by bus, south to north
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========  =====  =========  =======  =====
pins         layer  from (um)  to (um)  count
===========  =====  =========  =======  =====
scan_in      M4 M6  1.212      39.708   168
apb_pwdata   M4 M6  1.616      18.780   32
apb_paddr    M4 M6  2.512      18.684   12
scan_out     M4 M6  6.992      30.032   168
apb_prdata   M4 M6  8.700      13.980   32
apb_pslverr  M4     12.156     12.156   1
apb_pready   M6     13.008     13.008   1
apb_penable  M4     13.884     13.884   1
apb_psel     M6     13.904     13.904   1
apb_pwrite   M4     14.460     14.460   1
apb_clk      M4     15.036     15.036   1
apb_rst_n    M4     15.132     15.132   1
scan_clk     M6     18.128     18.128   1
core_rst_n   M4     18.204     18.204   1
scan_mode    M6     18.256     18.256   1
scan_en      M6     39.760     39.760   1
===========  =====  =========  =======  =====
