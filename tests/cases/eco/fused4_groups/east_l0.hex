0027dc
01dc13
028665
03d1ec
00dff5
01092e
0202dc
037c01
042d56
0586cc
06ba0b
07cccd
