0008a1
00d0ce
000d20
00f075
00608a
001ab0
004985
0075d3
01bb62
01aacb
01aaa1
01c051
0162e6
0128f8
013e08
01a651
02ccf1
022a97
026663
02a44d
02a0ad
02f3b8
02b3e8
0296ec
039fe4
0342c3
0323ef
030685
031de7
03abea
03abe5
0317c2
04b9a5
04d5ec
045173
046756
046c51
0491d2
045ae3
04c839
05d293
05c99d
05d4a0
054fb4
05c604
05ad17
056374
0555d2
06276a
067e89
06b299
061442
067b7a
069aa8
0673c9
06e634
072d4d
07cd10
0738b5
0746a3
07a707
07ae1a
07ba5a
07cf03
002437
01ee94
02b4a9
03f501
04c8d7
05b700
0612ca
07ecf5
088342
09c41e
0a8422
0b7193
0c0aba
0db2ad
0e8034
0f3bd6
