0000003c
000000c4
0000000c
00000000
00000000
00000000
0000000c
00000000
00000000
00000000
