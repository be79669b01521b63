000000010edf8edf8
0000000fff801f801
0000000c5ff1eff1e
0000000f623052305
00000009cff32ff32
0000000bbd823d823
0000000c51f1e1f1e
00000004cd0dad0da
000000027d9edd9ed
0000000d61e151e15
0000000f7d105d105
0000000b414261426
000000027d4edd4ed
0000000471edd1edd
000000056e5d5e5d5
100000012e7f7e7f7
00000000b10131013
000000030e8fbe8fb
0000000cb2f232f23
0000000fee702e702
00000004affb9ffb9
0000000decc12cc12
00000005c01fa01fa
0000000b6cb07cb07
0000000d9fe44fe44
000000028f614f614
00000002512d012d0
0000000c3d04ed04e
00000001bacdfacdf
00000001e0e1e0e1e
0000000b836073607
10000002823082308
0000000080d150d15
0000000c9f9f6f9f6
00000004e42fa42fa
0000000e3c9dfc9df
00000000125fb25fb
00000002753e953e9
0000000fffd03fd03
0000000d13ff53ff5
000000017ba0cba0c
00000006410f610f6
0000000c82d3a2d3a
00000005c00ab00ab
00000009ef35df35d
0000000a41b5d1b5d
00000003908e908e9
100000046f0cbf0cb
00000000b4cd64cd6
0000000f6df15df15
0000000d616221622
000000006f9d3f9d3
0000000a2cf4ccf4c
000000008d7d6d7d6
00000009e39043904
000000000e6f3e6f3
0000000c9c80bc80b
00000000d371b371b
0000000fa48e048e0
000000011b7dfb7df
00000002f38fc38fc
00000005da9c1a9c1
0000000b5be18be18
10000007f30c830c8
00000002ed5d6d5d6
00000004510b610b6
0000000ffed26ed26
0000000d3d5e5d5e5
0000000f7ec33ec33
000000053b4fab4fa
0000000a807560756
0000000efd8e3d8e3
0000000de162b162b
00000004014011401
0000000cc08ef08ef
0000000a8cb17cb17
0000000032c2c2c2c
00000000a10f110f1
0000000b24d4d4d4d
1000000c3de33de33
0000000b83a103a10
0000000ad272a272a
0000000a623232323
0000000bae531e531
000000010120e120e
0000000b8fa3cfa3c
0000000a934493449
0000000f6d402d402
0000000d1040f040f
0000000431dc91dc9
00000002d46ba46ba
000000063e5cee5ce
0000000d8f146f146
0000000b9f001f001
0000000e2fd17fd17
1000000b8cc06cc06
30000000000010001
0260f030f030f0305
01129182918291826
0161e371e371e3723
01f152f152f152f15
015032f032f032f19
0132f1c2f1c2f1c3c
0293bfe3bfe3bfe08
125321b321b321b27
00000005f030f0305
00000005718291826
000000047371e3723
00000005c2f152f15
0000000112f032f19
0000000121c2f1c3c
000000059fe3bfe08
10000005c1b321b27
01e0a1c0a1c0a1c1b
0231c1d1c1d1c1d03
00448e048e048e037
01c3116311631163c
02618211821182138
0240659065906591e
024ff33ff33ff3324
10c1a191a191a192c
00000000f1c0a1c1b
00000005f1d1c1d03
000000049e048e037
00000002e1631163c
00000007f21182138
00000001b5906591e
00000006533ff3324
10000002a191a192c
0070ffa0ffa0ffa14
0201430143014300e
00c49584958495809
00d30003000300022
028fa46fa46fa4622
0240c3b0c3b0c3b24
0050d1d0d1d0d1d35
12c0d1f0d1f0d1f2f
00000005cfa0ffa14
00000005f3014300e
00000005258495809
00000004400300022
00000005746fa4622
00000005e3b0c3b24
00000005a1d0d1d35
1000000651f0d1f2f
30000000000020001
