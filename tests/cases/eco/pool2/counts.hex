00000044
00000011
00000010
00000040
00000000
00000000
00000010
00000040
00000000
00000000
