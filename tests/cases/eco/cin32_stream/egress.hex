0230cdb07d8220fe7
0e3ef1fcd01e70804
0110610e30f083c0b
01a08f211b0052d0a
0272404d7110e1017
0d802f057453be105
0a211f95813e0bef2
0fed8eaf407e0210a
0d307ed47199c0a00
007211a24edd83dec
0db1a282300080611
00b0e0ed2e9edf413
0fcfa02fd1c0fe158
0f20cf757e112dc29
0ee0de5fabdeb350a
140f5c8f91934c823
0eb2fdb0218ed2a08
0f8fbf893c76408f0
0d21a49e6c64dcc10
00bf7453b06cde226
0150c6d090b5c020f
0bcff31f1bbcdcf0c
0191fff52e3abe45a
02ff9dec11308ceec
0f906eeb2ffe71027
00542226184a7e82b
0c3d5264e06d9e53b
0f9f5e7bdd81610e3
00d094105e34bb6ed
0991c3432e619ea04
0adde2f1501163333
15d014125c83bd0b6
0c909184b32268016
0b3352019b8eb08dc
00d4b389a1eff25ea
0202737e2f2c83227
005c2f0c7e910de00
00a3de106e080bff1
010b50a1ef420d4d0
07ff8061afa220035
09315c8d3e8147fec
0d348e9f8250e4211
0fab81c5fda0fec46
0f9316c1d4023beab
0b027113408070216
0dc21fd79ecd7056c
0bedfc60b3e2ed2c8
1cf18b3320a471dde
0f60e097fcff8b340
048f403d852e30e0e
0cb17a93709f79850
0e01ac425d9bc27df
0ce43d84c35e6b958
04425ee4714e9062a
0bb341c4763b8fa34
0f213b22ef203e417
0e5e86621c0234c2a
06efe0801db29e13c
072001aa1e74afd32
062a61ce2eff50745
0cc1e422418f2a7f9
096cde408c3bebc52
0e1e2b5e92af5ff40
1f9d81623184d80d9
0216c0a3e1c8420d1
0e31aa2eb562fc240
0ee13d73a46d5aba9
0ce27f5a266d1ffc9
050deff111a3ef90a
015bf35eee6f45001
009f6040f95d7fd29
0b74326d76d80ed0b
0e3e60919bffff92c
00eee3407e52980af
0eae67f1a183ade46
0b91ef1edb723f0fe
05ce6f3f944d31541
0ec192059b6e2d939
0a048e828e831442a
11b45ff5380df3f07
0d72b4911f72f0500
0b5805e0a0afdca13
0bbb82476dec6972b
02abf283e7f8f0626
082f08ac3abf3bad2
01ece3c05d5105321
01818622e4610103d
0c7041917f0ee2547
0ce0e1630dfcbf829
021463315d5ec2e9c
0d232e826a120bffd
01cd9b8d57110c817
0d47fa85c77a2e716
03f17e9c3094bf8fb
0f4f336797f5d5ed6
1f00fe61ef3051b3f
00d092ee49324e119
03210520de5eb1119
0b8514f44efef4dab
0f97fa938ee55d005
0d7103f35c607c5c0
0b9d01ef4f77f95db
080f3e31c161feff1
0d541b0d8caf03ae9
00f1829d213f3972f
03f07306fcb1133ca
00dcf195a6cc6e513
014f4e539246aaae6
0187fcf7ff299bfe0
0bdebfd539816c817
030de012c09d00b31
1bf0836c9ba4afcf5
04d0a1ae8fa1bf502
02cb5afea31b7fbfc
03754e0bd27f0cb2a
03de43174f0cd300b
0301f124fb7e8ffec
0f5f4baeadc04c813
0d71c28271214b90b
0282002446bd8fd73
0c442d85830c7dee9
0f5341b3107dc54e0
0c7a92bc9cbb91213
0b468cb7f3124ecf6
01213c922e6eb32f2
02deb061029550b2a
062032eef17f5c821
1dffbeed3c8de4713
0acd8ea0e984fc4fa
016e8f71b0309ac30
0af2dedec1c0bb20f
018fb103409e37129
0e7aff2d3b827854e
0e3e21c023a2ebb23
0a863d8eacdc21500
0a8d80279073333de
09dfae1490ade5440
02d290135ec9e0239
0e24629e8dce5cbfd
0f1cb22d4bf21340b
0c4ec491603f1647f
09ca0fd2e04ef4701
0492dcfe1b612da02
120e6ebb10094f707
07fac20f8c145f374
01db8b40908c8eaea
0ad04f8f280dadcf2
06007e1a631e7ff46
0fddd10169f240f0f
02b2b220fac26f54d
0b47ff8532cd04dbe
03320140dc1e50756
00109fd38cac359f3
0332315a8611044b6
0f661dbe0c2d030ef
0e315e6ec0ee1dffc
03bc4350a3715dcee
0287232b580fe0af9
0042c2d7ff0cbdeb7
11d46edd80829df03
004f60d6dc6ddf5f0
0ac041e37dec1de66
02f070aacc4f61ce6
04f5cb0661518cc0b
0171cb51fc6de8024
0f32ffccc803017f1
0a158fc3331ed3251
0fcbc4379663ff4c7
01aa8f741e509430f
02431b0b2cf53043a
0d6212ef793b810b2
007ea5624eef1280d
0e5f1df34c41203e3
02f495d014e061f26
0fcf843540e1ebdf4
13be80d0fd0f9e949
08bc9ea4d3dd00c5e
01cebf8e8e0080b3e
01b1cfdb4fcea9a46
0b3e762531be1d91c
0c6e902fe039a3236
019d0f5fa041d3d15
0ebbbc0f2c8c118aa
0ac1acedcec803628
0a22e0152572485c3
024093fde6d560eb0
03104ecf61011dfe2
0003d15cfef28db17
0d73def05aeb50b0a
0d00a112808a85cde
0ddfe52fe11078014
117fbf307ec0f694c
30000000000010001
