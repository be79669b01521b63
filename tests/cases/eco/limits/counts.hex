00000648
0000036a
0000023f
000000f0
00000040
00000014
0000023f
000000f0
00000040
00000014
