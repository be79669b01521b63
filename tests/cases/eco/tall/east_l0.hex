00588e
01cefa
02cbab
031ee6
04f5b7
059a3c
06a3de
07af10
0841a9
099276
0a83ff
0bd5c7
0cb47b
0db306
0e27dc
0f0e36
10e3ce
11440a
128dac
131998
14ab2c
15d746
166565
17a97a
189b8b
193c0b
1a9eff
1bb43b
1c0868
1d294c
1ed517
1fcadc
201c5d
21fd95
22a879
233348
2423d6
25e171
26fb25
27e3f9
28be91
290dec
2ad5d6
2b5f2c
2cf132
2d3c02
2e42d3
2f7c20
309b2e
3187a3
324586
33da56
34c87d
35206f
364602
374bd6
38b060
39c764
3a8ed4
3b26b2
3c01c7
3d8eeb
3e4b88
3fbe9c
00b26c
01b644
02daea
03329d
04b0dd
054d9b
06132f
07c096
087bc7
0995b1
0a96c2
0bfb69
0c36f7
0da8f2
0ee231
0f9651
10e503
1111c4
12205a
13fde9
14e70f
156c09
16d764
1710fc
18b535
1940cc
1ad6bc
1b4d43
1c63ee
1d8d67
1e8234
1f70e8
20da13
21c5cc
22ec73
23d625
24b08b
25f9b5
26dc4d
27981a
287560
294a7a
2a8387
2b1402
2c8861
2df2e7
2e22ef
2f7392
30e032
31cd1f
32e8ea
3392e6
34b20d
3543df
3671dd
37797d
387c4e
39084d
3afd84
3ba911
3cb1d1
3d0996
3ebc52
3fc632
0050e3
01e93d
