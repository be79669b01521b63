00000123
00000026
00000000
00000000
00000000
00000000
00000050
00000090
00000008
00000028
