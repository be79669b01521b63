00b5e9
000998
00f727
006b67
0092d2
009ef8
00ca92
0007f5
00a00a
00a22f
00e89f
008fbe
004552
0049a3
00b3cb
0096dc
0049e0
0074ec
00ff86
008a89
00f865
0033be
00e251
00dbc4
0041ad
00e3c0
00f1b1
000804
0073c6
00fb35
0077f4
005015
01900b
013357
01555e
01b408
01b455
010374
017686
016a52
01c4f6
01daac
017f48
01d737
017aaa
011c09
01abbc
01ff5a
0139a4
01a764
01fef4
017a63
0111b9
01c4e1
01ffb1
015efe
01361e
012ea6
01d841
01d2ff
01aebd
019600
010a1b
01b49c
02762b
02da55
02271a
02f616
0294db
02204c
022e18
02bc08
022784
029df0
02459d
02d86e
020f08
0258b1
029ed0
02f74d
027724
02417c
025f98
0264e7
02f424
02efb0
02eee0
025b2b
024dc0
02fe50
024888
02dcc3
029edc
023e65
027fa1
02196a
03993f
039179
03cd76
039436
0382b6
03dce6
03799c
034b4b
038f02
038b6d
038cb7
030953
034d01
037e91
03ddaf
0398a5
03bc86
03ce7a
03e3ef
033109
035259
03b771
038a6f
035e7b
0306fc
03474d
03d48e
03c3a5
03ea67
0303b3
03e981
03bf3e
04edd6
04d960
049992
042464
0428e4
045a12
0494f8
04d1e5
04a676
04cd7e
04582e
04bb87
048dd3
047fb7
04a690
045a7a
041c30
041f18
04cafb
04567d
0494d2
043b17
04ffce
048b70
04dbb7
04238a
04eff1
043b6a
04e74a
0458ba
04f72a
0480c2
05a46c
059156
05345e
057ff6
05aa79
051616
0522c0
057dea
05bf69
051692
0554fb
05a49a
05e077
055a68
05a6ec
058f6c
05880f
05fc82
052d43
05ee97
053ec1
05faaf
054d61
0578c7
05c2b9
059380
0530d8
054c32
05d72d
05f981
0529c4
05370f
06b038
06ef3f
06926c
0645f2
065550
06aa00
06cca9
0601d5
062db3
060191
067b7b
06478d
06f356
063be0
06bf61
06b013
067547
0600f3
064562
063afe
0626c8
0615f9
068771
0628c4
069cb1
067aa9
06025e
064c4f
06d427
065d1c
066ea1
061e50
0772c4
073ac0
077603
07301d
07210c
072bd1
07d1e4
076578
07a594
07dae1
0735cd
079993
07b651
0734cf
07726c
0719eb
076104
07221c
07c0fc
07e0e6
07a52c
07742e
0761ff
072898
07dadb
07d9f4
07e9fc
07a90a
078e48
076e7d
07674d
075398
086ad4
0857e0
0815ec
08de15
081c5e
08f5ae
08e4cd
08c3e4
089b3a
087111
08f902
089d88
08f02c
08e717
08038d
08e65c
082af2
08b64b
08b45d
08a0c5
0818bf
087230
0827e3
08fba9
081bca
085e3f
08e8bd
084f4f
0803ca
081ffc
08b1af
085310
09cf92
098995
093977
09c218
09fcc5
09cb31
09cf18
097958
093e11
0960a9
090a90
09ed64
09a6b4
09729b
09a675
09ad30
094c3d
092d60
09dfdb
097364
09cb54
099fc0
099d08
092d27
097770
095763
093a56
093004
096b00
0962a3
09c2ce
09ec04
0ab705
0af47e
0a9adb
0a3da2
0abd0a
0a8e40
0a3532
0acdb1
0acadf
0ac9a2
0af67e
0a12a1
0a350f
0acadc
0af330
0aac43
0ac811
0a5358
0a0316
0a8982
0ac025
0ae9bb
0adde3
0a47ac
0a8c3b
0a7ba0
0a62e4
0aed1f
0aa1f7
0a25d7
0af65c
0a9ca5
0bf92b
0b4332
0bca0c
0bde61
0b7183
0b6b60
0b9ec4
0bc041
0bbc73
0bec31
0b61d5
0b52e8
0b5e77
0b1fcf
0b534f
0be2c8
0bc4b6
0b84f3
0bf6e9
0b944c
0b992d
0b25e4
0bf202
0bbded
0b2b6b
0b0c6b
0b2de4
0b3242
0b5751
0b0419
0b256f
0b8c8d
