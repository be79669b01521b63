00bf23
01b967
0215d8
030769
00ce75
01fbbc
0287ae
0324f0
04c719
05cf78
061635
07f1ad
