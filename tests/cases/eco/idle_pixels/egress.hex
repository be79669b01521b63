30000000000000102
0113c103313cb1d00
0ebdd452609d41be2
0f3c2250eeff914e6
02219e0f8fbbe12e6
04917080b1abd0aed
01a0b1d131d2a17f8
04f35f7ecfcae0be3
01e36193025161f13
01c031c021cd812df
010f81f0a08060df2
0442ae4e9edc10eeb
03339121c1feb1616
00f021dfa09e41adf
02106140e06fb12f8
02724161321c30ef3
103041f13050713f4
04209f1f7baf32817
0d94023d41ff7f07f
0a2131af609292921
0f7ca1311f0431ae0
04014dfb5f7eedd47
02b25f02b12421425
0322c27d91fe90303
00319013402171aee
01a4afdcf05d4f866
01a201d090f182702
0f6101f171a3022f5
04031ca00efaa00dd
0201d0cfc24f7f35e
0281ee7d9c5031ef7
0134f14fc2bd2f71c
1bdf6120f0e0c35de
0600fb253b2110719
033ffd92625cae8cf
019dcf9d7eeeceb41
0f03adeb5ecfff81f
02254f507e32ff5dc
004ffea24da2705eb
009f3edad0fdec751
0f8150a01e5402604
0374ff114fef0e307
0e42f070a2b16df7b
0e802deeee9342b08
0071a11badd3010ed
0e366e4dc01000ce5
03e1aaf29a2de3112
04540dd1816dbf64a
1baf646d141223b54
0d2f890be8c2e0bed
03743cae3a3e8fa0d
0cd1504273cf8f844
0b3de296310d849d6
014bcc8fbc620cfbb
036030713dbfdfad9
04212e6bef01692f4
0d1e83cebf35e5de1
0214d84efc3ca0504
0173c3b2e14da10ea
0959046f6196b0636
0e7e9d7becc2b3bdb
01c50f3e5e7f32dfb
04d12b4c8cf512ade
04a46c0334123dbf2
11c1015d1b5034966
02634d4110a2f07d3
07f3fded9be1d16f0
04722fc90a3ebfff5
0f13f0313f0f73529
0f842c1df02f8e140
019191235e2da27bc
00dd9f4d7cceb80da
00de733c7d4334836
01921b9fce10109f0
0614918f9f0d10c0e
0a4d114d62a06db4c
0e4dad427f967feef
05c77f0d7040417e1
0e2d1afe8e15b0f15
0f174c74fcde52880
10e00e79c875ee17f
087140f2e01e75cdd
04359803b80c1ecb4
03535f04a110dca7f
0f0c6e40a00383a5e
0b0e6f54ee409022d
0650c85f180daec16
0474bcc2431849619
017df13f607670a15
02af2ce1aff02fcec
07f34f117d4e819c9
0db480c163efef94f
0e4dad03bfc15ea25
0486f002cd5ba27c1
0e9c8eb10010de5f6
0f5145a3ef50252b6
12d36da80af2991e3
0d2640116dcdf5e0e
0c8e3037fcd032e08
030bdd5a7c51a049b
0baacb7a3235a1f7f
0ca7ed703ad0a59c3
05b0abe3bb309e211
0241516341cfee0f8
0f3d80ae6e1ded84b
0cf210a0801f00d17
0084ec525d93d2170
0e9180d7f1b911ed6
0c39e0d3ee0e3f020
036fdf30ec7c2f23a
0a41cf5053533ec5d
0f917d25ccfe67aa2
120239021fa1caf36
0f2a2357de00c4953
0feaa9d00bfcded72
0121805f31d3d173c
05551a6d2dff79ecd
0d9de7f06ec573c7f
0d5f0b5ccd906dde9
00c3bdd1289dd1fe6
00bede1230680d95c
00adce91df5431e26
01620ca06d4df14e4
0ede721f7082f087f
099e3dc32fdf50926
0444ad1dfc347f40a
0e880c2451bcfe5ec
0f3fd24c6f04c1f4e
14b34ca3ee5e3b587
30000000000030001
