run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
swizzler-place-1,esinor_swizzler,place,-110.2,-6262.0,,,,4395,swizzler-place-1.rst
swizzler-place-2,esinor_swizzler,place,8.0,0.0,,,,4385,swizzler-place-1.rst
swizzler-route-1,esinor_swizzler,detailed route (stopped at fillers),-14.4,-65.6,9.7,0,0,4694,swizzler-route-1.rst
swizzler-route-2,esinor_swizzler,detailed route,-14.4,-65.6,9.7,0,0,4694,swizzler-route-1.rst
channel-w64-place-1,esinor_channel,place,-392.1,-294053.4,,,,19520,channel-w64-place-1.rst
channel-w64-cts-1,esinor_channel,cts,-238.4,-188610.4,0.8,,,,channel-w64-place-1.rst
channel-w64-route-1,esinor_channel,detailed route,-238.9,-204983.2,1.2,0,814,,channel-w64-place-1.rst
channel-w32-route-1,esinor_channel,detailed route,15.2,0.0,8.6,0,0,13624,channel-w32-route-1.rst
channel-w32-route-2,esinor_channel,detailed route,-107.3,-13910.6,18.7,0,0,,channel-w32-route-1.rst
channel-w32-final-1,esinor_channel,final (timer saw no wires),35.1,0.0,-30.5,0,0,,channel-w32-route-1.rst
channel-w32-final-2,esinor_channel,final (extracted),12.4,0.0,10.5,0,0,13644,channel-w32-route-1.rst
swizzler-final-1,esinor_swizzler,final (extracted),-3.8,-6.9,9.2,0,0,,swizzler-route-1.rst
swizzler-final-2,esinor_swizzler,final (extracted),2.2,0.0,7.5,0,0,,swizzler-route-1.rst
top-route-1,esinor_top,global route (failed),-33.7,-97.8,-37.4,overflow,,,top-route-1.rst
top-route-2,esinor_top,detailed route,-90.1,-539.3,-31.1,0,913,,top-route-1.rst
top-route-3,esinor_top,detailed route (34 markers; extraction stopped),-102.8,-372.7,-6.0,0,34,,top-route-1.rst
swizzler-route-3,esinor_swizzler,final (extracted),13.9,0.0,10.3,0,0,,channel-w32-route-3.rst
swizzler-final-4,esinor_swizzler,final (extracted),17.2,0.0,8.9,0,0,4656,channel-w32-route-3.rst
channel-w32-route-3,esinor_channel,detailed route (strips on both edges; extraction stopped),-3.0,-3.0,9.0,0,107,,channel-w32-route-3.rst
channel-w32-route-4,esinor_channel,final (extracted),17.4,0.0,10.5,0,0,,channel-w32-route-3.rst
channel-w32-route-5,esinor_channel,detailed route (east strip; extraction stopped),,,,0,24,13924,channel-w32-route-3.rst
channel-w32-final-6,esinor_channel,final (extracted),18.2,0.0,9.8,0,0,13924,channel-w32-route-3.rst
top-place-4,esinor_top,place (negative latency on partition clock pins),-138.6,-54789.6,,,,,top-route-4.rst
top-route-5,esinor_top,detailed route (36 markers; extraction stopped),2.1,0.0,-0.5,0,36,,top-route-4.rst
top-route-6,esinor_top,final (extracted),25.0,0.0,0.8,0,0,,top-route-4.rst
channel-w32-final-7,esinor_channel,final (extracted),18.2,0.0,10.0,0,0,,channel-w32-route-3.rst
top-route-7,esinor_top,final (extracted; flat hold -3.1 at fast),27.2,0.0,3.8,0,0,,top-route-4.rst
channel-w32-cts-8,esinor_channel,cts (hold margin 20; not kept),4.3,0.0,20.0,,,14168,channel-w32-route-3.rst
channel-w32-final-9,esinor_channel,final (extracted),20.5,0.0,10.6,0,0,,channel-w32-route-3.rst
swizzler-final-5,esinor_swizzler,final (extracted),13.9,0.0,10.3,0,0,,channel-w32-route-3.rst
top-route-8,esinor_top,final (extracted; flat hold -2.3 at fast),19.7,0.0,1.1,0,0,,top-route-4.rst
flat-timing-1,all levels flat,final (extracted; slow),13.9,,12.5,0,0,,flat-timing-1.rst
flat-timing-1,all levels flat,final (extracted; fast),203.5,,-6.8,0,0,,flat-timing-1.rst
channel-signoff-1,esinor_channel,sign-off --only timing logic layout,,,,0,0,,channel-signoff-1.rst
ci-routed-1,esinor_channel,detailed route (clean checkout),1.4,-5.9,5.6,0,0,,ci-routed-1.rst
ci-routed-1,esinor_swizzler,detailed route (clean checkout),15.3,0.0,6.9,0,0,,ci-routed-1.rst
ci-routed-1,esinor_top,detailed route (clean checkout),-9.0,-1277.9,9.3,0,0,,ci-routed-1.rst
freeze-layout-1,esinor_channel,final,13.5,0.0,10.1,0,0,13464,freeze-layout-1.rst
freeze-layout-1,esinor_swizzler,final,4.9,0.0,9.8,0,0,4402,freeze-layout-1.rst
freeze-layout-1,esinor_top,final,29.3,0.0,10.6,0,0,95830,freeze-layout-1.rst
flat-timing-2,all levels flat,final (extracted; both modes and corners),4.9,0.0,9.8,0,0,,flat-timing-2.rst
channel-signoff-2,esinor_channel,sign-off whole run,16.9,,9.9,0,0,20689,channel-signoff-2.rst
swizzler-signoff-2,esinor_swizzler,sign-off whole run (PASS),14.8,,9.2,0,0,6091,swizzler-signoff-2.rst
top-signoff-1,esinor_top,sign-off whole run (FAIL 5 of 29),24.0,,10.3,0,0,123022,top-signoff-1.rst
top-edge-rows-1,esinor_top,detailed route (edge-row port buffers; taken out),-28.5,,,0,374,,top-edge-rows-1.rst
top-ir-2,esinor_top,final (ir check alone; wider M8/M9 mesh),20.6,0.0,10.3,0,0,123022,top-ir-2.rst
layout-2,esinor_top,final (constant plane bits off the swizzler; pin metal in the abstracts; wider M8/M9 mesh),6.4,0.0,11.8,0,0,123022,top-ir-2.rst
layout-2,esinor_swizzler,final (constant plane bits off its ports),17.2,0.0,10.5,0,0,6091,top-ir-2.rst
channel-victim-1,esinor_channel,final (RTL of 82ebbf2; same DEF as freeze-layout-1),13.5,0.0,10.1,0,0,13464,channel-victim-1.rst
channel-victim-1,esinor_channel,final (dirty-victim fix as first written),0.8,0.0,8.7,0,0,13537,channel-victim-1.rst
channel-victim-1,esinor_channel,final (dirty-victim fix with the macro selects),15.6,0.0,10.0,0,0,13609,channel-victim-1.rst
channel-victim-1,esinor_channel,sign-off --only slack electrical (fix with the macro selects),15.4,,9.6,,,,channel-victim-1.rst
top-port-buffers-2a,esinor_top,detailed route (first attempt on main; stopped),,,,0,357,,top-port-buffers-2.rst
top-port-buffers-2c,esinor_top,route (buffers in line; strap pair beside the strip),-19.3,,10.9,0,456,,top-port-buffers-2.rst
top-port-buffers-2h,esinor_top,final (port buffers in the floorplan; strap pair at the die edge),0.8,0.0,10.8,0,0,123022,top-port-buffers-2.rst
top-port-buffers-2,esinor_top,final (2h with the channel clock pins delayed after the tree),11.8,0.0,10.9,0,0,123022,top-port-buffers-2.rst
area-m1,esinor_channel,detailed route (margins -0.1/-0.1/1 ps; chains by leaf),21.5,0.0,,0,0,,area-recovery-1.rst
area-m3,esinor_channel,detailed route (m1 with hold delay cells),10.5,0.0,,0,0,,area-recovery-1.rst
area-t1,esinor_top,final (top synthesized with partition views; -8 ps AXI budget),36.0,0.0,-1.2,0,0,,area-recovery-1.rst
area-r3,esinor_top,final (third rebudget; no channel clock pin buffer),16.6,0.0,9.6,0,0,,area-recovery-1.rst
scan-ch1,esinor_channel,final (17 chains by two-level leaf order; 28 spare groups),24.6,0.0,6.7,0,0,,scan-spares-1.rst
scan-ch2,esinor_channel,final (scan-ch1 with the lost port buffer put back),24.1,0.0,7.5,0,0,11874,scan-spares-1.rst
scan-sw1,esinor_swizzler,final (7 chains; 8 spare groups),5.1,0.0,6.4,0,0,4527,scan-spares-1.rst
scan-top1,esinor_top,final (85 chains; 52 spare groups),27.7,0.0,7.6,0,0,6152,scan-spares-1.rst
eco-ch1,esinor_channel,final (1.3: read term at the output register; slew 0.58 ns),24.0,0.0,7.5,0,0,11874,fill-error-eco-1.rst
eco-ch2,esinor_channel,final (1.3: read term repeated by spare inverters),-8.9,-8.9,7.5,0,0,11874,fill-error-eco-1.rst
eco-ch3,esinor_channel,final (1.3: read term inside the read multiplexer),24.1,0.0,7.5,0,0,11874,fill-error-eco-1.rst
mend-ch1,esinor_channel,final (rst_n to the valids bounded to 150 ps; CTS at -50.5 ps on that path),-0.2,-0.2,7.2,,0,,queue-reset-mends-1.rst
mend-ch2,esinor_channel,final (rst_n to the valids bounded to 200 ps),7.4,0.0,6.2,0,0,11956,queue-reset-mends-1.rst
mend-top1,esinor_top,final (channels of mend-ch2; rst_n to the valid ports bounded to 400 ps),10.7,0.0,8.3,0,0,5693,queue-reset-mends-1.rst
