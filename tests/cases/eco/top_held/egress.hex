07f39393939393939
02314141414141414
0fc2b2b2b2b2b2b2b
04635353535353535
03f2d2d2d2d2d2d2d
0ce2b2b2b2b2b2b2b
0260d0d0d0d0d0d0d
13a2c2c2c2c2c2c2c
30000000000010001
0e437373737373737
00e26262626262626
04514141414141414
05132323232323232
04f38383838383838
03b29292929292929
04c25252525252525
14017171717171717
30000000000000001
03a0c0c0c0c0c0c0c
07f00000000000000
02036363636363636
0d22c2c2c2c2c2c2c
05118181818181818
0571d1d1d1d1d1d1d
06332323232323232
15041414141414141
30000000000010001
0e12e2e2e2e2e2e2e
0230f0f0f0f0f0f0f
05809090909090909
01b29292929292929
06346464646464646
0360a0a0a0a0a0a0a
03a1a1a1a1a1a1a1a
15a0a0a0a0a0a0a0a
30000000000000001
05e24242424242424
0644e4e4e4e4e4e4e
07f08080808080808
0503f3f3f3f3f3f3f
0501f1f1f1f1f1f1f
04c0d0d0d0d0d0d0d
04613131313131313
15826262626262626
30000000000010001
05c4c4c4c4c4c4c4c
01336363636363636
06455555555555555
05427272727272727
0581d1d1d1d1d1d1d
06217171717171717
02417171717171717
12312121212121212
30000000000000001
03827272727272727
0624c4c4c4c4c4c4c
01811111111111111
07f21212121212121
03a2c2c2c2c2c2c2c
0f029292929292929
01e0e0e0e0e0e0e0e
13a08080808080808
30000000000010001
02c3e3e3e3e3e3e3e
05f35353535353535
00048484848484848
05b26262626262626
04229292929292929
0400f0f0f0f0f0f0f
05659595959595959
16336363636363636
30000000000000001
059fdfdfdfdfdfdfd
02314141414141414
0572f2f2f2f2f2f2f
0ea37373737373737
07f1e1e1e1e1e1e1e
0364a4a4a4a4a4a4a
04d31313131313131
14548484848484848
30000000000010001
05c17171717171717
05455555555555555
0422f2f2f2f2f2f2f
00e20202020202020
0412d2d2d2d2d2d2d
0ee14141414141414
0360a0a0a0a0a0a0a
13416161616161616
30000000000000001
03624242424242424
03e4e4e4e4e4e4e4e
06429292929292929
01e22222222222222
04f24242424242424
07f4e4e4e4e4e4e4e
05effffffffffffff
15023232323232323
30000000000010001
05d29292929292929
06256565656565656
05d0d0d0d0d0d0d0d
0470b0b0b0b0b0b0b
03f2a2a2a2a2a2a2a
04607070707070707
03b40404040404040
12a11111111111111
30000000000000001
