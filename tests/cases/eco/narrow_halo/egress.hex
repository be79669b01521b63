00019e2e511012a19
00015e2f322f41614
00020feea1a011517
0000f17f8250c090e
000062ff51d22120b
0000909ed14182511
00010dfec17ff2615
1001cdceb1af41e18
00010eef911f71d2d
0001cd0f506de1440
000f521172dfedf1b
0001b1edbfc1e1321
0001ccee020f51206
0000630073b0ff3fe
0001e31eb031a1e2e
100e323212607f724
00020e2e801f62927
000df142915e5f63b
0000c0b03b220182e
00018a613e0d80b32
000c07f7f271b981f
0001670bcba7f391a
000803f3f7635e2bc
100d851cece7a6cfd
00014f2f508fa2029
0001dc5d5e7e63327
000f0f03503e2f123
000fb7f7fbd2dbf47
000f031a6ae6e55ed
00088286e4c45e99e
00053f1c2807f7fe6
100d8aaee7f155791
30000000000090001
000000000000014fb
10000000000004d09
0000000000000f737
1000000000000ff34
30000000000050001
