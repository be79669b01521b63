00000498
00000360
00000197
000000d0
00000008
00000000
00000197
000000d0
00000008
00000000
