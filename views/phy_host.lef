# Written by views/phy_views.tcl; edit that script, not this file
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO phy_host
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN phy_host 0 0 ;
  SIZE 340.200 BY 40.000 ;
  SYMMETRY X Y ;
  PIN host_wdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.148 0.000 2.172 0.300 ;
    END
  END host_wdata[0]
  PIN host_wdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.308 0.000 4.332 0.300 ;
    END
  END host_wdata[1]
  PIN host_wdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.468 0.000 6.492 0.300 ;
    END
  END host_wdata[2]
  PIN host_wdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.628 0.000 8.652 0.300 ;
    END
  END host_wdata[3]
  PIN host_wdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.788 0.000 10.812 0.300 ;
    END
  END host_wdata[4]
  PIN host_wdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.948 0.000 12.972 0.300 ;
    END
  END host_wdata[5]
  PIN host_wdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.108 0.000 15.132 0.300 ;
    END
  END host_wdata[6]
  PIN host_wdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 17.268 0.000 17.292 0.300 ;
    END
  END host_wdata[7]
  PIN hwck_0
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 19.428 0.000 19.452 0.300 ;
    END
  END hwck_0
  PIN host_rdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.588 0.000 21.612 0.300 ;
    END
  END host_rdata[0]
  PIN host_rdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 23.748 0.000 23.772 0.300 ;
    END
  END host_rdata[1]
  PIN host_rdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 25.908 0.000 25.932 0.300 ;
    END
  END host_rdata[2]
  PIN host_rdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 28.068 0.000 28.092 0.300 ;
    END
  END host_rdata[3]
  PIN host_rdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.228 0.000 30.252 0.300 ;
    END
  END host_rdata[4]
  PIN host_rdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 32.388 0.000 32.412 0.300 ;
    END
  END host_rdata[5]
  PIN host_rdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 34.548 0.000 34.572 0.300 ;
    END
  END host_rdata[6]
  PIN host_rdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 36.708 0.000 36.732 0.300 ;
    END
  END host_rdata[7]
  PIN host_rdata_en[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 38.868 0.000 38.892 0.300 ;
    END
  END host_rdata_en[0]
  PIN host_wdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 43.188 0.000 43.212 0.300 ;
    END
  END host_wdata[8]
  PIN host_wdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 45.348 0.000 45.372 0.300 ;
    END
  END host_wdata[9]
  PIN host_wdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 47.508 0.000 47.532 0.300 ;
    END
  END host_wdata[10]
  PIN host_wdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 49.668 0.000 49.692 0.300 ;
    END
  END host_wdata[11]
  PIN host_wdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 51.828 0.000 51.852 0.300 ;
    END
  END host_wdata[12]
  PIN host_wdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 53.988 0.000 54.012 0.300 ;
    END
  END host_wdata[13]
  PIN host_wdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 56.148 0.000 56.172 0.300 ;
    END
  END host_wdata[14]
  PIN host_wdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 58.308 0.000 58.332 0.300 ;
    END
  END host_wdata[15]
  PIN hwck_1
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 60.468 0.000 60.492 0.300 ;
    END
  END hwck_1
  PIN host_rdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 62.628 0.000 62.652 0.300 ;
    END
  END host_rdata[8]
  PIN host_rdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 64.788 0.000 64.812 0.300 ;
    END
  END host_rdata[9]
  PIN host_rdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 66.948 0.000 66.972 0.300 ;
    END
  END host_rdata[10]
  PIN host_rdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 69.108 0.000 69.132 0.300 ;
    END
  END host_rdata[11]
  PIN host_rdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 71.268 0.000 71.292 0.300 ;
    END
  END host_rdata[12]
  PIN host_rdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 73.428 0.000 73.452 0.300 ;
    END
  END host_rdata[13]
  PIN host_rdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 75.588 0.000 75.612 0.300 ;
    END
  END host_rdata[14]
  PIN host_rdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 77.748 0.000 77.772 0.300 ;
    END
  END host_rdata[15]
  PIN host_rdata_en[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 79.908 0.000 79.932 0.300 ;
    END
  END host_rdata_en[1]
  PIN host_wdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 84.228 0.000 84.252 0.300 ;
    END
  END host_wdata[16]
  PIN host_wdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 86.388 0.000 86.412 0.300 ;
    END
  END host_wdata[17]
  PIN host_wdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 88.548 0.000 88.572 0.300 ;
    END
  END host_wdata[18]
  PIN host_wdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 90.708 0.000 90.732 0.300 ;
    END
  END host_wdata[19]
  PIN host_wdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 92.868 0.000 92.892 0.300 ;
    END
  END host_wdata[20]
  PIN host_wdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 95.028 0.000 95.052 0.300 ;
    END
  END host_wdata[21]
  PIN host_wdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 97.188 0.000 97.212 0.300 ;
    END
  END host_wdata[22]
  PIN host_wdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 99.348 0.000 99.372 0.300 ;
    END
  END host_wdata[23]
  PIN hwck_2
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 101.508 0.000 101.532 0.300 ;
    END
  END hwck_2
  PIN host_rdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 103.668 0.000 103.692 0.300 ;
    END
  END host_rdata[16]
  PIN host_rdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 105.828 0.000 105.852 0.300 ;
    END
  END host_rdata[17]
  PIN host_rdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 107.988 0.000 108.012 0.300 ;
    END
  END host_rdata[18]
  PIN host_rdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 110.148 0.000 110.172 0.300 ;
    END
  END host_rdata[19]
  PIN host_rdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 112.308 0.000 112.332 0.300 ;
    END
  END host_rdata[20]
  PIN host_rdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 114.468 0.000 114.492 0.300 ;
    END
  END host_rdata[21]
  PIN host_rdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 116.628 0.000 116.652 0.300 ;
    END
  END host_rdata[22]
  PIN host_rdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 118.788 0.000 118.812 0.300 ;
    END
  END host_rdata[23]
  PIN host_rdata_en[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 120.948 0.000 120.972 0.300 ;
    END
  END host_rdata_en[2]
  PIN host_wdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 125.268 0.000 125.292 0.300 ;
    END
  END host_wdata[24]
  PIN host_wdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 127.428 0.000 127.452 0.300 ;
    END
  END host_wdata[25]
  PIN host_wdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 129.588 0.000 129.612 0.300 ;
    END
  END host_wdata[26]
  PIN host_wdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 131.748 0.000 131.772 0.300 ;
    END
  END host_wdata[27]
  PIN host_wdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 133.908 0.000 133.932 0.300 ;
    END
  END host_wdata[28]
  PIN host_wdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 136.068 0.000 136.092 0.300 ;
    END
  END host_wdata[29]
  PIN host_wdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 138.228 0.000 138.252 0.300 ;
    END
  END host_wdata[30]
  PIN host_wdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 140.388 0.000 140.412 0.300 ;
    END
  END host_wdata[31]
  PIN hwck_3
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 142.548 0.000 142.572 0.300 ;
    END
  END hwck_3
  PIN host_rdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 144.708 0.000 144.732 0.300 ;
    END
  END host_rdata[24]
  PIN host_rdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 146.868 0.000 146.892 0.300 ;
    END
  END host_rdata[25]
  PIN host_rdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 149.028 0.000 149.052 0.300 ;
    END
  END host_rdata[26]
  PIN host_rdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 151.188 0.000 151.212 0.300 ;
    END
  END host_rdata[27]
  PIN host_rdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 153.348 0.000 153.372 0.300 ;
    END
  END host_rdata[28]
  PIN host_rdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 155.508 0.000 155.532 0.300 ;
    END
  END host_rdata[29]
  PIN host_rdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 157.668 0.000 157.692 0.300 ;
    END
  END host_rdata[30]
  PIN host_rdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 159.828 0.000 159.852 0.300 ;
    END
  END host_rdata[31]
  PIN host_rdata_en[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 161.988 0.000 162.012 0.300 ;
    END
  END host_rdata_en[3]
  PIN host_wdata[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 178.164 0.000 178.188 0.300 ;
    END
  END host_wdata[32]
  PIN host_wdata[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 180.324 0.000 180.348 0.300 ;
    END
  END host_wdata[33]
  PIN host_wdata[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 182.484 0.000 182.508 0.300 ;
    END
  END host_wdata[34]
  PIN host_wdata[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 184.644 0.000 184.668 0.300 ;
    END
  END host_wdata[35]
  PIN host_wdata[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 186.804 0.000 186.828 0.300 ;
    END
  END host_wdata[36]
  PIN host_wdata[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 189.012 0.000 189.036 0.300 ;
    END
  END host_wdata[37]
  PIN host_wdata[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 191.172 0.000 191.196 0.300 ;
    END
  END host_wdata[38]
  PIN host_wdata[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 193.332 0.000 193.356 0.300 ;
    END
  END host_wdata[39]
  PIN hwck_4
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 195.444 0.000 195.468 0.300 ;
    END
  END hwck_4
  PIN host_rdata[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 197.652 0.000 197.676 0.300 ;
    END
  END host_rdata[32]
  PIN host_rdata[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 199.812 0.000 199.836 0.300 ;
    END
  END host_rdata[33]
  PIN host_rdata[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 201.924 0.000 201.948 0.300 ;
    END
  END host_rdata[34]
  PIN host_rdata[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 204.132 0.000 204.156 0.300 ;
    END
  END host_rdata[35]
  PIN host_rdata[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 206.292 0.000 206.316 0.300 ;
    END
  END host_rdata[36]
  PIN host_rdata[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 208.452 0.000 208.476 0.300 ;
    END
  END host_rdata[37]
  PIN host_rdata[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 210.612 0.000 210.636 0.300 ;
    END
  END host_rdata[38]
  PIN host_rdata[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 212.772 0.000 212.796 0.300 ;
    END
  END host_rdata[39]
  PIN host_rdata_en[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 214.932 0.000 214.956 0.300 ;
    END
  END host_rdata_en[4]
  PIN host_wdata[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 219.204 0.000 219.228 0.300 ;
    END
  END host_wdata[40]
  PIN host_wdata[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 221.364 0.000 221.388 0.300 ;
    END
  END host_wdata[41]
  PIN host_wdata[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 223.524 0.000 223.548 0.300 ;
    END
  END host_wdata[42]
  PIN host_wdata[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 225.684 0.000 225.708 0.300 ;
    END
  END host_wdata[43]
  PIN host_wdata[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 227.892 0.000 227.916 0.300 ;
    END
  END host_wdata[44]
  PIN host_wdata[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 230.052 0.000 230.076 0.300 ;
    END
  END host_wdata[45]
  PIN host_wdata[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 232.212 0.000 232.236 0.300 ;
    END
  END host_wdata[46]
  PIN host_wdata[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 234.372 0.000 234.396 0.300 ;
    END
  END host_wdata[47]
  PIN hwck_5
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 236.484 0.000 236.508 0.300 ;
    END
  END hwck_5
  PIN host_rdata[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 238.644 0.000 238.668 0.300 ;
    END
  END host_rdata[40]
  PIN host_rdata[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 240.804 0.000 240.828 0.300 ;
    END
  END host_rdata[41]
  PIN host_rdata[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 242.964 0.000 242.988 0.300 ;
    END
  END host_rdata[42]
  PIN host_rdata[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 245.124 0.000 245.148 0.300 ;
    END
  END host_rdata[43]
  PIN host_rdata[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 247.332 0.000 247.356 0.300 ;
    END
  END host_rdata[44]
  PIN host_rdata[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 249.492 0.000 249.516 0.300 ;
    END
  END host_rdata[45]
  PIN host_rdata[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 251.652 0.000 251.676 0.300 ;
    END
  END host_rdata[46]
  PIN host_rdata[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 253.764 0.000 253.788 0.300 ;
    END
  END host_rdata[47]
  PIN host_rdata_en[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 255.924 0.000 255.948 0.300 ;
    END
  END host_rdata_en[5]
  PIN host_wdata[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 260.292 0.000 260.316 0.300 ;
    END
  END host_wdata[48]
  PIN host_wdata[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 262.452 0.000 262.476 0.300 ;
    END
  END host_wdata[49]
  PIN host_wdata[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 264.612 0.000 264.636 0.300 ;
    END
  END host_wdata[50]
  PIN host_wdata[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 266.772 0.000 266.796 0.300 ;
    END
  END host_wdata[51]
  PIN host_wdata[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 268.932 0.000 268.956 0.300 ;
    END
  END host_wdata[52]
  PIN host_wdata[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 271.092 0.000 271.116 0.300 ;
    END
  END host_wdata[53]
  PIN host_wdata[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 273.252 0.000 273.276 0.300 ;
    END
  END host_wdata[54]
  PIN host_wdata[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 275.412 0.000 275.436 0.300 ;
    END
  END host_wdata[55]
  PIN hwck_6
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 277.572 0.000 277.596 0.300 ;
    END
  END hwck_6
  PIN host_rdata[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 279.732 0.000 279.756 0.300 ;
    END
  END host_rdata[48]
  PIN host_rdata[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 281.892 0.000 281.916 0.300 ;
    END
  END host_rdata[49]
  PIN host_rdata[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 284.052 0.000 284.076 0.300 ;
    END
  END host_rdata[50]
  PIN host_rdata[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 286.212 0.000 286.236 0.300 ;
    END
  END host_rdata[51]
  PIN host_rdata[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 288.372 0.000 288.396 0.300 ;
    END
  END host_rdata[52]
  PIN host_rdata[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 290.532 0.000 290.556 0.300 ;
    END
  END host_rdata[53]
  PIN host_rdata[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 292.692 0.000 292.716 0.300 ;
    END
  END host_rdata[54]
  PIN host_rdata[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 294.852 0.000 294.876 0.300 ;
    END
  END host_rdata[55]
  PIN host_rdata_en[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 297.012 0.000 297.036 0.300 ;
    END
  END host_rdata_en[6]
  PIN host_wdata[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 301.332 0.000 301.356 0.300 ;
    END
  END host_wdata[56]
  PIN host_wdata[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 303.492 0.000 303.516 0.300 ;
    END
  END host_wdata[57]
  PIN host_wdata[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 305.652 0.000 305.676 0.300 ;
    END
  END host_wdata[58]
  PIN host_wdata[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 307.812 0.000 307.836 0.300 ;
    END
  END host_wdata[59]
  PIN host_wdata[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 309.924 0.000 309.948 0.300 ;
    END
  END host_wdata[60]
  PIN host_wdata[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 312.132 0.000 312.156 0.300 ;
    END
  END host_wdata[61]
  PIN host_wdata[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 314.244 0.000 314.268 0.300 ;
    END
  END host_wdata[62]
  PIN host_wdata[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 316.452 0.000 316.476 0.300 ;
    END
  END host_wdata[63]
  PIN hwck_7
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 318.612 0.000 318.636 0.300 ;
    END
  END hwck_7
  PIN host_rdata[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 320.772 0.000 320.796 0.300 ;
    END
  END host_rdata[56]
  PIN host_rdata[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 322.932 0.000 322.956 0.300 ;
    END
  END host_rdata[57]
  PIN host_rdata[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 325.044 0.000 325.068 0.300 ;
    END
  END host_rdata[58]
  PIN host_rdata[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 327.252 0.000 327.276 0.300 ;
    END
  END host_rdata[59]
  PIN host_rdata[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 329.364 0.000 329.388 0.300 ;
    END
  END host_rdata[60]
  PIN host_rdata[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 331.572 0.000 331.596 0.300 ;
    END
  END host_rdata[61]
  PIN host_rdata[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 333.732 0.000 333.756 0.300 ;
    END
  END host_rdata[62]
  PIN host_rdata[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 335.892 0.000 335.916 0.300 ;
    END
  END host_rdata[63]
  PIN host_rdata_en[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 338.004 0.000 338.028 0.300 ;
    END
  END host_rdata_en[7]
  PIN cmd_word[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 165.204 0.000 165.228 0.300 ;
    END
  END cmd_word[0]
  PIN cmd_word[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 165.780 0.000 165.804 0.300 ;
    END
  END cmd_word[1]
  PIN cmd_word[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 166.356 0.000 166.380 0.300 ;
    END
  END cmd_word[2]
  PIN cmd_word[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 166.932 0.000 166.956 0.300 ;
    END
  END cmd_word[3]
  PIN cmd_word[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 167.508 0.000 167.532 0.300 ;
    END
  END cmd_word[4]
  PIN cmd_word[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 168.084 0.000 168.108 0.300 ;
    END
  END cmd_word[5]
  PIN cmd_word[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 168.660 0.000 168.684 0.300 ;
    END
  END cmd_word[6]
  PIN cmd_word[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 169.236 0.000 169.260 0.300 ;
    END
  END cmd_word[7]
  PIN core_clk_mr
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 169.812 0.000 169.836 0.300 ;
    END
  END core_clk_mr
  PIN core_clk_1n
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 170.388 0.000 170.412 0.300 ;
    END
  END core_clk_1n
  PIN cmd_word[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 170.964 0.000 170.988 0.300 ;
    END
  END cmd_word[8]
  PIN cmd_word[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 171.540 0.000 171.564 0.300 ;
    END
  END cmd_word[9]
  PIN cmd_word[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 172.116 0.000 172.140 0.300 ;
    END
  END cmd_word[10]
  PIN cmd_word[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 172.692 0.000 172.716 0.300 ;
    END
  END cmd_word[11]
  PIN cmd_word[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 173.268 0.000 173.292 0.300 ;
    END
  END cmd_word[12]
  PIN cmd_word[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 173.844 0.000 173.868 0.300 ;
    END
  END cmd_word[13]
  PIN cmd_word[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 174.420 0.000 174.444 0.300 ;
    END
  END cmd_word[14]
  PIN cmd_word[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 174.996 0.000 175.020 0.300 ;
    END
  END cmd_word[15]
  OBS
    LAYER M1 ;
      RECT 0.000 0.400 340.200 40.000 ;
    LAYER M2 ;
      RECT 0.000 0.400 340.200 40.000 ;
    LAYER M3 ;
      RECT 0.000 0.400 340.200 40.000 ;
    LAYER M4 ;
      RECT 0.000 0.400 340.200 40.000 ;
    LAYER M5 ;
      RECT 0.000 0.400 340.200 40.000 ;
    LAYER M6 ;
      RECT 0.000 0.400 340.200 40.000 ;
    LAYER M7 ;
      RECT 0.000 0.400 340.200 40.000 ;
  END
END phy_host

END LIBRARY
