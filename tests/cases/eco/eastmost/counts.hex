00000071
00000031
00000030
00000030
00000000
00000000
00000000
00000000
00000000
00000000
