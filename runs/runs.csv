run,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),commit
plane-place-1,kanoite_plane,detailplace,60.5,0.0,16.74,0,not run,4736,9473a6a-dirty
plane-place-2,kanoite_plane,detailplace,4.3,0.0,9.33,0,not run,4729,9473a6a-dirty
top-place-1,kanoite_spr,detailplace,26.9,0.0,6.86,0,not run,41090,9473a6a-dirty
top-place-2,kanoite_spr,detailplace,3.4,0.0,11.34,0,not run,41115,9473a6a-dirty
top-place-3,kanoite_spr,detailplace,29.5,0.0,6.70,0,not run,41094,9473a6a-dirty
plane-route-preview,kanoite_plane,final,50.2,0.0,6.80,0,0,4542,f97f889-dirty
plane-route-1,kanoite_plane,final,43.5,0.0,7.50,0,0,4912,3828d64-dirty
plane-route-2,kanoite_plane,final,52.6,0.0,13.00,0,0,4930,3828d64-dirty
plane-notch-trial-1,kanoite_plane,detailplace,63.9,0.0,11.33,0,not run,4732,05d7982-dirty
top-notch-trial-1,kanoite_spr,detailplace,-24.5,-255.2,16.52,43,not run,41146,05d7982-dirty
plane-notch-1,kanoite_plane,detailplace,62.9,0.0,8.92,0,not run,4727,e3c9571-dirty
top-notch-1,kanoite_spr,detailplace,40.8,0.0,4.10,0,not run,41049,e3c9571-dirty
plane-route-3,kanoite_plane,final,59.6,0.0,14.60,0,0,4927,b546337-dirty
top-route-1,kanoite_spr,detailroute,46.7,0.0,15.00,0,137,not kept,59704ea-dirty
top-route-2,kanoite_spr,detailroute,30.0,0.0,8.49,0,104,41793,5825084-dirty
top-route-3,kanoite_spr,final,20.7,0.0,8.40,0,0,41811,b546337-dirty
top-grid-trial-1,kanoite_spr,detailroute,32.6,0.0,10.59,0,194,not kept,d72616a-dirty
top-route-4,kanoite_spr,final,47.0,0.0,7.56,0,0,41989,d72616a-dirty
clean-frozen-1 plane,kanoite_plane,signoff,73.6,0.0,8.93,0,0,4925,c1f27f0
clean-frozen-1 top,kanoite_spr,signoff,54.3,0.0,7.99,0,0,41989,c1f27f0
top-route-5,kanoite_spr,globalroute,-215.0,-34744.4,not run,1729,not run,42560,9cc86a8-dirty
top-route-6,kanoite_spr,globalroute,-199.0,-33381.1,not run,stopped,not run,not kept,9cc86a8-dirty
top-route-7,kanoite_spr,globalroute,-46.7,-2194.4,not run,6,not run,not kept,9cc86a8-dirty
top-route-8,kanoite_spr,final,24.0,0.0,9.60,0,0,42950,b99e498
top-route-9,kanoite_spr,final,19.9,0.0,9.60,0,0,42963,785bd12-dirty
record-1 plane,kanoite_plane,signoff,69.8,0.0,12.65,0,0,4925,2c2380f
record-1 top,kanoite_spr,signoff,27.0,0.0,9.96,0,0,42963,2c2380f
record-1 eco plane,kanoite_plane,signoff,58.4,0.0,11.33,0,0,4940,2c2380f
record-1 eco top,kanoite_spr,signoff,27.0,0.0,9.96,0,0,42963,2c2380f
clean-2 top,kanoite_spr,signoff (record failed),31.6,0.0,9.49,0,0,not kept,05f305e
clean-3 plane,kanoite_plane,signoff,69.8,0.0,12.65,0,0,4925,a50c400
clean-3 top,kanoite_spr,signoff,27.0,0.0,9.96,0,0,42963,a50c400
clean-3 eco plane,kanoite_plane,signoff,58.4,0.0,11.33,0,0,4940,a50c400
clean-3 eco top,kanoite_spr,signoff,27.0,0.0,9.96,0,0,42963,a50c400
clean-4 plane,kanoite_plane,signoff,69.8,0.0,12.65,0,0,4925,323c040
clean-4 top,kanoite_spr,signoff,27.0,0.0,9.96,0,0,42963,323c040
clean-4 eco plane,kanoite_plane,signoff,58.4,0.0,11.33,0,0,4940,323c040
clean-4 eco top,kanoite_spr,signoff,27.0,0.0,9.96,0,0,42963,323c040
plane-1.2,kanoite_plane,signoff,82.7,0.0,2.50,0,0,4692,c0f9ba8
top-1.2,kanoite_spr,signoff,32.7,0.0,8.36,0,0,42630,c0f9ba8
eco-plane-1.2,kanoite_plane,signoff,43.0,0.0,2.44,0,0,4708,c00dd4f
eco-top-1.2,kanoite_spr,signoff,32.7,0.0,8.36,0,0,42630,c00dd4f
clean-5 plane,kanoite_plane,signoff,82.7,0.0,2.50,0,0,4692,baefb71
clean-5 top,kanoite_spr,signoff,32.7,0.0,8.36,0,0,42630,baefb71
clean-5 eco plane,kanoite_plane,signoff,43.0,0.0,2.44,0,0,4708,baefb71
clean-5 eco top,kanoite_spr,signoff,32.7,0.0,8.36,0,0,42630,baefb71
grade-1 plane,kanoite_plane,cts,26.9,0.0,not kept,0,not run,4825,7150772-dirty
grade-2 plane,kanoite_plane,signoff,24.9,0.0,12.39,0,0,not kept,7150772-dirty
grade-8 plane,kanoite_plane,signoff,23.8,0.0,12.88,0,0,4847,3f141ac
grade-1 top,kanoite_spr,globalroute,-36.1,-1823.5,not kept,4350,not run,42327,7150772-dirty
grade-2 top,kanoite_spr,globalroute,-40.7,-344.5,not kept,588,not run,not kept,7150772-dirty
grade-3 top,kanoite_spr,globalroute,-42.5,-130.1,not kept,not kept,not run,not kept,7150772-dirty
grade-4 top,kanoite_spr,final,2.5,0.0,8.3,0,0,not kept,7150772-dirty
grade-5 top,kanoite_spr,globalroute,-29.1,-113.5,not kept,not kept,not run,not kept,7150772-dirty
grade-6 top,kanoite_spr,globalroute,-47.5,-200.4,not kept,not kept,not run,not kept,7150772-dirty
grade-7 top,kanoite_spr,final,0.6,0.0,7.9,0,0,42338,7150772-dirty
grade-8 top,kanoite_spr,final,24.7,0.0,7.3,0,0,42297,3f141ac
grade-9 top,kanoite_spr,final,29.5,0.0,8.9,0,0,42338,af0731d
grade-10 top,kanoite_spr,signoff,37.4,0.0,8.58,0,0,42338,6c5f186
clean-6 plane,kanoite_plane,signoff,82.7,0.0,2.50,0,0,4692,4dec6be
clean-6 top,kanoite_spr,signoff,32.7,0.0,8.36,0,0,42630,4dec6be
clean-6 eco plane,kanoite_plane,signoff,43.0,0.0,2.44,0,0,4708,4dec6be
clean-6 eco top,kanoite_spr,signoff,32.7,0.0,8.36,0,0,42630,4dec6be
clean-6 grade plane,kanoite_plane,signoff,23.8,0.0,12.88,0,0,4847,4dec6be
clean-6 grade top,kanoite_spr,signoff,37.4,0.0,8.58,0,0,42338,4dec6be
spare-top-1,kanoite_spr,globalroute,not run,not run,not run,3012,not run,not kept,674f3f7-dirty
spare-top-2,kanoite_spr,globalroute,-137.2,-12350.7,not run,0,not run,not kept,674f3f7-dirty
spare-plane,kanoite_plane,final,9.5,0.0,13.30,0,0,4837,9b59a2b
so-plane-1,kanoite_plane,signoff,11.6,0.0,12.43,0,0,4837,9b59a2b
spare-top,kanoite_spr,final,25.5,0.0,8.70,0,0,42883,9b59a2b
spare-eco-plane,kanoite_plane,final,9.2,0.0,13.40,0,0,4852,9b59a2b
metal-1,kanoite_spr,final,-27.1,-50.3,8.70,0,0,42883,0d5e154
metal-2,kanoite_spr,final,-170.6,-212.0,8.70,0,0,42883,0d5e154-dirty
spare-plane-2,kanoite_plane,final,19.4,0.0,11.40,0,0,4837,6b5e832
so-plane-2,kanoite_plane,signoff,21.3,0.0,13.64,0,0,4837,6b5e832
spare-top-3,kanoite_spr,globalroute,-13.3,not run,-3.00,4017,not run,not kept,6b5e832
grade-spare-1,kanoite_plane,cts,not run,not run,not run,not run,not run,not kept,6b5e832
spare-top-4,kanoite_spr,globalroute,24.0,0.0,not run,0,not run,42854,7c6a1b2-dirty
spare-top-5,kanoite_spr,final,28.3,0.0,5.40,0,0,42854,fcd00be
spare-eco-plane-5,kanoite_plane,final,18.1,0.0,12.60,0,0,4850,fcd00be
metal-3,kanoite_spr,final,22.9,0.0,8.70,0,0,42883,7c6a1b2-dirty
metal-4,kanoite_spr,final,4.9,0.0,5.40,0,0,42854,7c6a1b2-dirty
metal-5,kanoite_spr,final,-5.1,-5.1,5.40,0,0,42854,7c6a1b2-dirty
metal-6,kanoite_spr,final,28.3,0.0,5.40,0,0,42854,f5e92dc
grade-spare-2,kanoite_plane,cts,not run,not run,not run,not run,not run,not kept,1ccf355
grade-spare-10,kanoite_plane,cts,29.2,0.0,15.05,not run,not run,not kept,1ccf355-dirty
grade-11 plane,kanoite_plane,final,39.0,0.0,13.70,0,0,4845,946a5d1
grade-11 top,kanoite_spr,final,27.7,0.0,7.00,0,0,42386,946a5d1
so-top-5,kanoite_spr,signoff,36.6,0.0,5.89,0,0,42854,fcd00be
so-eco-plane-5,kanoite_plane,signoff,not kept,not kept,not kept,0,0,4850,61553e6
so-eco-plane-6,kanoite_plane,signoff,19.7,0.0,13.64,0,0,4850,03b542a
so-eco-top-5,kanoite_spr,signoff,36.6,0.0,5.89,0,0,42854,03b542a
so-grade-plane-1,kanoite_plane,signoff,77.3,0.0,12.19,0,0,4845,03b542a
so-metal-1,kanoite_spr,signoff (not ended),not kept,not kept,not kept,not kept,not kept,42854,0e58cc2-dirty
so-grade-top-1,kanoite_spr,signoff (not ended),not kept,not kept,not kept,not kept,not kept,42386,0e58cc2-dirty
budget-plane,kanoite_plane,signoff --only timing,21.3,0.0,13.64,0,not run,4834,4f8bfe3
budget-eco-plane,kanoite_plane,signoff --only timing,19.7,0.0,13.64,0,not run,4850,4f8bfe3
budget-grade-plane,kanoite_plane,signoff --only timing,77.3,0.0,12.19,0,not run,4845,4f8bfe3
so-plane-3,kanoite_plane,signoff,21.3,0.0,13.64,0,0,4834,0287e46
ir-top-1,kanoite_spr,signoff --only ir,28.3,0.0,5.40,0,not run,42854,0287e46
ir-top-2,kanoite_spr,signoff --only ir,28.3,0.0,5.40,0,not run,42854,0287e46
