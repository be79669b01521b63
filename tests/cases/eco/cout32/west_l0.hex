00902d
008eea
00362e
005014
0102c3
01c2dc
01e9fc
015ec1
02642e
02bdc4
0290df
023e74
032559
03b61f
039434
032275
043564
04644d
04186d
04a6cb
05dfb6
054c22
0588e8
0560c7
0647cb
067fb0
060a84
06d16e
07fd92
078e01
074eca
076ed5
