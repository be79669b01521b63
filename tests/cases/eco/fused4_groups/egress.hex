0fe17d42af1acf138
0ff1fd612f3c9f420
0f424d818eebddf1a
0081cd71cfdbcf62d
00515d80aeecefe1a
0fb06dc18eacb0336
01bf0de22e5d01647
0f9f5e409daddfd1c
00bf9dc2ceabd0c57
0ee10de12d9c8e809
00400dc26f4b60b53
018f2de22e4dc1837
0fff3d80edbdbff27
0fc07df2fe8bbf339
00a03d21ae4c50126
104eee115e9d2163d
0de01191140fe0ecf
0e502f9201c05e9db
0fa3900151ffb0cde
0f31413162003f3d0
0f704011c0e0bf3dc
0fe27041d06ff0ade
0dbae131a3312e3bd
0f20ef4210509efe9
0c9b71a144d10fdbb
0f635e9190317f2ec
0f41b290e1f0b32c1
0e5c2fc201919c8cd
0f2f8ff211414fccb
0e716050f271405cc
0f3f210191f0ffcca
1f50208220304f2df
0ed23ce2732df3330
0bc32ce1816e9f6f7
0e21ce62702c8fb17
0db27b1f217282d2b
0f81aef15040805f3
0bb11d10e0a0a06dc
0d04fa51133e5fee7
0b5f0de1726edfaf3
0b63e8b1d1cdff9df
0cbecf7391e01ff01
0cb19af01ed04f0dd
0de3ed60f5102efeb
0c6eec5f025ec12dc
0d118dff9201f2b1f
00217cd05040b28e8
1b706c7f2182c3708
0f7c7262932fd29ef
01b51d728cc14f2ff
0266635f409e6420a
024ff1e4cfdb60d15
01529d718f3eb13ff
0051c3e0931d14406
00705f03711e863f3
00a20f31dfbc02d11
01ff92c2509da7f04
01717de0e05b41c1d
0393d5d162ab271ef
00735f23203c62c1a
0497f3cfbc3e02c3c
01f4b420be3e51534
0253c0c1b01041d02
1f3182f33fdd92c01
0fc2ceafa4d18f9a9
007062d090d10c011
048282f023918e6eb
0041efdf7133c08ed
0d35221ef2ce5dd02
0143d4f2347e8d3b4
0a943f4ccf9dffb9c
0eb236d31280ebd1f
0fae00694cb061591
0e02f60014a10bb2a
009c506a22bf708da
0a24527ce0bf71f49
0321f5951010fdccc
05dfc0812385ce7bf
0bf59e8d430f0e5db
1f8244d460ff7eafe
0d7f4cd5f290c1504
0f94ad6d7f420d349
0d65bff010f0bf00b
0f0ffb959fee3e5f1
0021ab7edd42ed728
0d21d14e30f98da31
02fe1114df45d34f8
0bd3226aecbbad47f
028e11f5438091d1c
080344fcbbf0ebd4b
02456f02f3816f11b
02c0fd4fb80641713
0e34a8007d65e99e6
0df18fe1af7f5dace
01d4a9c4da766bd0b
1c34806d5a1bcf533
0058c4380eae412ff
035d96811042de91f
07f09160f1ff033fb
0d6cc2bf4a8bd2d01
0fcdffb0ab5dc5143
07f9f5424f3e91e01
009a13480c81301fe
0239f400e2b0ad9f9
0e5cc0694d3062533
0357f47270b3b8a92
07fa5691e0b3106ce
032b202c8ad6a3382
04b9f19bd2b2f414f
022c01380c0cb05f6
01bbce725a5086f6d
11b974709f6e84422
0451c2ddcdae3e62b
0e2cfe4aab48fbf5f
0cad3f33c2eec83a5
021f20dcdfefd20d3
04d031e05800c0aec
00eb1bc0530b295b8
007f53ffcec1efed3
028fcc93029d19f33
042dfdfcb9d1829d3
056f3b4fa578036f4
00d0a2aed29930da9
046146c0f578f13c6
0b2ba1bbfd51a80f9
0487fb6e6c3890bf8
07729e8f38028c8b2
13f13fef2e206acbf
300000000000f0001
0da22f9d7fefc45ff
0f516f9d4fb0c17fd
02a08fdd209d4000e
1e66b1be9c6893cc9
0d717ad2d350afa50
0f11de8f13d00e6ab
00923e529d6140df9
180faade25366f7f2
30000000000030001
