00000317
00000141
00000280
00000000
00000000
00000000
00000280
00000000
00000000
00000000
