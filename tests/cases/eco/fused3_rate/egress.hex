0f30a1ae51d09edf7
0051c19f0120cf705
0031a19f91a070009
0062616ff170c0ff9
00d1e1af4170df204
0071f14f6220a05ff
000301ae3140af80b
1032126101a0bf902
0e4030ff31df4ebff
0112dfc18030bf805
0060f16263e19f80a
02036f8264c1ffaff
0fb3f191f0b0bfe04
0170ff01618140102
00226010d1d0fe603
10318140543160002
0e60312f322f5eafe
0170f1b1d301dfe07
02d2e1222fd613b12
0294621411d44ed71
03d13534a19184836
0442cea4658450c34
034271c043f7f443c
121246c5d3567d772
0e20420f425f2eb05
0031a0f3f15210809
03b050c6018464c36
0201d455beb29fed9
01f0e185b365b222d
025f21c68fa4a1c02
034345d1b2b540403
126634b752c3e50ee
0e00323f525f4eb02
015ed2c58f1d8070a
06936e43f657f1bff
003fc03fb4c1df719
0501544304446001b
01f463c603e3c4521
0151801721f091c29
13d3f15f87f1b1f15
0e10518f526f4eaff
0f6ea0b5ad1180f0a
0772cfd62386b2028
01b407ff64e542722
02129291139443cff
0240b603c790f657a
04f3816303e445415
1483e0a35606c7224
0e70611f421f4eafd
003071a3507eb0ff5
0222211344f383631
0372b600b3e4c3f67
0365d0049527ff756
036383b494b414013
0fe0b4c7f30385547
15332df48777f1933
0ef110cf31cf7ea01
0191ff31c12310801
01f0941374110042d
01f722f5a4879103e
04853553f5777477f
00d7f3f157477623d
0331359653b244af3
135640c4408401a39
0f50e0af31f00eb04
0163d151b6447ff19
0f5472f0a152850fe
01668354efe221145
06f0206536f5f6225
031613218214d1411
0fd2214506922544f
1f01d0e3bf6093f50
0eb1112f31dfbeb03
00532090836361b19
006381645511c2a08
01614163a04fc1505
0613604532948040c
0f2ff4ff4452e1f0f
0212d190a4137590f
1134b481f7f463e40
0f61009f31e05e9fe
0f6154a0e0e160b25
0583e0f414d7f2130
03b320a04466d3f08
0344019054444fd2c
03033091d6367232c
0f71d40665819f161
14e183d42382d4e16
0f00e09f21afce9f7
001164b0d35e0090d
06710c86af26ff950
0424a4b0965550c2a
0fd2a29014d01e32c
011514c2144fa1f25
0fc0944111d0a1bfe
15318257a0b7f0e34
0f91909f1180bea00
0183050fc43233123
07f223a43097f2d26
0237144ed3c1f7a1f
02b3b053a48545319
00b3c141c114a0af6
04b06073d3921324a
11631225222231331
0fd0d08f11b04e8f6
0153a451f48431924
05d1e2745fb552077
033087f723164567f
01909f261225a173f
0444841596d592d23
04c2e211a49653c17
104192e2f44021e1e
0f72015f22006ec0c
0264810094937473f
03b11666e1c2e1618
05832ef7f2b692b11
035170c2bfc21da34
02922e64e362f26cf
0133e343559690e42
13c231223553938ea
0f8050cf41ffbebfa
0102637444b47fc22
0143636f8614c5a3d
027556a60293a7f7f
03f62480d32462af2
004401d234b434746
0041b24334c065163
15e653c4669572b71
0f61013f4300be8fe
00530f1042c1c2904
01d223839233fcf19
01c260e7324555718
031234b237f2a1845
05728493322760331
03b252c4557496014
1323d2762277f1b15
0ef1019f422f5ec08
03b5c12ff43613200
01d250f137f2c2b29
012142b17761d3029
046662d7f594a2c7f
0183c4d4a0e33411b
0635f56691b583b7f
1645f3f4c7f1d515a
0f50b1ff428f7ec02
05056312a567e042a
0275e061f4739293a
0fc4057624815f842
06457404f3f6d7f2e
002174a1d653b1b79
04101eb7de57f1c4a
14b246a546475412d
0e40518f72000eaf7
0355932273a2d0f26
0344f771a403a4447
039184b5c1d7f1bca
0236c62473c70555d
03479343832447f26
04329332f511ef972
1403e3e5d464f3c61
0ea0b09f31e00ea00
0130c24185e0d050f
0581be97f284e3b2d
01b4150207f28097f
025664a253b193240
02733337f7a452837
03e26290636196ef6
104496b1656192676
0f70d0af32106e9fb
00a39fe1a2b301c08
04b1b18536a351f7f
07a33462c7f413179
0323f67607f40241c
0626c493a1d7f4359
04c5061ec4a6d5f4c
13a2a2d3b6b0543f9
0e70c1cf421f4eb05
01c350308562538fe
029151f22630a2910
0477f354e597c1f13
0227f28334f705668
0e21c6f0a52022d1f
0354d2d42612c657f
1351d57257c7f451d
0e2041df426f2eb03
0252300441a34f013
00e0f2634201f1e05
018163572f1f96a37
0656f47465b585337
0110a4700593a33c7
02c17ea49fd423cfc
11f0c25144430f61b
30000000000070001
04405f1d3d8cd3f6c
03611310df7ca235c
02b2179d5cc226061
1392151c200031c4b
029023708fcd41b50
06822fc071b494126
00c732f230de74dff
1ff7f6b04171867c6
019e6591a27040d60
0191b4beefb1d2b2c
0331b65f031652210
1f94148ed1b442e13
024e9250cf7d0324c
0fd4434f8383b32eb
07d57787129305e1e
1ed4025ff303858d3
037e5350bfe27125d
0196a1e084e5e68f2
01e485005263a7ecd
1204178232c435522
02de415150ffb2f5f
010101d2a46fa210b
03f147d0b6f273700
1052662453c5910ff
03cfc5f2b05e83559
03a2161cf1d1a661d
04d09550123311130
12f3f3101212b4dfa
039dd5a2e0d132f58
03e46281a402a5fd5
0035116034e287fe2
12a68553611520302
02eed2933140e2858
01d327ffa21286b01
0e13d38f43a6662f6
1330861173e3b2c1a
02eea5002250c2777
026237f4c224f243f
01578e91024505b16
1dc3e2e2c407f59e9
041de132ef1d3eb62
0df18311338ec441a
0101f121a611a19da
11931541918191916
043e902f3e8d1f666
01e22671cea06283b
02a582e0d40473003
14a175ae91c1ef424
30000000000070001
0e806041ae702f3f0
0f11dfe15e5faf5eb
0ee0d0127001b02fa
0f4121628effc0505
0fc1d1326edfef4eb
0eb0a0025fa2500f7
0fa251021e103f8fa
1f210151b0d0d00fa
0f409f920f708f8ed
01430fb190a01fdec
01d331726d23cf004
006212c2af335f92e
01f4211471a402c08
03f351766e72d051b
0190a163e0e3cf816
1fe3521420426180e
010190b1edd16ebea
0fe281f24e051eb03
02241525ff85c28fd
018f6085ff3422b17
0063a2a2ef054dd29
0223c0f63d06fde11
021214b67f152fc0f
1242c065adb4e11f3
012082d29d30ddfe2
01f290b30e914fde7
0ff335c3cff1e3c30
0162c3b71d462ebe7
0fb22fd3de465450c
03314e83a257c1af4
00bf6177609591900
1321e0134247fe9fc
0f607fc23fbfffbf3
0fff7fa3705f4140e
04521734a3df00a17
01c2a590015001122
04006e93aea23170b
02b454f4a1a333be8
042fc1e36de60fc0f
14713ef4dd75bd804
0f61d0d08d503f8e8
0d3093e28322d3908
0fc021b18684d421b
0ff4c51447fff31ef
0104821513a053ffe
0122a4032274322c6
0155d7f52172f5220
10e0fc125f5130b2f
0ff2e122bdf07eee4
041300417c269cdfc
0eb21432dc77e0b4a
0f40d175bd47ff73f
03c2259241338e0fd
03613362603192121
03d2c0e2c63fe03f9
101307f72121568e6
0ff0a2a1bd9f7e7f6
0085e104c3afaf5b3
02d57134af86b6301
0f0133434251c59e2
02c337f4731252630
0f1132a333c47322c
0046030fd341f62f3
123201b5244212d3d
0f30a1a1ffa07f3eb
01d0b112c270803f1
022453b36f8110e0a
0c53d60f47f215815
01a387f5ded34df06
015ff670549185e28
0f7245538621bfe2a
11f3d2875443378f8
0fa03181ef0f30f0d
0f1321f1440ff10ec
0d1363d23620b3c27
05658246823461736
0f111424e08f32034
03166353529473930
0deea1f52263b2e4c
1ed463800fd313b17
0f2121921f1010e0a
006235e32050b0dff
0143b2110d529f0f5
013202f43aa5c2764
0faf9585a072e3efb
0564f3545db4effd8
011324259d67f7f52
1116b56573f014b48
0f51012150afa1a09
0eb22481e28ed2cda
031363b3136150900
0fb2a143d282e72c5
003056223092a49dd
066700d51df3d3b0f
0fa441a40453965fd
1ecda7f02720f6bfa
0f71a0308e900010d
0dbfa0f0b40ee5906
0033e51210dfe1803
0060ef80ee519442c
00328282a5526f2e9
03b32fb592939e130
01946575d210d6d3e
1e81737e2334a2b4a
0071d0b1ad426e1ed
0f619f81cf24b2910
028e70e4924f4201f
02f27471c062728cb
0173e3d5dd66cf741
0edeaff5b24554c1d
0051a2b5e41f51be2
1fb46490f273353ca
033100822d520dadf
0f7334b2ad2413e03
0ee2e2d42f23e07f8
03325124efa29b4f8
020290b4ac84f1113
01e2f7b44d71d6b40
0da041826f3180100
106093c630613edf7
00616202deafee5ed
00806113c12fc1be5
036124636071b0f08
057232e47c0370c13
0eee90c3311287f20
0e634254a7fdb57be
02c7f4929391a5841
1df2a010e2625211f
0f41b000cd9f9f4ec
0ee0b47193e035809
0052e125121f214c9
006474a22072f5df3
0e94b2e13250c4c0f
0d2182f0a6e062b2e
03d6e4b340e2d25f6
108f313420a0e6c0e
0ee070422ddffebe6
0f31d010d0a063212
01a1637f33ee13cf7
00649792c22cc1c51
01f443bee4e4d3e24
01e257f522436551d
0173c7f5407050e3e
1301266f009ff29f8
0f209fc25faf9f4f5
0021d0f2408260d03
0d5375610400f642f
04218432d330154fd
01b7f4b7af32efa38
00a11eb60e64e163c
005011b35393175e1
1e3386a2c553a27ef
0f718f804cd11e6e7
00c20013de72908f0
0e5f053301d712f2b
05727561fe57ffc2a
070151d53e05afed9
019fc7f59043c563b
0033a60f7c3104d15
11eefef31ee66e329
00c180717d800e3e3
02531ed2fca5411e2
03506e427a361ee05
03c1c32260f3b001c
0033b3b47173e3b58
0dbfbd81f3a014703
00b721c253a1af915
1002f1317f8254000
0fdfd1b1de8f2edf5
0233c086a320ee1d2
03d27fa3e176a16fb
00619052326602e45
01c4c0e520941dbf7
0051420ff2b28641d
00b174f193ffa57f9
15c624778eb0bf202
0f10f0929e116f1ed
00b28f63d1256dfe3
01f090453147f31ef
0e044422862377f12
02f68027f0b0dfcde
03c5f6313cc5d653e
0e9f429073f134424
1115ffc3c163ede14
016060d40e116e1ea
0432c1c44be40f8f2
042021863c8523110
0030afc43bb5ddf0f
0f2123c14463a3b11
0f7357f7d562c482a
00910042241581d42
1542608510f4dd3ea
30000000000070001
010e9f6ffeefdf4f9
00a0f0924f5faf70c
038fefb07f1f5fc09
02919014af81afd1a
02bd5f50fef02edfe
0250a041cf809040b
02e00f730f000fc23
122d8f729f202f506
024e5070def0ffe00
0170336382bea1e24
03a4613370f1e1526
03100285312f33c21
021f60f43e91e1bfb
013131a531b054024
03d52391130f83844
159c90073d5ef3359
014dffe1fef0afb03
04e0f414f24e8474b
0631278341fda0e1f
07f264411fc3f4630
0f00c110c01fd0ef9
0255c6c57333c2539
0576c7f0123f9e618
17f11400dff324b2a
037ed0425ff0700f2
04a031e334b064a12
06ab80a5f071734fd
039574a3b202c0fef
024db006b0e3e120c
05a2f762f692c3f22
03ce63568221d2425
125372c27212e180e
017f6210df7f7faed
038300f3b32340d15
047f3071dfd3b0717
03b0d0b6a155e3c02
0e5090f632611f634
00617281b0f10ed2e
02e0246f302094967
10322385cf32208ff
02deb0c12ef1dfbf3
0173d39520b041a0e
013131a23332f1637
0382a1e1806043b3f
00b3b351f08ea075a
01b64552336e31541
07f123426f6095219
1fde8fb3029de1805
028ddf50aecfafdec
04a4723360c043426
014186a7f40e2262e
05c0d591243f3132a
07fe93b461519512f
0720d564e10143731
07477747f302c2a34
1e7170c7f07fc04ef
025f51012eb04ffee
06c3b51251dfefe22
063bb165311ed321b
0372d342d18572d09
0ea25ea5c29061643
024052c6ffb12df03
074242051552b554a
110f0017f28172c37
03ce9161402f6fff1
0640e2b2311242423
020151a634d3e340e
02b6030474ae42551
05b504a7f0509071f
04222532c58e85525
07c45532fef1e1c2e
1f4e7f55c11f4fb32
005e10004f515f9ff
0271e3c2d311d1515
04d684c6830f50e59
051c65031196134fd
0fe43393606f06f3b
0534e3f56322d2744
07b292e0b51fc0458
147eb252f14ed2631
02dde0222eff6fcf8
041292c3a4dee182e
03d1d2b0139652119
0045d29690f2c00ff
02a3b157f2620ff2d
0171b4c6e19f41a3f
04f72741229f82e7f
17f4e0e27f63f2346
032f61911eef7fcf0
0310723202102141d
07fd72d34e6200f04
01e6148423f0b2452
06719754354206f6b
02bb7174a26d90b16
033616c412e200451
1615d7f405ff94747
01ae5fc03eb0702f1
03f13372c140ee919
0091b1324ef2a3f35
0397a607f22edde38
03b5a66351af40f37
04207fb40051f3d41
011ea507f7ff9293e
17a535e292d131f18
046f02316f9f0f9f8
0180f1f4fef232c2d
03f64286738410f13
06c1e7f5541ec113f
07134634c31202e5c
0424f5240f8222d09
02813293813fa2d29
13d022a10ed4622d7
034eb0b19f608fffa
03d242d2f290f411f
04feb384107025e66
02254513f25fa1d05
05049793000431328
0231c254df8190ef8
057261c5e2b3c1744
11011253b0214fe23
01adf160aeff5f8ed
03912122b2af21621
06a236447f8e8244e
04f0c537ff3161933
04126324f3d103411
0261f214a1ffc2b17
0316f6ef46dee5b73
17ff33c2ee8f23a22
027e50d06ed06fef6
01510271c18f40509
01cec3340e61e0be5
012270c070d0e506a
06d2d273c1de6ee37
032c7ff5509f42848
035313d4542f0e222
1470e2f0829341404
022e9110ff8f2f7f9
03c003b5b0bfa160e
06b0a2a161e2c182b
00d2d6f7f25310e09
04f6d6a0938ec5b73
01c74212d0723492c
0384330fd1bf9004b
1370c1f3708174c14
023dcfc19f40bfdfa
0200d2c282ff33232
04bdc1546fe243f17
00835497742e2201e
07f295e713f26441b
04ec62b7437d73816
05d38517f495b4c10
17238561216255702
025eb041af7fffef3
05aff2423260a4a1f
02a5f0f7c0436262a
0e32203141ff5171b
013493613282403fe
01024f17fe1302d1e
00c2324262a4c522d
1222e1065054afdf1
01bee1413fbf7f6ef
05efa1901051520fb
00704176b15e1475b
062fe5c5324ea3c43
06607487f10f30241
03d0f5d67122a590e
02458277a0d2111fb
1180e4174f71a211b
015e1f7f8f208f6eb
03e50314e03111b1f
0281b04335eddf456
0fa19201df5f4fafd
01909163ffd244804
023111c33090f1b01
0441f497f3c375314
12e2e5246244b5035
021ee0b16e00606f0
03260513b47e5f23a
067d91e2915162433
03c15217e0817072b
0412743482d070207
0f82a101f044e1d05
0123b20614b202754
15f1f10f223337517
04ff52a0804f2fdf3
067ff3b4025291a29
04d1f1b61fb5a6ae1
020604d7f4c16de18
039ed141535155a24
0b76a6c393e09e8f2
02a7f62102ffe2f56
14e11167fdd4004ef
30000000000070001
