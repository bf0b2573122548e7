Synchronizer flop resolution at SS, 0.63 V and 100 C

* Kit models and the flop under test
* flop.sp is written beside this deck by measure_tau.py, because the kit's
* netlists name their FinFETs M... and ngspice takes OSDI devices only as N...
.include /opt/pdk/asap7/models/ngspice/7nm_SS.pm
.include flop.sp
.temp 100

* Offset is data 50% to clock 50%, positive for setup
.param supply=0.63 slew=25p
.param offset=30p rising=1
.param clock_edge={600p + slew/2}
.param data_edge={clock_edge - offset}
.param old={supply * (1 - rising)} new={supply * rising}

Vsupply vdd 0 {supply}
Vreset resetn 0 {supply}
Vset setn 0 {supply}

* The first clock edge stores the old value and the second is measured, with
* the clock then held high so that no later edge can mend a miss. A ramp of
* 25 ps from rail to rail is 20 ps from 10% to 90%.
Vclock clk 0 pwl(0 0 100p 0 {100p + slew} {supply} 350p {supply} {350p + slew} 0
+ 600p 0 {600p + slew} {supply})
Vdata d 0 pwl(0 {old} {data_edge - slew/2} {old} {data_edge + slew/2} {new})

Xflop 0 vdd clk d resetn setn qn flop
Cload qn 0 0.6f

.option method=gear maxord=2

.control
pre_osdi /opt/pdk/asap7/models/osdi/bsimcmg.osdi

* measure_tau.py passes the point as -D offset=... -D rising=...
if $?offset
  alterparam offset = $offset
end
if $?rising
  alterparam rising = $rising
end
reset

tran 0.2p 1.6n
meas tran clock when v(clk)=0.315 rise=2
meas tran output when v(qn)=0.315 td=590p cross=1
meas tran settled find v(qn) at=1.59n
quit
.endc

.end
