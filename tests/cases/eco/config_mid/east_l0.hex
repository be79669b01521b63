00ed2e
0047ea
004ded
001561
01c3c9
018288
017551
015b3b
02c5a5
025e23
02de66
021dbb
03972f
03f545
0364e6
03bc5d
04c219
04bf52
0452cd
04f0ee
05422e
05d2e7
05a36d
05951f
06249d
06c6a6
066264
0641dd
0773f8
0755c0
07ddc2
077bb7
004f82
00dddb
00a149
005e9a
01f7cb
01aa84
01b8ba
010d47
0246a0
02db3f
0271bd
02d757
03700d
036656
0351fd
03f24d
04af8e
048b23
04fbfa
04f8c2
05a894
0579e0
05627e
0501ee
0661db
06f10a
06748f
06a0a7
070333
079589
071105
07e762
