00d27c
000c35
00e93c
00143a
01196a
010226
01cf6c
0197f1
02202e
021673
02a4fa
022b64
03578c
032c44
03635d
034580
04c2a1
0424a8
041763
04992d
05eb70
051d67
054ec0
054cf0
065aae
068570
064d26
066945
07f20f
0741fc
07039b
076d98
003ee2
003560
00c9f0
00d48e
016703
01de87
01ebbd
019960
02a6b5
028172
02ff97
025d16
03d558
034cbe
0374bb
0373b3
047c59
04ef01
04b4e9
040c89
05eb5b
05b885
0571fc
05961c
065dbe
06c8d8
06656e
060126
07051b
07cf12
076fce
07bcd2
