009ed2
01e102
02ea4f
03dd21
009c3b
01cdb6
0261ed
0344d1
002734
002c49
00451f
01c122
01bbf6
01c42a
02ccb6
025164
0201d5
03efdd
03454f
03fa61
006364
00bdc7
00b3b6
01121d
01a5c0
01f22b
02e72e
025ec6
0234b4
031d3c
03522a
033b32
