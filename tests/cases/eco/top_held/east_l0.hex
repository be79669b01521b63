00f63a
01e3f6
00400f
0104de
00234b
0150e2
003bf6
01e25a
005837
0106fa
0023dd
01f616
001c3a
012a26
003144
01d863
00a145
01b5d2
00d5d6
013400
00bd50
0140bd
00dfec
01ec2a
