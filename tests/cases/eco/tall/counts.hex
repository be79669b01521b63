0000008e
00000821
00000082
00000000
00000000
00000000
00000082
00000000
00000000
00000000
