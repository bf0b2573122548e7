# Written by views/phy_views.tcl; edit that script, not this file
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO phy_pc1
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN phy_pc1 0 0 ;
  SIZE 170.100 BY 40.000 ;
  SYMMETRY X Y ;
  PIN pc1_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.804 39.700 0.828 40.000 ;
    END
  END pc1_wdata[0]
  PIN pc1_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.956 39.700 1.980 40.000 ;
    END
  END pc1_wdata[1]
  PIN pc1_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.108 39.700 3.132 40.000 ;
    END
  END pc1_wdata[2]
  PIN pc1_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.260 39.700 4.284 40.000 ;
    END
  END pc1_wdata[3]
  PIN pc1_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.412 39.700 5.436 40.000 ;
    END
  END pc1_wdata[4]
  PIN pc1_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.564 39.700 6.588 40.000 ;
    END
  END pc1_wdata[5]
  PIN pc1_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.716 39.700 7.740 40.000 ;
    END
  END pc1_wdata[6]
  PIN pc1_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.868 39.700 8.892 40.000 ;
    END
  END pc1_wdata[7]
  PIN rck1_0
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 10.020 39.700 10.044 40.000 ;
    END
  END rck1_0
  PIN pc1_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.172 39.700 11.196 40.000 ;
    END
  END pc1_rdata[0]
  PIN pc1_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.324 39.700 12.348 40.000 ;
    END
  END pc1_rdata[1]
  PIN pc1_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.476 39.700 13.500 40.000 ;
    END
  END pc1_rdata[2]
  PIN pc1_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.628 39.700 14.652 40.000 ;
    END
  END pc1_rdata[3]
  PIN pc1_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.780 39.700 15.804 40.000 ;
    END
  END pc1_rdata[4]
  PIN pc1_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 16.932 39.700 16.956 40.000 ;
    END
  END pc1_rdata[5]
  PIN pc1_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 18.084 39.700 18.108 40.000 ;
    END
  END pc1_rdata[6]
  PIN pc1_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.236 39.700 19.260 40.000 ;
    END
  END pc1_rdata[7]
  PIN pc1_wdata_en[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.388 39.700 20.412 40.000 ;
    END
  END pc1_wdata_en[0]
  PIN pc1_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 22.068 39.700 22.092 40.000 ;
    END
  END pc1_wdata[8]
  PIN pc1_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 23.220 39.700 23.244 40.000 ;
    END
  END pc1_wdata[9]
  PIN pc1_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 24.372 39.700 24.396 40.000 ;
    END
  END pc1_wdata[10]
  PIN pc1_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 25.524 39.700 25.548 40.000 ;
    END
  END pc1_wdata[11]
  PIN pc1_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 26.676 39.700 26.700 40.000 ;
    END
  END pc1_wdata[12]
  PIN pc1_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 27.828 39.700 27.852 40.000 ;
    END
  END pc1_wdata[13]
  PIN pc1_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 28.980 39.700 29.004 40.000 ;
    END
  END pc1_wdata[14]
  PIN pc1_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.132 39.700 30.156 40.000 ;
    END
  END pc1_wdata[15]
  PIN rck1_1
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 31.284 39.700 31.308 40.000 ;
    END
  END rck1_1
  PIN pc1_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 32.436 39.700 32.460 40.000 ;
    END
  END pc1_rdata[8]
  PIN pc1_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 33.588 39.700 33.612 40.000 ;
    END
  END pc1_rdata[9]
  PIN pc1_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 34.740 39.700 34.764 40.000 ;
    END
  END pc1_rdata[10]
  PIN pc1_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 35.892 39.700 35.916 40.000 ;
    END
  END pc1_rdata[11]
  PIN pc1_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 37.044 39.700 37.068 40.000 ;
    END
  END pc1_rdata[12]
  PIN pc1_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 38.196 39.700 38.220 40.000 ;
    END
  END pc1_rdata[13]
  PIN pc1_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 39.348 39.700 39.372 40.000 ;
    END
  END pc1_rdata[14]
  PIN pc1_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 40.500 39.700 40.524 40.000 ;
    END
  END pc1_rdata[15]
  PIN pc1_wdata_en[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 41.652 39.700 41.676 40.000 ;
    END
  END pc1_wdata_en[1]
  PIN pc1_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 43.332 39.700 43.356 40.000 ;
    END
  END pc1_wdata[16]
  PIN pc1_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 44.484 39.700 44.508 40.000 ;
    END
  END pc1_wdata[17]
  PIN pc1_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 45.636 39.700 45.660 40.000 ;
    END
  END pc1_wdata[18]
  PIN pc1_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 46.788 39.700 46.812 40.000 ;
    END
  END pc1_wdata[19]
  PIN pc1_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 47.940 39.700 47.964 40.000 ;
    END
  END pc1_wdata[20]
  PIN pc1_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 49.092 39.700 49.116 40.000 ;
    END
  END pc1_wdata[21]
  PIN pc1_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 50.244 39.700 50.268 40.000 ;
    END
  END pc1_wdata[22]
  PIN pc1_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 51.396 39.700 51.420 40.000 ;
    END
  END pc1_wdata[23]
  PIN rck1_2
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 52.548 39.700 52.572 40.000 ;
    END
  END rck1_2
  PIN pc1_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 53.700 39.700 53.724 40.000 ;
    END
  END pc1_rdata[16]
  PIN pc1_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 54.852 39.700 54.876 40.000 ;
    END
  END pc1_rdata[17]
  PIN pc1_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 56.004 39.700 56.028 40.000 ;
    END
  END pc1_rdata[18]
  PIN pc1_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 57.156 39.700 57.180 40.000 ;
    END
  END pc1_rdata[19]
  PIN pc1_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 58.308 39.700 58.332 40.000 ;
    END
  END pc1_rdata[20]
  PIN pc1_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 59.460 39.700 59.484 40.000 ;
    END
  END pc1_rdata[21]
  PIN pc1_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 60.612 39.700 60.636 40.000 ;
    END
  END pc1_rdata[22]
  PIN pc1_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 61.764 39.700 61.788 40.000 ;
    END
  END pc1_rdata[23]
  PIN pc1_wdata_en[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 62.916 39.700 62.940 40.000 ;
    END
  END pc1_wdata_en[2]
  PIN pc1_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 64.596 39.700 64.620 40.000 ;
    END
  END pc1_wdata[24]
  PIN pc1_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 65.748 39.700 65.772 40.000 ;
    END
  END pc1_wdata[25]
  PIN pc1_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 66.900 39.700 66.924 40.000 ;
    END
  END pc1_wdata[26]
  PIN pc1_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 68.052 39.700 68.076 40.000 ;
    END
  END pc1_wdata[27]
  PIN pc1_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 69.204 39.700 69.228 40.000 ;
    END
  END pc1_wdata[28]
  PIN pc1_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 70.356 39.700 70.380 40.000 ;
    END
  END pc1_wdata[29]
  PIN pc1_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 71.508 39.700 71.532 40.000 ;
    END
  END pc1_wdata[30]
  PIN pc1_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 72.660 39.700 72.684 40.000 ;
    END
  END pc1_wdata[31]
  PIN rck1_3
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 73.812 39.700 73.836 40.000 ;
    END
  END rck1_3
  PIN pc1_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 74.964 39.700 74.988 40.000 ;
    END
  END pc1_rdata[24]
  PIN pc1_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 76.116 39.700 76.140 40.000 ;
    END
  END pc1_rdata[25]
  PIN pc1_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 77.268 39.700 77.292 40.000 ;
    END
  END pc1_rdata[26]
  PIN pc1_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 78.420 39.700 78.444 40.000 ;
    END
  END pc1_rdata[27]
  PIN pc1_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 79.572 39.700 79.596 40.000 ;
    END
  END pc1_rdata[28]
  PIN pc1_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 80.724 39.700 80.748 40.000 ;
    END
  END pc1_rdata[29]
  PIN pc1_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 81.876 39.700 81.900 40.000 ;
    END
  END pc1_rdata[30]
  PIN pc1_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 83.028 39.700 83.052 40.000 ;
    END
  END pc1_rdata[31]
  PIN pc1_wdata_en[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 84.180 39.700 84.204 40.000 ;
    END
  END pc1_wdata_en[3]
  PIN pc1_wdata[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 85.860 39.700 85.884 40.000 ;
    END
  END pc1_wdata[32]
  PIN pc1_wdata[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 87.012 39.700 87.036 40.000 ;
    END
  END pc1_wdata[33]
  PIN pc1_wdata[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 88.164 39.700 88.188 40.000 ;
    END
  END pc1_wdata[34]
  PIN pc1_wdata[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 89.316 39.700 89.340 40.000 ;
    END
  END pc1_wdata[35]
  PIN pc1_wdata[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 90.468 39.700 90.492 40.000 ;
    END
  END pc1_wdata[36]
  PIN pc1_wdata[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 91.620 39.700 91.644 40.000 ;
    END
  END pc1_wdata[37]
  PIN pc1_wdata[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 92.772 39.700 92.796 40.000 ;
    END
  END pc1_wdata[38]
  PIN pc1_wdata[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 93.924 39.700 93.948 40.000 ;
    END
  END pc1_wdata[39]
  PIN rck1_4
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 95.076 39.700 95.100 40.000 ;
    END
  END rck1_4
  PIN pc1_rdata[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 96.228 39.700 96.252 40.000 ;
    END
  END pc1_rdata[32]
  PIN pc1_rdata[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 97.380 39.700 97.404 40.000 ;
    END
  END pc1_rdata[33]
  PIN pc1_rdata[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 98.532 39.700 98.556 40.000 ;
    END
  END pc1_rdata[34]
  PIN pc1_rdata[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 99.684 39.700 99.708 40.000 ;
    END
  END pc1_rdata[35]
  PIN pc1_rdata[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 100.836 39.700 100.860 40.000 ;
    END
  END pc1_rdata[36]
  PIN pc1_rdata[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 101.988 39.700 102.012 40.000 ;
    END
  END pc1_rdata[37]
  PIN pc1_rdata[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 103.140 39.700 103.164 40.000 ;
    END
  END pc1_rdata[38]
  PIN pc1_rdata[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 104.292 39.700 104.316 40.000 ;
    END
  END pc1_rdata[39]
  PIN pc1_wdata_en[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 105.444 39.700 105.468 40.000 ;
    END
  END pc1_wdata_en[4]
  PIN pc1_wdata[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 107.124 39.700 107.148 40.000 ;
    END
  END pc1_wdata[40]
  PIN pc1_wdata[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 108.276 39.700 108.300 40.000 ;
    END
  END pc1_wdata[41]
  PIN pc1_wdata[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 109.428 39.700 109.452 40.000 ;
    END
  END pc1_wdata[42]
  PIN pc1_wdata[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 110.580 39.700 110.604 40.000 ;
    END
  END pc1_wdata[43]
  PIN pc1_wdata[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 111.732 39.700 111.756 40.000 ;
    END
  END pc1_wdata[44]
  PIN pc1_wdata[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 112.884 39.700 112.908 40.000 ;
    END
  END pc1_wdata[45]
  PIN pc1_wdata[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 114.036 39.700 114.060 40.000 ;
    END
  END pc1_wdata[46]
  PIN pc1_wdata[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 115.188 39.700 115.212 40.000 ;
    END
  END pc1_wdata[47]
  PIN rck1_5
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 116.340 39.700 116.364 40.000 ;
    END
  END rck1_5
  PIN pc1_rdata[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 117.492 39.700 117.516 40.000 ;
    END
  END pc1_rdata[40]
  PIN pc1_rdata[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 118.644 39.700 118.668 40.000 ;
    END
  END pc1_rdata[41]
  PIN pc1_rdata[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 119.796 39.700 119.820 40.000 ;
    END
  END pc1_rdata[42]
  PIN pc1_rdata[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 120.948 39.700 120.972 40.000 ;
    END
  END pc1_rdata[43]
  PIN pc1_rdata[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 122.100 39.700 122.124 40.000 ;
    END
  END pc1_rdata[44]
  PIN pc1_rdata[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 123.252 39.700 123.276 40.000 ;
    END
  END pc1_rdata[45]
  PIN pc1_rdata[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 124.404 39.700 124.428 40.000 ;
    END
  END pc1_rdata[46]
  PIN pc1_rdata[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 125.556 39.700 125.580 40.000 ;
    END
  END pc1_rdata[47]
  PIN pc1_wdata_en[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 126.708 39.700 126.732 40.000 ;
    END
  END pc1_wdata_en[5]
  PIN pc1_wdata[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 128.388 39.700 128.412 40.000 ;
    END
  END pc1_wdata[48]
  PIN pc1_wdata[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 129.540 39.700 129.564 40.000 ;
    END
  END pc1_wdata[49]
  PIN pc1_wdata[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 130.692 39.700 130.716 40.000 ;
    END
  END pc1_wdata[50]
  PIN pc1_wdata[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 131.844 39.700 131.868 40.000 ;
    END
  END pc1_wdata[51]
  PIN pc1_wdata[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 132.996 39.700 133.020 40.000 ;
    END
  END pc1_wdata[52]
  PIN pc1_wdata[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 134.148 39.700 134.172 40.000 ;
    END
  END pc1_wdata[53]
  PIN pc1_wdata[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 135.300 39.700 135.324 40.000 ;
    END
  END pc1_wdata[54]
  PIN pc1_wdata[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 136.452 39.700 136.476 40.000 ;
    END
  END pc1_wdata[55]
  PIN rck1_6
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 137.604 39.700 137.628 40.000 ;
    END
  END rck1_6
  PIN pc1_rdata[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 138.756 39.700 138.780 40.000 ;
    END
  END pc1_rdata[48]
  PIN pc1_rdata[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 139.908 39.700 139.932 40.000 ;
    END
  END pc1_rdata[49]
  PIN pc1_rdata[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 141.060 39.700 141.084 40.000 ;
    END
  END pc1_rdata[50]
  PIN pc1_rdata[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 142.212 39.700 142.236 40.000 ;
    END
  END pc1_rdata[51]
  PIN pc1_rdata[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 143.364 39.700 143.388 40.000 ;
    END
  END pc1_rdata[52]
  PIN pc1_rdata[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 144.516 39.700 144.540 40.000 ;
    END
  END pc1_rdata[53]
  PIN pc1_rdata[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 145.668 39.700 145.692 40.000 ;
    END
  END pc1_rdata[54]
  PIN pc1_rdata[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 146.820 39.700 146.844 40.000 ;
    END
  END pc1_rdata[55]
  PIN pc1_wdata_en[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 147.972 39.700 147.996 40.000 ;
    END
  END pc1_wdata_en[6]
  PIN pc1_wdata[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 149.652 39.700 149.676 40.000 ;
    END
  END pc1_wdata[56]
  PIN pc1_wdata[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 150.804 39.700 150.828 40.000 ;
    END
  END pc1_wdata[57]
  PIN pc1_wdata[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 151.956 39.700 151.980 40.000 ;
    END
  END pc1_wdata[58]
  PIN pc1_wdata[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 153.108 39.700 153.132 40.000 ;
    END
  END pc1_wdata[59]
  PIN pc1_wdata[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 154.260 39.700 154.284 40.000 ;
    END
  END pc1_wdata[60]
  PIN pc1_wdata[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 155.412 39.700 155.436 40.000 ;
    END
  END pc1_wdata[61]
  PIN pc1_wdata[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 156.564 39.700 156.588 40.000 ;
    END
  END pc1_wdata[62]
  PIN pc1_wdata[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 157.716 39.700 157.740 40.000 ;
    END
  END pc1_wdata[63]
  PIN rck1_7
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 158.868 39.700 158.892 40.000 ;
    END
  END rck1_7
  PIN pc1_rdata[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 160.020 39.700 160.044 40.000 ;
    END
  END pc1_rdata[56]
  PIN pc1_rdata[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 161.172 39.700 161.196 40.000 ;
    END
  END pc1_rdata[57]
  PIN pc1_rdata[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 162.324 39.700 162.348 40.000 ;
    END
  END pc1_rdata[58]
  PIN pc1_rdata[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 163.476 39.700 163.500 40.000 ;
    END
  END pc1_rdata[59]
  PIN pc1_rdata[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 164.628 39.700 164.652 40.000 ;
    END
  END pc1_rdata[60]
  PIN pc1_rdata[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 165.780 39.700 165.804 40.000 ;
    END
  END pc1_rdata[61]
  PIN pc1_rdata[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 166.932 39.700 166.956 40.000 ;
    END
  END pc1_rdata[62]
  PIN pc1_rdata[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 168.084 39.700 168.108 40.000 ;
    END
  END pc1_rdata[63]
  PIN pc1_wdata_en[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 169.236 39.700 169.260 40.000 ;
    END
  END pc1_wdata_en[7]
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 170.100 39.600 ;
    LAYER M2 ;
      RECT 0.000 0.000 170.100 39.600 ;
    LAYER M3 ;
      RECT 0.000 0.000 170.100 39.600 ;
    LAYER M4 ;
      RECT 0.000 0.000 170.100 39.600 ;
    LAYER M5 ;
      RECT 0.000 0.000 170.100 39.600 ;
    LAYER M6 ;
      RECT 0.000 0.000 170.100 39.600 ;
    LAYER M7 ;
      RECT 0.000 0.000 170.100 39.600 ;
  END
END phy_pc1

END LIBRARY
