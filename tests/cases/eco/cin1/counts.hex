00000024
00000181
00000018
00000000
00000000
00000000
00000018
00000000
00000000
00000000
