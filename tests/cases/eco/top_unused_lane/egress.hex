0000000f531f531f5
00000002cdc2cdc2c
00000000220022002
0000000222e222e22
0000000ed2fed2fed
0000000ea20ea20ea
0000000eefeeefeee
000000012d512d512
0000000ffd8ffd8ff
0000000071c071c07
00000000fe40fe40f
00000001609160916
00000001a121a121a
000000020f020f020
000000014fc14fc14
1000000df2cdf2cdf
00000005ff55ff55f
0000000aef0aef0ae
000000049c249c249
0000000c318c318c3
0000000deffdeffde
0000000e027e027e0
0000000f432f432f4
00000001423142314
000000000c700c700
000000006e006e006
0000000d805d805d8
00000004309430943
00000000ed00ed00e
0000000efebefebef
00000000fb40fb40f
10000000b1a0b1a0b
0000000fe2afe2afe
0000000bdcdbdcdbd
00000001af71af71a
00000001301130113
0000000121f121f12
0000000b4cbb4cbb4
0000000bf0ebf0ebf
000000010d610d610
0000000f010f010f0
00000003522352235
00000004c204c204c
00000001e391e391e
0000000dceedceedc
00000002e112e112e
0000000f2e5f2e5f2
1000000fed2fed2fe
0000000dbf4dbf4db
00000001af21af21a
0000000ed10ed10ed
00000005d325d325d
0000000c016c016c0
00000002dd22dd22d
00000000c590c590c
0000000eb4feb4feb
00000002107210721
0000000cfd4cfd4cf
0000000e9c5e9c5e9
000000018c118c118
0000000baffbaffba
0000000f23bf23bf2
0000000f1f0f1f0f1
1000000dcdcdcdcdc
0000000cf0bcf0bcf
0000000e318e318e3
00000000df10df10d
000000037e837e837
000000002f702f702
0000000d2fad2fad2
000000018ac18ac18
0000000a424a424a4
0000000d9cfd9cfd9
0000000e7fee7fee7
00000005d235d235d
00000004efc4efc4e
0000000f817f817f8
0000000d144d144d1
0000000a8f4a8f4a8
1000000fee3fee3fe
0000000f013f013f0
00000003403340334
00000001020102010
0000000cf0dcf0dcf
000000039ca39ca39
0000000f5ebf5ebf5
000000040f340f340
00000001be31be31b
00000001b3f1b3f1b
00000002c2f2c2f2c
0000000d8f0d8f0d8
00000000bb30bb30b
00000000daf0daf0d
0000000dd3bdd3bdd
0000000df21df21df
1000000d645d645d6
30000000000000001
01523392339233910
0261011101110112e
00811421142114223
0153dfa3dfa3dfafc
008152a152a152a33
027ff1aff1aff1a23
01513171317131723
112411e411e411e1f
00000002339233910
0000000101110112e
00000001142114223
00000003dfa3dfafc
0000000152a152a33
0000000ff1aff1a23
00000001317131723
1000000411e411e1f
022385f385f385f2f
010351c351c351c33
001f559f559f55930
02418411841184124
0095b225b225b222c
024e71fe71fe71f11
00a1e211e211e2119
11a272a272a272a4d
0000000385f385f2f
0000000351c351c33
0000000f559f55930
00000001841184124
00000005b225b222c
0000000e71fe71f11
00000001e211e2119
1000000272a272a4d
01a2e282e282e2841
00625282528252838
01c30253025302504
01720292029202904
031050c050c050cf4
01c2e262e262e263e
00a16361636163627
122381b381b381b14
00000002e282e2841
00000002528252838
00000003025302504
00000002029202904
0000000050c050cf4
00000002e262e263e
00000001636163627
1000000381b381b14
30000000000000001
