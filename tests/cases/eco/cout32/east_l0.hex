0044a6
00f99c
0031c9
003569
01c5e8
017b39
01ab6f
01e0d4
02b9f2
029f10
021703
02be4a
03819d
038e84
033113
0310c2
0489e4
0430cb
04dca7
048102
0552a3
057979
050dbf
057e7f
06d5ed
062c9e
0616ea
06e5c4
070ecd
072325
0737f2
077942
