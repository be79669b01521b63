0f04c0bdb1226e6df
0be3b09021319f60e
0047f17d4381fddfd
0c23f00150f27151d
0d26616fa31243217
0ce31fbbf2c4302e1
0df2debc4061dfed7
1c93217d11a09d1dc
0f44b03fc43230edc
00617daf6f11c2fdc
0e23303b7ec2dc7b9
0d4f5ece097ff070a
0f951cc8a1c2ca4b2
0220701a1fae144f4
0ff7fed2031ec7f01
1c25525e97f25a409
01024182f2a0ff711
0d542e51c5f1c9d27
0f61f4e610c014101
0c4e2c22bfb02e54a
00eebd4262a06ebe2
0fe6abb230b3d35aa
07f419c22963c9dc1
118cd087c3bc66f24
031cbf4811f06e103
0eee1b2ecdce2160c
02f1efcc3fefba7c2
0eef3b4e3e7ea00fa
02c39a2212a14beee
0bcce2b2e3ecc1057
0ecd2410152b7807f
1f4e763009237063e
0c5be0ffdf9ca7405
01c08bc120d3127e0
0cfd2321652bf80e6
07f262c1746f31c2c
00d9feaf100e3f3db
0b5d462fd1bcfd118
07f2f25aefa13e1cc
1d4dedfe5a5cfe156
0f205b11a80677fe6
0a6b8d40f16bdc568
0def325306d2be17f
0ce07c51c41f5e02a
009df134909e5314c
0effc75457ffe737f
0e9c322fdf23fec3a
1b6c3d70e8023374b
30000000000030001
