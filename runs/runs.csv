run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
1,ifr_bank,place,-817.9,-607478.1,6.2,not run,not run,21333,2026-12-21-ifr_bank-place.rst
2,ifr_bank,place,-96.1,-10140.9,13.7,not run,not run,21009,2026-12-21-ifr_bank-place.rst
2,ifr_dir,place,-409.8,-270123.4,19.4,not run,not run,28395,2026-12-21-ifr_dir-place.rst
3,ifr_bank,place,-4.5,-10.7,14.3,not run,not run,20815,2026-12-21-ifr_bank-place.rst
3,ifr_dir,place,-173.9,-17440.5,18.1,not run,not run,28065,2026-12-21-ifr_dir-place.rst
4,ifr_dir,place,-30.0,-665.8,18.5,not run,not run,28048,2026-12-21-ifr_dir-place.rst
5,ifr_bank,place,-30.8,-1346.8,13.6,not run,not run,20896,2026-12-21-ifr_bank-place.rst
6,canterbury_ifr,place,-310.1,-335784.2,27.6,not run,not run,184516,2026-12-21-canterbury_ifr-place.rst
7,canterbury_ifr,place,-207.7,-83569.1,26.8,not run,not run,184355,2026-12-21-canterbury_ifr-place.rst
8,canterbury_ifr,place,-268.3,-110304.7,30.3,not run,not run,not kept,2026-12-21-canterbury_ifr-place.rst
9,canterbury_ifr,place,-253.0,-135900.4,25.0,not run,not run,not kept,2026-12-21-canterbury_ifr-place.rst
10,canterbury_ifr,place,-193.7,-9454.9,27.6,not run,not run,not kept,2026-12-21-canterbury_ifr-place.rst
11,canterbury_ifr,place,-196.6,-3654.5,22.1,not run,not run,not kept,2026-12-21-canterbury_ifr-place.rst
12,canterbury_ifr,place,-198.9,-3545.3,28.5,not run,not run,184059,2026-12-21-canterbury_ifr-place.rst
13,canterbury_ifr,place,-187.6,-2898.2,27.9,not run,not run,184055,2026-12-21-canterbury_ifr-place.rst
14,ifr_bank,cts,-67.9,-6028.2,-86.1,not run,not run,21711,2026-12-21-ifr_bank-route.rst
14,ifr_dir,cts,-111.3,-29984.9,2.7,not run,not run,28517,2026-12-21-ifr_dir-route.rst
15,ifr_bank,grt,-50.5,-5812.1,6.1,83156,not run,21637,2026-12-21-ifr_bank-route.rst
15,ifr_dir,grt,-111.3,-29984.9,2.7,7929,not run,28517,2026-12-21-ifr_dir-route.rst
16,ifr_bank,grt,-44.1,-4723.6,1.3,55453,not run,21772,2026-12-21-ifr_bank-route.rst
16,ifr_dir,grt,-111.3,-29984.9,2.7,1840,not run,28517,2026-12-21-ifr_dir-route.rst
17,ifr_dir,grt,-118.8,-31231.0,1.1,1424,not run,not kept,2026-12-21-ifr_dir-route.rst
17,ifr_bank,grt,0.0,0.0,13.4,17064,not run,20796,2026-12-21-ifr_bank-route.rst
18,ifr_dir,eco,-68.8,-9028.7,1.7,0,0,28693,2026-12-21-ifr_dir-route.rst
18,ifr_bank,grt,0.0,0.0,13.2,30767,not run,18794,2026-12-21-ifr_bank-route.rst
19,canterbury_ifr,place,-8.5,-20.7,22.6,not run,not run,184151,2026-12-21-canterbury_ifr-route.rst
20,canterbury_ifr,grt,-96.8,-3894.9,-2.1,289213,not run,185544,2026-12-21-canterbury_ifr-route.rst
21,ifr_dir,final,-68.3,-8924.4,1.7,0,0,28693,2026-12-21-ifr_dir-route.rst
22,canterbury_ifr,grt,-96.9,-5082.0,-1.2,294919,not run,185524,2026-12-21-canterbury_ifr-route.rst
23,canterbury_ifr,place,-42.3,-65.9,26.2,not run,not run,184191,2026-12-21-canterbury_ifr-route.rst
24,ifr_bank,final,-19.4,-26.0,1.7,274,0,21911,2026-12-21-ifr_bank-route.rst
25,ifr_bank,drt,not kept,not kept,not kept,1338,1768,not kept,2026-12-21-ifr_bank-route.rst
26,ifr_bank,final,-19.4,-26.0,1.7,274,0,21911,2026-12-21-ifr_bank-route.rst
27,ifr_dir,final,0.0,0.0,6.1,2,0,28804,2026-12-21-ifr_dir-route.rst
28,canterbury_ifr,place,0.0,0.0,27.9,not run,not run,183748,2026-12-21-canterbury_ifr-route.rst
29,canterbury_ifr,grt,-331.7,-87687.4,-25.0,17995,not run,not kept,2026-12-21-canterbury_ifr-route.rst
30,canterbury_ifr,grt,-331.7,-87687.4,-25.0,16842,not run,not kept,2026-12-21-canterbury_ifr-route.rst
31,ifr_dir,final,0.0,0.0,6.2,2,0,28804,2026-12-21-ifr_dir-route.rst
32,canterbury_ifr,place,-11.2,-28.5,27.6,not run,not run,183992,2026-12-21-canterbury_ifr-route.rst
33,canterbury_ifr,cts,-101.9,-2873.6,1.2,not run,not run,not kept,2026-12-21-canterbury_ifr-route.rst
34,canterbury_ifr,grt,-170.2,-14280.7,6.4,26,not run,not kept,2026-12-21-canterbury_ifr-route.rst
35,canterbury_ifr,grt,-433.4,-87704.8,-13.1,73018,not run,not kept,2026-12-21-canterbury_ifr-route.rst
36,canterbury_ifr,drt,-64.8,-8127.8,-6.4,66,187,not kept,2026-12-21-canterbury_ifr-route.rst
37,canterbury_ifr,drt,-210.5,-7803.4,6.3,135,233,not kept,2026-12-21-canterbury_ifr-route.rst
38,canterbury_ifr,final,-164.3,-18684.7,-7.0,185,0,185493,2026-12-21-canterbury_ifr-route.rst
39,canterbury_ifr,grt,-82.4,-4453.6,3.7,206,not run,not kept,2026-12-21-canterbury_ifr-route.rst
40,canterbury_ifr,eco,not kept,not kept,not kept,not run,1,not kept,2026-12-21-canterbury_ifr-route.rst
41,canterbury_ifr,eco,-88.0,-10355.3,-19.4,14,1,not kept,2026-12-21-canterbury_ifr-route.rst
42,canterbury_ifr,eco,-265.0,-25182.6,5.6,14,0,not kept,2026-12-21-canterbury_ifr-route.rst
43,canterbury_ifr,final,-88.2,-10596.7,-3.6,14,0,185085,2026-12-21-canterbury_ifr-route.rst
44,ifr_bank,final,-20.9,-117.5,3.1,45,0,not kept,2026-12-21-ifr_bank-route.rst
45,canterbury_ifr,eco,-63.5,-4287.5,-9.6,11,1,not kept,2026-12-22-closure.rst
46,ifr_bank,eco,-39.4,-1313.7,6.2,not read,0,not kept,2026-12-22-closure.rst
47,ifr_bank,eco,-29.3,-39.9,-2.5,not read,0,not kept,2026-12-22-closure.rst
48,ifr_bank,eco,-0.1,-0.1,8.1,934,0,not kept,2026-12-22-closure.rst
49,canterbury_ifr,grt,-49.3,-2211.9,1.8,17,not run,not kept,2026-12-22-closure.rst
50,ifr_bank,final,-0.1,-0.1,8.1,934,0,21807,2026-12-22-closure.rst
50,ifr_dir,final,0.0,0.0,6.2,2,0,28798,2026-12-22-closure.rst
50,canterbury_ifr,final,-67.9,-4388.4,4.6,9,0,185457,2026-12-22-closure.rst
51,canterbury_ifr,eco,-38.7,-282.2,4.6,9,0,not kept,2026-12-22-closure.rst
52,ifr_bank,final,-0.1,-0.1,8.1,558,0,21807,2026-12-22-closure.rst
52,ifr_dir,final,0.0,0.0,6.2,2,0,28798,2026-12-22-closure.rst
52,canterbury_ifr,final,-123.8,-8779.7,-8.1,12,0,185490,2026-12-22-closure.rst
54,canterbury_ifr,final,-44.3,-3596.1,-8.7,14,0,185428,2026-12-22-closure.rst
55,canterbury_ifr,final,-131.3,-5247.2,0.5,not recorded,0,not recorded,2026-12-22-closure.rst
56,canterbury_ifr,final,-116.0,-5800.1,2.4,9,0,185123,2026-12-22-closure.rst
57,canterbury_ifr,final,-92.8,-14433.4,-5.5,not recorded,0,not recorded,2026-12-22-closure.rst
58,canterbury_ifr,final,-62.8,-1576.1,1.0,9,0,185268,2026-12-22-closure.rst
59,canterbury_ifr,final,-23.9,-234.9,-2.8,18,0,185171,2026-12-22-closure.rst
60,canterbury_ifr,final,-14.6,-120.5,-2.8,18,0,185170,2026-12-22-closure.rst
61,canterbury_ifr,final,-9.3,-36.0,-0.7,not recorded,0,185359,2026-12-23-closure.rst
62,ifr_bank,final,0.0,0.0,8.1,934,0,21807,2026-12-23-closure.rst
62,canterbury_ifr,final,-19.3,-1777.5,-12.7,11,0,185460,2026-12-23-closure.rst
63,canterbury_ifr,final,-13.3,-787.4,1.7,not recorded,0,not recorded,2026-12-23-closure.rst
64,canterbury_ifr,final,-15.0,-972.0,6.9,9,0,185297,2026-12-23-closure.rst
65,canterbury_ifr,final,-31.8,-711.0,-3.5,5,0,185557,2026-12-23-closure.rst
66,canterbury_ifr,final,-18.2,-1125.9,3.0,17,0,185477,2026-12-23-closure.rst
67,canterbury_ifr,place,not run,not run,not run,not run,not run,not run,2026-12-23-closure.rst
68,canterbury_ifr,final,not recorded,not recorded,not recorded,13,0,not recorded,2026-12-23-port-strip.rst
69,canterbury_ifr,final,not recorded,not recorded,not recorded,not recorded,0,not recorded,2026-12-23-port-strip.rst
70,canterbury_ifr,final,-244.9,not recorded,not recorded,not recorded,0,not recorded,2026-12-23-port-strip.rst
71,canterbury_ifr,eco,not run,not run,not run,not recorded,37,not recorded,2026-12-23-port-strip.rst
72,canterbury_ifr,final,-22.6,not recorded,not recorded,not recorded,0,not recorded,2026-12-23-port-strip.rst
73,canterbury_ifr,final,-0.7,-0.7,-5.5,not recorded,0,not recorded,2026-12-23-port-strip.rst
74,canterbury_ifr,final,-0.7,-0.7,-5.5,not recorded,0,185363,2026-12-23-port-strip.rst
75,canterbury_ifr,final,-22.2,-72.9,-6.4,not recorded,0,not recorded,2026-12-23-port-strip.rst
76,canterbury_ifr,final,0.0,0.0,-3.8,not recorded,0,not recorded,2026-12-23-port-strip.rst
77,canterbury_ifr,final,-3.5,-3.5,-25.6,not recorded,0,185380,2026-12-23-port-strip.rst
78,ifr_bank,final,0.0,0.0,8.1,not recorded,0,21807,2026-12-24-ack-tracker.rst
78,ifr_dir,final,0.0,0.0,5.9,not recorded,0,28710,2026-12-24-ack-tracker.rst
78,canterbury_ifr,final,-0.7,-0.7,-5.5,not recorded,0,185363,2026-12-24-ack-tracker.rst
79,ifr_bank,final,-14.7,-38.6,3.9,not recorded,0,21632,2026-12-24-ack-tracker.rst
79,ifr_dir,final,0.0,0.0,5.7,not recorded,0,28802,2026-12-24-ack-tracker.rst
79,canterbury_ifr,final,-55.1,-5292.3,-13.4,not recorded,0,186307,2026-12-24-ack-tracker.rst
80,canterbury_ifr,final,-56.7,-15661.0,-3.8,not recorded,0,186303,2026-12-24-ack-tracker.rst
81,canterbury_ifr,final,-39.9,-14086.0,-13.5,not recorded,0,186389,2026-12-24-ack-tracker.rst
82,ifr_bank,grt,-1.1,-2.1,7.2,1818,not run,not recorded,2026-12-24-ack-tracker.rst
83,ifr_bank,final,-1.8,-3.2,8.2,not recorded,0,21633,2026-12-24-ack-tracker.rst
84,canterbury_ifr,final,-50.2,-32867.0,5.1,not recorded,0,185964,2026-12-24-ack-tracker.rst
85,canterbury_ifr,final,-86.3,-34065.3,6.6,not recorded,0,186075,2026-12-24-ack-tracker.rst
86,canterbury_ifr,final,-48.9,-1876.9,0.2,not recorded,0,186562,2026-12-24-ack-tracker.rst
87,ifr_bank,final,-13.9,-61.6,6.4,not recorded,0,21908,2026-12-24-ack-tracker.rst
88,ifr_bank,final,-1.8,-3.2,8.2,not recorded,0,21633,2026-12-24-ack-tracker.rst
89,ifr_bank,final,-1.1,-1.1,8.2,not recorded,0,21633,2026-12-24-ack-tracker.rst
90,canterbury_ifr,final,-11.4,-45.0,-15.0,not recorded,0,186362,2026-12-24-ack-tracker.rst
91,canterbury_ifr,final,-47.0,-705.8,-1.0,not recorded,0,186411,2026-12-24-ack-tracker.rst
92,canterbury_ifr,grt,-316.9,-96831.8,-17.6,failed after repair (GRT-0232),not run,not recorded,2026-12-24-port-wires.rst
93,canterbury_ifr,final,-21.4,-313.9,-0.5,not recorded,0,not recorded,2026-12-24-port-wires.rst
94,canterbury_ifr,final,-23.6,-199.8,-11.3,not recorded,0,186386,2026-12-24-port-wires.rst
95,canterbury_ifr,final,-5.3,-55.1,-4.2,16,0,186476,2026-12-24-port-wires.rst
96,canterbury_ifr,final,-85.3,-193.8,-2.3,16,0,not recorded,2026-12-24-port-wires.rst
97,canterbury_ifr,final,-3.4,-5.6,-4.2,16,0,186476,2026-12-24-port-wires.rst
98,canterbury_ifr,final,-5.3,-55.1,-4.2,16,0,186476,2026-12-24-port-wires.rst
99,canterbury_ifr,final,-98.2,-195.3,-10.1,16,0,186466,2026-12-24-port-wires.rst
100,canterbury_ifr,final,0.0,0.0,-4.2,16,0,186476,2026-12-24-port-wires.rst
101,canterbury_ifr,final,0.0,0.0,-4.2,16,0,186476,2026-12-24-partition-clocks.rst
102,canterbury_ifr,final,-2.6,-3.8,-11.5,17,0,186273,2026-12-24-partition-clocks.rst
103,canterbury_ifr,eco,-91.0,not recorded,-31.8,16,not run,not recorded,2026-12-24-partition-clocks.rst
104,canterbury_ifr,final,-56.9,-142.5,-3.0,17,0,186280,2026-12-24-partition-clocks.rst
105,canterbury_ifr,final,-1.6,-2.9,-3.0,17,0,not recorded,2026-12-24-partition-clocks.rst
106,canterbury_ifr,final,-0.9,-1.2,-3.0,17,0,186284,2026-12-24-partition-clocks.rst
107,canterbury_ifr,final,-0.9,-1.2,-3.0,17,0,186284,2026-12-24-partition-clocks.rst
