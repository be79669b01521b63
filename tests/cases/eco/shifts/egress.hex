000000001ff01ff01
0000000000000ff01
00000ff01ff00ff01
000000000ff00ff01
00000ff01ff00ff01
000000001ff00ff01
00000ff000000ff01
00000ff01ff00ff01
00000ff01ff01ff01
000000001ff00ff01
0000000000000ff01
00000ff01ff01ff01
000000001ff00ff01
0000000000000ff01
00000ff01ff00ff01
10000ff01ff01ff01
0000000000001ff01
00000ff010001ff01
0000000010001ff01
0000000000001ff01
000000001ff01ff01
00000ff000001ff01
0000000000000ff01
00000ff000001ff01
00000ff01ff01ff01
0000000000001ff01
0000000000001ff01
00000ff01ff01ff01
0000000000001ff01
0000000000001ff01
000000001ff01ff01
10000ff00ff00ff01
000000001ff00ff01
0000000000001ff01
00000ff01ff01ff01
00000ff01ff01ff01
0000000000001ff01
000000000ff00ff01
0000000000001ff01
00000ff00ff00ff01
00000ff01ff01ff01
00000ff01ff00ff01
0000000000001ff01
0000000000000ff01
000000001ff00ff01
00000ff000000ff01
00000ff000001ff01
100000000ff00ff01
30000000000000001
0000000000000ff01
00000000000000000
00000000000000001
00000000000000000
00000000000000000
00000000000000001
0000000000000ff00
0000000000000ff00
00000000000000000
00000000000000000
00000000000000000
00000000000000001
00000000000000000
0000000000000ff00
00000000000000000
10000000000000000
00000000000000000
0000000000000ff01
00000000000000000
00000000000000001
00000000000000000
00000000000000001
0000000000000ff01
0000000000000ff00
00000000000000001
00000000000000000
00000000000000001
00000000000000000
00000000000000000
00000000000000000
00000000000000000
10000000000000000
00000000000000001
00000000000000000
00000000000000001
00000000000000000
00000000000000001
00000000000000000
0000000000000ff00
0000000000000ff01
00000000000000000
0000000000000ff00
00000000000000001
0000000000000ff00
0000000000000ff00
00000000000000001
0000000000000ff01
1000000000000ff00
30000000000000001
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
10000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
10000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
10000000000000000
30000000000000001
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
10000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
10000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
10000000000000000
30000000000000001
