0033b9
009ff1
0056b7
00dcfd
0102f7
011449
01dda8
01aedc
02d4da
024bdb
0298b5
02c108
03a266
03f424
032144
03b465
047c8f
046c22
04a41c
046c28
05c764
05afa1
052d10
0536ed
06b820
06892b
062872
06c65c
07dd97
0725e9
07f44d
073570
081e0b
08af55
08f7b1
08ce1e
093cbe
098ddd
097851
09a151
0a6319
0adeaa
0af7a5
0a69f1
0b1743
0b6072
0b32c6
0be4a3
