00c748
006351
012fe4
011c02
02061f
02b235
03381d
03d8a4
045307
04a8aa
05dd9c
05df17
00a2a9
00e65a
011cde
01623e
023fe8
02aaae
03a2c6
03c358
040ad1
04e204
05ae9f
053529
