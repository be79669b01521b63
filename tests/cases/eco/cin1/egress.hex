051ce000000000000
073af000000000000
0458d000000000000
0afbb000000000000
03e51000000000000
028c2000000000000
0ced8000000000000
06132000000000000
07f9f000000000000
03a81000000000000
064c6000000000000
0dd9c000000000000
0c423000000000000
04a3c000000000000
0f8b6000000000000
19608000000000000
09d1273af32000000
0d463458d51000000
0302cafbb73000000
079d03e5145000000
0358728c2af000000
010cbced83e000000
019f0613228000000
02ae77f9fce000000
0d8d63a8161000000
04c2864c67f000000
0d3b4dd9c3a000000
0ff2dc42364000000
068014a3cdd000000
05998f8b6c4000000
046a796084a000000
127ba946af8000000
076d0d463ee8d51ce
0008a302c9dbb73af
0b00079d0d451458d
05a50358730c2afbb
021a610cb79d83e51
087df19f0353228c2
088792ae7109fced8
0e578d8d619816132
08d1b4c282ac67f9f
08973d3b4d89c3a81
01977ff2d4c2364c6
09ce76801d33cdd9c
084645998ffb6c423
0677c46a768084a3c
0cc9927ba596af8b6
14934dbd9466c9608
0a0b2008a302c9d12
08d60b00076d0d463
033735a500087302c
0f4cd21a6b0cb79d0
0a60c87df5af03587
0285a887921e710cb
012d8e57887d619f0
0d5ee8d1b88282ae7
03c2b8973e5b4d8d6
09dc419778d2d4c28
032639ce78901d3b4
0ecce84641998ff2d
08314677c9ca76801
09f7dcc9984ba5998
0a961493467d946a7
16f57e8b7cc2527ba
056b88d604e0076d0
0dbaa3373a050008a
02f25f4cd8da6b000
07cd1a60c33df5a50
07b84285af47921a6
0c98512d8a67887df
0d837d5ee281b8879
0ca283c2b1273e578
003369dc4d5778d1b
034fd32633ce78973
0e2ccecce9d641977
0d31e8314327c9ce7
0522d9f7dec998464
00eaea9618334677c
045f26f579fb7cc99
14abb7991a9184934
06d7bdbaa4873a0b2
00c932f2556cd8d60
0c1f47cd1db0c3373
02f3f7b842f5af4cd
0ead1c9857cd8a60c
01216d8377bee285a
0e7eeca28c92b12d8
089190336d8c4d5ee
00b7734fdca633c2b
0a4f5e2cc03ce9dc4
0965cd31e34143263
0ae6a522de27decce
006520eaed3618314
05bfa45f252579f7d
08fa54abb0e91a961
1c77123b645876f57
0fdfb0c93852556b8
0d903c1f46dd1dbaa
014272f3f0c842f25
0c0ecead1c1857cd1
0c34012162f377b84
0743de7eeea28c985
0158c89191236d837
017eb0b77e7fdca28
09ee9a4f589cc0336
04162965c0b1e34fd
0bfbfae6aa42de2cc
05141065296aed31e
0b8af5bfaaef2522d
031488fa506bb0eae
0e9cfc7715bb645f2
1df17ec398fdd4abb
03aa7d90305f46d7b
01cc61427fd3f0c93
06be4c0ecd9d1c1f4
04d95c34014162f3f
070b3743dc0eeead1
05590158cc3191216
00cab17eb7477e7ee
003f49ee915f58919
06afd4162175c0b77
07996bfbf9e6aa4f5
01f8751414152965c
0c6e1b8afbffaae6a
00e3a314851a50652
008f2e9cfb8715bfa
0c7f8df1731398fa5
1a4397321e914c771
0c98f1cc65927fdfb
0d4376be43aecd903
01c2c4d951c401427
063e470b36b3dc0ec
01d9d55904d8cc340
082e30cab70eb743d
00b7e03f455e9158c
00bf56afd0c6217eb
003f5799603bf9ee9
027fd1f876a414162
085d9c6e179afbfbf
0e87b0e3a1f485141
0c31808f2c6cfb8af
01d3dc7f80e173148
0b1e3a4390821e9cf
1164fbf5cc78ddf17
04ed8d43771e43aa7
056b21c2cc9951cc6
0d4aa63e4d4b36be4
0032c1d9d1c904d95
0c1fd82e363ab70b3
08e3f0b7e1df45590
0cf720bf582fd0cab
0f53103f50b9603f4
0df0b27fd0b876afd
0e72185d903e17996
0ec19e87b273a1f87
08714c31885f2c6e1
07e791d3de8f80e3a
08f82b1e3c33908f2
05171164f1d5cc7f8
171afbfeab141a439
0d6ee56b2282cc98f
0ac2ad4aa4ee4d437
03054032c569d1c2c
040d0c1fdd4e363e4
033c08e3f037e1d9d
043cdcf72c1f582e3
084bdf5318ef50b7e
03c7cdf0bcffd0bf5
037c4e721f5d903f5
0b0c9ec19df7b27fd
0f9508714e71885d9
04c077e79ec3de87b
019b48f8287e3c318
029e751717e4f1d3d
0abd771af8feab1e3
11c55dd8f5141164f
01234ac2a12aa4ed8
081ee3054d62c56b2
06d7f40d0acfdd4aa
0bc9333c0303f032c
01f4443cd4072c1fd
034e184bd33318e3f
05dcc3c7c430bcf72
02ea337c48421f531
094d2b0c93c19df0b
03d6cf9503714e721
025c34c07b079ec19
09adb19b4f9828714
0ff6629e74c717e79
07901abd719af8f82
0b4871c55298f5171
17e4cd0e4ab2371af
0688781eecc54d6ee
048986d7f12d0ac2a
0b1b8bc9381c03054
0944f1f446dcd40d0
0186c34e1bcbd33c0
0eee85dcc1f7c43cd
096122ea334c484bd
0236a94d25dc93c7c
041dd3d6c2e5037c4
00ebf25c39407b0c9
03cf29adb3db4f950
011c4ff6625e74c07
072ef79019ad719b4
0f18eb487ff5529e7
0620f7e4c79e4abd7
1509ec582b4301c55
0afe54898797f1234
0bb51b1b8689381ee
0f945944f48446d7f
0e907186cb1e1bc93
0eb17eee894cc1f44
01315961218a334e1
0ebed236aeed25dcc
0211541dd966c2ea3
076df0ebf23c394d2
0eb8a3cf241db3d6c
0921511c40e6625c3
03e6e72ef3c019adb
0fcc2f18e1187ff66
0e804620f724c7901
0ba18509ef182b487
1964686b0623b7e4c
0d363bb511bb86887
03f2df945af4f4898
03bc1e907bb6cb1b8
0a1c5eb17f9e8944f
01a5f1315e912186c
0c0e6ebedeb6aeee8
04540211513dd9612
0cdbb76dfebbf236a
0e333eb8a21f241dd
0e21d921576c40ebf
0b21e3e6eebef3cf2
0274efcc2928e11c4
0e7d9e8043e0f72ef
01119ba18fc9ef18e
098ef9646e8b0620f
144687a6aba7a509e
00de23f2d9d45afe5
0b0f33bc1d307bb51
07650a1c53f17f945
08a8a1a5f3b15e907
0ab76c0e6a1edeb17
0f75545401a151315
07409cdbbc0dfebed
0128ce333458a2115
016eee21dcd1576df
008eab21ee36eeb8a
0eff8274ee2c29215
03611e7d9b2043e6e
079ca11192718fcc2
0048798efe746e804
06cfc4468116aba18
115946abc98869646
08fa4b0f31ec1d363
03d7176500dc53f2d
0e4c38a8ab05f3bc1
0811cab7676e6a1c5
0f07ff7558a401a5f
0a0107409abbbc0e6
0fe60128cf7334540
0760216ee741dcdbb
0e88a08ea121ee333
0db18eff8164ee21d
00025361108d9b21e
0040079caef19274e
07bfc048736efe7d9
07d856cfc79681119
09583159404bc98ef
1256b2eeb6c964468
077523d715c500de2
06b89e4c38f8ab0f3
0ef95811c3d767650
0f111f07fe4558a8a
0eb0fa0108109ab76
02e15fe60f08cf755
034d27602a0ee7409
002cce88afeea128c
0bcfedb1876f816ee
054440025e81108ea
033ac0400dbcaeff8
065cd7bfc00873611
0ba9b7d8504fc79ca
0f94695837b940487
02907256b7deb6cfc
186d71ddb95d21594
0b7e66b89aec38fa4
07949ef95771c3d71
0aa87f1116b7fe4c3
0ea56eb0fef10811c
09e162e15f160f07f
0596234d2eb02a010
026a702cc2e8afe60
0c3dabcfe34187602
02a3d54440225e88a
089d633acbc00db18
0f17765cd54fc0025
0d30fba9b33850400
05a2df94665837bfc
0dfa62907ba6b7d85
0592186d7f9db9583
149a7797a29e3256b
002db79491a957752
0f3feaa87b7116b89
0420dea56790fef95
0ddbe9e16aa15f111
0df235962ead2eb0f
09c2126a79ecc2e15
0a264c3da59fe34d2
0ee5e2a3d264402cc
0ee1289d6c3acbcfe
06412f1772acd5444
0e09cd30f899b33ac
05d205a2df14665cd
05ea3dfa6d307ba9b
018a259215ad7f946
07fe849a7df7a2907
12e8070b7598786d7
02bfef3fe2587b7e6
0e8d5420d02567949
0f018ddbef316aa87
08c10df234262ea56
0a6749c21dda79e16
0515aa264dfda5962
0d4afee5e9c3d26a7
06b2cee12a2d6c3da
008956412ee772a3d
079f8e09cee0f89d6
02c875d20642df177
039d45ea3e0a6d30f
004c718a25d215a2d
0eafc7fe85ea7dfa6
068162e8018b75921
1de9889d27f9049a7
0b636e8d5020d02db
0994af0182bbef3fe
059678c10e823420d
093a7a674f021ddbe
0b36d515a8c64df23
0c44dd4afa65e9c21
0443c6b2c5112a264
0efbc0895d412ee5e
07f1179f86b9cee12
065812c8708206412
0449b39d479a3e09c
0ebbc04c72ca25d20
04a15eafc39e85ea3
09fb66816048018a2
0fc61de98ead27fe8
1d3044e2268772e80
08af2994aca182bfe
0dd765967b610e8d5
0c12393a79974f018
05c3fb36d595a8c10
0e7a4c44d93afa674
03c19443cb32c515a
066c4efbcc495d4af
0229a7f1144f86b2c
0d0de6581ef870895
04930449b7fd479f8
0ebb7ebbc65c72c87
058154a1544fc39d4
0a4a89fb6eb1604c7
04f5cfc614a98eafc
0a6b1d3049f226816
1425a3d2dfcb2de98
02230dd760e67b636
00adec1238aa7994a
05cf65c3fdd6d5967
065a4e7a4c14d93a7
0c69b3c195c3cb36d
0173a66c4e7bcc44d
0bde9229a3c11443c
0d943d0de6681efbc
040274930229b7f11
0c8c0ebb7d0bc6581
02f3858154915449b
0f5d1a4a8ebb6ebbc
0b50b4f5c58614a15
0954ba6b1a4049fb6
0856b425a4f2dfc61
1d17b7abea6c3d304
30000000000010001
