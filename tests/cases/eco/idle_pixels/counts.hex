00000058
00000082
00000010
00000040
00000000
00000000
00000010
00000040
00000000
00000000
