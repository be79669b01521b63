0033b5
01d67e
0261eb
00c73c
015d8b
0252b7
00a309
016ec8
02e167
006d06
018b66
02800f
