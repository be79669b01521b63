0000008c
00000009
00000008
00000040
00000020
00000020
00000008
00000040
00000020
00000020
