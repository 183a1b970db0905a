run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
f1-trial-standin,3_place,-0.17,-0.55,,,,294807,
f1-synth-taps5,synthesis,,,,,,270176,8959
f1-synth-taps3,synthesis,,,,,,219486,6345
f1-place-taps5,3_place,-0.275,-5.374,-0.486,,,313504,10429
f2-synth-top,synthesis,-0.87,,,,,3394000,8217
f2-place-flat,3_place,-4.21,-240.12,-0.47,,,,
f2-place-regions,3_6_place_repair_timing,-0.24,-0.51,0.05,,,3436250,12370
f4-synth-top,synthesis,0.03,,,,,3399829,8521
f4-grt-regions,5_1_grt,,,,339848,,3515253,
f4-grt-channels,5_1_grt,,,,6550,,,
f4-grt-views,5_1_grt,0.65,0.00,0.10,0,,3511090,15668
f4-route-first,6_final,-0.178,-0.178,0.022,0,0,3511180,15659
f4-route,6_final,0.520,0.00,0.033,0,0,3511180,15675
f3-cts-taps5,4_cts,0.17,0.00,0.10,,,323153,10898
f3-grt-stock-taps5,5_1_grt,0.18,0.00,0.10,595,,320994,
f3-grt-taps5,5_1_grt,0.188,0.00,0.108,0,,324157,11088
f3-route-taps5,6_final,0.20,0.00,,0,0,324162,11270
f3-signoff-taps5,signoff,0.241,0.00,0.037,0,0,324162,11270
signoff-both,signoff,0.241,0.00,0.037,0,0,324162,11270
f5-port-outline,6_final,0.098,0.00,0.042,0,0,324536,11610
f5-port-signoff,signoff,0.098,0.00,0.042,0,0,324536,11610
f5-top-1,6_final,-0.07,-0.17,,,0,,
f5-top-2,6_final,-0.19,-0.23,,,0,,
f5-top-3,6_final,-0.29,-1.22,,,0,,
f5-top-4,6_final,0.30,0.00,,,0,,
f5-top-5,6_final,0.13,0.00,,16,0,3140668,15713
f5-top-signoff,signoff,0.307,0.00,0.053,16,0,3140668,15713
f5-views,views,0.188,0.00,0.060,,0,,
f5-port-equiv,6_final,0.17,0.00,,0,0,316391,10662
f6-clock-trunk,6_final,0.23,0.00,0.10,5,0,3137905,
f6-port-a,signoff,0.195,0.00,0.042,1,1,617553,
f6-port-b,signoff,0.232,0.00,0.069,2,1,617553,
f6-port-c,signoff,0.244,0.00,0.032,1,0,617553,11264
f6-top-a,6_final,0.488,0.00,0.069,2,0,4517711,
f6-top-c,6_final,0.627,0.00,0.011,4,0,4517711,
f6-top-d,signoff,0.592,0.00,0.045,4,0,4517711,15554
release-1.0-port,signoff,0.244,0.00,0.032,1,0,617553,11264
release-1.0-top,signoff,0.630,0.00,0.078,4,0,4517711,15667
eco-rounding-port,signoff,0.198,0.00,0.032,,0,617553,11508
eco-rounding-top,signoff,0.630,0.00,0.078,4,0,4517711,15667
release-1.1-port,signoff,0.198,0.00,0.032,,0,617553,11508
release-1.1-top,signoff,0.630,0.00,0.078,4,0,4517711,15667
eco-stage-regression-port,5_eco_functional,0.146,,0.108,,0,,11508
f7-port-a,5_4_eco,0.223,0.00,0.093,0,0,,
f7-port-c,signoff,0.190,0.00,0.047,0,0,617553,
f7-port-d,5_4_eco,0.185,0.00,0.099,2,,,
f7-port-e,signoff,0.186,0.00,0.031,0,0,617553,
f7-top-a,5_4_eco,0.690,0.00,0.059,2,,,
f7-top-b,5_1_grt,,,,54,,,
f7-top-c,5_4_eco,0.309,0.00,0.082,0,,,
f7-top-d,signoff (crossings failed),0.333,0.00,0.054,0,0,4517711,
antenna-a,antenna (strict),,,,,0,,
antenna-b,antenna (strict),,,,,0,,
release-2.0-port,signoff,0.186,0.00,0.031,0,0,617553,11191
release-2.0-top,signoff,0.412,0.00,0.066,0,0,4517711,14882
extra-drc-2.0-top,drc (extra rules),,,,,0,4517711,
release-2.1-port,signoff,0.186,0.00,0.031,0,0,617553,11191
release-2.1-top,signoff,0.412,0.00,0.067,0,0,4517711,14882
extra-drc-2.1-top,drc (extra rules),,,,,0,4517711,
antenna-2.1-top,antenna (strict),,,,,0,,
power-3.0-port,signoff,0.166,0.00,0.041,0,0,617553,12020
power-3.0-top,signoff,0.421,0.00,0.047,0,0,4517711,15544
antenna-3.0-top,antenna (strict),,,,,0,,
extra-drc-3.0-top,drc (extra rules),,,,,0,4517711,
clock-3.1-trial1-top,clock check,,,,,,,
clock-3.1-trial3-top,global route,,,,735,,,
clock-3.1-trial4-top,route,,,,3,3,,
clock-3.1-trial5-top,signoff (timing),,,-0.037,0,0,,
clock-3.1-port,signoff,0.313,0.00,0.040,0,0,617553,12320
clock-3.1-top,signoff,0.630,0.00,0.061,0,0,4517711,15222
clock-3.2-p1,5_4_eco,0.237,0.00,0.097,,,,
clock-3.2-p2,5_4_eco,0.256,0.00,0.094,,,,
clock-3.2-p3,5_4_eco,0.223,0.00,0.085,,,,
clock-3.2-p4,5_4_eco,0.204,0.00,0.083,,,,
clock-3.2-p5,5_4_eco,0.112,0.00,0.093,,,,
clock-3.2-p6,5_4_eco,0.163,0.00,0.111,,,,
clock-3.2-p7,5_4_eco,0.256,0.00,0.094,,,,
clock-3.2-p8,5_4_eco,0.200,0.00,0.091,,,,
clock-3.2-p9,5_4_eco,0.216,0.00,0.102,,,,
clock-3.2-p10,5_4_eco,0.188,0.00,0.091,,,,
clock-3.2-q1,5_4_eco,0.213,0.00,0.092,,,,
clock-3.2-q2,5_4_eco,0.189,0.00,0.094,,,,
clock-3.2-port,5_4_eco,0.202,0.00,0.075,8,0,,
clock-3.2-top,5_4_eco,0.821,0.00,0.071,0,0,,
clock-3.2-port,signoff,0.269,0.00,0.078,8,0,617553,12058
clock-3.2-top,signoff,0.642,0.00,0.046,0,0,4517711,15063
clock-3.2-port-seed2,5_4_eco,0.241,0.00,0.094,5,0,,
resets-3.3-port,signoff,0.278,0.00,0.075,6,0,617553,12016
resets-3.3-top,signoff,0.796,0.00,0.064,1,0,4517711,15709
release-3.3.1-port,signoff,0.278,0.00,0.075,6,0,617553,12016
release-3.3.1-top,signoff,0.796,0.00,0.064,1,0,4517711,15709
release-3.4-port,signoff,0.278,0.00,0.075,6,0,617553,12016
release-3.4-top,signoff,0.483,0.00,0.059,19,0,4517711,15640
