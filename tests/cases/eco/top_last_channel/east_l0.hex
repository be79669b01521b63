001256
003237
0128b8
0111db
024639
02d80e
037fb5
03d928
04c3b2
04fac4
05b8e2
051a11
000a55
00b1ce
01cc1e
01404c
02c823
02ace3
03ded1
03050b
045e04
045461
05cab5
052142
