00000217
000000c1
00000180
00000000
00000000
00000000
00000180
00000000
00000000
00000000
