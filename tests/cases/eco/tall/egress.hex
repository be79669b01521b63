0e8d10100f105dafd
03a2306ca20094219
0d116fa0e05dae907
00e2fefb80dc71519
0cb24edf3ffb7e00c
0c1c9f508e0e5b0f8
013c30ffbfc33fdff
00bc21d27055005fa
02fe01b03144c2b06
01a0611031a24280b
01230fedc1ae92616
0c2f9f50df4d5cb00
01b18f8bf0ce41915
0e42bf4f00ccbfc10
0f032eac707b3fd16
1aadbf217e2d2a7f8
03639eeef2dc11f12
0a1f70be6f2dadbf7
0c9c3fbffd222ba07
004e325d11d1c00ea
0e50b0e080e1eee04
04341e6fe39b40c0f
0e4f7f03208bcdcfb
0490aecd7ff00482e
0e4e00216ee09080c
0f0ad11f4d74e000b
00be328d006562c06
0294bf9f02af62b1f
0b21c01e812a4cbee
0b8fdf7d2e6e5c308
0c7f50bdb06e1c0ed
12b34e60524d0fa14
0e8f8f2f8162aedce
0ccd632df21ff0d2f
05a050b31fffdea1e
0e5de48dd75f81c34
0e2b52c1ce459ba33
03308eadf324dfacf
0135dbcff29e037ed
0cd23c1fdb699e6b9
0e1efd3fdb9d907f7
026c10928d3f61306
0fe86600501632b2e
036e92ee1f77f2a0f
0d71d30cf73051b2c
0c0d1292c00e08015
024f23ec07103023c
10036e21b1117c3e4
0c9ae3e1a191ef22b
040b52619f869f119
039e8df3f1c7609c0
0191a11b335167f13
00111ee40c0e1ef16
0f4e834ad38d22529
0e419fdeecf2ede0f
0c0f604df47cbd30f
02afde131e2f1c9f0
032e7bd49071205c4
03cc6050cf02c7813
024e15fbaf3407f5b
0caf03ee4fb41eb40
01202e91938ffb911
0e8ed14e03af1f0eb
1c9e222e5fc29f026
03d37d0cfeed43a2a
0f611d326ecb2f8f4
03828e1b8f6d86632
0a3fe1ec1deda0c24
0ebecb729a41fa0e5
0d2a524de300205e1
002b655ffd86d1333
057311ced541f241b
0e516ca5517e7b9d2
0511da7fff8df32db
00becbc40adfb31c8
007ea218cca1e7f1f
0c3ec3af2c4170746
0361bd514fcfbc8e3
0d2091dc564c52b1e
1eef81bfdd5f0d739
01b00e4ecc505e3be
0063ec00309ee2ad9
0a8d7e2169fd8c9a6
0e6d23dacf3123d2f
04602f46fdb0ec9f8
02fe121fb78ec3f1d
0390122fcf531414b
0cf0212c2181c020b
0124fc1e305e40317
0beeab543d3b09a9e
06823b6d7ddfa77fa
0a1c441f2dbdf2c13
00ab725feac61eb33
0523001de571734fd
08fe813110cf4cffd
13528edbef7f50c0f
0a7a4311f53e4b005
03ccb1de8e87b041a
029fe2f0b7f103947
0f0b441260724cc21
057e8c737027ff4e2
02d0cd6f72b1f62c9
0f015e5eaa5114aec
0b9f13ea9facb2d3b
0f522f7fbbdfcb1f3
0ff21cc1859aedffe
0f6d8d92bb7f1caae
012e918c01c24763b
02fee0847c80df70e
0e2d427c3253423ff
00f0f1be80e1f2451
1e4121adf26d3d3f9
0011be0334dd91502
027020fddf0cf2f19
0ee09cc17bf2bf1e0
0140edcd815db420b
03d2ccc1ebed529f4
0dbf9f8d5f6dd390b
0eefa1bc3cffe253e
0d3fc2cd016ebe82e
0bad730ed2300ac29
03719c322091eb7cc
0162aece96fb54b10
0f0fef50da6e6f2fa
02524b5eeed0225f0
0d20530ac23ab513e
0e3fff20f9210b203
1c2f6299568da0c25
0d9fbaa27ab0896de
0efe8ecbe1de620d5
0294603d1e4e75d37
0afe6dc48c5cf90c5
0412ec6a6f8054de6
09aebfd26d7d0eaee
014e615c4d0040e0d
0eb2028d42ef41826
0dd100b0218c9bf23
0dfc7f72a0af999e7
02bffe6dd06421fd7
0ef1dfaf314f1350a
0e5e6ee23b8ecc8d9
0d0b81ee1fc2dfef0
044231edb13194130
195ca441b29e4ac0b
0370fdd1ccbcbbfff
0fbff22e860be1d0d
0e02008c2ce1dfd0f
0cef2d9321bd1b00b
0fdc434cb0bf4f8f4
02e1d010b1339273d
0e5e920fc37d1e504
0bcbd38dcf642db24
007d806170c47bff3
07149e6fa66e64a0c
0ce211ee423aa1e26
0bddefaf4be06b217
00bc7fa12210ddb07
02eb54213312d2733
0fda5361ceb7feef8
1582322be72437653
0ff2bc44333d680ca
0c7f9ebbd3dda06f0
0a7cd54bde6f8f442
07f6db41afef5e4fc
08ef813ea7f80f605
006e8e0ff8032c4fb
0e2da01ee45050df4
011c74008f518133b
05705190f2f281d2a
0c5d7e726f349c5b7
0cebf14c1fd4a1cfd
03f0b1a14fc081817
04327d2481ae6fcdd
03e4fbcda0fd069f4
0c7f907f1e2a93348
10911fca7a6050a04
0cd31e42148ead3f2
0e3fc13d01ea9e710
0ee0e31d11fdcfb48
0dd2bd5f5f1f9a1cf
0bc1edcc93eb7effe
0f2f3ff15d8b2c906
0290000f61bf21213
0170de114fa090ffc
0133dd0bcf7eb45ef
09dc6131debc1e639
0439c4bfaf021fa42
047010b0c2f7f2708
00018c511152811d8
0e324e7aee2df36dd
0f057b0f9afbe02e2
180e732a90d80ee10
016ba16fcde7fc524
00ad525106933f0ea
0e9d029090654edf8
0d8b055f83937e725
02ee833142448da0c
01a03ea3c4925dede
0160deaef150224df
0144cdbd8eede4604
080c71cf1d2c5b7f5
07322b90ec814f9fb
0263ac6183cad3dc6
0c4ee01d5b0ed3617
01a18f8cecff32727
0a5f045bf2dc9f736
0bebe111fca318004
114ee42ae7f051531
01dc4073eb8e8ad09
017a024103d5b1814
05ae745e330616f58
0260b21163a1e1b3f
0f8f70de62e09fc25
00a00e1060114f10b
0d4bf13f80d0cf4ff
01a1520a4f8363e1c
0afda263830deb837
05aeadb22e226bfc1
0ee0be5e93c2f4add
0f3fe0debceeb251a
0032404d5f0e309fe
0a70f21c627c7ed2e
00e02ff1b08c1b031
1eef324cc4ce7ed07
07253b70d59e74ad6
0215bc304f7936102
0ce28d0bf9bb225fa
0c626bdc3a3d103f3
0df37e1b2e5941602
0bff9d52baebcabe1
025e4fae90de11d0e
0bcb169d9ff280e2d
06120d52bec57ec10
0e3ccf63857dfe9cd
00e9a3cf4ce66302a
037ce261b027b1d0b
0d3ac4dfe335c020b
02f1141c02f432b3c
00954bb421ee2b2c7
189ce15cc3bace0fa
0d9cae822fa4ed8bb
009fcd8ced6573acb
0c5fe25dffae22501
0d6cd2e1cd1fbb408
0dcaa3c042440bbef
07331f90a46322c16
00e3dd3292dc101cf
0d10920a41db74554
0efecd5408b0b90e0
04f21c4d951eb56ff
03244ecf8ecb46525
0de00e8f7cdcf0c21
0f9cc1bd9fcf61b4e
0d1aa4fdef24de624
005e20dfc1a71e110
110ee250865f8fe18
0301309bd18c46a49
0d8d94507ede2f145
002e133c52b32f851
016050614480cdd2c
01f0322e16ad91c4c
0dde6ee19d236b7e5
0cfc4f1e1133ff8ed
012fe17d8e92022f3
01a28e82c12e50507
0e4d3d935cdf7bea5
02539d695e62e7ae0
0bc35cb20bdaef3db
0fdf6c510afb5dcc2
00efb2fbf1dd46941
0130f1c0cdbf6fb39
1fd0fdff523f8e6fa
0c90dd31eceddc4b4
0e9fbded3edf21cfa
009220ed2e7cc2807
0ccffd134c4f4b5d4
01623cdbaf8e728c8
0e43b01de05a33e31
00108050ee397d62c
0d4d135cb29f8f136
005e4dc29d358b7ec
0491af8d876e06024
092ae69f2e305e42d
0421c05c80e4d0341
0f928dd325fb9cce9
0f726eab2ffd61bfa
0af13d8f3cce0d8f1
1d3dbf3f2e1d6cfe9
019e22ada4f323b32
022f61b31ff14ea07
0e0f329c2421a1416
02236ef0111effc2f
0a8da2de63abac509
0d6c80100c357a9f4
01effd1112229edba
0f8fd17f11de836fd
03921fa15e2eb191e
0ea0dd008ebf5e7bb
0cad622c915ee3446
0190022e7c70ee905
0e221cf0c270bdfe6
0b0e02abd17c7f004
0122319e0fcf3f73b
10f42f200579cdf16
052070be4f42b3113
0e30de80918130f05
0ddf332a313db2338
0db02e61fbc1fa1e3
0e0e90fd05bdb0210
02e022d0c0ce50644
0f8c5143a2418c20c
00aa122fe1a6f030f
04a06f3feff7335e8
0c5cf24102d091210
07436fbdce80c3b18
080d02d0d35e1d00d
0410c0bbdec1a0733
0c60e33eb71c4f031
0e81f03ccf7f1c012
19d09d4f515e596ca
0d3bb11efef1423df
0513103c7d72e6c2b
09af924ff17c4d803
0161111ca0be6f844
0ee14fe0f30ccc6ff
00941c2cf05e900e7
0e125b118f1a7f1ea
025fbe9f1dcb02e0f
003031bc9e7fe4c32
00e1fe7fbeff70c30
0c3fffbc3fee1ebe6
0dcf701effdf3f83d
0fff617e501e4d9ed
0bff70be7161fe70d
0b9c53ee115f9bd10
1290f3ddf5101fc4c
0ff0a02ce29ac3f35
0b8cd1cf0a81ace03
0e9d521ce2c2f0038
0fbdf1122f825b6d9
0e3c80811283fe5e9
007e13bd8142b1905
02e39d530fc19efe4
0175cb2e525a326c2
0971ef3c1c99c1104
0f43cc5d29fbbe0ee
0980b27ad3e80fc2e
0f9fadd389def80f1
0ded925bd74e5110e
01b1e2fdefe09184f
0bfce282645e09f26
11beb0fcd153de5fe
00744ccc5fdbf1bd4
096df1b06f5a7e32b
04d030ee1e0f4fa1d
0d3e01b1d4d01ef26
0691b08d921ff3845
0baea35ef42ecfa39
0171cf0c7f01ef026
087e005ef28eab2e7
0f5ff2ba612f80238
0b2e3272116f08afb
0edeb28c9470dd512
02c39e32330ebdc00
0d5020ce646b2f404
0d90c07c4d608ed0f
0e4f9cd3400e9b1ea
1dd9740ee1dfcf503
09f1b22cd47b8d314
0f81ecb0eead7a30b
0f428e9be3eaa01df
0d109ca26bfe6d3f8
00106d3cad7e505b5
0da31f7c6f2dd4519
0bd0c0ee3ceaac8fc
0d0dc26f524d4ca3c
0fbd740e6220dc916
006031efb5d20f23f
0c6a93e1d340aa10f
025ca0011037fd6e7
0f7d61c054d3e18f1
004f155ce1e1a2c39
01afadb76f2209ce8
15610ffd17dd96316
00e0556a463485043
00e4ee13e06e2aae9
086db1acc58afbff2
0340ede1ac412d209
0b7a441085ce5e203
02ee43fcee56f1833
0c7e737096418d31e
0411fe90c1906d9fb
0a2b2271a46f4cefe
04df005e7d5590f05
03146f5fc6bdc4e22
0effb051af4b7ed23
007ca0ef3ff16012e
005f137b227313739
04e73ad1206f50c0d
1b33db6ce1380f6b9
0ad805edfd44cbc35
02be618dd2b7ff71e
0dbd43e1b7b02de1d
03cdef740eb48c1e3
021cd06255d2e2d06
0ff925908e9601d1e
05f0f2dd9326f5948
0d807fa2d2305cae3
007c9f01f1108eb11
0550b26c7200f601c
0da4ddae6e3170ef0
0be23a6f9e0abc8cf
02337c3dbda9426e4
08bd527e2d3c9f80d
001ffe0e2973bcfd9
198d42de14de4ebff
0dfd0272706bf2020
0219b4a15c54af620
05d020a0441734420
016f8ee3b21110cf8
07242bee9f7ff69fc
0ea23efef07ae592f
0da0200b39dec0a13
0bbe4fbf2f8fddd24
05af8ba48d702d6cd
0f70b199c3a027ffa
084dd45d9b414e949
015e7001a07fe95fe
0fbf400034611e6cf
0e2d029061b17052d
01fcb56f42716ff3c
1331536ef64241956
07c5abce82d275a09
0df2bd5101a952603
0f602dfca9ae41603
0fb0abd0bcbfd0aed
0cec5e4feae0ff4b2
03637d6bec6296ce9
09c102bdd059c1014
01e21e909c3cec714
0232aa3321dc4e3bd
09bc744940fde462c
00bff3ddacb1efb6d
005f9eb4443eb94e6
008f01fc25cfd302d
006dff34bd12ccb05
017c805ef29311df1
1171e05cde7454dfd
0101df7ceb92035df
0cb31bcffdaebfbd9
0e215fcc4f1910ffa
01b4bd3fecebd0203
0cdea09042e92f22d
00af43ba1ea08193d
092cc28071e2ba82e
01fdcf1070a2dadda
01801d72b2b2606c6
0ecdf46c923ef4d31
0f8ed1819bc38cb06
03739cef14df416f3
0c30afaf6fdc0f9eb
018f8c12ab600e5f3
011bd05150afc23ed
1fab863c2eb605743
0b3b54eb00d011f38
00cd12a17d752ca2e
0e6b32f105a39c8f0
0372509d11f4e28fe
0fa55b02c15cae7ca
088d627b5059ef2ff
0392b0be1daf20b50
0d0d6064a3cc39cf2
04eedf9e20f352c1c
0fa0d18df290e3c1d
0f91e0cd409e61242
0d30fe9f2f5dcbbe9
0c7f505cc23e0f11e
04021bf35d3ead6df
00ff2ca251bdf21d9
1fab73cd4d3215935
08ed41100eb94c016
05207f8dde1090c25
00b2008fb5bd12c31
0bae73cb3fdeff53b
0c9d8f313e3399103
0f4bd3fda6dfdf724
007d50f39d16bb6d5
05530c9025d1842f1
0dadbee45cde6ebbf
0f2b825c7d54a3c12
0293211d3f2293808
0a30516032ec0cd11
01a2005d009cbe419
0e31dc23107ddb6d0
02211af00f2d814d3
10f0ff7dfe5d35e0c
0163add0439cdf204
0f842dce3079ef7d7
090f1c40bafe9b5c9
0d5c833a700e2151c
05f4b0e060ae91e3c
0e52dec0d4ca1dcfe
0e5ec0adb10d2fe4b
02c2bdadee203fdf3
0eb30cdf134bf2621
0020112d4eaa21636
0829247ebde33b526
03be71bd6245efa31
0e9161df65afeebef
0d6eaea2dfc06b1f9
04b15dbf416ef16da
1e527efe8fdec36f5
0051ee8f90b14b3f5
0a30e11ad5fcaef09
0ff150707fdbcc840
0071120d959afea23
0bd15dcecdf1db7df
0cd2ed1af20c9faef
0f149c001cc94d8d3
087dc07ddeeaccde8
012fcd4089c20d0d4
00136e1d32ed432ce
0e81b16fa00981d4a
0e4be112ac9ef9af2
0d39349d23967042c
061db0753fc71ea08
010c516204e4516d2
103d638ddfb664628
0d4a428fbfa1ab403
001c164dc46480431
0280aec4a0856b6d4
0e922feb76be62ae2
08fc6430ce3e0bd36
00bc349e31b20b91a
0f0ee1e165146c7fe
01d1428de74e6123a
016310d0532cae92a
099dd24d132e5c020
01626c8e5e01fcbeb
0e409d91b47aef1f1
0491917cf01be5041
02e4bb725e1e80b00
0f023deb42c9e4f2d
1cae116e3afdef73d
02111fe0f4bb1e320
0eceb25dc2bf20636
0222bfcce1a051943
083d83ace38d2c52b
01ae7fd0ef71fb432
0f1b22f16640bd702
023b7390b12740e34
016df1609206afce7
0d1dbfe080653ecd5
002e133e72406191e
00afb3508110aea12
02123ca2a190fd9e1
0dd1ad6d209e00fba
0cf25c2eca3ed00d4
0b1dadd0cb0d3c3a9
14030f5c6eee75704
0f471b0f53cbd01c5
08900dcead28ccde6
0d3defad69ff3cfdd
0dde330e627f80426
05c3cdb24f1f5eae7
0e405da2140c606ef
016bbf320ac1903fc
00f9542fc0a5c432b
061db52fc20695c63
02d131a0a42321821
0dc140cc83efd0f2c
0e1ffde11e2f1b7f7
0e4fa369853ce2b3a
0dcf9290ef0faba3b
006c61d1c60f2bb31
102b631fb195ee0f8
0afb02ad5ff43b410
02df21d084120e719
008e9450f6beef82d
01cf6160b1c2de622
0e2edf2fe242adbe2
02b23c7fbfd0a1cec
013f8c34fe1d402d1
06813e6dfe7f57f12
00c3fd7e6b8fb5efb
0ad20e1aeccc7200b
0a5ee0acfbdc4ca0d
0222ceae808d1ee0e
098dd23f41ecec0f4
00ffdfce6ea1fe415
04148b12822d4fcca
1c1dc16f01fb4251f
0d4d5332c03b6a63c
04d0cf7e22920f80b
0d310e2022d09fef5
0e0d8f1f8d4fee7f3
01aeb22e314052f2a
003ea032ce427dfef
05b2eab150e1530de
0d3efd212c9f11cae
0e9001590bc136b1f
0a1cd3714cdf2b714
020df35e8360ce029
00d2108043816e3ee
0a9c322113ff1c523
029b0251aee3fc7fe
017d2fd29257c00d1
14c21ecf61f265df8
03af8cb1a2134e6d9
0ede413ff1c021fd4
01f1f0dd9e716432a
0ebeffc3e06d3caff
026f0fae4001616f8
00e14faf813083620
0f8eed22bbf06d6c9
00edb0ede1f075028
0deaa63f9de300030
027b92e2b2470e33b
05f1618e9682f3406
085b7321b192fcc15
06ae5f210fa3ef411
05733fa086bec5f0b
0ecec061bedf21632
10dde00d5da2e0f05
00e1fd529ffbcb4f4
0cbcc0fd637ed0b2a
005e21ed8cc3dff19
03a4cc3002b021dff
0ce1bf3e319980bf9
0fa36dac5bbda0b0d
0f347d1e018890c18
0e006c913bbafc8e2
001f806b713dc4538
05147c715cae71b0a
080c802e003e0eae6
02bd111f0c92c1a4f
041dae561f62eddbc
00df5e9cf026267d4
02139c30ab60747ea
1dd040ae2f89f2903
0b034bc1819afc5c7
0f6f5dbfdd0abe5e3
0fef22bd202e63325
0083beee0da0b00fc
081dff50111d1aeea
0eccb27cee00cdb00
0f70bf511ff30d4cf
01b41daf037c71bee
0c909e915d3b9d4d2
0ff2cc7c5cbf313d5
0c70711ee19991331
05836c41ab0d5e5e2
0e801ba2222d518e6
001c83bb1d5f65c43
02e3300e1d5302828
1be26eadd37beec03
0d5da154212429317
04cf8ef095709eee4
0fc1714e030073d0d
0bb132ead02e40437
00947f7e82ca5d343
096a8252f33b3800c
01e8d48e51e70ec43
03f0a21ef49741f07
0e72407f55af40c24
0d0ff2fc71ac0dc28
00c4cd2e807e8d304
095f6cb0e0bb69dbb
02af2b615b601f8d2
002de0ff8fcfa45e7
0ebf02dcec13a3318
1d1f81af40708db0d
06933ebebe71c0941
0b9d9e34a35daaac1
00de4248afb33572e
0c0114cc817fa0242
0bb07e014e5fd80c8
02b2abd065bb7f7ee
011e9f241e8c0fbe6
0ecc23eb5f53a4b32
0faf511fdd752f113
0dd0525c353eb0013
0bf0216f5f4f8afff
0f1ea071242dcbc17
04ff3e1460806dcdb
011e30df235225311
0f6df4fc7f7254055
1020027f41b19e63e
0e7d6e7209e1393ba
04b29d8e550fc5c13
0d4fe3de3fbba1c1a
092b149dae331b741
026e73fe25e15d74a
0383fce35360cc2c8
00245a0f638c124db
0cbff13bdda993227
0f60816d6cde9fe43
0a1bb32f320fbaa18
008cf43d43635e846
03305e651292dbae2
03416c10e3a0429d0
01022e7dfe1e76003
0b5db12edbbf0fe11
1ecc20dfccc32d7fc
03a101ce278db3535
0f0fce040c41dbac9
0b0af1ec02a27130e
034d64609f3280d48
0341c0b093e1ffdf4
0d532f6c83bee1611
0c10cd406c9ccabdd
0cbdfffdb04dee3ed
00b1908daecfe0d02
0cfe2112c20d7cb16
01fc31e06fe1fe301
032f3ed29165516f5
03729e7e3190456f0
0c10ef9e8d6e814ff
0e5e107f7e1e2e820
13df613061df21024
0eb3bd4eb1be5fcd4
0b5f0ebf3f4c8ee1c
029d524faf4dcff2e
03b12ed10063516fd
0b0d713dc1c130c07
0e1e036bfe224fb29
017300ff342e6f028
0d9fa101741bab913
0bc9635fb052eaf10
06bf8e71f156707ff
03425fdff60ea57ff
00816de14c5f91808
0ea1cfc9d02dc3d0d
0c7330ac0efbf0841
0e916ce1be9aa98f1
1ececc702f8eddac3
0d0d240d623362a1d
04313f035e21de1fb
00b03d2292df1f9bc
001fff8d7de0d48fd
0fd0b1ee0f9df323b
0e7fe39d616d7f33f
0e832f8c915fbd20d
0d74ec2e032a5d1f8
0e511edfa1780de22
0362dcdf0d6d403f7
09ce8dcece8fcf2e0
02116d9c8bcff2bff
08bc83becfedce501
0d9b432f4c550b107
04c2eed07511802e7
1e5f9fc3d32cae7f0
03cd442c205444356
004e7f5490053d0f1
02aedf0ec382032ff
0e3bc291ae42d090a
03e1009ccfb473c0b
09fe215131104d3f3
0c09f4ed7f928c614
011e92a091d55ccf8
02e48c81a4103eebe
0cd41ded21aa215d6
0e030ffd4e787093d
0b8cf0819d3c78aee
00dcd31ce441d174d
0450d40fe4afe1a59
0cde00e152327b300
10fd4d11a0945ddef
009de03dbceef2ee7
01ffeef19d12a3319
00ed4f621e70c04de
04c0501ec07276f2d
0e50333cf03f83224
0dae0160afc0cd547
02ad23bf255f1f642
0f1a947252e57d738
024d22cdd3f78081f
0b5b84aff424fd81b
024fe05f7074fd3e8
0fa03fe2964e6f301
03a12f403f1ef0bec
0d61fd6e6f00c11d5
0cdecffebeccf021b
17943d508e8cc2505
080c7f60f1690c0eb
052e4ddf4924213fe
03f36e6f341ee7308
0d3f2d72496fceed3
0d5dc298d01094a2b
02e2ede2ebd04e4ff
00637c3eb31b611c9
0dff5d320bdd30100
02b051da8fada5c2b
001371ce213d93066
0b4d923f217c9a62e
013d5d720f143b2f1
014f804ce461a41f2
0d4f23be2fa071e40
03a37eafa05e9eb11
1d853b9d91cbff2bf
03822d5f747d118ff
0f8d9f455d5dfdbd0
020f5f0c3da4e50e8
01f4df5dc12d96833
0b8062addf992e429
0ee0adbf4d505b603
0a3b407ff1ffcb8df
066f8d727d1430de9
0e0e822e82f093bdd
0e610f6e1a14204ef
0ef28ecef29b6fbf7
01507d944dcbbd0e6
00a031bae27e4511c
0d50e11edd905f931
0ed33e6bc11d4e3f2
180c82ee212cda213
0ee19d754120095c6
01800bbf52ff21df7
0fbea38c7f8de4f2d
0d3f7fdf8a948d5f6
0d30b07b542e9040a
00541ffec03b2ea13
0ff3af3f84a80ed34
0060dc223dac7bde6
0e4fe218346da6250
0db1143c6ecddf76f
0d91cf2e72add990f
0f91da51a1ad8b4d1
0c0e314b313cf1bf8
005310fc2d3fe1e36
080bc38041dcb8001
13cec35d53b10ed57
0ed3bdfbb28d52027
0e3fbbb54b4b591b7
0f3de0ba913fd4601
0e4da48fce313104f
00bf041da320fe72d
0bcf316f92f2aaffe
0ff33c2e40e03cac0
0df36be0a13a2f0ca
0bffc0cc7cdb0fbeb
0b9fe13d2cffbda08
0db1411d922cccd07
0fe1dd72e06cdacde
0cdd22ed943cdfd18
0e5e03cdade39e121
0e3c02d2f5717b735
1610604fd2530f6df
0c30603fcb8db85fc
0253ab9fd4dc2e5f8
0c6e71bf118a9f506
02514f5ddd5191228
0beff18d436d6f610
0cfd633e803f8d047
0d7a04e0b2e289f1d
0480311f64b5dfe12
0d0fc3ee779ed042d
0dcda47ed1804bf4b
0f3f132e05a14c026
0e9e3ee3c2a2496ec
01fe30de9490d1501
0e0c852fb19250d3c
057ebd95beb50cbf0
1f4c528de612441f4
0c40f24f749d2b82d
0061fce0f04e396c8
0ef42e5b75ab02f0c
0bb1beff5bbacc5f6
0cf160ca120b6fc2a
0d5faf129e1d297fe
0350efcdb50d01d23
0c4c81724e613cdfc
004d320c112491822
0efd41a2f092fd3ff
018f130cf421d1f19
01d10ee460d0ee10c
00fecfbf62bf00cef
0f9da0d07e930191e
06c20bd24e61d25e3
1d0cb18fe20f03f0e
0110610d6202bcf23
0cdf611105ce1b9fd
0e80419bf1304e501
0c10b13ef2ee5cc1c
0caec27df1dd9ac02
0fcebec391213a7f4
03a2de0d52ff526ca
0d417f01505ce1920
0fdd321ebe0d5ee17
02ffbfd0f0c2d1428
0d4bb2ef81f1cf508
05f2fd1f6e64b2b01
0f34ae4d947a541fa
0de15d40aa9b8e50b
0131cbce0d8d50bd6
1e1f3d90fd7e319fb
0ffdd30fa090fce0e
00b0309ff4320f319
0cae04ecc4bebf332
0d9c22427f83d9119
00eca42df7c25f223
07050e61d301a1815
080a9290a37e2b5ed
03fc8e70ca37ce1f8
018d80c24502427da
05019e90dcd3d48ec
0f1fe0a0022e03d1b
01f2500cbc8f9240b
087fffedbffeed5f7
0f2edd611c8f2afdf
0edc6110d17fef0d9
1763fe3fbf41f5809
0baeb04f033c5d10f
001dffef8dc1adb05
0ebe92dd13f0d1822
03923fc150ef9fe2d
0e9f606ff39d7eb01
0e802e0dac834f2e2
0f4fd08f03ccc233d
05709fa2de3daf80b
0fad2f0211c261206
03e0d08acf32f7024
0c3ece13bca1ad7eb
0e4c82fa1090d220c
0e1d5510a0729ec4c
0733cfb0450f2fc18
0c5dcfc4649dfcb07
12cf3f7b3d63f26f5
0dc4ae3fc279de604
0d3f8eb08f19fb9fc
0ead51bd901fef818
01815db03de33f2df
0de0debea27da15f1
0eefe37c8fcc81c40
00d17ca39cb0aabd8
01b4eaac132ce3ec8
0f754aa06b78f2cf2
093d20bc5b0a8f1f2
0503de1d4d2f83c40
0a6db36023a9fd91b
0421efbcbe8200e3e
0b621d8f120e5ccc6
01b4a9cece4c311f6
1be0e22b212802615
0361412be2e5e0815
0e327dd3f43d3c1db
01019feca23b41a0d
0bee1180ce8edd51a
01af709d70f0ffc18
0c5e215041413d6f8
03629efdb18001b15
08ccc1f0f07e5b4e4
02101dfe4d13eece6
0e0fa2af55ec51a1d
02339e9ebbc04e8de
0c74fd4cc4fa3140d
0b111eae2af97aede
09ac52ece14dacf31
04a2ee7fae10dd4e2
180e818eb58d8d9f1
0c9975902ed2cbb1c
042f300fe2b7dff18
0f81e0be256f715e9
0cee8f52ae4f9c80a
00ac116f9050ee9ec
0432b27ca4219694c
0a5e00736e4fc94e0
00cc522d542140d44
015b942350d35d813
026d50f0b2f780803
0b69659f73253f313
021db32f5f87ee907
0cec744207121cf0d
0600c2402381a0526
0d10926f35afaee09
1dae827e527f8da4d
0d31ffce23c8b242f
0ead0fc1c9fefb600
0dfc73ba93b31272d
0655be007020b1d26
0cd12ed0f528de8ff
0c4d602c4a91cdff6
00d1008d631f82846
013f5e253dee3b1cf
021e3e8f7241e3d05
023dd120fdc233c16
0440b2dd532097265
0f0fd3aed1df40452
0f3d0001a1623bb30
022f7f7d227310fec
0baf828cd26102032
1293febe6eedbe90c
0da11cdeddeeabbda
0f5ecdb2707ccdfe3
02c0638b31ae05e33
0c41bea0db925c5e1
0fe54b8af2cb715ed
080bd301bf089ae1c
056fbf7e1c338e8f4
00b38cc1955f024ee
000f3cf23bcd5f4d6
00dcbe50fc5272ae8
021f9ede4b54b4fcf
0f64bf4b4f6ef6808
0ec38b23daf96c3d9
0cde114b910a51406
0062027bddd01254d
18ad80b1302f180e5
027c23f243042d513
056ece7603356eddd
0dfbb2fe12f4534e7
0ecb957f3ef601952
027143bd33b24f70b
0e711d95b3ff7ab00
007d41ed433da00f7
01e32e9eee337250b
0ec17c51e0fbeeae4
04320d2f2e7c33e04
0dc002bc207ce4d43
0b3f23da7d70ce745
0ff31c00d0df5a2f2
0df22fcc1618c05ff
0b41b16bed2d4df1d
1dd1a0bdd3ea4ce4c
01bdff20d2b17f509
036e0cb38e64714e6
01cd140c036167f4a
0481c1607d0313347
080a94dd6440cce23
056f1c937c26dbdf6
0efc31b0a7afe1fdd
0f4a63f0aae7f0915
06c29eb01284638f7
0d80ed035fbf1edad
0e90600a6e0f04304
096ca54ede7e4d532
014d30d26ef3495f3
0fafc22d475190ef3
091b058080920b427
15426f6e91830d8e8
01beeda22e9f81dcb
04df8cd3abb1d45dc
0280ef8d5e20d7ff2
0c6fbeaff912011ea
0dcb231f105ee0633
07f02ee45d73a00ef
03131f4e172f47f1a
0fa030e02d9d4254e
0d6b703ffcd2ac7f4
028ec0fd12e3f4539
0ddd34afd150cf421
0f5b2331b1a4ccb37
064eb1518533a0c14
0ccb351024a400827
038c239101a60ff56
117ed49dd6b360f1b
0e30ec7170ebdd8f6
03b1eaeedd1eb2eec
0a9ca10dfdbf52803
03f1a24abe20a5a62
0f0f4db73f7e79ee4
044fdc8d90b1b3ddb
0bbe1f2ffb53322d5
00eecce089a320bcb
02cfd10021ed95811
0280f0114c00b1cf7
0ef1a09c12feb4232
00d05d73bc8decb02
00bddd503fa0d07cd
028080fca02137f3c
02f2dcd2cbbf307ec
1abe421a627da321f
0cb48a4f4de80bfd7
0d20bc1f8c38fd2bd
0172f00b100b25e3b
08dcc06269cf18ed3
07f58a4c814044e03
0d651e3f317802ee6
0a1b915fdafcad448
07f120ccc1200343b
0d3fcd644051ed7d9
0deac02d6ea2f11fe
02f161fbfeb335013
0ee1cba5de2f8c2ca
016dcedf811d023ea
03228fed2c41e6102
0e053cbdeefd021fa
187d314e5e39bc211
01b0d09133f1fa5f5
00a33fcf47fc4fa03
0a9eef609d6eea5d0
002e21bdc3cea134b
02f2cf8fbe104e7cc
09032f1a93de21109
0123cae27b891b0eb
0ce0ed3d8feabefa8
0fd29d8dfcadf3926
007edfe25eaa3ec08
0cba64ecaf7360b27
07147dff30844302c
0ff4ec012479207da
0809e1fdab7eccf08
015e42ba9d64b0c27
11740060f5cd7fb1b
02fb42ff74468d617
0253112cf60463408
0a2e3261938d2c436
038cee139ce289dcb
0b89454d563512c11
0f3987ffbe27fe848
05c0cea4c3e6bc2c8
0bfc143fb7ffd110c
05d28fff5c3400e07
0e527af3e33dedfbb
0e1bc26dafbce2724
010d60c0f9566e8e2
0e9fdede8273c18da
03d3c1bdc34ab564d
0ca0a3eee13aad633
1b0d7e9fee23382f1
00409011726c217fd
08d894fd9d23ee023
07f33eee20b4f2a26
0e5f9dd6e48c2ced4
051f72aa71ff27f5e
002ff2d130407125a
0f1bdfe130a30c311
05a1e08b54f216c40
0bf2419d90ce2051d
0d6fccb0edeeba903
01de8e00813def6e1
002c738f70f173f3c
02adc44f0083a214c
0042ae4e80b43eed8
080ec01d627e4dafc
11fe82201f3d2dc30
0f410d7dd230b36e9
0151528d90dad4e5b
0d4e7031ab709a7e0
022fca51d0931fbe0
0ffedeeecdcfd33ae
0f40bdafc9e3437e8
02608da23e1ca1ce5
00420fec1d4f047de
080d42ddcdafce026
03ef0e82ad401aced
03c22e01255eb2ed8
02045d6e8e7de5507
0a4d9e80fb5dad9e8
0deb85198fa152a44
031233cf22a0c085b
1093ccc243ed3b0dd
024e22a05f03e2a17
01322e0f8f6360cd4
0d81d0dcb40b83332
01cf8c6669be09dd6
0f0ad32ca57084823
041ea3405cb5d2f47
0280cd231242bf4dd
0bfe6498b45f1523a
0f8fc3506e205d365
03719d52447e5b8e3
0e40de0de29fb1bec
0bae8f6e0b50cf0ed
02b13f3f408df1e20
0f0f434f31fc9061e
0e50ffdd3e22de604
19ed4ee100affa4dd
002a50ef7db44170a
008b051e408693b32
01bf11d0bfe68fc00
02901bb5d1b20e0c9
04e17f5d926df7bf9
0ddfcf518a5141900
02e27d8c8efef3f07
086c940e3fbd6f020
011d0f51bac50acf3
03b32e0e25d033ad6
0a2da161ee4e6e7ff
00ea63ef8f51fef34
06624f30e164f1ae6
0bd12f9eb41f01bfc
0d5f83aaff1d00443
12c3b030331c2e247
0d3e8da4bc597e0ea
016921ff4c533271d
03dd145e60c756343
06e43c73409332bfe
0d62ce0bf26c43fe2
0ce10e7e3a9d5072b
0e906f7d0e4c7e6eb
0d6fc15e519e0023b
0411bfb080fcef121
0a6c11bfe1a0ecef9
021bd080ff253f62b
07f2ff404430d5601
0a2e01504000e0903
0edbb1fdcd237f129
00cf93bd3391d0f1b
1fd58d0f30209dcd4
05a5e9af927e838e6
00025c131ec8020dc
0eedafbd49ff8390e
0f1d5d8148e53f8d2
0f3fd368a2e047023
0e306fc47ad05adf9
0c29b2ff842fec5f5
04be71413ea6a0601
0fefce32d2035f5b3
0231417ce2fe36739
05d61c82ad4c113fd
09f15c4d2f8c3fec8
0e20dfba9ccc83549
01110ff12e8b1de16
0a09e35f41216c714
1f9bd5db116670345
0d5e8dc29ba0c83c3
009f2b104092701bc
0322402d401d47706
0fbff0a30d4d40c2e
0d6bc51b212090631
014ee0224f958d52c
0582303ec7fcf3725
0e2ec0625f301ed14
010d312d71820203d
02425f7dbf7251ffa
0a418c0f6e302d5c0
0b9d322c400bffc1e
007d8132fb821afe1
0353bddda491335e2
0e51b00171ba21025
1d5a945f3eae9d32e
023ca26174224121b
0730a122a1d223011
0c2ca130f0d40f9e9
03e03c505c95219e6
0d2cf38ec36e2340e
06b39ec00bd242a1b
0b010c4120be2d6a4
0f0eed4e9bdf717f8
04633e5edddd243e9
080c42ef5e6f0eb09
00eb945e2ef2ceb4e
0501b220c5e14041c
0dbd50d3c440ace18
012db31ad1a351d1c
00836cc18f732eeec
10435dcd941912300
0240cca20fef8dff5
01137c0b70af752ea
0ce1d00d1eea63b4b
01c1ee6f2c0bbe710
0db07f2dc27d70d1f
0d5eef0e4ba0ad9ea
0ebf91ec636ea2442
010d8fa5bd302a5f0
01d010bac462c4bfa
0e6101f0012ef1c54
013e2f52deeeab0f1
0d6b503f80c55f5de
0610dd517e8463ff9
0b69f4d0f1a0110fe
03ace2ff5c57f172b
10d170100432d06d9
01e52b3bdf39c2ddc
080010eddcd96eaf8
0ff28d6ceaae7dbf3
09ce7e01efec9a7b9
02105f5d2e0f91cf2
0bebe352f0af2de12
04ef414eaf33f0b02
04a68be1647ed40fd
0970026b2148e141c
0d0dfda19802893f7
04e34ccd251d43ae8
0e2fc162002b51e31
02cdfdd1baa28e4e9
00cc30b05382b4a28
039b82e1bcd54281b
1230044b14b4e714c
0c82a03d03db2baef
08cd91deb21d4a433
0e6a63a030a138e05
040d82725684afc2f
028ef33004f29130e
04748e0fd35103833
0befe06e61eb4ee05
0dc06d0d7a727d9e3
082ad29e41befd202
07f2410f9fc062133
0e23cf40047d2f7d6
0fa649eceddc80df6
0afeec327d280bed3
06a17bbedabf447eb
00716da0debe15cf9
1c3da29acb202351e
08cb54ef66618c10e
05f0e13071627e523
0090610327fd3ef0d
01fd5d244cb39d2d8
0250c1095411e7f1d
0c211dc23861ed2d2
0d5f4fcbb20d10d00
006183bd704c31441
00008152235c8c541
0162cd5d315fbe4d7
08626118a3fc82237
094e102079ece80ec
05033bcff43d6efeb
0e60bd528f6c7f3b4
01729ccc4c7fb53fc
1a5dd34e2f1b9092b
0ebf82a063af6e55a
02323ecdb20fcdefa
0d93cb1f219e4f6e5
01122b207dc9a08ef
0caf723a1e3c73b10
0c6db26fcd20edd54
00cc0270c270bb705
00d111ec24344220f
0df25ba34eb03b6c7
094a631cf1fd4e1f1
0fad568c3e545ff42
0f4d83a4a64129c2b
0612be5fc461deccf
0c51deefa4edf1d10
0c8ba13ffb0f5baf4
11ee114ed1a38151a
0f942cf06c4f3eff1
089d70dde11b1c5e4
00dff0ddcd10ef014
00618c24103f2c1b3
0d401388b46c6552a
01947e51cb5e2d41d
0f939d4de5d80fafc
0809741e9d1ebb123
049d612f0f55ae92d
019df3a257f020e2c
016ed5ac6372c2559
02635cd2a1e21d10e
0b8fb08b053c002fa
0e812edecb907e218
00507fef944adf61b
10ff8fe0decf6ef06
007f926f9ee51ef27
0030f26e97fd5fc37
0d1cd242407039d0b
0430df5e04427161c
094bc48f52b05d90f
02f21f7c9e945f70c
0a310e41332d3b3bc
0facd140b08d3e92b
0680a0515001014f4
0fa11ca1e0d271be1
0dafd179af3e84612
00454d1edb7e8fafc
080c81ded2598aeff
0451c12bde204062d
0d329cb3624dbb4c5
1f40cdacf04ca0ff1
051fa2898e8323f4a
0aae6fb450924a0d8
031edf7de2b091a14
014190007f90114e5
0d9f81fdd2de32249
0c6aa4701e111a716
001a5400a4866d73a
07f52d41b44302eec
0c74edbdb4cba42ec
0b8eed6ff8bcace0b
0b88548d9f803db11
029ee42d100741529
020490d037fd80932
087bd1c1dffdd80dd
023e905ce203f0525
1e4ce1a3e1c0fc5e2
0f4ec2edafde518ec
01c3106e51504365d
0dfdde24bebd38ec7
002e51b9b2c2a5127
01e4eedf1e2fb160d
0bb02fe003b95dc20
05c2ddeefe8d00e1d
0ac09d7ebf7f5eec9
096d416a1d107001c
03a1ee81fe0e6daff
0211a0c006ca42922
0b7b349f3e611dd37
02628f1ad02550605
0a5e80d2c5fbac626
02aab191fd11cb7ef
15e1106f3634b6b30
0b8973ac760162515
027c90a2a807fdce2
05121e409761255f9
0d8da370cece90d06
0d1c32bdcd65ae512
0392ddd02211cfdeb
0b9f3d430f1e8be98
0f4e436a912f04f40
0dfaa5e46ea0ead34
05cebf912306de7e8
0e0e6d9301e4ef7ae
025ef13dc050a5c1f
0e50465bc0bee2c3b
00821bb56df1492f5
028fed8f764af19e5
102fde6019e2a27e2
00dc309fd07cf0f0d
02ca73a27eb4f2740
056e5f912f67f2be8
0fdfc11e2422e6327
014fe3fe004e32858
0e0e90e11001ab707
0200a11cb69f4294f
0fa1513f60de2e514
02247c1ec2bda0e23
0c5eaee04fdafdaf6
030f90bccfc004455
01315f305f5fd0300
0a1fe3b8039ec2f49
0ff1ebf42adf781f5
0fef4bc073acbe4a5
1121114bbf0f57833
00416b11f21a4e9bd
05141abeec3d76af1
0e82fefc3dfa36b1f
0b7dbef0080efd50b
004f5edc1e9160dec
0013004dd1bd93425
0c4f2dd2bb6e29bbf
0beb312d5061ef5f4
020eff21eb24fe5bf
0252beafb42ed46ee
0f415d727addfebbc
0cee7f7d9ebf71af3
0c7d862b1f4f7133a
02214e34be81e9ef4
02218eaf17cbe1bee
1bbd51205bf15e8f8
01428c6ff4bd6fed3
0e824cdf0c7da0dc7
0b714eeb9cfd417f1
0082de8f9dca9fa17
0b0af2c1a02c9b201
019d01cd9e76cfc08
003e41d2652200120
039c537292a12fe2b
02ec2421143582242
010c716170b7ff500
001bd1f0737581519
033c6361a1445141f
0f2b465f34554143b
034d5fe4efc7cc6fb
03618f5d7622448dd
1ea1d15f60edd3641
00dbe060c203ed9e2
0fbbd3ffa2c50211b
01ff85ad2362e2a48
01357e4022700d7f5
0df3ac8fa5582e70c
0c5bc24f7e4b8cd21
04cf1e110dc520006
0290bc3211d162fcd
01c09d7f4c9055cf0
004ed08f9d3f04725
025cafa37c0250107
05f0af0e616356f0a
0d1c81a1eec1f1d1d
07f15e4f1e52a4b1e
0a2c32e001c0b0904
111d3faf3a86def00
041ef0d174403360c
00ec41c25f13f1d22
002c43bc90c5f2f20
0cde339dd0e55f51e
00a1ad51a0218b5c8
00311db143cc202de
014e9e52ebbf8fdda
03e1ae1e2f71164fc
0def5f016c7f814f2
04842d2c1dfed5804
0e212ac55c5c1e6d2
00ce9e7b8c2f04ae2
01b15df13b90f4618
0ebd1da24af07e5ad
029f319c00f1d7f41
107cb2c4cd30ae71b
0e239a7d5fba815db
0f014b4fba1b916f8
0fc081f9cf6b15f3b
0abc24504d202ca54
0430a1cc24415fd3b
0d2eee0532112a1de
03eeaddef181228f8
0213100cef9026603
0ea44dde8ebc21f25
0ae10f5bbdba8d4ec
0072d9c1dc5dfd2e9
0d7d910dd1ea313f3
03a1edb029a321f02
0fc05f50342bf2e1a
0f7c1fd209925dee5
1784bc4cb1f247f11
0e341fce013bb19f2
0d609c43eb7bea2cb
0d9de0db806e50fe1
02834f5fce3fd2625
0b7f805f806c3c8d5
02012d405edfe0115
01f0ad91cfecf04cc
0aac92dbee61f2a13
0f8f601f2b33edef8
0dc173fad75c31c2d
00631cc4ec9e089e2
0d3d9edf554c3e4e2
001bd1210b141f9fa
05d36d1ef08334de0
0e306ef2a10c02107
11e21f0afacfa2fe6
0f9d941ba3e66ff37
03136e4244308e00f
0b6c336f95ac1d918
018de05fbc164d800
0e7ed30d87b07212e
05557d50ae0f8f9f3
0a709cc0e2fb4dfda
0e4b539cadde61045
030f042ef15290e49
0bbe641d95024d522
0fe04e5121024ad00
02d27e3f75bc10ff3
0f3e7fc30f2e1f914
0f9bb1ddce13b0b01
04b30cb03f24739fb
1809b50ed1fe1e602
023d44fb5f9123e3c
0f1f7f140dd56bfe5
03633e8bf62db4a0c
0b7d51c38dfd2cd13
039f80fbb0424221f
0a4e60d090326cee7
03022ead615f51616
0dfe5f250fdd2bfd9
0ffb60bece2440bec
0fcd357d0263e4645
02e080e31ff27d80e
0ff1de5e844fcffd8
01e54a900e8d21eed
0cb0003df08801b17
0f6ebf7f69412e403
10ffa1ed459e53c54
0d4ce18cd1bdb0cfb
03d2d0ad1f1184b55
0c428f5e511c5d5e4
0e00abe0deadccf06
0e6d217d8ffd4f9ea
0ecbe4105ff380953
016b01e32f55db4da
053f2e728476438fb
05b291ce841e17f2e
0e72715def1e8253d
0f03fd0c6fcccef18
092f808c815a4ce16
0d6dae707af1297e0
0f4d3ee0b1b1de8cf
03b101ae515045118
10b3ed713ddf4fed8
0f52f08cc62a0500f
0bc09effc87f1c0e8
08cb530c027f0d21c
07f52d808e902fcfb
08ad011315fb3cbef
055c7f015a34df807
033cc1d25552f4e1a
07f43def7de3d7a0b
09d26d2daf2ee24d3
09ff8f9a3a4dbf90d
0e03305bbe9b8e3fc
09bf80b1015ac9503
026ea120225d4d120
02cea0e30390af817
0e4ab160dfb5beef0
114e72bbb1b614929
0efde0eb0263715f8
0ee0d36dd26fa1b47
0eac92e3d1ee39824
01ce808e02551e7e0
0fff6e1392c280007
07f2ad40500de47e5
0f503b843c80a25d3
0050feb86b7087aeb
08ff039d4d6df154c
0d69d4f14e9f98329
018f064a97f42093e
0d9f70c563f238614
0532dcfe553e9fad4
0db18b834ededfacc
016da03e4edd14326
111e341dfdf1c3735
007ed47c72dd13235
0f72911dcf31cf62d
0186aa6f43aa8eaf9
091f31ac52680ec24
0462ab50f9b00da09
0ce0dc4e424ce09b5
0395ab3cdb5d26616
080a447eee29ecd0e
0510a24a9d5401c58
0e5f2f27056e0a1f2
0e4af5c97391f1d2d
05b5de505053a1a36
08bf2f40545a4abc9
02105dbe4cb0b0618
04258bcfb0fbc2fd3
1a721f6bff1a72d14
0e2f50dc646fe34f4
0bceb34d2cf16f729
0cde2ee1cdd2185be
0f2ea0be94400fcec
03739de19dff9ffcf
0b3f014f233bf060c
003fef4ed9e1ad4dc
0dee6100a53e3062a
0ffc13501d220ceec
06d5bb1082c3640fe
0b5182ebd55803825
0bafaecf2801a9bf7
0e30505bb6ec20228
0304ae604e5c2e7f6
09928dec41fbce7e4
19ef409c1d2c2c918
0e18937d708230712
020b165ff047c1d48
05d1645f97f27325c
0d0bf2353361d9a0e
037f71b9f484c3629
0d90501291c0edd11
0deb53be22df6e127
0783fda0b01361805
0b9fc19ee71b31c26
00904e4ea8b24d5ed
09df70ab53ef305ff
0e0e23af3f0dcd141
0f9c912370e208edc
0080c12b3523a2cfb
08dce470815f7bd26
12aec37e72f06cc2c
00104f6222d920803
01cea05ead3122b2c
0f00ce5d4dd3215e5
0f5ffc524ecf2fffe
0eac23accf0ea1dfc
03633f8f0e63b322e
0003deaf446980605
0c51dddd6cad1dfea
0b2e7d7f7d7e8c8eb
0170827ae18ce3428
0a3bc4e2702fead35
03cd10a0c1a4cc302
038050c137819321a
0d7df5bc526071e41
0ffed1c10112cca4d
11c1509d660f0f001
0bd15a21e15d3d1b4
0ecc4e303a8ecffcd
022034b9f0c087f47
00d0bc87fae17a1dc
004d425aa72dd511a
0f3f41a0a9e4ff510
0f83be5b038f814ef
080ea21f905b0b514
05227fbe60eccec29
0c12611d74dc0ecfe
0ef25dbf1facfda33
0131ddff3209feaf8
0d2e7cb19c30fdbd7
0cba733befc1f251b
040e8fb3eb65debf0
1caaa3301443302e1
00f23f2250ceedd16
0433de2f04e9f2115
0a60d1db1fccf0b1f
0f5ffa639ad08a1f9
00be200c838cf2cde
0edeb30f0d52b3247
0c5c756ce1911d728
00ff91d09372ccc36
00923e8fa3cf8ccc3
080e62dbd34e9f122
0272edb01c2f3b4e6
0bc17d60140bbd4bd
01c19eaf1e5c11a19
0161616ef1cae242e
0eecfea41d016c407
12da72ce93c303f3f
039e6f616e879e5f4
0082ad5ec33181fad
080dc3fc8fed80824
06218c257a700aadf
0e9e50fef77d22ee4
005da110d9e490d1d
0160741ad5ef44c48
0f724f227e6ffbe08
097b427d74ae8c60f
019d74fd9102ff953
0e4d12e2c4233a5ff
013e226ea5f31fc26
0343be3081711fbe3
0cb4dc9c81ec112dc
01b7894f1cc8010fb
1ff6196edd38014d2
0f0f2093bddf3e314
0d2a348c12929063a
026e74de6274b0d5f
02802ca651e2fa4c8
0ffdc00da500c41fc
0492a02eed50f552f
0b41410c810d80202
0baf2eef3d0f9b60c
023060de441bf0220
0ecf21017feffda00
00cee07ec2b0f0f2d
0f2bc1030f027cef2
0febd2ed61865210b
0dad454e31d490328
0091ce515f537b1c0
1bc15d9f134dedeb3
0fe36c7fde8f92900
0f60d03e201931913
0f00ffce3c9f2fc0d
02857b9e212c7200a
0b9f7e30cea9cdef0
0d9bff3e49b30e6e3
0d5c951b5262a3236
019da254dee2db315
026eef70e4733efc8
0f1e70b09192a220b
03a0eef06e10f15ec
005eee93610f81201
022c338e6ff0f4032
003c752f70e551f55
0eaa0540d3859d03e
14e034fc47f432e5d
02923fae1b921ff1c
0bc0cdf062dd5cbd5
0c6c916e4e5f6e006
02025f5d8e81d03df
0cb11d82d19d0d8e5
018cf22fe08c60923
0330a43cd2418474f
0f2f3d957fb24b0ff
002a617e737191107
05d0310ffed5b532a
0eefc05061f1014fd
05f62ace8e9f044fe
0ae06cd13ec9df8d7
0ebb0f8f38f160105
0660404f40524611f
1cdf41cf0f31a14f1
0e5d53007e230e807
019021ae63d1a0f29
006f4182730eade1a
0d6c451c7381bf934
04b3fe8fd192afe27
0ed25b72935b6d3c3
0d014fd86e7da4006
0f018b1479be2c1ed
022d4e20e0fc313d9
017d60505ab5645f4
00cee12e5fa354f1b
0f106f9f8c621f6d2
0f20de0020def09fd
04716e71ff6bc18fe
0030edcfddb0222da
1b0c834c0ff002f47
0bbec1c1b0ff5f434
0f1a30e0bd43ab4f3
0642ce4df344658fd
0d6321fd439b23f2c
0c111e6f0a7e3a8f0
0fc41c5c32eb803f8
082f140bc0c92df26
0484eb412c7ebbe04
0d4eeae4a34a6c1a7
03be50abcd30c7e2d
0ebc71931bb3a040b
014cc4cb63635474e
04d4ef8050d1a131d
0bb10aa2e0dd6b1b0
00416fa8902c85e20
1c0d80b41afe6b90b
0483bdcc1c9164727
00741e81839801112
0b9dd00e3bce2d5f8
0a6b119cfdd47d807
0260c38c239072039
0d523140c24e2b5f3
0abf529c051ceca31
0e8eee431d40c80c7
05e47affb5cdb38e6
0c4e3eb32c2ccf3c6
045f7e9dfcb205c27
0debd2123df1502f2
00df316b3e0643807
00c3bf1092adf141b
0a6cd1e00f4caabe2
15625d8f5031c1d20
0c9de101ba00395ea
00621bbd1172afac8
0cc0911eb26a61714
0301934e007b1165e
095ad2629011b80f6
01dfc34805d3f354f
0b7f62b3227f19411
02f060be45fe6e72d
00125d1190301d0c2
00135d6c638c04827
0ff22c817a1b5e0d6
0d5c5ea09f6ec0910
00ba76abfef2b3b47
020090514eb7cef04
0dee51ef77ce40026
1411fe509c919eadd
0ca280fee4bb40939
0e6012ad104b1ca31
0c4d7f61f071890fc
0252fdbab231019d4
0d531fb07339d173b
0bdcc3ed2dac0b30b
0e8d40b0c1248c32b
01ee5f4152022d2c1
006231eb74b07602c
0b7efea3fa8fd8ac8
004f0efcf29ff0eef
04b21c753d6f108dd
0fbf015d524d7550b
0010b24d0cb15334b
0001ed90d03e8d4f9
1c8f109ca22d8ff07
006b605fcc878b8f7
0e8bb2d0f5041eddd
055f01435113e1713
0d0b96ce64f1c0d16
04e51d9efe45a0502
09d2816cb7f80ff1c
00a06e02ca4cd9a0f
0e4b20d074cf4e501
01df03ea8f755482e
0134e09ef50e11e56
0c7ec001e15a891fb
01ae1b71ddc3cd3d3
001e107d51e1654f3
000131ed3c71d3b1c
0e323eafffedddef8
1e9220abe2ca9071b
013081d440ac0d72c
01de618e44b00144b
04128ce03f8271304
0bbf61fb04ed03f46
0d7fb2bbcbb07da32
0c22d01b845e3ce16
0e126b52ff8b384cd
02d25c1f428a11ae6
0b9f745a5f9c8413a
0c50de4f0942ba1ee
0074dc9c55ea009f6
0fa28cb3bd883d2eb
00912ffae0db94122
085af34fec413c128
023d71ad60c44e81b
1ed1725de520d0202
03a46b2c321274be2
0ca2ebf1ccba5f9b7
0c1d5e3ef99e3efd2
0150c0bc4db003e03
095c34c08fff1cc1b
0dca05de90a46ac22
04d0e012e5549d8f9
01737d30e49ed04bd
09b002ba811ca232a
0e4073cd2f4c9d05a
0c4f7070625ef80e1
0fd08b6161913bdc8
0e0fa06cf14da1ad6
02a420ae100cc4351
0d90709130ca2bd05
19ca33ec9101fcc33
0f4071abdd1d6e517
0cf1ef4e42ee8e128
01c2cfdde3896f733
0b0ea21e612d5c81d
0e9be16021120c43f
050f43cdf69072748
0f6f4ff330f3cd303
0eef211ad4016221b
0a9c047fbfb13c72e
0ffc920020d47acf7
0fad940fc7821fc27
034e30f4c102ec901
007e145c97a1b3a33
0d7e2f92cb665a8d7
00b13ebc4540426f4
1dbcf2942f6d5d517
0bbc43ede45f8fafc
007d71f20ce4ec902
0f0d7f2261f41c3a5
00efd24d735144616
05959d72eeed40df6
0a901d4fe01c5e1bd
01e33dfacd4dd4f29
086b62626d9c8a8f8
04ee122d10e331f44
0261a2a0a62f21e35
00622f7ed1ef4f923
0113eb7f110d00100
0bf16f9ae06a91b10
0f42614bef8b1166e
09da91a2debe680f8
158cdd41b106af5f7
0fdbc39fe5b260434
0580421f7283e2c43
0f3d82b1f5c06fb43
018cd28e40849fb25
0f304e6f40c5cf6e2
0f11511c746cf302f
0e11907f3cfd9c6ef
0e6f6e91533d7d823
029eaf508e8f9ead6
0cedff0f9ec4f10e0
00e1b00bbec0639fb
0e756dbefe9befae0
0911807bc0a85d807
0bbffdf00a5df80cb
00bf1e81841c8ec05
15bded86ac90cf1c4
02c0bdae4f3e432f7
00340dfd0d5e744ee
0c0ffab33a3dbcbce
00dd608c7ebd93bfd
006f541e9eb153c48
0ecf80b02f91bcbfc
0b9d334cf4806e826
05c35c331e312d2e0
0caedf50556c50ce5
020d92ce9d10e2f4e
0f9f34aca2f171536
0acec33d92427c032
0bdc837ee4204901d
0fcaf46275625a529
07af9d75b2861d9c7
1592caf23471870cf
0bddedd18e8bfb4c9
0eaee3188ff11442a
03e63d322f7d6fc1e
0e234e2dd4580faf4
0cf2de9b2cbc90825
0c01cffbf0c9ee431
0b3ba1818eed98a17
042f7f0e8113cf9ee
00219ee0b39fe2802
02b40d2e3ddd328f1
0991917a611ad1f27
0b9f129d5d8c7b549
0f7de180f3ce49e1e
030d4e948292ecaf0
07e3ed5d93b1a7ffd
1d82fb917bde825d9
04611f6f165ee2c0a
0abb15f090affe41d
0432ee1d1dc66fbf1
0ac55e5c565a307e2
080ce13feacad80f4
0f3c816ebfb14acea
03efcf44d3816eef1
035191bd942ec5008
0f84ee3e5e9f21f18
0a024e9b6ff9edaf6
08bf024b3edbbbf2a
0d5d50d1cf3f280fb
05638e2ea57f212f0
0194fa93907bb0cdb
0a9e5e2c8bad307c9
1092cf0adc1f94e2e
0f22bdc2124f1dbd6
0d3f1ffca26d91c3b
0eaf34ab1f6e6023b
09dfe45b93809c248
0e4df1b264ed98039
036dd2f047cf6d923
04f2dc9271f400cf6
0adf906b030e82cfb
0bcfc13c1aa0ce71c
0a4d13be42cdba917
0110243d844f6d63a
0f6ed03594af88d05
01a0605b8441312ed
0e745bc05e708fae3
0c0fa1ec033800d2e
1ef0a1fdcbff1cf18
0bbfef5ac02de0e18
0ff04e51fbbdcc2e1
0caf235a741df201a
0c0fa51d100f7d251
01e1cc04b17f180d4
00d25cdda57c921cb
0bae2dc229506e4d8
001e63f9317ee543a
0d9f05309fe03d548
0e3ac2f2a451d8a20
03d0730b7673f1f1a
0ed12c36b0c1bb2e1
0c39443c036f30501
0411c32d2e65d3946
0e249f0fb54c4d8f2
185e11fd418b8b019
028ee3d0d051dee1a
0100400214719e704
0c4c248d83b06f324
0f2da44e50d44db39
0362cdb23440ed0eb
0c70007e046cffdf1
0200ff803e9ea0739
0bfb3310213f8c9f9
0290218c30f532a37
0415dd01d42c30d08
080d62dc518b4df0c
05b4db9e8c30e0425
0a2c2112d5791ccfe
02ae73b8eca4b3a3c
089d9260e2135af0e
1290322ca48efee2e
004f805c53714121c
0f408e907f50ef004
0e6db1ae523e7041f
01f092bd30e091d3c
0ec27e9ff18f8d8fc
0cf1908b13cb80426
0d7f4c442a6f682c4
0fbb30ef141f91a0c
03bf03fe4de433f1d
0d916d914f244dcca
0caed29ba46c21a2d
0070ef121a50ba9ce
00f16b1263ee7fdd9
0b39758ddedec0d07
039ce4803ef6f1767
1240720045a23edef
0d7cd1a08e7f2fce9
01fdd0d0ed93e0a06
01feb051f1a2010ef
0f3ee1ede032824fe
0f22114cf0c021622
096d21b11fde38def
0642feee338ef1826
00407d06a12cbcfd1
0d2992cc5f62f2b15
01abd51f4ed6b2857
025ea2a143a40ed0a
0dfca34075131ef28
054f4d843ed48d9db
02c1723bf7fe27f3f
01526e12ba001ee07
194b017ce2af9ec0c
04d2a11d36c0e6c3b
0d9e1f849dffcc805
026c3f4f101381502
021043fb731237748
0a3cb3713e227b01e
028dc22eb5319eb3f
0fbd8f945fe44aab2
0471db303213b46df
0fcd91921fecb3a0a
02bb4112ba4590e0a
037ea1eda3255661c
012fa0628f3281517
035f9da1bfe1010eb
0f40ff2c4ec1b48e0
0c300e200b703f8f6
123fe0deb11ba1c20
30000000000010001
