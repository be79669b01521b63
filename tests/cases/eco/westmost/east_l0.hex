003c74
0068e0
00c7a5
005106
01109a
016789
015849
01d9b6
029442
029293
02594b
02a427
03b399
031892
03f3b8
030407
04edfb
04ea35
04bf43
046a0d
05d65d
053321
0509a6
050c73
064cc4
0658b3
06eb35
060bff
076cab
072605
072f10
07f096
08c0f4
083fbd
08599a
082984
09e854
09f221
09c39d
09817b
0ac6a9
0ac71f
0a27a3
0ad29c
0b6d01
0b90c1
0b5753
0b0ffe
