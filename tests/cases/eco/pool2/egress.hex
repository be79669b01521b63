0f933005fde22fa11
0025b0f10f923f52d
0e93e040cfb10410b
1fa091905df21f314
0063f3b3b4a001426
0e0f4084e11f4210c
00d0f516a3121f308
1f90adc37272ae55a
03cf4243af7172911
07113f939281e0ccd
03e7b1a7f02090532
1ef1bf77c3210276e
0ff34dd6d1afef81e
04322422e09ddf0da
044dd7f445ffcff43
1013a1954290af2b6
30000000000030001
