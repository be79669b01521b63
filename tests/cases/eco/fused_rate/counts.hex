00000676
0000153b
00000000
00000000
00000000
00000000
00000000
00000000
00000000
00000000
