00a4fb
009675
00778d
007674
00f992
003b96
004f74
007382
00347c
00d479
008418
00ff3c
008cad
00cb11
00faed
005223
000297
00f832
0089d4
001249
0088d9
00c6d7
00bc04
00ef70
00c0cf
009be7
006636
001ea0
00ab30
0082e2
003d49
005a62
01be63
01f4ac
011896
013cac
01cf32
017ce2
01d1ce
010cb6
01cead
0175b2
01ad0c
01840d
01a943
0107b2
013763
0156f3
0155c7
017a23
01b7d9
01813a
011e39
01cd30
016955
015139
016026
016feb
011a72
0142c7
01fd60
015670
0116d8
014bb5
0276de
02f43d
02a189
02fd29
020973
024250
02dd6e
02a5d9
027078
02b88e
023975
028a45
02187a
029dbf
024dad
0213ec
0297a6
025ef7
028a70
022de4
02eadd
023470
02fd89
02c4eb
0289ef
0264e5
02c88c
025657
02167c
0233bc
02dd8a
02a644
0306b1
036dfb
03fb50
03e736
03cc04
03ca4e
033eeb
032e83
039a1d
031c93
03f9df
03c032
039b5f
03bb9c
03fea0
034c04
038cef
03b3a2
031e79
03219a
03b40c
03b85a
03cdce
03b65b
036b0a
035b1d
03f114
03c5dd
03b301
033cbf
03e03f
037a49
0412a4
0460e7
044404
0424d3
048f90
04b545
04462d
04fd23
046580
04a721
04f06b
04a78b
04e925
0454f3
04bf41
044908
04cadc
0478f5
04c3bf
041416
04eea0
048e45
049663
04cee2
0404bc
049498
04d071
04bc5a
04674c
040ac9
043ff3
04f5b8
0561b1
05d233
05b648
058996
05e125
05c225
05063a
05661a
059c75
05defa
05ef22
05be47
05b038
0569c1
0543de
050bd5
05bbb0
05c2e1
059981
05a2c2
053156
05790c
052db2
05f077
055149
054661
056680
05d676
05b2d1
054730
05f1f4
05ce13
06bdcd
06a4e1
067795
062767
062a82
06ad7a
0605f6
06f03e
0617e3
061653
06c88f
06b11b
06b798
06debf
069435
067811
066bf3
063112
064411
065ac8
064a96
067cba
06c918
062f21
0651e9
067d04
064891
060ea2
0667f2
065524
06c42f
06faa9
0702a3
07bb75
077100
0718a2
07c538
07a162
07b14d
079f63
0792e7
070c24
075b2b
07ffbf
070fe1
077635
0752d2
071dbd
074c85
071bc0
073c8b
076bcc
07e093
07572e
07b8f3
07f9d1
075577
076d2b
071648
078e4c
0755ca
0748f9
07d33d
07430d
089d6b
08be0b
088787
089436
082c93
08d388
082486
082d6a
0826b1
080ca3
08d169
08939e
08fe47
088a70
08bb53
082f4e
085f6e
08ace2
0879be
089321
0813e4
08770f
08b44e
08820a
084698
087b91
085b4a
08cdcb
0829ad
08bf44
087e0b
081655
091bd4
09aaab
09d3df
09591a
09bdcd
09561b
095bb1
09cba0
099967
096830
099748
093c4b
092ef3
095086
09c7c8
09a987
09b269
09ad28
097939
09f4eb
0927ea
09ba77
09e923
09d5ce
09477a
096d84
099e1d
099ce0
096caa
09dc77
09f16e
098a1e
0a8d2a
0aa45b
0abd60
0aa568
0a255b
0a11b0
0a9014
0aaaed
0af0f6
0a804e
0a5d4a
0aac1b
0a3391
0a32db
0a12ce
0a8ec7
0a36ae
0a5d99
0a2b1e
0aa611
0a149a
0a4675
0a12a6
0a4cb0
0a2279
0a584f
0a53cf
0af865
0aeec4
0a182f
0a63af
0afc8f
0b09d5
0b0bd7
0b2aa6
0b76ac
0b804f
0b000b
0b0971
0b0924
0b29b7
0bfb8d
0be6f7
0bef29
0b8b34
0b295c
0b70e3
0bbcc8
0b7820
0bdf82
0beade
0b1c27
0ba3c8
0bda9e
0b6d94
0b4bd2
0be65f
0b37d0
0b984e
0bdf43
0b95c3
0ba3db
0b9909
0b5f42
