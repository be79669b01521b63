0000002f
0000006c
00000018
00000000
00000000
00000000
00000018
00000000
00000000
00000000
