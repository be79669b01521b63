00c7dd
01f40f
02381c
033ee4
00d133
01a3eb
02e02f
039cf8
00c0b1
005c4a
0038c2
012b62
011829
01fc4a
0211cb
02f5e4
022542
03e064
03579c
033cba
001a15
00eb4c
0030ee
010e39
011b10
01ed35
02f7ba
0241c7
020e47
0353ca
03ede1
030eba
