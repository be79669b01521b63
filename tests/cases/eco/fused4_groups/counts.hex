00000188
0000008a
0000000c
00000040
00000060
00000030
0000000c
00000040
00000060
00000030
