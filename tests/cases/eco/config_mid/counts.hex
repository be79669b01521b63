000000fc
00000102
00000040
000000c0
00000000
00000000
00000040
000000c0
00000000
00000000
