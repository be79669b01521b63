0009b4
0105f7
02181e
03f04b
04fe94
0559b3
06d0e5
07d272
088480
091590
0a8be7
0b937a
0c44a7
0dfc9f
0e5a35
0f051c
1035c0
11af20
126d1a
134dfd
144811
15ebb9
160ecd
178410
187b6e
19f1a3
1a0563
1b3413
1c3438
1d16d3
1e80b5
1fea06
20cccd
213699
22dac4
23aa45
240a9f
2598ec
265ec1
2793bd
288324
29b14c
2a12b9
2bfeb2
2c45fa
2dbc1f
2e4164
2f69d4
3059c9
3184a9
3248c0
338554
34ccc7
3590bf
369f17
3712b0
381df3
39aeb2
3a8c27
3b6aec
3c04f2
3da3f7
3ed595
3f6933
0008b6
01501c
0287b2
038085
041d07
0577aa
06e545
071909
084e6a
0950b8
0a9806
0b27e7
0cb3c0
0d752a
0ec6b6
0f1b8a
10acc7
11f741
129b19
13b240
140752
157d80
163e24
1753c2
183f8d
19e8b0
1a11dd
1b60c5
1c5137
1da490
1eea69
1f39e9
207edd
211fa3
220437
235caa
2436fd
25320a
267586
27d107
28a4e5
29c23e
2a540a
2ba05c
2ccf3f
2dfff3
2e1151
2f816c
3035d7
31aef9
329349
335797
34a15a
354fe0
36e594
37411a
3826fe
393ab2
3ac2a5
3b6de8
3c9d53
3de78f
3e4454
3f0ca5
002a2b
013f43
