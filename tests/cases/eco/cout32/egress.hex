0e014fa05f41bb10b
0fc0403e5e614c008
0f30bf5f3dc12ba1d
0001af8f5ed11e202
00408090df811db1c
0e6fef6e7f022e722
0d822e4ddfa0bc916
0dd0e03dee1ebb3e5
0f204f409ca15d1eb
0fd1ce7f8040dc220
0ecff00e8f700c910
0e90af9f3f711e40b
0f41afcedd90dcf19
00908fc02e219d706
0e919f4edec14cd29
1dd140de5f8fccd10
0ce27fbe9e914f1f3
0ea011900f81721eb
0cc27232feb0cd65f
0150c3a14ee07221b
0de0ef6fbd5fce74e
0ca29f2e3db07ed22
0261f0b12ea19d8e2
0f335f5050a15b736
0d2311221f039f620
0fe441304dc33f305
0e51d0cfceff40020
016f61d2fe311d9ff
0e94df2350722c831
0ee251d1a0648d604
0c10e070af751d32f
1bb241ceef631cde2
0d0f2f925051c2526
025d20c12182af42b
0fad9de2e14161758
0e4e826c7f92d21e6
0e3b01fe7f72333f7
095d8363a0ee011bf
0f52d310120f4cfba
0202d80c0fd0f1017
0fe02e1fcf8f81543
01a1e4017f616c100
0e7f9d003da2c3608
016f41d0cde15e0e7
0fefc07082e3435da
00e2114d18128101c
011170f3321470a24
1f638d0120121fc0d
0e20a2218612e24f5
049191735a202d688
0dee8f6af3ed7554e
01614fd0ddd44e634
03ae6eb25dee1f701
0f815cf1c46fde26e
0e10707f2f639fc13
0c7fdfccced3c49f5
0e10b1ebaebbb0902
00e4aecd811bdd0ec
01718be42c8261415
07ef335f9fcdd1f21
0e81bf7dabd430950
0fcd3eae4c911654e
0d947db1127f7b656
180dd151030472cef
0f22505cf11ffe4b8
005efec08f13d55f3
0d5d6c180f0db4d35
0ae40e506d5fffaf2
04b47b9c00102100c
0232facf920f00bea
01fd2c60d0fff554f
00533cde30a301310
01727071034341ae3
022e3c40c022bff35
0e31709db0d00f5fa
010b8f1ff9a04271d
02a039c13217f3a10
0f93a920c3844f735
0222dd7f6ce5ad721
12cc0a1f6f72e03e7
0172cc501fefb1841
00d300be1be48e2f5
02f53a217df49122b
05d1bb9243f1bc725
0c550df135737efe8
0eff501e613601bed
0ecd5d7e9272ee52e
0bc1fcde22f640613
0df3c00f7043803e9
0f919dd2d4c1d2a48
03f16daaddd3b2115
0babbf03007e25515
0445efce9105aee45
0c5efd5ded8bdd91b
0c91df91e2ffafd3f
13d341f194f470011
087bcd3fb3b026349
0a13b11074049e41a
0a50eecf52cf43308
0d76cbabb29b558d4
0bfd92b15242d270f
04d0ff5c1f43468da
028f5bae204fe4450
0dc082c1f371af612
02fe6f3de100eef2b
0ef13e91f0fe1de0f
0f6d305361b2c20da
0f3d0cdf325f83726
02be2072b0c40ff14
0b9b702faf4e429d5
08000ebff2e136741
1fa1303e601e707e1
0c6f305f533be551c
0e0e705d6dd5b30ec
0e115ee1e5a077f38
036d208f3de045ae4
08edf430c45e54ef6
017eab723f63ce4f3
00f00e3c413481116
004d202d85109f6e4
0b73b12e12ad7e1a5
0c73dfce35cfb164c
03003db34cce0c530
01a2914edd6ed5424
0424c09042acca254
014020b3f10f4e146
0f9f0b51b55456035
1eb39015fe914c6f9
30000000000030001
