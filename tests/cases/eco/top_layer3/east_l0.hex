004fe4
013600
0234af
03a9b2
04c2d5
0550b8
06435b
07db1c
