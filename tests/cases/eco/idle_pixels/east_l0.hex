00061a
0086b3
010570
01eaa6
02a8f2
02aa1b
030b60
03c4ab
04772d
045af0
052a44
05d790
0661c3
068b3d
0774cd
07051e
