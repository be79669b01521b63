00d4c2
00311a
013923
013151
024746
02b7e5
03a9be
03daea
041646
04d8a0
05a3e7
05c837
004a57
0064e8
0133bc
0149df
0200bf
0208b9
03f8bd
035bcd
044255
04511c
05b512
05a629
