00aedd
0093fb
00959a
003db9
00083f
003154
00a90e
009528
00bd5e
0007d0
00ee63
00d0bd
008f73
00a53d
009a31
005575
00f1eb
008297
005e2b
0007a4
00ed1f
00320a
009eae
001d3f
000b5e
00113c
006f51
00a417
003d46
00333a
00748d
00145c
0111a6
015b4b
011d79
01cf02
01e598
0163fa
013cfa
011155
01407c
018269
01a47b
01ec3f
01aff6
01e68c
019fb3
011f97
01151c
01cbf0
0171cc
01cdb4
01e6b7
01c04f
019e84
0187a3
0167f6
011dbc
019d48
015ffc
016b15
010f42
01b889
0115fc
027618
028e95
022977
0210b5
0288e7
023aec
02b1ee
02f309
02bdad
020bb1
02220c
02d033
023734
021621
02f3fc
021063
023e05
029932
026f0f
02ee9c
024015
02b55d
029acd
028bac
021a66
0240b7
026566
023cdf
02d673
0232ad
0217b2
028d61
031630
03213a
035a87
03776c
033c08
035131
033ac9
0350d5
036bc9
03a5c5
03facd
032895
03d2e1
03eb19
035fd1
03bfe7
039c8a
03a634
03ce4e
03400c
03de28
03ff54
03b028
03f50f
03318f
033931
0378c3
03b76a
03a2ca
035437
038615
037565
040b29
0458cf
0486ef
045e22
048700
04063a
048ae8
04e83f
045d10
048223
044396
048663
0405bc
04bf7a
0407db
04960a
04c961
04db46
044962
0455d1
046a8c
0448da
0489da
040280
04c617
04116f
04c84e
049e75
04cc81
045364
047cbc
049814
05e5ad
05eec8
052b25
051f4c
05469b
05a8be
05f8cb
0595fa
05c5d1
052088
05b823
058659
05fabf
05d7bc
053f16
05faf0
05d07a
0527f5
053ec6
05b8cc
05a041
052fc9
059bae
05f862
054451
05c800
05cf4a
05354e
053941
059e03
054f50
058bad
062c3a
06f398
0693df
067f72
061c0e
06a1fa
06cb2d
0673be
060751
06a5ff
06a9af
0662c0
068403
062e4c
066899
06a321
065281
06a5ae
067d1e
062302
06c48f
067840
06b720
06f1e8
063eb2
06157a
069a71
06ebe7
06bd3c
06a46a
0641f7
06cad1
07cfb4
0794f1
073e5d
079dcf
070d52
0718b8
07979e
07d07f
079ef5
07b782
07bf39
07c810
07e77e
079e3a
076b29
07b9b4
0715e3
07d49b
078bc7
076efb
0777a2
07348f
071a4b
077110
0756d9
07dd74
076dc6
079bc5
07c6cc
074149
073688
07cd56
087983
08caca
08464f
089795
086069
0815b3
08ff00
080644
08328a
084832
08bebc
0860f1
08898c
08c85d
0815da
08b4c6
086222
0867ad
0868b8
084757
08062e
08ebf8
0875dd
08d028
084ec1
085e62
089d51
08386f
08653d
08447d
08be08
08edd7
0952a8
096239
091f83
09ef64
094096
09557b
096d5e
09e3b3
094842
09dad9
0929fc
090481
0983bc
096926
09c49f
09c708
0955c6
09f709
095b18
09eff1
09037e
099590
09d70f
09598d
0994ee
09235a
09f37f
09e976
09f572
098a9b
098fee
0973f3
0af6ad
0a6ae5
0a8a1f
0aa236
0adf8e
0aa457
0a50a8
0afd15
0a39bb
0a3548
0afae6
0aae3b
0a3472
0ac3e2
0aec78
0a2b96
0af397
0abd02
0ae74f
0a0d08
0af26a
0a72bd
0aa962
0a95b7
0ab84b
0a75ce
0aa54d
0a204c
0a9810
0a31e5
0aa1a8
0a78bd
0ba1f1
0bc4cf
0beeed
0be8cc
0b3944
0b97dd
0b4981
0bd741
0b5af0
0b2a8c
0b183e
0b4c58
0b9764
0b5705
0bf101
0b82b1
0bc530
0bc602
0b144b
0bd13d
0bd0bc
0b264a
0b05d2
0b44e6
0b8943
0b9c88
0b0cee
0b8203
0b0f84
0b38bd
0b3236
0bc237
0c48ea
0c1886
0c09e7
0c5cea
0cbdb7
0cb986
0c3cf3
0cd22d
0c8070
0c901a
0c0951
0c89a6
0cdc74
0c9067
0c7d1c
0c7e49
0c294d
0ce3f8
0c6312
0c9b23
0cd652
0c2058
0c372a
0c24b4
0c42b3
0c4a77
0c80be
0c72db
0c0e6f
0c92cc
0cb4c8
0c3e4a
0d1ebe
0d7e94
0dd040
0d1149
0d3470
0d02d7
0d2618
0d5d91
0d8040
0db2f7
0de04e
0da119
0dec5f
0d6f12
0db054
0da048
0dc068
0dba06
0dea98
0d52ad
0d7f0b
0de4b0
0d8526
0d34ac
0d4559
0db732
0d2acb
0d2ba9
0db458
0db1a2
0d990d
0d7564
0e959f
0e5a8d
0e6e57
0e5d73
0eea74
0e67bf
0ef594
0e87c7
0e647e
0e94c3
0ef1d4
0eb7c8
0e8147
0e70e8
0e4bb7
0e2fb0
0e6f9f
0ed597
0ea6c7
0e1689
0ef253
0e783e
0ece4a
0e5d6f
0e22ec
0e9de2
0ea35a
0ea546
0ef642
0e6be4
0e1b7e
0e6eac
0fbed1
0f9669
0f1150
0fdcd6
0f55f8
0f0cc4
0f5166
0f4d5c
0f91b9
0f071f
0fb763
0f55cf
0fc32b
0f9463
0f5680
0fa8b4
0ff3b0
0f4f20
0fc955
0fafe7
0fcd65
0f2da2
0fef44
0f2521
0fcc8d
0f2eef
0f5538
0fbbe8
0f3c75
0f0d39
0fab81
0f5178
102164
10f41f
104621
10bcd7
10ad38
107002
107f01
10a567
1076ea
1075f2
1049d2
108abd
1016cd
10bc5c
104d58
10ad2c
101ea6
1030ec
108718
100e39
10310e
10312d
1059d2
1041ec
106b2a
10fdf1
106c86
106d7d
104073
1046ea
1031cc
10db81
11e79f
11beaa
11b883
11dd87
11768d
11c1c6
1123dd
11fe05
113eb9
118f02
111686
117330
11bc93
116c8e
1132f7
1135f0
112383
117fe9
11467f
115c35
115683
11e65e
11861c
11e259
11c8c2
11999e
11b433
11f580
11b420
119e4b
117543
111270
123bfc
12a470
124360
1260e1
123897
12f60e
124d2e
122a20
124467
121024
125cae
127790
1297d4
1218db
122d41
124412
1230bb
12fc2d
12e0c5
129138
128ebb
12dace
12df21
12d5a7
128060
128e3c
12248e
12f3ca
1272c9
1230f3
12830f
122646
138eac
135b1e
13e994
136535
13a178
136244
136224
136161
13f911
13be6a
13cbf0
13e370
13f7eb
13306a
139a00
131c3f
13cb32
13cfcc
13f81e
13a583
1371b3
13f3c3
1331bf
13686a
13340a
1305af
138746
13ab63
135626
13f0ad
13435f
131878
