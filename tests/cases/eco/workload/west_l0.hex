00b389
00cfef
00e57f
00b1a0
00209f
00dbcb
00ca6c
00a655
001746
004c26
00de4e
00e603
00860b
0028f9
006c7d
00a905
00dd9e
00b23c
0071cf
009811
00a6bd
003ae2
003f2c
009351
00fe78
000cb9
00859f
00d452
00d1f3
00c184
0034a1
00a7e3
01ecb0
01c786
01a9eb
016a43
017129
01c6e6
014a7d
0141d0
016b08
01d007
01bc15
0128df
01f073
01cc86
019ea5
01193d
0129b1
013bdf
0175b4
01d5ec
01966d
017736
013183
01139d
010b72
0115e8
01911d
01a360
01016c
01b0f3
0169e3
011c47
0295ef
0276dc
02ee1f
02bebb
024df8
02832f
023e13
0271bc
025e90
02aeed
0240fd
02ba05
022c44
0226de
024b69
0231a8
02f32f
02c1fc
0280ba
0228c7
023479
02dcf3
0250c8
02534f
02f83a
024db3
027273
020b9e
0278b9
028dea
028b99
02ef42
03f28f
0389d0
03dcf2
03592c
037ecf
03e515
035c45
037f09
03ed0e
03be8a
034cdb
0396a9
03821b
031889
033218
038bd5
03b253
03004f
03d73a
037ef4
03d55f
030969
03b186
03b1b3
035e9a
033ca0
03a2c3
030a2f
037918
03c0e8
0351fe
0359e7
041a48
04bf2f
0409ca
0413a2
0417b5
043258
04e74d
0429fc
046f46
041e52
04c082
0412a7
04270f
040179
046387
04c8f2
0468a1
042215
04a290
0462b7
04f2e2
04d990
045a65
049dfd
04279e
04409f
04e59c
045fc3
0464b9
046f82
043802
04f405
05feab
05eef8
053ee9
052c46
050f5f
05f681
056ff9
059614
05ed7b
05fcfd
05c9a0
05dc2d
053f49
05e383
05b14a
05ea22
05b301
05808a
052b61
051591
05d76a
051a6b
05dc95
0519ab
0569e8
05b29c
05c3a3
055b3e
053b69
057424
0532b3
05a3e5
0662e7
067e32
067d9a
06f161
06d376
064f36
0636e6
0673b5
064cde
064c57
064f5b
068b9f
062373
06f325
067f1a
063ff0
068ca4
06ad34
06a5a2
0615e3
06b39c
0675f3
068995
06f5d9
0645ef
0673dc
06e8d2
06d66c
06c990
068541
06285f
0639ac
07d68f
07cae1
07c758
0781aa
07db4c
077115
07570e
076a9d
078d84
07d651
07b17d
07b392
078611
074169
075ad1
07fb57
0729cb
07cbba
070905
076fc7
07ff17
07ce8e
077eec
078ee9
07b706
07a42a
0755a6
07bb64
07ea2d
0762bf
075c17
074040
080788
0807e6
08c532
08a68a
08e219
084f11
08d2bc
085b40
08975c
085d73
08b4ef
08a982
088152
089b7b
083d0d
08112d
08edb0
08874d
080b38
08e882
08dfc0
089fdc
08ba81
08a0dd
08793f
08a919
0864b0
083b65
087d30
08661a
08f865
087878
09f0d6
0980e8
09869d
0976f4
09c419
09dc60
09290d
0979f5
0934bf
094c41
0944e9
090f31
0936b7
09aa2a
097bf5
0963a3
09e4d9
09bc5d
09a01e
09f85c
0931a3
0915f5
094254
09ea27
09bf1a
09322b
0988fb
09e948
09b554
095d70
099d6d
09579f
0a4efc
0a0fe5
0a35d6
0a0b34
0a7e02
0aaba2
0aa8a2
0a2bff
0a9a90
0a350d
0a625d
0aa7cc
0aa65b
0a26a4
0aea72
0acf80
0abb61
0a0f35
0ac676
0ad295
0a04c6
0a7387
0ac9d4
0a8885
0a66a8
0a7d77
0a054a
0a48a6
0a8117
0a740d
0a4428
0a0dfe
0ba3e7
0be569
0bd0bf
0b6559
0bbf75
0b8117
0b2c06
0b7ea1
0b30af
0b4664
0ba0ba
0bbba1
0bbc11
0b8d80
0be467
0b551c
0b25c2
0bd9fc
0b6599
0bbf9e
0b8a1c
0b939b
0be14c
0b517a
0b08b8
0b0cbc
0b27fb
0b8af9
0b5c93
0b3f4d
0b0a5b
0bdb58
0c444e
0c382a
0cd97c
0cc210
0c97ff
0c3ad7
0c06cc
0c3725
0cc3d6
0ce470
0c2e44
0ca2f9
0cbe91
0cde1d
0cbcac
0c19a9
0cc935
0c2203
0c093d
0c476e
0ca78a
0c85f3
0c63f4
0c5043
0cc0c3
0c7fff
0cf37c
0c3e33
0c2134
0c5bf7
0c444d
0ce8ac
0dab2d
0dd89d
0d0fad
0d5f80
0d0f46
0d883d
0d04ff
0d95a5
0d5ce9
0d9305
0dcaec
0d9638
0d9b8a
0df79f
0d90bf
0dde92
0da0c2
0d03d4
0d91b2
0d043e
0df822
0dae60
0d44e8
0de282
0d4526
0de5f0
0df5ba
0de79d
0dadd7
0d0c34
0d32fa
0db649
0e0bd3
0eec38
0ea472
0ed123
0e4f91
0e4365
0e5f8d
0eb336
0e1135
0ea4dd
0ed386
0e468e
0efb3d
0e4d81
0e21a5
0ea741
0ed2de
0eb119
0e96d9
0e9854
0e82c6
0e8dff
0ec6d0
0e0c7b
0e6b9c
0ea23f
0efa87
0ecb2b
0ed905
0ed18d
0e1e94
0e186b
0fa64d
0f8d73
0fab57
0f06b8
0f2c90
0fb392
0f7f7c
0f9a97
0f0810
0fc993
0f273f
0fb33c
0f515f
0f2e9a
0f2d8f
0f6215
0fdbc6
0fa04a
0f1239
0f6971
0fc96f
0f0e34
0fc68e
0f368f
0f6b01
0fb2a4
0fa09c
0ff4eb
0fd533
0fc39b
0f4fc5
0f7428
10565a
107d69
10cff8
10364c
10a053
106475
104473
108ba9
1078f6
10808c
10e17d
10f178
104896
106263
104365
105a1d
1007b0
10c424
10366d
10d353
10e220
102d32
1035b0
10fef4
105427
103f8e
10c3dc
10f90f
10dbde
1012c2
10172c
102b4c
11c8a7
117256
11083c
116236
11def5
119642
112378
117c89
11657d
118a95
119806
1143ee
1171ec
11a7bf
11364f
1157ef
11beef
11ddaa
111f5d
118712
11b3e2
11a207
1142ae
113b1c
11dbce
11eb76
113521
11ae48
11a561
11c10d
1185b2
1113f0
12b5c3
12e3d3
12a21c
120708
12b503
12e484
125f31
12afce
121680
1224b0
124dbd
120fe7
12cc59
12a8ca
12111a
12647d
12f24f
124d0c
12ac9b
1249c2
121f2f
125ff9
126c41
12eaae
127baf
12720a
122314
12a7e2
12a601
126b8c
12e791
123521
1360d8
131713
1366b1
13aed7
134465
13ab73
13d136
136351
132420
130f65
139200
139edf
134716
13b170
13ca65
13e337
134327
137c97
1335d1
13255a
1394ae
1370ea
132f8c
13e85a
132301
1335ef
13154b
1312f5
132411
135b50
138a00
13c0b0
