00108f4190f00b6fe
0d9f9070ed0dbba33
01cfc2d18c2030d24
0fde4fa0cd7f91313
0f004f119152dc804
0e92025273920f627
0fcebe710cc31143b
0e51df313101a0b0a
010f81124091025fe
0e1cc1322142cf214
0f21d09130c340c29
013250411fd692611
0f816f2141251f00e
01201edf6020ec52b
015290217d4fcdc25
11c0c071300281316
0e26906031a19e532
0180b2b08153d0de8
0c7b3081e25fb01d3
0e5f1f926ed1f06d6
00702f23af86df3f9
0f505e6f580cd1e0a
0e9f9ece27fe805dd
013f9f623ee1afa17
0e4f9ee10e9160dd2
032eb1704e81fecde
0315bfd06fd2c0d2d
02156f9c156070e10
0e1f2c9feffe4f01f
0d1fa1321b4cdfa0d
0f422021616192105
1ce4af4f614421539
0c531ee1f49f4e554
008fbf3010ccc3d13
0243833f0500e5dfe
014cf201adad00025
006dfcf25f2f70648
00fdaf230fc80542f
0177fdb2d4c2137eb
0f3b103f1125947d8
002e0f70b13db2cc0
0dc0aae0c2103e8a6
00040dfccc9450c52
0330cebfdcad328dc
00033c538e132faf6
0dad3f806a045c532
02d12dbefc71be80d
12c3f3114f8ddb443
0d9d37426117fd633
0e1fff7111d6fcb47
0d3d13e4608171003
0a212cc428ff4fe34
0263d102c304cdf35
02ed7b8f3dbf6f1ff
0cbfba921c22dc3fc
04517081bce6014cb
0c72abb0811ece5d3
0e43f0017ea23c0eb
044f3c2e42c6e3c1e
0c209f8ca084a1573
01396dc04f6ae0463
0220fd52c1f39dcf4
0ea1f5d00ff2afa0b
1be1314df2a0420c4
065e8d6ddfac94308
008c3c630c410fc21
02230fae3f7970606
0d716f6bf2333e10e
0fc2bf9f1c41dff03
01569faddd46434f4
005c6d5f92658b939
0503011e22ac30829
01bd6d312c134c6ef
0acba06222a14c6ca
0d62efae49b071318
0e736c103c958180d
0190b49fe0327edfe
0ff1be357c5eae830
0ccc0cc21c1d60a32
151e9f701de4ccf4f
012d7302ce75a1c2d
0dee3e3202f3b0221
0e375e626d81afd55
00d26d4d8ed3edab6
0f3afd1f1c65c6a47
0a60f2c0dc0e10716
067141d3d0923ed66
0d8f8e70c06570a25
0f40711fef21932f7
0d3010f342713c027
028d8fdbae8670147
0cfe8da26980f8bf4
019bbd529e9c3ef51
01df5fcfbb04b3236
00f3bda193159fd66
1312a1e3a16c92617
050c03bdcbd7f4b06
03e29d0e3fb51e20d
019caf9d329150421
0cdb9fc1de1cec966
014040241dbfff828
012c4d8471a0b00d0
00c2f09edbd3ade26
0ca0bec2f252bd810
0e3bcf3cee072c07f
0032d217b3901e73b
0e102bf09d73c4626
0d3a6eb512fe18ebc
0b1fa102e050e01ec
01052eaf3fe10df44
0d7e4dc0fdf441723
12e802834b23d00de
0083ce7dd06ea8c41
0c298e60de0dc0fc4
017c71631ea194003
0da93df39cb0a03ed
0372d1d0e041b2abf
0e2b0ee16093707f3
044dce0d41243d149
0e5018d1cbdeb18f5
0ef20e4c3e4f00632
02554381404b95309
070ff0264527f213f
0c0d3db21f580c8bf
00708481cfbdc06f4
00c5cb5d8d20cfb05
02330b711bedaf713
113cae230c07ffc26
0bb361ae608cefb60
0cbfebfe63eebdf3e
0130013060e470dff
01529bbe308e714e8
0e9860f4480fdfb4e
01ef98028d729dc15
0f6fa19f4aa77f113
0f356b6e5e1508d33
02a1b0305ce60ce0a
03304bf0db97f3e08
0ccc8e1180d17e1c6
0f4d4dc1ef7fd1e0d
0f0f4fe21f6d8aeed
0c9f3112eeb37fddd
0b5acd46fbcf3bb2b
1090ccdd6e846fdfa
094c70e4099c4c14b
0386ff3ec0c1a0c27
0c4f71b243f280ecd
0efbc33dfbd49032d
02025f828e1f02401
0101af23e2b0a0454
0e02aaadfcef7e546
01fce0ecd2248f3af
0c9a6e20ce6243de5
0272920ea2d482ae5
0fc0fe51dfcb90de6
0bf0b142e17111127
0d0001c131e9d70e3
0b9193d68590942f9
0d14fbc151901db25
1f31b2e2b8374f816
0d22cee2c297faa41
0f761f2fc0830eff9
00b17c2f8ebfc2908
003840f29f0549812
0a8eff6522c220c2f
0e5300b16ca181113
0a555c6061e2af400
034c5c75e0561f733
0cff2fc32b2c0b3cb
001cbfcd79bcd0c4f
0133fff31b3391030
0e6d41244f93ac5fc
00bef456417441522
0f4238e26f9f821c8
023ca0ef0b7470525
1c7ebfcdfa22aea20
015f61317d06fd12a
008f9e838f9cb3457
0ed7fd921b753c1d6
0da27f86f643158cf
0001ffa0f332cf8fb
02844d93b4a651f3b
02a01dd3dce7f0fe5
0c6d9384a09221b31
0d9390a387f1af226
0f1de2918fe712060
0d5dcf5ef333adb14
0064a1329d6e3e810
0bfe10716d32fd5fe
0ed1c0e61fae2dd26
0ffccffd5162e36fc
1ea0702f9670400cc
0dcd2142fd6391000
006fd28fca846ed03
0e8590533166511ff
0f2e41ce88064c54c
015fdc2f7d652b224
0450105e688d8e978
0b024c0f305d5c810
0234c0a12e31bebc8
0c4381f10e719e54c
0fda81e0782092a03
013b10d0aa5d50ed0
0082205192fc2f26f
0f926d34a114d1b37
0d919a4e7e44630c8
01ec4f551f230e6f4
12e1eeb0de350e20c
0c8d9085bb22a1f18
03ce7bcd8fa2ff55a
0e2e4e942c9a2ec02
044e5f8eb99fdde0e
09a7ff44bf9b9d119
02a50f71bcd7f2610
027e7ec65fcfa2515
0d9aefbe20f28b019
04f3cdd112f2df929
00c3027051206f815
0f851212233b5c7e5
006f51725d7f707f9
0f7f2e600f4142035
0bda3df3ee126386a
0d2ecdde6e7430c07
1e94703331e3432fe
010a6f915147942fa
0e266c30302ff9a7f
011af0e2def8e1a34
0eaacae29f1f2494a
0103be8e1e0e38aed
0f81cd3dc9f3f5520
0caba1aedce04f822
0c129f525e67f0bdf
0e2180d114e3eef32
051db302bb936061f
003ca1d2b44db17ef
0c0432903010de7f2
0e893fef680c8c610
0fc0bdded9532e520
02bb52410363a924d
1572905e91ed846d6
02105f741d8662e2b
007eee819b029e84e
0ba47e47feb6e121a
0eb11e72b20421f5d
0cd3a36eccd6ce0d4
0f3120519415d40cc
026b1e307cc000a32
0fb01cd3ed4ee004b
024e8e5f63687a6df
001eaf90bc9eb08a2
034c30f3401612e20
0f41de3b0bfbd0507
015c6cac928600801
0bac0311c344c1508
00ee0e21bdb38e5f2
1e1f4d90aed5a2728
0507f0af0d713e675
0ead30800d6c01016
013e0dd38eadc1baa
01dbbb4d0ed7fcf64
0133930e4e917020b
0e9803261c5200212
0ffc4db16bcc1b20f
04215291dd61225f5
0c90ad12cf1eee6f7
0d09c0d07d7e84af5
0e8300ef5ee7fe3ee
0097abf01ed68f61a
0efed1a7f19271e0c
027b5cee0c01f0804
0d7c2f82feff8ddf3
1162bbdddabf0d05e
0cfff070c2257020d
029d4d6da1650eb21
0c657ade7d117e6eb
02638dffcfa6d2825
0f8e43329e7052d12
0fdf5225144b90316
0fafb1109e410f708
003aaf82b805401f5
0d5f8fa71eec7ccdb
09c0614cd1cead847
03420fa1b4768b808
03f3df367f84ce528
011be1609cabaee45
0ff0000190908f2ff
0e1d105187bffbc21
1e7ed2519db11d700
0dc2918e4362cb845
0d6f61ae2ed029e19
0ecf3e622ad53de2e
0def9f9090a41f528
0fced221c0347fa35
0130c2014f5d4dae4
0f30b27267bc6e900
0e09b1dcfbb020f28
0f89ad857f612ed36
04b21e733ca44e7dc
02420fe280c4b00e5
0182723ef5f800e13
0390a1fc2f22a0d0a
00d401a2cd27fe6d0
0e22ad705d01cd0cf
1e2d92203b83b0b3d
01f23df221623031f
0dbe3c00e183c52fa
036803603291406ef
02038c2ef200ecf16
0b42ae9f5bf0a15d0
000200e04912dc32c
0fbb5eb2eb91ec431
03027ced9edfe6fc2
0182f1c1bf74e132d
0f05ffc30011dc965
0c9cc0866a60fcf3d
0407fc9398079d521
0beb7e033ecd117d5
0e3e4da32ee4ab60b
0e40ece15f9a5c9cc
1c222bed50524c7df
30000000000010001
