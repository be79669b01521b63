000a42
01a752
004911
01f843
002dc4
01b25d
00aaec
01e01c
00e6ed
0112a3
0052ab
01563f
0038d0
014341
00e9a5
012e04
00c44b
01e94c
00dfba
0119ef
0014ac
01b3b3
00f2c9
0133ee
