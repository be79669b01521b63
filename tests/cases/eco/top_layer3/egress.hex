0000000005b050511
000000000660808e7
000000000640f0ff5
100000000620707e2
000000000670d0de8
0000000007f1111ef
0000000004a090910
100000000620e0ee2
30000000000080001
