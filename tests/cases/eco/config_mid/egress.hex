0f50a2e2e12fce308
0010b1c0eefcddc0d
0f9123e1815fde105
00f13301306cbf824
0110a311201cfe91c
0090b062513face15
0fc19080ff4f6def8
0fefc42e3dbe0d804
0152b2a0bdccddcf0
005ef1714180dc901
0f918f9070bbfc812
0ee282b05eec61025
0f52127f6bdcacc19
002081d0514f5c6f7
00c0026fbeed2dafb
10716290703d0d003
009ef1a261f1bec06
00ce83df10df7dff5
0062130171e07e10d
018f4060f02e0e53d
0e0f41dea0ed2fa23
005f92aefdab8070a
0e3d9f116e7fafced
0d5a63209fc32f1f3
022030d438c3de1d3
0b0c103121171ca07
025022140a8efa9f1
0f6d71beb1ba60534
0c1f774ebda07e403
0d8c5051b06fefb08
0d5f52d1c0b0af625
1130b3905eee3c4fc
0fdbfe0340ff81def
0e205c614eb12ff2c
0e6232119b7eef4de
0e5fd45dffb0fe630
0c7ff02ef1e0e1b3c
00dda221ffd13f715
0edadd71fe8204403
0c1c4f222db1d1fcc
013f732ebb710400a
0c2011916bf13c804
023f431eee2099fe6
0facf0dd63b04d31a
008e10723e04226d8
021ccae2ff2fc0aee
0e52f64b7c660ed21
1e14323d5dbbedcf1
0f798cb4004fbdc18
005223ae1e6cfbd1b
0f0f22501cada11cf
0e4a9e0120858fec7
0096a281ae01bff95
00df94702cb6b0dfb
023efbb73000c22b1
0cff7bff8f84e09fa
0efbced02943d0b57
0a91539d6d9ae6f2e
01ff200f0bbca2521
00e33e9210f502bad
04fddae6fdb68e880
0d3e25601fb7fdce3
0d3114d09f02413b8
1d2e3f2f42e19ee1c
0d1fed715042725d2
071e72adab5128003
0d6ebe6dcf2fc25d8
0a0be11f0eb0f36ca
023243641c8261ca6
0f3d1b47eff460793
02edc6958db7b040a
0183deb24801ac4ce
0d63537c343149fdf
0ea590bfc4849ee1a
0e3d043faedcc2310
0edd2f37f073945cd
00580ef1ecf471bce
0140a1e20806f9780
0002cf0ac1273cea7
19ee85e31f95c62ac
01d7fecddbcf715cd
0edd3f5e3191e99bd
026f0e008f5dafbd0
0fba92df1a43417d0
0dab8393992090bc6
0ed6753dde9720a12
07f961440bc22d345
0ead351c6320c1a6b
0f0eb0ecac8e8f9e9
0bb2f06f966fdd5b1
0fa49ff43f651cdd0
033b2283dffe21d27
057e89f08ef20e94f
0dd19f808f4f56af4
0d11502e080c4f7bf
1d2536d30187fdbd0
0d5f6ec3cf82ed4d0
0b8069cf4d22875e4
0f9c42e1a800c07df
01e553919c64deaeb
01c8023e53b16fdee
01047bd36173d1703
0231feee4e2027f05
04a3594f39650a847
0c01854803f7c302d
0e28f04ead4d821c0
0f9da977f2f4a951d
0f42bdc373ce62227
0ee30eed78d05e3ed
042b1f789e1f9be5d
0159e59b2cfff16f6
1b9ce0dc4e504f7f7
0b2fb64038a040cff
0fa09dcfdf608e8f4
0f9d12021e20d450c
0eeb0d03dd9342de8
0ee18c611f33df70b
007d82a6cc3f7fcae
0f8209d1115514f07
027f372c2151cecfe
0226e8002563c05fe
0392bdb0db80f34d9
0c8d037e1acfc1df6
0173729fdf9a38dd9
0eef128ce5a3f2016
052d547d825c7e3c7
0f53190b5397fc629
1a50e010437a56c37
30000000000030001
0e80ceceefe1bd61a
0e2ff0011ec0fe70c
0fa23f2ea1f40e7c7
0f51cffe5fa1cd40c
0080cf50dfd08db0b
0cf15fb1f0e51f10f
0f137f0f11130eacd
00019f0e5332be4e5
00823e802fe16db15
00200e4f51117d704
0e63017eb252ce9ff
00b07fcec281dddfb
0de0af7fbf809e30b
0e41dfaf4082ae3e3
0f137f1f0303cd8e2
12115f8f12d14e3ff
041220607f8e2d325
07f22f3bcd2d49901
014faf804b21bd212
04652f3e20063e8f1
01c2bfcb5e7e3c72d
034f0f0edcc4abe0e
0dddd0a071034efe7
0f1122cea002fcfd1
02666bc894801f98d
0243211af1f15d921
00808ee20201bdf07
0cefe13ed09f6c811
03713f1f63c2dd6fa
01d04fefa1700ae21
015e4f3ddd931d7ca
1ec36e0ad56eec3d2
02a1ffe5b201af5a9
0e24536e022bd8af5
07f7f00e00ce6ca44
034fe121302f3d74c
07f7ee44febcd1432
02018daafbe0eca54
0090be0f6d944c7e7
0ce14fbe936f3fbf0
0f9d34cefbf012210
0e814f305dbdc33d9
0f9513298492b17e7
0da2cd723f2dc10ed
044ef17f8eeeb04c9
01255bf13e9bcbc12
0203234b1f6e1d14b
119fff5f6bd0305f6
020cc46fd16e0bd34
0bc520a16237ff71e
0234a2c9611d4e54a
027ac26e023182e1a
01d0f073a2de3ac2e
0797fd24c1ab9be32
03c04ffa24aa0145c
0e4afb0c5ceea4613
0d89600bdfedd2b24
02b38e2bb00c6f2ac
00ff4f4eeca0d13fb
02dd805561a37e7fe
04c3867fafaa7a63b
01a201cd41b4bcc0a
00afc19d3e9d7c035
1faf12e1ffd72d162
059070ef5f69af065
02cede240aa2300d0
0ef180ba8b3105772
0b6293d52f72552fd
01a0a294f1ff01e45
0e9f9e60b3d24c6e5
001632207cda41ffc
0bad01e09f10b4a5f
02d21ef7fff4d741a
00cfadd43d2e01f4e
00b17a2b0545cf8ed
02fd806b77f65e611
00b5fc9de09ded710
062c523192fddd558
0f3e00a480fc7dc03
1e8443508d7402714
0591fee2ae2d4d7e9
04b43f1dd9817a27f
0f92a2ef153600446
0020331055c2edc20
0dfdbf71b00f76e4b
0b9bdec16cbea2039
029fbca80ec8af899
020bf2dafe1bded19
0f9a7737236f1f60e
0bc66467fd63fd47f
03a3046df98d52550
0fec90807aae166e8
0aaf7f34ac856001d
04fea3d32fc081bfc
00f7ed40eedc60918
13f4f2193801330fa
0350b332958effe74
01e7f13e02b34142f
06531e92635b6b71e
00c4fce03ef5ccc35
06df2eed8b08c364a
0ff02e1dfdf0524fc
039150b1d80a7e732
037ed25bdcba2ba1a
010bb61f9774ac64f
0111dbc68f1f40821
0560bffa7a5091a71
002cd0c5eb080273f
034defab93a2e0301
0f4bc58e6e5486764
0561eb9ea1a0c509c
1f5ee0480fea7a90b
0787f32e7a70de555
032471fe2a1eb0357
0140f3324e7aa1052
0cb69d208e041e44b
04e4c1d8821a9ec33
0f30e24be52219a03
06003580cb7edb23d
0db7f15ee0a04806c
0161ee832804e4915
0ebe980c8f47f2c2c
00e183bf166ad2ff3
03f2f12fc043b5f09
0f0deb2f9b9cb392f
06d04edcb373730e5
0dca40895460871e9
10232ea3718fd270f
30000000000030001
