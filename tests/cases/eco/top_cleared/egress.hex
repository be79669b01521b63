0e6e6e6e6e635e6e6
02c2c2c2c2ca82c2c
0eeeeeeeeee24eeee
0ededededed27eded
0fdfdfdfdfd06fdfd
0f7f7f7f7f712f7f7
0f0f0f0f0f020f0f0
0eaeaeaeaea2deaea
0e8e8e8e8e830e8e8
0d5d5d5d5d556d5d5
0ededededed27eded
00808080808f10808
02d2d2d2d2da72d2d
031313131319f3131
01212121212dd1212
11d1d1d1d1dc71d1d
090909090907f9090
0f3f3f3f3f34ff3f3
0b4b4b4b4b441b4b4
03939393939b23939
00202020202230202
01818181818d61818
0e4e4e4e4e44be4e4
03838383838b03838
00d0d0d0d0d130d0d
03535353535c73535
04d4d4d4d4dbc4d4d
0fdfdfdfdfd2efdfd
00f0f0f0f0fd30f0f
0f7f7f7f7f7baf7f7
0c8c8c8c8c80fc8c8
1f5f5f5f5f5f4f5f5
0e8e8e8e8e811e8e8
00e0e0e0e0e630e0e
05050505050af5050
04646464646b64646
0f3f3f3f3f3cdf3f3
02b2b2b2b2bce2b2b
0d2d2d2d2d233d2d2
01414141414241414
0b4b4b4b4b448b4b4
004040404040b0404
00404040404bf0404
00303030303b70303
01616161616031616
0e7e7e7e7e706e7e7
0cfcfcfcfcf1ccfcf
1ececececec38ecec
00b0b0b0b0bd50b0b
02525252525c82525
04646464646d84646
0bababababa3cbaba
0e6e6e6e6e6ebe6e6
0e9e9e9e9e9fce9e9
0c7c7c7c7c740c7c7
02020202020f32020
0f6f6f6f6f639f6f6
01111111111271111
000000000000b0000
0e5e5e5e5e5f5e5e5
00d0d0d0d0d9d0d0d
0d0d0d0d0d063d0d0
01111111111e41111
1efefefefef3eefef
30000000000010001
0e0e0e0e0e040e0e0
0f4f4f4f4f419f4f4
031313131319e3131
02e2e2e2e2ea52e2e
02828282828b02828
0e3e3e3e3e33ae3e3
0d1d1d1d1d15fd1d1
01212121212dd1212
0ededededed27eded
0dcdcdcdcdc48dcdc
0f6f6f6f6f614f6f6
0d5d5d5d5d557d5d5
0fefefefefe05fefe
01e1e1e1e1ec41e1e
0e7e7e7e7e733e7e7
11818181818d11818
0e2e2e2e2e2d8e2e2
03333333333da3333
01616161616ed1616
0a8a8a8a8a84fa8a8
0b3b3b3b3b340b3b3
0ababababab5aabab
0f0f0f0f0f05bf0f0
03e3e3e3e3ee43e3e
0dbdbdbdbdb28dbdb
02020202020e72020
02a2a2a2a2af52a2a
01f1f1f1f1fd61f1f
03232323232f43232
0dbdbdbdbdb50dbdb
0edededededebeded
14848484848a34848
0cccccccccc36cccc
0c4c4c4c4c450c4c4
01d1d1d1d1da01d1d
0dddddddddd33dddd
00b0b0b0b0b3a0b0b
04a4a4a4a4aad4a4a
03535353535f03535
00e0e0e0e0e3f0e0e
0e2e2e2e2e220e2e2
0f4f4f4f4f441f4f4
0f9f9f9f9f9f5f9f9
01919191919c41919
0efefefefeff9efef
01010101010d51010
011111111112f1111
10606060606e00606
03838383838f23838
00d0d0d0d0d1c0d0d
03333333333ea3333
0eeeeeeeeeec4eeee
00c0c0c0c0c1c0c0c
03d3d3d3d3dc03d3d
00404040404a50404
0dedededede34dede
00f0f0f0f0f210f0f
0f2f2f2f2f23df2f2
012121212121d1212
0c9c9c9c9c964c9c9
0bfbfbfbfbf46bfbf
01e1e1e1e1ebd1e1e
0efefefefeff8efef
14a4a4a4a4a9c4a4a
30000000000000001
0f4310ef40b0ef4eb
012420e120f0e12e3
0033801030c0103e8
01744ff170fff17e2
0f0b9ecf0edecf027
0edc00aedee0aed24
0f351fef313fef3db
0eab510eaec10ea29
00f5e140f16140fd5
0e8aa19e8e919e82f
00edafd0ef5fd0e17
0f4f9fcf4fdfcf407
0efb8f3efecf3ef28
0ebfc19ebfd19eb06
013b8f113ecf11328
117c70e17f00e1720
015f5ecf1e6ecf1fe
0f32ef1d023f1d0f9
00d49d9e2edd9e2cd
0ffeaece6f4ece60c
01029cdf3dbcdf3d9
0ec1530272530270a
0bd4929d63729d6f2
022d1dcff0ddcff29
0b1dd37ca2137ca2b
01f14d4e0e6d4e0eb
0cc3841e23d41e200
0d5e4feefdbfeef04
0e72a1bf2211bf2fb
0cd3f2902302902f5
0ec6918d84318d8e4
1ee322725e62725d8
0ecf2362825362824
0e8ca03fbdc03fb1d
0fddecaee2dcaee37
04143e23922e239f3
0f1c512072112073b
011580224330224e6
01610e9f2f0e9f2e9
00d41dad644dad603
0d04f03fd1a03fddf
0f60113e93b13e929
0205913301a1330e4
01bc1ddd9e1ddd929
0ef052d0f2d2d0f16
00d42f1e437f1e4f5
014d2e4e416e4e426
11c18c3d609c3d607
0f6381118ef1118de
0e104f1d8f7f1d8f6
007234a32274a3202
0ecc4182116182138
01c15d21dcdd21dd9
0c66414df1514dfd3
044dabd280abd2817
0137f0112f80112b6
00202cfe822cfe817
035a5c00e12c00e47
0ed19fdd2e1fdd2ec
0254cf2f4e0f2f4c5
0d5fb48f6e748f604
0f765f8e22ff8e2d1
0f66bbbd30fbbd3d3
1ebe7120307120318
30000000000020001
0ffad0dffea0dff2d
015561315141315d9
01507131500131500
0f64c14f61114f6de
0ea21f7ea07f7eaf3
00fb1fa0febfa0f2b
0ebff08ebfe08eb04
0f4c7fdf4f0fdf420
0132af21309f213ef
0170a1317011317ff
013f0ed13faed130c
0ff43fdff0ffdffe2
0e9bdf2e9eef2e925
0eb1e13eb0613ebf5
0131cfc1305fc13f6
1fb210cfb070cfbf3
03e0de52023e5200e
0c84e3fe9143fe9de
01f2fc9e5e1c9e5d8
0d8deeac5cdeac500
01e56e0e729e0e7e3
006e4ef0224ef0228
0e9b3371bcd371b1b
0e86419e44119e4e7
0efed281211281219
01b2aee17e3ee17dc
0eefee9dad1e9daee
0f8ff1316d81316f1
015d2f6fbf6f6fb1c
0e954271d42271df1
0fd4002de3902def9
11615f110def110e6
01f11fe321efe3200
0e9cbd8e8ecd8e812
0fcb1e6b0f4e6b036
01c68e92c17e92cd8
01138263b49263b10
03cadb623dfb62332
0022af01f1ff01ff6
0c30b21ccdf21ccea
00503d0c01fd0c016
0f72ff6edeff6eddd
029e31821f3182109
022ae333dff333d41
0f4c506ecfd06ec1e
0e13f11f72411f7ed
017c1d4dce1d4dc15
120fed2fc09d2fc14
0eaa4f4f1c3f4f125
0085ae5f3ede5f3c1
0e64a181a2f181af9
0cfb819022919024f
042d6cc34f5cc3411
034bbca14b9ca1401
0e2014f3bd44f3bef
02bfbd11cdad11cf3
015b121170421173e
0f04f02f65102f606
01d4bef0e01ef0eda
0da131fdfd61fdfe3
0cd6620dfe220dfab
0dba9130bf1130b37
01dd1c6fce8c6fc20
1c75a27eb3327ebe7
30000000000000001
