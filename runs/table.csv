run,level,variant,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,util_pct
band-base-1,band,base,synth,,,,,,3698.9,
band-base-1,band,base,floorplan,,,,,,3952.6,41.1
band-base-1,band,base,place_gp,-103.9,-6203.1,1.4,0.10,,4495.2,46.7
band-base-1,band,base,place_dp,-109.6,-9070.0,1.7,,,4499.0,46.8
band-base-2,band,base,synth,,,,,,3658.2,
band-base-2,band,base,floorplan,,,,,,3937.1,40.9
band-base-2,band,base,place_gp,-26.3,-169.0,1.3,0.10,,4073.7,42.3
band-base-2,band,base,place_dp,-36.1,-304.9,1.3,,,4076.3,42.4
band-base-3,band,base,floorplan,,,,,,3936.3,43.2
band-base-3,band,base,place_gp,-24.5,-230.2,1.3,0.10,,4075.1,44.7
band-base-3,band,base,place_dp,-25.4,-410.5,1.5,,,4078.7,44.7
band-base-4,band,base,synth,,,,,,3689.1,
band-base-4,band,base,floorplan,,,,,,3968.3,43.5
band-base-4,band,base,place_gp,-97.6,-915.4,1.2,0.10,,4065.1,44.6
band-base-4,band,base,place_dp,-98.7,-979.5,1.4,,,4069.1,44.6
band-base-4,band,base,place_dp_hand_repair,0.0,0.0,1.4,,,4069.3,44.6
band-base-5,band,base,synth,,,,,,3628.0,
band-base-5,band,base,floorplan,,,,,,3912.3,43.7
band-base-5,band,base,place_gp,-36.0,-69.5,1.3,0.10,,3982.2,44.5
band-base-5,band,base,place_dp_before_repair,-36.4,-72.1,1.3,,,3985.3,44.5
band-base-5,band,base,place_dp,-0.1,-0.1,1.4,,,3985.3,44.5
demb-base-5,demb,base,synth,,,,,,605.6,
demb-base-5,demb,base,floorplan,,,,,,851.2,3.9
band-base-6,band,base,synth,,,,,,3628.0,
band-base-6,band,base,floorplan,,,,,,3912.3,43.7
band-base-6,band,base,place_gp,-36.0,-69.5,1.3,0.10,,3982.2,44.5
band-base-6,band,base,place_dp_before_repair,-36.4,-72.1,1.3,,,3985.3,44.5
band-base-6,band,base,place_dp,-0.1,-0.1,1.4,,,3985.3,44.5
demb-base-6,demb,base,synth,,,,,,592.3,
demb-base-6,demb,base,floorplan,,,,,,837.8,3.9
band-base-7,band,base,floorplan,,,,,,3912.3,43.7
band-base-7,band,base,place_gp,-22.0,-29.4,1.3,0.10,,3979.4,44.5
band-base-7,band,base,place_dp_before_repair,-22.3,-30.5,1.3,,,3984.0,44.5
band-base-7,band,base,place_dp,-1.1,-1.1,1.4,,,3984.0,44.5
band-base-8,band,base,synth,,,,,,3623.8,
band-base-8,band,base,floorplan,,,,,,3908.2,43.7
band-base-8,band,base,place_gp,-23.4,-31.8,1.3,0.10,,3978.2,44.4
band-base-8,band,base,place_dp_before_repair,-23.7,-32.8,1.3,,,3981.4,44.5
band-base-8,band,base,place_dp,0.0,0.0,1.4,,,3981.4,44.5
band-base-9,band,base,floorplan,,,,,,3907.1,43.7
band-base-9,band,base,place_gp,-24.9,-36.6,1.2,0.10,,3977.0,44.4
band-base-9,band,base,place_dp_before_repair,-25.3,-38.3,1.2,,,3981.0,44.5
band-base-9,band,base,place_dp,0.0,0.0,1.3,,,3981.0,44.5
demb-base-9,demb,base,synth,,,,,,601.7,
demb-base-9,demb,base,floorplan,,,,,,848.7,3.8
demb-base-10,demb,base,synth,,,,,,601.9,
band-base-10,band,base,synth,,,,,,3625.8,
band-base-10,band,base,floorplan,,,,,,3909.1,43.7
band-base-10,band,base,place_gp,-11.3,-34.0,1.4,0.10,,3968.5,44.3
band-base-10,band,base,place_dp_before_repair,-11.6,-35.4,1.4,,,3974.0,44.4
band-base-10,band,base,place_dp,0.0,0.0,1.4,,,3974.0,44.4
demb-base-10,demb,base,floorplan,,,,,,848.9,3.8
band-profile-s16,band,profile,synth,,,,,,3853.8,
band-profile-s32,band,profile,synth,,,,,,4087.1,
band-profile-s48,band,profile,synth,,,,,,4419.1,
band-base-11,band,base,final,0.0,0.0,-14.3,0,0,4290.4,47.9
demb-base-11,demb,base,final,-236.5,-6009.2,-197.4,0,0,1090.0,4.9
band-base-12,band,base,cts,-24.0,-24.0,-37.8,,,4293.6,50.8
band-base-12,band,base,grt,0.0,0.0,9.3,0,,4313.3,51.0
band-base-12,band,base,eco_extracted,0.0,0.0,-9.3,,0,4313.3,51.0
band-base-12,band,base,final,0.0,0.0,7.1,0,0,4328.4,51.2
band-base-13,band,base,cts,-24.0,-24.0,-7.6,,,4256.5,50.3
band-base-13,band,base,grt,0.0,0.0,9.4,0,,4272.4,50.5
band-base-13,band,base,eco_extracted,0.0,0.0,-14.1,,0,4272.4,50.5
band-base-13,band,base,final,0.0,0.0,7.5,0,0,4289.9,50.7
demb-base-13,demb,base,final,-1.2,-3.1,7.4,0,0,1017.3,4.4
demb-base-14,demb,base,cts,0.0,0.0,9.8,,,1013.1,4.4
demb-base-14,demb,base,grt,0.0,0.0,9.8,0,,1023.3,4.5
demb-base-14,demb,base,eco_extracted,-18.5,-18.8,-14.1,,0,1023.3,4.5
demb-base-14,demb,base,final,-21.4,-24.2,7.0,0,0,1029.0,4.5
band-base-14,band,base,cts,0.0,0.0,14.2,,,4249.4,50.2
band-base-14,band,base,grt,0.0,0.0,15.0,0,,4261.6,50.4
band-base-14,band,base,eco_extracted,0.0,0.0,8.6,,0,4261.6,50.4
band-base-14,band,base,final,0.0,0.0,13.9,0,0,4270.2,50.5
band-base-15,band,base,cts,0.0,0.0,14.5,,,4236.7,50.1
band-base-15,band,base,grt,0.0,0.0,15.0,0,,4251.1,50.3
band-base-15,band,base,eco_extracted,0.0,0.0,2.9,,0,4251.1,50.3
band-base-15,band,base,final,0.0,0.0,13.5,0,0,4260.3,50.4
demb-base-15,demb,base,cts,0.0,0.0,15.0,,,1230.6,5.4
demb-base-15,demb,base,grt,-4.8,-28.1,4.9,0,,1260.3,5.5
demb-base-16,demb,base,cts,0.0,0.0,14.1,,,1203.7,5.2
demb-base-16,demb,base,grt,0.0,0.0,8.3,0,,1214.4,5.3
demb-base-16,demb,base,eco_extracted,0.0,0.0,-16.6,,0,1214.4,5.3
demb-base-16,demb,base,final,0.0,0.0,6.6,0,0,1219.7,5.3
demb-base-17,demb,base,eco_extracted,0.0,0.0,-16.6,,0,1214.4,5.3
demb-base-17,demb,base,final,0.0,0.0,6.9,0,0,1218.8,5.3
band-profile-1,band,profile,final,0.0,0.0,13.4,0,0,4575.1,54.1
demb-profile-1,demb,profile,cts,0.0,0.0,14.7,,,1214.9,5.3
demb-profile-1,demb,profile,grt,0.0,0.0,14.1,0,,1227.9,5.4
demb-profile-1,demb,profile,eco_extracted,-3.0,-3.2,-11.6,,0,1227.9,5.4
demb-profile-1,demb,profile,final,0.0,0.0,10.4,0,0,1236.9,5.4
band-base-16,band,base,cts,0.0,0.0,14.5,,,4236.7,50.1
band-base-16,band,base,grt,0.0,0.0,15.0,0,,4251.1,50.3
band-base-16,band,base,eco_extracted,0.0,0.0,2.9,,0,4251.1,50.3
band-base-16,band,base,final,0.0,0.0,13.5,0,0,4260.3,50.4
band-profile-2,band,profile,cts,0.0,0.0,11.8,,,4541.7,53.7
band-profile-2,band,profile,grt,0.0,0.0,14.9,0,,4565.6,54.0
band-profile-2,band,profile,eco_extracted,0.0,0.0,9.9,,0,4565.6,54.0
band-profile-2,band,profile,final,0.0,0.0,10.3,0,0,4575.1,54.1
demb-base-18,demb,base,cts,0.0,0.0,14.1,,,1203.7,5.2
demb-base-18,demb,base,grt,0.0,0.0,8.3,0,,1214.4,5.3
demb-base-18,demb,base,eco_extracted,0.0,0.0,-16.6,,0,1214.4,5.3
demb-base-18,demb,base,final,0.0,0.0,6.1,0,0,1220.0,5.3
demb-profile-2,demb,profile,cts,0.0,0.0,14.7,,,1214.4,5.3
demb-profile-2,demb,profile,grt,0.0,0.0,12.8,0,,1228.0,5.4
demb-profile-2,demb,profile,eco_extracted,-40.9,-46.6,-12.0,,0,1228.0,5.4
demb-profile-2,demb,profile,final,0.0,0.0,11.1,0,0,1235.8,5.4
demb-base-19,demb,base,cts,0.0,0.0,14.1,,,1239.4,5.4
demb-base-19,demb,base,grt,0.0,0.0,7.6,0,,1247.1,5.4
demb-base-19,demb,base,eco_extracted,-3.0,-3.0,-22.0,,0,1247.1,5.4
demb-base-19,demb,base,final,0.0,0.0,1.3,0,0,1252.5,5.5
demb-profile-3,demb,profile,cts,0.0,0.0,14.7,,,1250.4,5.4
demb-profile-3,demb,profile,grt,0.0,0.0,12.0,0,,1263.2,5.5
demb-profile-3,demb,profile,eco_extracted,-1.1,-1.1,-8.5,,0,1263.2,5.5
demb-profile-3,demb,profile,final,0.0,0.0,2.9,0,0,1267.9,5.5
band-base-17,band,base,cts,0.0,0.0,14.7,,,4295.2,50.8
band-base-17,band,base,grt,0.0,0.0,15.0,0,,4307.1,50.9
band-base-17,band,base,eco_extracted,0.0,0.0,4.5,,0,4307.1,50.9
band-base-17,band,base,final,0.0,0.0,9.9,0,0,4326.8,51.2
demb-base-20,demb,base,cts,0.0,0.0,15.0,,,1238.3,5.4
demb-base-20,demb,base,grt,0.0,0.0,10.6,0,,1244.8,5.4
demb-base-20,demb,base,eco_extracted,-2.3,-10.3,0.7,,0,1244.8,5.4
demb-base-20,demb,base,final,0.0,0.0,11.6,0,0,1248.0,5.4
band-base-18,band,base,cts,0.0,0.0,14.7,,,4295.2,50.8
band-base-18,band,base,grt,0.0,0.0,15.0,0,,4307.1,50.9
band-base-18,band,base,eco_extracted,0.0,0.0,4.5,,0,4307.1,50.9
band-base-18,band,base,final,0.0,0.0,9.9,0,0,4326.8,51.2
demb-base-21,demb,base,cts,0.0,0.0,15.0,,,1238.3,5.4
demb-base-21,demb,base,grt,0.0,0.0,10.6,0,,1244.8,5.4
demb-base-21,demb,base,eco_extracted,-2.3,-10.3,0.7,,0,1244.8,5.4
demb-base-21,demb,base,final,0.0,0.0,11.6,0,0,1248.0,5.4
band-profile-4,band,profile,cts,0.0,0.0,13.0,,,4599.1,54.4
band-profile-4,band,profile,grt,0.0,0.0,11.9,0,,4618.7,54.6
band-profile-4,band,profile,eco_extracted,0.0,0.0,7.1,,0,4618.7,54.6
band-profile-4,band,profile,final,0.0,0.0,9.0,0,0,4631.8,54.8
demb-profile-4,demb,profile,cts,0.0,0.0,14.9,,,1257.8,5.5
demb-profile-4,demb,profile,grt,0.0,0.0,8.6,0,,1276.2,5.6
demb-profile-4,demb,profile,eco_extracted,-15.4,-105.0,-5.5,,0,1276.2,5.6
demb-profile-4,demb,profile,final,0.0,0.0,11.0,0,0,1283.1,5.6
band-base-19,band,base,cts,0.0,0.0,14.7,,,4295.7,50.8
band-base-19,band,base,grt,0.0,0.0,15.0,0,,4306.7,50.9
band-base-19,band,base,eco_extracted,0.0,0.0,10.3,,0,4306.7,50.9
band-base-19,band,base,final,-16.3,-71.1,13.2,0,0,4329.5,51.2
demb-base-22,demb,base,cts,0.0,0.0,15.0,,,1240.3,5.4
demb-base-22,demb,base,grt,0.0,0.0,5.9,0,,1246.8,5.4
demb-base-22,demb,base,eco_extracted,-2.1,-9.0,-2.1,,0,1246.8,5.4
demb-base-22,demb,base,final,0.0,0.0,12.5,0,0,1251.0,5.5
band-profile-5,band,profile,cts,0.0,0.0,13.0,,,4598.7,54.4
band-profile-5,band,profile,grt,0.0,0.0,11.4,0,,4619.2,54.6
band-profile-5,band,profile,eco_extracted,0.0,0.0,6.0,,0,4619.2,54.6
band-profile-5,band,profile,final,0.0,0.0,13.6,0,0,4635.2,54.8
demb-profile-5,demb,profile,cts,0.0,0.0,14.7,,,1257.3,5.5
demb-profile-5,demb,profile,grt,0.0,0.0,10.6,0,,1275.1,5.6
demb-profile-5,demb,profile,eco_extracted,-7.2,-10.3,-2.3,,0,1275.1,5.6
demb-profile-5,demb,profile,final,0.0,0.0,12.9,0,0,1283.0,5.6
band-base-20,band,base,cts,0.0,0.0,14.7,,,4295.7,50.8
band-base-20,band,base,grt,0.0,0.0,15.0,0,,4306.7,50.9
band-base-20,band,base,eco_extracted,0.0,0.0,10.3,,0,4306.7,50.9
band-base-20,band,base,final,-16.3,-71.1,13.2,0,0,4329.5,51.2
demb-base-23,demb,base,cts,0.0,0.0,15.0,,,1240.3,5.4
demb-base-23,demb,base,grt,0.0,0.0,5.9,0,,1246.8,5.4
demb-base-23,demb,base,eco_extracted,-2.1,-9.0,-2.1,,0,1246.8,5.4
demb-base-23,demb,base,final,0.0,0.0,12.5,0,0,1251.0,5.5
band-profile-6,band,profile,cts,0.0,0.0,13.0,,,4598.7,54.4
band-profile-6,band,profile,grt,0.0,0.0,11.4,0,,4619.2,54.6
band-profile-6,band,profile,eco_extracted,0.0,0.0,6.0,,0,4619.2,54.6
band-profile-6,band,profile,final,0.0,0.0,13.6,0,0,4635.2,54.8
demb-profile-6,demb,profile,cts,0.0,0.0,14.7,,,1257.3,5.5
demb-profile-6,demb,profile,grt,0.0,0.0,10.6,0,,1275.1,5.6
demb-profile-6,demb,profile,eco_extracted,-7.2,-10.3,-2.3,,0,1275.1,5.6
demb-profile-6,demb,profile,final,0.0,0.0,12.9,0,0,1283.0,5.6
band-base-21,band,base,cts,0.0,0.0,14.8,,,4317.4,51.0
band-base-21,band,base,grt,-3.5,-9.2,10.1,0,,4350.9,51.4
band-base-21,band,base,eco_extracted,-11.8,-666.6,6.6,,0,4350.9,51.4
band-base-21,band,base,final,0.0,0.0,8.8,0,0,4393.7,51.9
demb-base-24,demb,base,cts,0.0,0.0,15.0,,,1225.7,5.3
demb-base-24,demb,base,grt,0.0,0.0,0.3,0,,1255.1,5.5
demb-base-24,demb,base,eco_extracted,-2.9,-8.7,1.5,,0,1255.1,5.5
demb-base-24,demb,base,final,0.0,0.0,11.6,0,0,1262.6,5.5
band-profile-7,band,profile,cts,0.0,0.0,14.9,,,4593.3,54.3
band-profile-7,band,profile,grt,0.0,0.0,14.4,0,,4616.9,54.6
band-profile-7,band,profile,eco_extracted,0.0,0.0,1.5,,0,4616.9,54.6
band-profile-7,band,profile,final,0.0,0.0,10.4,0,0,4634.7,54.8
demb-profile-7,demb,profile,cts,0.0,0.0,15.0,,,1257.3,5.5
demb-profile-7,demb,profile,grt,-2.2,-3.6,8.8,0,,1266.6,5.5
demb-profile-7,demb,profile,eco_extracted,0.0,0.0,2.5,,0,1266.6,5.5
demb-profile-7,demb,profile,final,0.0,0.0,10.8,0,0,1272.1,5.5
band-base-24,band,base,cts,0.0,0.0,14.5,,,4268.6,50.5
band-base-24,band,base,grt,0.0,0.0,14.6,0,,4296.5,50.8
band-base-24,band,base,eco_extracted,-20.6,-1730.4,6.3,,0,4296.5,50.8
band-base-24,band,base,final,0.0,0.0,9.8,0,0,4306.2,50.9
band-profile-10,band,profile,cts,0.0,0.0,14.0,,,4544.9,53.7
band-profile-10,band,profile,grt,-27.6,-110.3,12.9,0,,4571.9,54.1
band-profile-10,band,profile,eco_extracted,-68.3,-233.9,7.2,,0,4571.9,54.1
band-profile-10,band,profile,final,0.0,0.0,9.1,0,0,4591.2,54.3
demb-base-26,demb,base,cts,-42.3,-511.1,15.0,,,1154.0,5.0
demb-base-26,demb,base,grt,-51.2,-3315.7,5.9,0,,1160.7,5.1
demb-base-26,demb,base,eco_extracted,-54.3,-2991.8,-1.2,,0,1160.7,5.1
demb-base-26,demb,base,final,-17.8,-17.8,9.3,0,0,1162.7,5.1
demb-profile-9,demb,profile,cts,0.0,0.0,15.0,,,1159.7,5.1
demb-profile-9,demb,profile,grt,-24.8,-1387.7,10.3,0,,1157.0,5.0
demb-profile-9,demb,profile,eco_extracted,-41.2,-1601.0,0.4,,0,1157.0,5.0
demb-profile-9,demb,profile,final,0.0,0.0,12.9,0,0,1159.0,5.1
demb-base-27,demb,base,top_eco_extracted,0.0,0.0,1.5,,0,1165.5,5.1
demb-base-27,demb,base,final,0.0,0.0,1.5,0,0,1165.5,5.1
demb-profile-10,demb,profile,top_eco_extracted,0.0,0.0,8.1,,0,1161.9,5.1
demb-profile-10,demb,profile,final,0.0,0.0,8.1,0,0,1161.9,5.1
band-base-25,band,base,cts,0.0,0.0,14.5,,,4268.6,50.5
band-base-25,band,base,grt,0.0,0.0,14.6,0,,4296.5,50.8
band-base-25,band,base,eco_extracted,-20.6,-1730.4,6.3,,0,4296.5,50.8
band-base-25,band,base,final,0.0,0.0,9.8,0,0,4306.2,50.9
band-profile-11,band,profile,cts,0.0,0.0,14.0,,,4544.9,53.7
band-profile-11,band,profile,grt,-27.6,-110.3,12.9,0,,4571.9,54.1
band-profile-11,band,profile,eco_extracted,-68.3,-233.9,7.2,,0,4571.9,54.1
band-profile-11,band,profile,final,0.0,0.0,9.1,0,0,4591.2,54.3
demb-base-29,demb,base,cts,-22.9,-1345.6,14.9,,,1159.1,5.1
demb-base-29,demb,base,grt,-29.6,-114.5,6.4,0,,1170.4,5.1
demb-base-29,demb,base,eco_extracted,-20.7,-21.6,-19.0,,0,1170.4,5.1
demb-base-29,demb,base,top_eco_extracted,0.0,0.0,4.8,,0,1172.7,5.1
demb-base-29,demb,base,final,0.0,0.0,4.8,0,0,1172.7,5.1
demb-profile-12,demb,profile,cts,0.0,0.0,15.0,,,1161.6,5.1
demb-profile-12,demb,profile,grt,-7.8,-10.6,11.7,0,,1161.8,5.1
demb-profile-12,demb,profile,eco_extracted,-13.7,-231.9,-16.3,,0,1161.8,5.1
demb-profile-12,demb,profile,top_eco_extracted,0.0,0.0,4.1,,0,1164.0,5.1
demb-profile-12,demb,profile,final,0.0,0.0,4.1,0,0,1164.0,5.1
