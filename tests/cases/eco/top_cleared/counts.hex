0000006b
00000104
00000020
00000040
00000000
00000000
00000020
00000040
00000000
00000000
