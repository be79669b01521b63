000000e0
00000011
00000010
00000040
00000080
00000020
00000010
00000040
00000080
00000020
