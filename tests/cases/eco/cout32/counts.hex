0000010f
00000081
00000020
00000100
00000000
00000000
00000020
00000100
00000000
00000000
