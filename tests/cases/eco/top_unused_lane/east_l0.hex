0042d8
00a908
01f303
01a559
025e12
026036
037fd0
035bfb
04ff53
040b0c
0560f0
05c9cc
0057c2
0049ad
015b1e
01fcca
02fcb3
02e019
034918
035ad0
042025
04e13f
0545e4
05e7e4
