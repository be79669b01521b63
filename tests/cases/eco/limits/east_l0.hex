00825b
00ee07
0001c0
00ebf6
006cc0
00e6a5
003f69
004285
00628c
0036d1
002c5e
006c4b
0000ed
0013e0
0060c9
0042db
00b4db
00eb33
003b22
005b8b
0078b1
0050ee
008ac6
009c39
01f27c
01303d
01cdd5
015056
01a8de
0151c2
0134d6
012aca
01b5b4
01843f
010934
01488e
01c83d
01305a
015f58
019830
013d4f
015c84
01e0bd
012f5a
019e4f
017790
012b9b
012abd
0237b4
020652
02aaa3
0235f3
0270a4
02ee29
027ea8
0260ad
025bde
02c99e
022374
023e05
02c4b2
02e575
02723c
0241cb
023d16
02d925
027057
02e833
022ebd
02084c
02a1fb
022fea
03a8ea
037a75
030578
033f45
03bb2b
032034
0347d5
03bbe7
035ec4
03b716
03260e
03734d
03c24b
03a80c
0306f7
0394a5
03f004
03419b
035f50
03c37e
030813
037d88
03c582
032d54
00322d
00b7b1
001852
0054f0
00734a
00be2c
005ffc
007cd0
006b1b
000d68
001885
00c589
009017
005431
00e6f8
0036bc
00470c
00a9e1
003082
00475a
00a1a0
003f35
0075b3
009299
013ccc
016d4c
011232
01a5f6
01167d
01c600
0122fb
011dc3
019ce1
01468c
012099
014b1d
01deaa
01efe5
01351d
01a597
01cb05
01392b
0138f9
01731d
01339c
013e01
0118c8
014a28
003cd2
013d3c
0258ff
00b12b
01f135
023800
030c0b
003120
004c87
0045c2
00adf6
0021c4
00608d
0049ca
00265d
00f83a
00104b
00780e
009031
00f697
00ef10
00328a
006e1f
00d137
00f221
000149
009ded
008672
00a4f1
00688f
003cbf
00ba50
009140
00fdbd
00ce00
001567
00fcd9
004e4c
0015c4
011a76
0178d3
01c8fe
015891
01ab0f
0167a5
0187b0
01d921
015f37
016daa
01b6b8
016ce4
01afab
016cba
01f0c4
01f43d
016f15
01e4b1
0121a4
01ec63
017210
014253
01e046
016524
01b277
01bb90
013aba
017ea2
012b08
0113a3
01bcc9
01316c
021100
025333
02757e
02afc4
02e622
02e6ea
02b6b7
027382
02c7df
021663
02f572
025220
024096
02cdf7
02bc5e
02a38e
02ac68
026956
020e9e
02023c
02d8cd
025d14
029430
0219ba
02ed7c
02d4a8
029754
02dfe9
024835
02b5a0
022b2f
02d8ea
03ec65
0311cd
034b01
034d41
03610b
0312f2
038f5c
036a4e
0362c7
032b5b
03d2ad
039958
03247f
036f5f
03879a
033fed
036c65
03d529
031365
034dc6
030269
03781c
03b674
03f22a
03423c
037e2d
030e83
03ca01
03c9cc
03b601
03f615
03d657
044427
04ff78
04a658
048d52
0461aa
0416f8
04b7ab
046765
04806d
0459b6
04acbe
045cb0
04dcc5
0449ff
040848
049351
045b4f
0454c3
04d5c5
04a3b7
048fc7
049a96
049cde
04dd40
0467d7
04e0ac
04a7b8
04c47f
04275a
04b0db
044e28
040989
05b2e9
05e9f1
05fd7b
056240
053800
05b15a
057231
05a87d
057cbf
051e6f
05cb7d
058ffe
05e27b
05edcd
0524f9
0562c0
05d2d3
05c04c
053488
059122
053139
05e04a
05844a
054e9a
052d7e
050a99
05deba
058ef2
05a473
050779
05ffdc
05b77f
06d14d
063652
06b561
061db0
068af9
0637fd
067daf
069c59
06745c
06fbdf
061421
06f324
06cd4a
061070
061da3
0656e5
060762
06bee0
062bf1
0695d2
06f332
06d372
0640d1
061448
06123e
0635a5
067757
062407
06bca3
068882
063928
069633
070038
072539
075afa
0735e7
07efb2
0767ad
07fc59
07cf9c
079e41
07d383
07a4f4
07094b
07fa84
07e0ea
07d4ca
07d612
07cb77
071a18
07bc26
0767db
079d6a
078515
077da9
07e360
07276e
0743f8
07f546
07ccad
076326
07e92e
0728a1
07aaa7
008665
00a750
0032a0
00c783
00352f
00d328
001657
001054
004be4
00f143
00507e
002a64
004be8
00ec96
0003a8
00706a
007183
0080ff
005167
00c344
00c226
01bd31
01204d
01dbbb
01ae36
014b8b
01d866
01ddcd
019d62
019019
0128bd
0139cf
013bf7
01ac0e
01cb8d
011519
01c92a
0188f1
01cb92
01ea4c
014ff2
010405
022bd1
0229ff
02a07d
02729b
022e8c
02333f
0289df
02694b
029c52
02b78d
02dade
0285fd
02ca39
0200f9
02b8cb
0294c2
023227
02ddd4
0201a5
02e785
02d3f7
03c1bc
03b4f4
03a32c
034d49
03f269
037e51
03cd83
0350c4
0387a9
03697c
0367fe
038e94
031d0e
038240
0392b4
038102
03f209
03c31e
032863
03bca7
03a812
042c3f
04de7f
048c22
04ec5d
04c060
04da8b
041703
040668
04e9a1
044a60
0431e1
043b7e
040e1c
040cae
04110e
04efeb
040845
040074
040cd1
046335
049e33
056152
05573b
050572
051fbf
05bd89
058618
053ae8
052aa8
0565ad
05f328
0523dd
05163a
05d479
057696
05e6ea
05d4f9
05a712
05c1cc
05090c
05e707
05a3fa
069344
06ebd5
06d772
06d1b7
068d33
063dc4
06f7f7
0680e1
061f55
068ae2
068315
06f51d
0699fd
0650f5
06b3a9
06179e
06cbef
06cfcf
067cc8
06f6bc
069e4f
07e493
070450
0713a7
07fadb
072d0a
07c751
07a03d
07eba0
07bf73
07b36d
07f67d
076582
0742dc
07b921
0720d3
07163b
0776db
076c73
07c490
07b5b7
07e35b
00ec6b
00cad1
001edf
00663f
00fefa
00daff
000e86
0004a3
000fd9
00edd7
0058a7
00b92e
009d4b
00e0d1
006479
0011a3
00d3a4
007dc0
00b542
005d55
00d35b
0190b7
017979
012560
0184d3
019fb2
01e071
01fb63
01fbd2
010cfb
01297c
019e14
01b3a9
015a6c
01a0f1
019e6e
013d50
010cfd
016021
011e7f
0123fa
01eebc
02bfe3
02a882
0209b9
02767b
02c999
022ac2
02cd59
026cbe
02abbc
029fe4
02a0df
022be1
02ff23
026b84
028ba8
02d11c
029f44
028fab
026eff
0271eb
02f36d
0311cd
0338a2
033da0
033618
034e7b
038847
03edb2
03d3cc
032ec8
03f5f4
033d3c
03d7e5
039cc8
030b4a
03ce44
03c90d
03ee67
03d514
0305ff
0328e2
03d52b
041e57
04cc55
04de7a
049a7a
0481db
04b744
043729
04f9d9
04730e
04a177
04aca9
040d44
04a053
0461ee
047c33
044444
044eb1
046f47
044b2e
040848
042f0c
05bc11
056e8f
059fdb
050aa3
059f5a
05df2f
0575a0
05c9e2
05f20e
05f303
050d60
05a6ec
052d36
052102
054820
053aa6
0515a8
05593a
05c9ba
059428
059530
068433
06ed77
062d0c
06294d
06b5bc
062450
06deae
06c0d6
06f969
066adb
069e75
069001
06da2f
062a22
067999
06535d
062536
06c595
0631e6
06d2fc
069eb2
07eb5f
076092
07477a
074333
078923
075911
07a0b0
07c9c1
0774dc
07f6dd
07c819
07cfc9
07127c
07ec92
07459d
0794b5
072193
0733e3
072333
074c96
0785fc
088bda
085eb5
082d99
0897b2
08a843
08575c
086e31
088dd2
08a0ff
08dec7
08c4b4
087afb
0882af
08e462
08e4b8
0890f2
089b68
081627
082e73
08309d
083516
09cd07
09f099
090da7
09809e
09a010
09efd6
09eee4
091782
0979f4
092212
09285d
09340b
093e2a
09139d
09beec
090451
0940cd
091ffb
09e923
093c51
097f8c
0a73b6
0a6ebd
0abe4a
0a92b6
0aad01
0ad1cb
0a32a1
0aad4e
0a8922
0aaf78
0a96c6
0aa16a
0a6579
0afad6
0a1c90
0a9df4
0a133e
0aca2e
0a373f
0a2a2c
0a71de
0b0193
0baae1
0be1c1
0b2cc5
0becfa
0ba3ce
0b9709
0bc32d
0bb246
0bcee2
0b84cf
0b354c
0b6b95
0bf66b
0bdc74
0b01df
0be82c
0b9fed
0beeb5
0bf96f
0b89d2
