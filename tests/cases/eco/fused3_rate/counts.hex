00000275
00000274
00000000
00000000
00000000
00000000
00000000
00000000
00000000
00000000
