00b07b
00e547
00bd1c
00cabd
00f657
0005f1
00d2e2
00773a
004b8b
0074fa
002582
00ad87
0028c3
0003eb
00383d
00411c
00f244
00b4e1
003aa2
007085
005f8f
00747c
00aed1
004fc4
016972
013771
016b6d
01665e
011c2e
01ba4d
01aff9
01e19e
010660
01bf52
014dc2
015a4b
0188a7
015bed
018109
0176e4
01e41f
01a37b
01082e
01e68f
018464
0163fa
01f9ea
01503a
028e6a
026908
02ffe1
027106
026af7
02471f
021eb9
027aa0
02df6e
023ab1
0255f4
02e6b5
028a66
02c2cd
0236f7
02ace8
026456
02a55d
02a205
029cf9
0296dd
027f33
021e72
0253f2
036b40
0343e6
03a3be
03a71a
030a36
03b8ad
03c211
037d06
036ac9
037abf
036b39
030afb
03997c
0343c3
036191
037499
035741
037451
03947b
03eb05
03403e
038256
0357f6
034fb5
009602
0072de
00bac5
00c07e
0030e6
005eee
00a4bd
005926
007fa6
00c4ee
00843f
007e6d
00ccd5
009b07
00c2a2
00816b
002b87
00e7f7
002ae3
00f869
0047c6
006c6a
00bd83
00f098
013fb2
01a32f
0101de
01d12b
01fd64
0184e4
017a0f
0109e0
014c32
013448
017f5a
01c256
01ba57
01660b
010030
012275
01f1aa
01e1d1
01a30e
01fa46
01bc8c
012ce1
01647c
01c60d
00ca96
011f9d
0248ea
002356
01c1bc
02f34d
03a9f5
0050d2
00f544
00c22c
0069f4
000d77
00a8d3
001b6b
00a0f4
0088db
00f7ab
00c7eb
00d0ed
00f597
00f408
00b27e
00d0b7
006c3e
006a23
00a7e9
005538
004ba7
009286
0001a8
00a9d6
001f93
0052b1
0087d0
003b73
00597e
003bff
00c8a9
0060ff
019c1d
01dfd2
01cde1
01766d
015c60
015e12
019422
0171c8
010fac
01f3a4
01ee3f
01ba37
0182d3
016a53
0110f6
012667
01f3ab
010b0b
0109ef
0190db
018c40
01c5bc
019c20
0178a3
01f4ff
013681
012b6d
018b4d
01b36e
01f729
01c39c
015995
02007f
02bbed
020b79
02db2b
02e132
02d521
0270ec
02488d
02c6d6
023f91
02d018
02c088
029dff
02acba
0294b2
02c8a6
022800
02cc1d
027220
02ae43
0222c7
028b19
02d37a
02f005
029e4d
0269af
02a7ad
02a3a1
022321
02c91e
02b96b
02aafa
0354ec
03c34b
03f323
03ee50
034653
03997f
038803
0359d6
03db79
03cbc6
038b41
037ab1
030d78
03a5bb
037ea8
038759
032fe9
0308c1
03b8f2
03e0a1
03e5eb
030b80
0325c9
03f760
035749
0350ab
039073
032fd1
032b06
03fdbb
03848f
039fd4
046295
0444f7
041766
04aa58
04f18a
049526
04ecef
049ac0
04a95d
040721
046168
049f62
042d78
047d84
04e759
04d7d6
04939e
04be9b
04c9e1
04f467
04cbc8
04180b
0467da
04e762
04cc1d
042007
048fd0
04e53b
048e87
04590b
044241
04e647
0551fb
051ecc
05ebd4
051929
053091
05cdc1
05afa4
0543e3
050dfc
05f63e
055314
05e44b
05fe1c
052679
054466
05a3e6
057d31
05d481
05d066
05680f
05d9a2
05f707
0552b5
057300
0587a0
0578c3
05b37b
05ae8d
05df97
053c87
05d304
05305e
063590
065237
069f28
06a8cf
060259
06495c
062129
066a29
062033
069a02
066925
069b04
06e88f
067a38
062acb
069900
062cde
062b57
06e8d0
0656f6
06870d
0638fb
06f2be
06939a
063c22
068f00
061a5e
0601f5
069602
0661d2
06f9aa
061855
078510
0778c0
077429
07557f
07434a
074665
076b5c
07e5dd
076d98
0740e7
07a385
077172
07a5af
078902
07e9be
07094a
07668c
07df4d
07042f
071ede
070b12
070fcb
077267
07e8ef
0792af
076e40
078ad8
07318b
07a645
072c91
070642
07e0a1
003de1
00ba3f
009691
00eab1
0046aa
00a6f5
008204
00b28e
003307
005ea5
000af7
00a4c1
00833a
009f72
006c3a
0083a4
00ea7f
00c3d0
009025
0064c7
00ac36
014b61
011cbd
010d70
01d0e7
0167cf
013811
01343a
015c80
01917b
01f223
01cd41
015f83
013176
01209b
0156fb
01a9e5
014c84
014bd7
01a48b
015b77
01a652
021727
02c580
02a6aa
0295be
0219a3
02d26d
02901e
02c6bf
020906
0227ca
02be1b
022549
025095
024f7b
02e189
023f56
02945c
02cb02
023e5b
02ef89
0273d8
03096c
035bc2
037f09
0395b2
034c24
03768b
03ef0c
03b537
03742e
03f311
038c09
031185
03d16d
0367f7
03eeb9
03400a
0350bf
033653
031f68
037a44
0389b1
04a8f3
04795f
041abc
048715
04b101
048c7e
048329
04cb92
04574a
0423a1
044ea8
04080d
048f04
0411ed
040294
040dbb
040a7d
041009
04f8e8
04ff4e
04adf8
051c92
053833
0532ad
051714
051e2d
05d0e7
05b833
0501ea
05201f
059c6f
052460
05b235
05267e
056d32
054f24
0535e3
05cdff
05c0eb
058a74
058b90
056035
06131c
0645c6
06e3b9
066017
0648fb
06ac85
067cf8
061634
06b2c3
066480
060b1d
062638
060d85
06580c
06f22a
06363a
06cefb
06a15f
063f9b
067866
066e33
071716
07871a
07279b
078842
070520
076c5b
078e63
07ed6a
07e109
072ef7
076986
07ab49
073ea6
0781e4
073255
07912d
07cf6f
070fc0
07fc64
07dd04
07c2fe
002fe5
009578
00109e
00a512
00b518
00489d
003b51
001ac8
00c425
00ed6c
00dbb7
00a0f6
00b8cd
0082f6
00fdd9
00c614
002699
0041f9
00508d
001acf
00d7b6
01f028
0148fa
01d4ee
01f0d0
010b3b
013c30
016241
011e50
01ae74
019db8
01efa4
0135db
01cbbe
01199f
010fd2
01b345
015091
012da4
01c5ab
016f08
01d903
020972
0204af
02fe64
02ed4e
025bcc
02b7ba
02b8b2
02372c
029661
02654a
02eddb
02446e
029a25
021d00
027bce
021060
028cf1
02e4a7
021fc9
02deba
02bbe5
037459
03b20b
038398
03c5d9
03cc41
03bd0f
03ca5b
03e1cf
031af9
035319
0331d3
034e00
034702
031478
034509
031b94
03c086
038812
03e82b
03d712
03e5cb
046a79
04b991
04f020
04e4a0
048aa3
04cac4
045d7e
0446a8
040dc6
048135
04909e
04ea94
04017b
040e6c
04494e
04b429
04ed34
042386
04f440
0473ad
04c159
0576d9
0541a1
05a24c
05a7c5
051782
053784
05f321
0520ab
0595a5
05c361
05ad7a
05da5c
05b18b
05cd57
051ced
051e88
05724c
051a85
05e8a8
052847
05ec60
06cd8a
06a487
0639b0
061304
069675
0696b0
060acb
06d555
066e48
06a5f4
067f24
066450
06db30
06b265
061810
062082
06271b
06bf24
063c21
06e257
060b4e
0777f8
0778eb
07a3d8
0713ab
07cec8
07946c
071be7
07acbf
078b09
07ae3e
07719a
079b6b
0794f1
0747b7
07390a
070102
073967
07a722
0775b1
07b3df
072fe7
087add
085bd7
081bff
084615
08d89e
08c780
08f717
08bbaa
083fd8
08853c
0888c4
082575
085ae1
086256
08573b
080288
08c372
084fac
088340
08324a
0899ad
09160b
09df8c
095884
090070
09dc1f
090f3f
0993d7
09a2f4
096b65
0951d8
099f2e
0940a1
09b197
099a20
09ab00
09c476
09bdff
09393a
09e4c7
09b3c4
0911bb
0a93f1
0a7466
0acf1d
0ab9e3
0a8dd2
0a17d9
0a43b5
0ae0b1
0a8efc
0adad2
0a57d0
0a7e7a
0a044e
0aa01a
0aefcf
0a9d6c
0a5ac4
0a4b5f
0a8085
0ac639
0acbeb
0b0bc6
0bc8f2
0be8dc
0b144a
0b8d41
0b2655
0b4d1e
0b7270
0bbfde
0b0bd7
0b7d7d
0b505f
0b6ce4
0b0a6b
0be400
0b5807
0b8c6c
0bc49d
0becbd
0bde21
0b9157
