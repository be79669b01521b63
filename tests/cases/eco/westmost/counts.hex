00000071
000000c1
00000000
00000000
00000000
00000000
00000030
00000060
00000000
00000000
