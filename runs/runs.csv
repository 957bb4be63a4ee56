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
