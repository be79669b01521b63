30000000000000003
0e234c9f2d6fb1dfe
0e050caefd608e61f
0ddffdee1b4e5ec1b
0cf1e11cfd508ffec
0b81209ebc10e1bf6
0dbedd6fdbe0a2f15
0bd03f9ebcb150004
0c00be8edd1f92a09
0b3fc0acadeef3f00
09af52be0dbf73a08
0d415fdcaeef948fb
0cd23eceadffbf5fd
0a40c18eeade71c19
0dbefe5c4d20931f6
0bc20fb08d900041d
1f3ecc4e4ba1ff3ef
0280b0422231fd80f
02027fe011e1bd71c
0fa0fe71b19fccefe
014482e273ddab922
02e2b1e3008f5bfe9
00c11061e1b17e8e3
00d22243d080edffc
026020a2f0009d4e1
0280a18332b11cadd
01c193c5309f0c9e0
03b1e2a3c282dd9d3
02e221b3f100cd50f
0141204120fc9c7fe
01a201e1b222ad8c8
02416203ae602e008
10f3d16362130cf04
0272ff2fbe532faf8
03f180018dcfc2eea
01a1ceb4a01191f01
0281800341e1be410
0351e17270529301c
01e32e82f0d2629ed
036191716132c1f0f
02923eb0ff61837fe
02b31f71e081d1d0f
0262fe71b045c1d0b
02b26e729ee4430f3
0282c0a21e44e0d03
02e34f21cf72e1810
02516f636ff265000
00e2aec1b08472c12
13122062c0a2a0f17
0140947121bf5ec36
001fd3809fee2d32a
01c00f832fe090b2e
0dde2ff1d02ea08ff
0fcf618001ee9b434
0ff02092828ddfb23
003f137f322eaca1c
0100902d125e6e527
00af2f1f4f2ffd0d5
00ff4feec08f3b8f3
00bef1e16fbf8d3f5
01ff3440411fd9a0d
01f13e2e01402d825
001ed010a050913fb
00eea3c2021e9b130
1fafb14fa1ce3f905
04bc6e9f9a14dded5
0871d7b58fcf524c3
0f307000cf4117f2f
01705c4bf18fcda25
0f01b07e1c1faed0f
0dd0058cafb0b3c00
0e8c3fc14da1901e1
0e5d05febc21502f6
03bc2fc05db104b02
0060311eabf1a33fb
0042001f0e521f7ea
00e0fe838be38d2dc
00a0708eec3140df8
0423de4e931fe3538
03c08e323af3a16e4
102dc27c12fcd0e34
0ff27080722eadf05
02cd92311ee90b5ed
0fe100115f8562ec9
07f1aef3fd42120cb
0fbf72d1c37dfe0cf
06438f03b16e0ebf2
0dcec4d36121c17af
012162c12fdd20dd5
0fed8e90f07204cb1
005fa1515222b4dd2
0414df715f700f5e2
0c9fff3330efb17f3
0fa1800ea5af62315
02418b13b233403ee
0f9e7e728fc052ef5
10efff80204fae7fd
0dc0a055a172ffff4
03d2cd6e62afbb5f3
02dd0800de6f134e7
01de9174e0e290f50
003ec32ff151e06ce
0491a110c1d28031c
0fd220b1e0e3608ec
03af444f632330f05
028f9fde04c2628e9
016db2eb40e1d18fa
00607090aca675918
0ee0bf41006320502
02ccdea0847fcd0fd
05c0bf610d403eaf3
0e306f9f0c1130fd2
12650ce2c104b03d7
0dc430c0b03e027f4
0e11d20dcdae4ae1f
01d01d31b31baf807
00b042ad936f7e3e5
01107ff0412f6d623
0ff081ce21ee2d0ec
01c28041d25f0ea11
009f611b7470e9af5
0312bfdb969fc12f5
01f1c2ad13300f1e1
0eb114410241cee26
007302e331326ce1d
0f6122eff57f7fd0a
0fa1447b21cedc80f
0597fcb94d6f7b6c2
1fdf3ceddf24341b5
0de52f7d17ffb270a
0e84b0cabf13fc335
019fa1dcf20e4d71e
00ee17043731f169a
05c7f2e141e331341
04e0f33f21ddfe309
05c5915d408204701
022503337100bdc42
07fe6fceff61716f1
06c1c7b4039101ce2
07757142664135912
007eb260a0455f914
0f37d13084eacf4e0
043f9e74f3c11d188
0e12b7ffa3c1f51ef
16210401015305439
05f068060316c1109
079bedc1a2bf54a0c
00415ec9e7fbef736
08ee90843a9da42d7
0e440f7e103f42d1e
05003d818f7d42636
02478d0f55ef4e424
07204d1260eb45b06
0162dffbf4cece5e5
056f6df0bfa861204
0320ba20f0d1521a7
020cfa95dc6a82ee3
07f0120fd040900fa
0c0db50f65102cf08
063d6f00a71c42acb
17d19bfd6bfd7e62c
002f7d9b6fa2da4ad
01fc2f4e2d245ef09
039ce58e2fb1bbace
0d94dbeab39f4cb40
00cea39bd0e03f780
013e3f2da3b40ff00
0eb02e3eb3e16de02
038fb15e71e22fef5
0eaeb19422a091fe8
028051d067fd9ea36
0e62184c760c6fba5
020df1409f614fdc3
020daecd942e8585a
0ed4a329e55398094
046fbeb9f348fb99e
142dcb3162427f938
0381f6e00061238ba
020fc22102e28f543
0f5f711bcf02ad1f7
04176e70584cee2d1
0d9bb17f0f2e6079e
03ff612c6ef3d12fd
0ebd310e6cfe94fc5
002fa1cf90a07e15b
0f71f401ef2064d4a
0ca293bc5d22ac517
0cd4423eaa9ff10f3
04cf91ec4cb1c090a
0d32b121d19e4276b
000343ddeaaddca9d
0afeb2bf8fa1848ce
1f7ced3802105d803
07ffabd50155f5aeb
00902077f252f1cc5
0152c50535221de71
06add57cc2f7f36e4
0126be87f34e24dbe
06064ee4a337fc44c
07c25daf40efd144e
04b29de46142133a4
0cd7f600c35802604
0067f12da34f12fd9
0e80bfec3500f39ce
0030e2eff3425103a
0010b7f0627f478f4
01bdb27ffe4704a69
02a011ae9151fe7d3
1157f32ef7aaaea43
022a8e06284db1799
0bbe4fc1ce0fa4cbb
07fce35df30c0071c
000f6b8ea7ff226f6
049d5e725edbc14f3
0fddad73a16ce7112
03d0fcdb305a5dd12
0efb6a5458d0f5ba9
0626df11106a8c443
05f138041fcff4922
05ceb98e746ddebd2
04ce4db5f28c6418f
0250e12f69e9cfe0f
07fa094dad5b31380
048cc93cf1f2af6b7
10480f81652eb7f92
002090b4eda02206e
0e0f8dcdf38cadabe
01a12ced85f00cc0f
030b3ed8a64aee8d8
0e8e61d91f1f08803
02fd1bb1407899d54
0f49833e96af42724
039e2eda8ffce31cf
08beab48b515ad4d5
02fc4d816151aecab
0c1ef9ecf882eeddd
047c8f154b9e38e43
013decadb182cf106
0fff8fed93acc4fc3
02e943ad508595f03
180808a8049f299ac
0084fbcc99dc1b401
0ba7fdf1f3f8ec4e5
0c997d91dd0d13e4b
055eaffeeec307ebd
0c20137f4b7d3d154
0e0e9ca5438fce411
0d154ce8ecc0b163b
0fa370391b4e1510c
0e7dbfadaf16c1902
01c2a7ffbb6392bfd
0654732f40ce8cd30
0b8dca4beab7fd7e1
02f7fc2d720c4ca00
07f26bab91fe67f29
0c21c3b9cbf14e831
1fa216cf63fe0e925
30000000000030001
30000000000000202
0ba3202efe60604f8
0c421f4ddcff11c10
0045fdce5da033208
00a18baccd7def306
0c626f7c9d2ead007
0da17e6ddbefdd403
0eb1de209b50e293f
0da1fdbc8e600f6f2
0ec55cddee5e0ec03
0b30812e0b7fcf3fa
0cf27fec4dcee3d04
0e51ccde7cd0f09f6
0b62dfe02ae02e4f9
0d4dfe010af072a3e
0c2e6dff0c01d0601
1d32edbf0f10804ff
04a182e270403c503
0d7110827390cd317
04738f43c0842ce11
006feed1e4729b829
03c362cfa20f6c629
0fd3a002001fecb06
0e8effc04291dc916
04c42152efb12e901
022110b2d1c24acfd
0f7211d1634c4bb26
0181b0f182427dee1
015230c2b3323cf2f
011520e12e5c5bc13
0d9eaed04ff0bedef
023334126e81dfeeb
14023234df730d1ef
027201806071d2101
0322aef061330f6f3
04139daf7bd160df7
0292ee40dbb5bd1eb
02722de2df04f241c
02b3dff3513321d1b
02e07e8effc1006d3
0321fd22be6283327
01728ed1aef2b0c02
0322615190330e2f0
0341ee31f022a49f7
01d230f0ed92df003
01d47ff2af2532f1d
02213e715112443e4
00413df2127315a33
12426f515111c251d
0f2e63f0d17ebc62c
008fa18031b19ef1a
01c1925d7e1f7cee8
053182afed426efdf
00cef0d1600050336
000fb14011d3fea1e
01b111c0dedc40030
0fffb1eee0bef351b
019013e310113c826
0150907ee08eed90c
006f509ff1219fe28
018eb3612ecf9bde9
0020b0fee1920d329
0220e0b0829dd1c33
0f6ea12f438c93029
1e9e54b2e26e9de27
03ff9f0edcc2109fd
0201528fdda001ff0
018e41615be1f08d9
00b02ff2ead412818
0fff9ee1afc184d09
0a714340447f258e2
0e820ddebc4002f12
0def549e136e529cb
0073aeb01c62b1bc0
01822c127d103f33a
0e4e512f5e2092ee9
01410001bda33e4ec
0e909fc19e41a18f4
025f7db17e3f1527b
036c244b83f2f04f4
1181629faf1fbe2bb
009fdf0352b1901e3
050141ce83b03f503
02ef3f2b630bada08
043edeaebe2c9e6c8
06d12fdfae94de6bd
058e8341f04100ae2
023c731f31f3ce4df
02f1c0a07fff9dd10
008310701da10f406
0eccdd5043f1d11f1
0643611df11faf820
0faf5183824fe01fb
02a310e4ff80501e2
0c4aaee23e2e4259e
0181d4242d14c11d2
1ef2b3520c0d4ff1c
00d04ed0dfc20d7dc
0301026400d2bdacd
01b39f024ddfd12ca
029e1e37ffcf43b5d
026cc81122e28391e
0223dd5fa090cece9
027e12026cc3018fc
04122d906e344dc29
0e5150821c42b3a04
032dd050d2e28d4f2
01606eeeee92508f0
00203ee14372a0c4a
03826ef090de4fa32
02812bf6217eff8c2
010ca17060d083d0e
1b053ff131c7f02e3
00925041101e4eaf9
01215310c0df6b9e6
0dc4e251af4c20416
0b10fdbe007001320
0a74305ae6cfb3e39
012175bec27e3e30d
008f410e81c1bf318
0e43b1bd90e4ac4f5
010091d00001bbcee
00c183abe403ef1e8
0f11a25eb45bd4710
0cc190c2d0a30f2ff
0e63548d44be08201
0272bd4da30e30c15
01a6421c612bfdbea
1261c1a1cf40ad6f8
30000000000030001
0bbf912354cb2c521
00f221d101c050f1b
0fcfa2c02c6d4071e
03128f2e6ff331c0e
0e2e1dbe8d8d2d10f
0dd0a032041dcdb1a
01014cce6171ef009
0badaf40f04a7b819
0f421262b47eefd20
02814d7d3e4290a09
0dde7aae108e8b806
09ee717424d8faf24
02239130f3b271b18
0f4e807ecb5d1f116
00c1dfc03220d0014
1e2ee1206e1c5e71b
01adbf2d908f5e624
0fef02b0feb0bfc1b
01ef419ef0b0f4af3
0fd12383ce31dfb09
03414f804171424e7
00feb06fafb00e021
00d1a1b38ef19e108
036f7e4de1e0213fc
0fcde1efbecfee42e
00e232a3ff02208f5
03123ef1f0f15ecf3
027d2dfc016eded23
0edf33927d90ddb2a
02e080af816154ce2
003ff231eec0feb17
127f704ea120a31f7
043c6052ae409e406
01cd3f5ec08ff1811
00e1fdbf6d915ce08
0f5ea0eeb3c0140f9
0fb2916300e1ee8d8
02ec70d1a05040801
0f8e82d144b0641e2
0210a0d3ee91ccbe7
036b4f6f8f9fb101a
0e40a1b00450b36e3
0f70b414a3f1916c4
050cc013bcc0fc605
01ab501e226f44114
0fc39f110ed1ecfee
011d50dfe23012aff
11416f114e317d1f9
01dcecee0fc065201
00dfe081217032d2a
0fa0a2e0c05fa06ed
0012b34332409044e
0f91e320f0209f309
018e8e6f80909401f
0052725271c110752
009f200edf6071ef0
01be0e2fd11034d23
0f83c49371f0ceb49
0022423130815fa33
020bdbfcdf1055be8
01302021d2307364c
0f31d401202ffeef1
00c0a0e181909233b
100021c0100000ff1
00cf00ee9e91915f2
018f615090c310fcf
017f3fee727e4e3f8
00509101b112a0ddb
0eb0bf4e906d0ee27
008f911fbf02618e9
0ee110c15f81e15f8
0f6fdf9dbf6dcf820
01def1a04fd411cc8
0f31205130f0a01fa
0d519fafae8e9072d
00bec09d9e4081000
018fa1f1d045421bb
002fff4e420cadd17
00801120e012d14de
109f8fce412e2ed09
0fa24ba26d2493d13
02f0d070016fb2adf
01127d2dc121a08fb
02be13cef33eafbf3
0dcf3e2edfa47d749
0090be61cec2d2c0a
007cf30021711ec21
0d713b407d8600143
02c1bf018fe0b49dc
010d237e62e00d918
0cecd0306f150cc65
0e933972cbc644322
040fb2b0b22e533d0
0f410d6d80c30e425
01ff51605130615fa
1f91cc9eefb360419
02906ef14cb0fccfd
0ec20f5f7e90017e0
012fe0a37f3131607
0e83d01f601033bd1
042171446f8240305
0141bf205d90aebec
00b420301fa0e1fd6
04c020744e022d910
0f218eaeed7fdfae3
0033d0d0f090f3adb
049330f30f724faf2
03ff6f026c215b40d
0d535edd8eaf623cb
02d05154bfc1f150c
0f92ef8f8ee0516db
12902093bec19fe09
0807f0039fbd7d2e5
0807f00fef004f7fa
0807f00f1cc0fee2b
0807f00edf43c1607
0807f0013e438fb22
0807f0027fff4e7e8
0807f000c034112fb
0807f002fea05de0c
0807f0015fae3e6e4
0807f00f0f1551c16
0807f002b01490606
0807f0048f7c6c3e6
0807f00fdff0902e7
0807f00f8ce2cf635
0807f0007fa1900f6
1807f000ad90de91e
01521edcf51051356
0f8e3bfd80ceedd0f
0c50c9c131df6bb3a
097c726565b8094de
0194f3d2b1722180d
02ffa0bb5cff92526
018f1e2d70d0dd6b2
0d304d6e803d5ca3b
0f7ffd8ea7aebec36
0b9d13b41f697b0c9
021377f2915f81fe2
07a3d0e81a6487f74
002bbfececfc1f0f7
0023ab708013be819
0adbb01112786a5fe
1f6422c3932ff134d
0c1f81425d9dbabd7
0f90f2424fa1ae8ce
03f2ce806d438f124
02cbcf8c43cf3e92d
02df60d13f6030b63
0e3032e2405f619b1
0210c1a4b3a00e106
03e1abfff10effc03
0b6e82c1ddcef91d6
05bd6f4d052023a32
022c9100535cf1456
0ba234248c5f92799
0eef13f0b220e25a0
04a3afc32d63c014a
01edbeed839ecf6e8
10beb10eecc0bff44
029bb4c34032926d5
0f903373453f013ca
012c8583936f42cd5
047dfd730f8eec015
01dc9d4cbe02b2d33
0f52d080f002bf1dd
0de26fc175b2331e6
017003a4ed55cf5cf
02faa4f4040e927d5
01e26ad0ade14b420
028f38fc2aa53f74c
0e71c27ece5481ad5
0f248f6212ef1cada
0f4d23400410b5df1
02c0e0251f312b7e5
13fa0fce6d4041425
0fbeb0e07011a540e
0e325391af81df24f
01d0e09fe1b451937
018c9b4d6e7e7401c
03bf8e9173ce7450f
0d9235928fcfbfa00
0003b223a15d2e960
01cf807f80f0c34ce
0eeeafeffee25464e
019f3e4f5fece10fd
034e3d71329a752e3
0d3347f42161603e3
0c22a571ddefbd22c
02d2e192641250a4b
0fbe4efe4ddf524fc
12cd8e3f623185e02
0ac37cd55e848fbdf
0e51dda0cf72bed0d
0f23b36e4fa162315
039b505c0d71414fe
029d851000ffb38c4
0d214be2c17f9ccfc
0f7cdf50ddfe5140e
0b5230305edb3092c
0cf29c73dd87ffedd
046a31badfcbb0910
030972a0503d126c0
0a654bd693e08bfdd
0fef7adfb100cbb11
0051e5af409ff3bfb
0f6e5d5dfdfeeee21
11f093cff143924be
040112505dd032c04
0fbe8360a013cf032
0d3f0f5ffcc4ee249
0db18a853e2744e1e
02cf8d7f22bd921d9
02e091dd71e00f508
0ee99291a4a1bd740
0dbf8b1e9cb41db61
02f0b4434da2a4305
0d004901c13571425
03b01ae0148d23fca
0711e489426afe8db
0070921fd1f3ffb1b
0edc50ee80f0bcd2b
0d713ba2bd7751c45
13636d7f8edf846cc
0f631fdc0b5e0d9f0
014450e021e36f1de
0515f3b3db33400cd
02ce7c81e1830b307
0f600e212bcce48ed
0f81003ff07fe0f08
00b0bc5074b0227f6
06206124596ebf01c
0ed4af5aff215b9d4
038ccd1582020fb1c
0e3afa305e4ac3720
0d4302de4c0d042fa
00215fd105a43ed00
02e552437bf0a4dc5
041f0e6280a2ab21b
1fb230a0499f10fde
0807f0052dc162caf
0807f0020e93f21f5
0807f0036e438040b
0807f002b23b6aaec
0807f00e510fcd111
0807f0005c93c2602
0807f00ee4143f406
0807f0046ea2bf201
0807f0056ee0528a1
0807f00ef1cdea132
0807f00d72cd1ae09
0807f00fd8f665f01
0807f00fdd52d1510
0807f00fc0250ff24
0807f003cfeecd7f0
1807f0014dbe4e7f5
0460476b0282e170a
03c2402c9d54203b9
0d9d5e9e0f9adb1f1
0d01c1c164899146e
027f52a08fee03f3e
044252ad79b5b20f3
0e4d92618deb3d29f
0412f50d90a322330
039f87fb7e2ee2efa
03546fefe980a6f5b
024dcc9c6bdf73256
0fff75d13ea2bcff8
0fc4a4136e0180ef9
0fed94f22d6a3f9dd
058592bc0cd4a5f3e
10acf1ccdbcb91e68
08fab7f0917f9e6d0
043503c572f1bf50f
039fabe0663bf0cfd
0070ddde8e4bfbbd9
0a5954004cc013cda
0231d6925f361570f
070f8e81559f72215
0d0a20c1303df2526
0c8e47ff641e606a7
03138022db11857f2
0bfd23023ab394b94
0f3aa79c9036c5f3b
074523800f643164c
018a5f6f04ece6519
0093a2f3fdb0408ed
1b2c537dbee005c91
07f91cfc61417e0d3
0e43fc6023c4232df
03732377f0c74fdb9
00210fd4b8043c115
0efde0fb70ebdfd3b
0fefab5952afb05fa
0887f84dcc233bb4a
0439a0cb3e14b1b0d
05f1880f0bf4293dd
0805fedc5a81a0b49
0801a35ab17b4e91c
07f80c28e49bbdcec
0071180d2c715ee27
00e3ad5fdec25e031
0dd18d9d1be551404
14101301efcf3bdd0
011d6d8e4d1e206c3
01860476555c8ad46
0d700e7e8deaf44ec
016d6291a2f1d62da
0c6ec34fdc621553a
02b444838320b9b0b
0362e475235d4da20
01fcccfdadde670b4
0fcfb1e18ffb8ceaa
0fe457f6b59320c24
0dc287f2bda77f237
035d9a9b3cf0ce0d7
05a2e2c4f7ffcc112
0c9f3faf2cfa7570c
0253067585805f4e9
1a0ef3ad7a91628d7
004f6d36c07199ab0
011d71ee816b71014
096c7cb04a1801423
0d52ad3f31a480d10
01400cc48167fdda2
0540648f65de9cee9
04aa910bf29e00e40
0d7f20b7feee0eca9
017d8b51133d891e5
00f3117f16e3713fb
00360c74e567fadf7
079e8570124f6b1ac
07aeb748b63f31f04
0088adcfcd8b50dd4
0f129102550fff2f0
1ce269a2e0e0a9ed8
04efc081c111f529c
0fa8021f257e1ad21
0cdcbbdfe0277f67f
03655bffdb1e12d08
06b7f3aed35fa66b0
010cf0ace49edc9c5
0d9e6b40e4bf3c131
04629d7e326033fd1
046f4de0019fc2ead
04d4c11903884cfe7
03d7f52c91df3ede1
0fa0ac8130b78429d
002cbc1eb16cadad2
01832caf455344215
04ef00ab62894d5d5
13b7407cdf05242f1
0efdff4db1313da49
008eaa8f75eec6bce
056cfc852deedc744
0fef6ccb5aebadcd0
0ad5d4706dd20fb0a
00e1a293e262f79f0
019d2bd324fe6550a
00501303c80cc0e6e
0e890a0c361f9f322
0d04b2d10bbcb7fb2
0e17f7f2bdd422b00
038115575fc7ffb3e
00fe4beff23f9789a
0f1dada5400f7fa43
0e705f2dfd3b66fdb
100294d31d943ba2d
0807f00fe0d960ece
0807f00dc2e23d2fa
0807f00230d32dedd
0807f007db6ece0b5
0807f00d8b64f5240
0807f00acf50dfa5b
0807f00e14036b470
0807f00e10814232d
0807f0004e880ceb9
0807f00e0937f2366
0807f00ec9d7f7f7f
0807f00b7098ce644
0807f00effabe8e0d
0807f00bffc33e33a
0807f00fdd12a0809
1807f000880234608
30000000000010001
30000000000000402
30000000000000602
00000000000000011
00000000000000017
00000000000000013
000000000000000fd
00000000000000027
000000000000000fd
000000000000000ba
00000000000000011
00000000000000018
0000000000000002e
000000000000000da
0000000000000002a
00000000000000012
000000000000000da
000000000000000ca
10000000000000013
000000000000000a4
00000000000000010
000000000000000f5
00000000000000020
0000000000000001b
00000000000000016
000000000000000f6
000000000000000f9
00000000000000040
000000000000000be
000000000000000fd
0000000000000001b
00000000000000028
00000000000000098
0000000000000001b
100000000000000f1
000000000000000e4
0000000000000001c
000000000000000bc
00000000000000031
000000000000000ef
000000000000000fa
000000000000000d9
000000000000000f2
00000000000000041
000000000000000c1
0000000000000006d
000000000000000f2
000000000000000f3
000000000000000a1
0000000000000001e
1000000000000005b
000000000000000bb
00000000000000042
000000000000000d7
00000000000000070
00000000000000029
00000000000000029
000000000000000d9
00000000000000080
000000000000000d3
000000000000000e5
00000000000000045
0000000000000001c
0000000000000004b
000000000000000eb
0000000000000009c
10000000000000015
30000000000010001
30000000000000402
30000000000001002
30000000000001802
30000000000001002
30000000000001802
30000000000001002
30000000000000102
30000000000000102
30000000000000102
30000000000000102
30000000000000102
30000000000000102
30000000000000502
30000000000000f03
30000000000000403
0ebee2c014a1d2aed
0e3ce5d0a000a5afd
0e1cc2511310e3be1
1e4de313b1efd36f6
0193e24f54044242d
03b3f6ff53d145420
03f2d19e97931361a
11f557253541c3b77
30000000000030001
30000000000000502
000d0f210f0f1eded
009ed071edeffdb17
0f0130b0be3f7e823
1f8da0112e1f9eafa
0012afff869484251
0305d3c0b567f235b
01d517f02341b2646
1e45432f4471f3644
300000000000f0001
0f3f0dd1dfb221207
0f3dee80a0d1e0a09
0ecf2e30ff2152005
1f9e5f10813160909
02a612d141537f5fb
00458fc012f5b14a4
03d0e48f20157e6ee
12947421c30470dd4
02c0222dd463b2b4f
02f5821167f30fc53
05b1dd92541cff90a
1f229f21662de1cfc
300000000000f0001
30000000000001002
