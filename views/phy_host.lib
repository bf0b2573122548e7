/* Written by views/phy_views.tcl; edit that script, not this file */
library (phy_host) {
  delay_model : table_lookup ;
  time_unit : "1ps" ;
  voltage_unit : "1V" ;
  current_unit : "1mA" ;
  pulling_resistance_unit : "1kohm" ;
  leakage_power_unit : "1nW" ;
  capacitive_load_unit (1, ff) ;
  nom_process : 1 ;
  nom_voltage : 0.63 ;
  nom_temperature : 100 ;
  default_max_transition : 60 ;
  cell (phy_host) {
    dont_use : true ;
    dont_touch : true ;
    interface_timing : true ;
    pin ("host_wdata[0]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[1]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[2]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[3]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[4]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[5]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[6]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[7]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("hwck_0") {
      direction : output ;
      clock : true ;
      max_capacitance : 20 ;
    }
    pin ("host_rdata[0]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[1]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[2]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[3]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[4]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[5]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[6]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[7]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata_en[0]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_wdata[8]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[9]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[10]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[11]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[12]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[13]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[14]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[15]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("hwck_1") {
      direction : output ;
      clock : true ;
      max_capacitance : 20 ;
    }
    pin ("host_rdata[8]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[9]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[10]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[11]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[12]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[13]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[14]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[15]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata_en[1]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_wdata[16]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[17]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[18]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[19]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[20]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[21]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[22]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[23]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("hwck_2") {
      direction : output ;
      clock : true ;
      max_capacitance : 20 ;
    }
    pin ("host_rdata[16]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[17]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[18]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[19]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[20]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[21]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[22]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[23]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata_en[2]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_wdata[24]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[25]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[26]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[27]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[28]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[29]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[30]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[31]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("hwck_3") {
      direction : output ;
      clock : true ;
      max_capacitance : 20 ;
    }
    pin ("host_rdata[24]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[25]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[26]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[27]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[28]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[29]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[30]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[31]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata_en[3]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_wdata[32]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[33]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[34]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[35]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[36]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[37]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[38]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[39]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("hwck_4") {
      direction : output ;
      clock : true ;
      max_capacitance : 20 ;
    }
    pin ("host_rdata[32]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[33]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[34]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[35]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[36]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[37]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[38]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[39]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata_en[4]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_wdata[40]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[41]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[42]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[43]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[44]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[45]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[46]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[47]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("hwck_5") {
      direction : output ;
      clock : true ;
      max_capacitance : 20 ;
    }
    pin ("host_rdata[40]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[41]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[42]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[43]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[44]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[45]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[46]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[47]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata_en[5]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_wdata[48]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[49]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[50]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[51]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[52]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[53]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[54]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[55]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("hwck_6") {
      direction : output ;
      clock : true ;
      max_capacitance : 20 ;
    }
    pin ("host_rdata[48]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[49]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[50]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[51]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[52]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[53]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[54]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[55]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata_en[6]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_wdata[56]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[57]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[58]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[59]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[60]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[61]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[62]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("host_wdata[63]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("hwck_7") {
      direction : output ;
      clock : true ;
      max_capacitance : 20 ;
    }
    pin ("host_rdata[56]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[57]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[58]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[59]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[60]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[61]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[62]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata[63]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("host_rdata_en[7]") {
      direction : input ;
      capacitance : 5 ;
    }
    pin ("cmd_word[0]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("cmd_word[1]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("cmd_word[2]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("cmd_word[3]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("cmd_word[4]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("cmd_word[5]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("cmd_word[6]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("cmd_word[7]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("core_clk_mr") {
      direction : output ;
      clock : true ;
      max_capacitance : 20 ;
    }
    pin ("core_clk_1n") {
      direction : output ;
      clock : true ;
      max_capacitance : 20 ;
    }
    pin ("cmd_word[8]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("cmd_word[9]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("cmd_word[10]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("cmd_word[11]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("cmd_word[12]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("cmd_word[13]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("cmd_word[14]") {
      direction : output ;
      max_capacitance : 20 ;
    }
    pin ("cmd_word[15]") {
      direction : output ;
      max_capacitance : 20 ;
    }
  }
}
