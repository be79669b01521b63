0000062b
0000036a
00000247
000000f0
00000028
00000020
00000247
000000f0
00000028
00000020
