00000088
00000092
00000018
00000030
00000000
00000000
00000018
00000030
00000000
00000000
