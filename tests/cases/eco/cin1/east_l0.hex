006c6a
0125d9
0218b7
038791
04ddb6
051439
068d21
07415c
0841ea
09238f
0a30e4
0b3b82
0c7ab0
0d866a
0e96bc
0fd2eb
10e3db
11877a
1290b7
1377d2
14b222
15c32d
1686be
17372f
