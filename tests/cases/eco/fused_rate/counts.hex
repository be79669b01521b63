0000056e
00001388
00000000
00000000
00000000
00000000
00000000
00000000
00000000
00000000
