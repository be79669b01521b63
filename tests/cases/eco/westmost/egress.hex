0f52c34fd37f4d411
0ee2617d73511dc24
0090525012c15d4e8
000130a051eecd10a
0e23516ed1505e300
0f9221af53d0acbfa
00505100a1a0fca0d
0f01925f622f4d406
0ef291af436e9d4fc
0da2622dc210bc80b
0032735e02be9cdee
0e21619dc28f6c81d
0082015d92809d2ee
003071ce2230fd91c
008090df824f2dcf3
1fd1623181bfad2fd
0e422330b4208e62f
0cb2b25e8571ac719
03a2b32012ff6edf4
0b2503cdd23ebcef6
01a0437fa3b09eff8
0000b11e4132fd62d
0f6292dde2824ede8
020f520ee15fee412
0051428ddd0f4dcf8
0ed2314ca1004de2a
036050dea1b1bcaf8
0f8ff20b602e7ca09
00a3624a00a10f20a
0db4f0ea35218c4ea
0400238ee4620dfe8
12cde22015a1d051b
0f120310a41f7e421
0ef3115f00bedea40
0d43ee3a20145c80a
042b80bdb39e0eadc
033f8feeb2612fa57
0d73a0aa22020e5fa
019fb2eb43932271c
016f1200a5204fcd6
0e8ee434a1b050514
0f51625011405334d
01c540a2b0a003613
0b9492a3094cd4022
01517da0fced71e25
00c45d03a160c0f04
01040f0da02201a07
111e0f0e26a5721e7
0eb0c361d3cfbd836
0b9262ee526f9fc3c
08053ffc71107b00c
02ef84931e0404839
0e03323f7368bdeda
0cf51ebfeb82142fb
0f01de7c1177f3544
074fafaef545910a3
00604e63ddf4e4bfa
0fd1010dac8f117d8
0ae091bf6e3301b0c
0d1220b052e3c11ee
0eebe4159ed042622
09455241b80c9f0bc
0d52b240f09182b38
1ea0e180b161ed8b1
0fd1a301b31f2f31e
0df0b08251ff5f7fe
0cf512300d3fe3049
0281cdafa205040f3
002fc0bf8dad108b3
0d3242afa00ef3e29
0c655ecb9fce00b05
0f93b1ced0a6310d1
0d51751031ef5eeb8
0b71b2ef842eaed1f
007dafcd42a2bf7d3
0300cfceb31303a09
0ded6350949fef4b6
0d1f51ec13be1e406
00ae0ffc9690e393c
14c03390e412921f2
0ee280d1c4901d619
0da06022546f6e6ea
0fd18271a370a3c2a
0eb170b56e5f8dbe1
093fb1022d9272f23
0eb36f1bf00bcf8ca
0e93a270601c53313
0cf29d4e12b11f605
0d12fe8f042633fbd
01bd340052ef62b47
00514ba9e0c0e1c1a
04908f29c5de9411c
058d1da13235808d9
0d60100050426176c
02ec727b92c071cef
1421fe53e1a6030c1
0df3d15123df2ba0b
0e506ef02520bf800
02cec0c1171f62af6
0f00b39081ae8113f
08b3e06d1a4f2fb1d
0e4df00f3e8bf19dc
0523a5e68d8ee48e3
0b53733d080bed2f2
0ddf30dcaaa4a0533
034c71230d80f350c
0ca3a112ce182e70c
0e40e1a0cc85958f8
01c36e630544930e5
0d128212326f22812
0003530fde41715c9
1ed1b37e1cffe1ee6
0e0302a0b46e9cc35
0e834f2ee6a05f13f
010213612411311e6
015de12dfe1e7f81c
0dbf4cbb93bd40549
0561b7d13870a53d0
0ed1227f300b8fc0c
020c844d73909221f
0e234f6cd5535097f
05717f1c75e584380
00b152f3f23f744ed
0eeea531d03153425
0fc160cf6ecde169e
09a3feb09f70050d4
0fe191aeb18070833
109acf7ef7f4d3643
0ec1f2f1856ecfa37
0f4441ee449d8d525
0ff10f5fbe540e234
0f1c2c7ab33490439
02a86c3c9f2343ed1
02940b24226184ad8
0a308e4e418184715
047212e323f5c602a
00c37d8d9e6b80ce5
00911d0edfc5e16f5
0e6c81bee4a2f01cb
0d95411e1210af9fe
0cbe1efd02eefbfe7
00eb3039f1ef9e241
00dfe09173a2a2c37
10bf0d118b92a16d4
0091e281f4de0f312
0ca331f1367fbc726
0d20615eb263ef749
0e50609363dd7602c
09a5425139be10d80
0a71d2d5ea0ce11de
0f3f44803a5864c24
00657e3bdd59e2117
0e42826d2e1d97fd2
0053226c92dfd2afd
037f7397fd74a4fdd
0c25dfbe0e3bb9d4d
0cefd52effe1de8ec
0ef06252e2a51641d
02b2a181e1add2cee
1d62fe1fedddcb10f
0e424352960ecc411
0ec0e180145cdba29
0d051efed3232201a
0ed12fee7261b218f
0e9ef1d611b29090a
0d3c70ae60206e24c
041f0361619df5f4c
01431e1cae4f90415
00c20f62809696b1f
02bf6f2bb21eef2ef
02641ee0c3f2e3be6
0be23f9ba52e60008
02b250c4622443f08
025301607e6bc40fa
0d9e9d800342d1c1a
1df2038f4fb2e07ed
0eb20221646f8cb10
0d7272607000bf443
0ff2bd3e336a8d3fb
027af1c2f02feef0f
09c02f21ecbe7f010
0b001e2dbede0178d
0f6e1e03bfdf72f0e
0ce3631f7bbfa10e9
09f6ffa018eb50b12
0020654eec4fefafa
00e1721eed1f1f1bd
0eae01ef53dfa250d
0e2dd2043f115f6da
0b04517f362a6e1f4
0ce1419c714f2fdf1
1dbe1a198707bfcf5
30000000000030001
