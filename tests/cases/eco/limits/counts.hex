0000084c
00000378
0000033b
00000120
00000088
00000032
0000033b
00000120
00000088
00000032
