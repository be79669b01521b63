c00000
c00a00
c00000
c03654
c04436
c00000
c00412
c00000
c16300
c12f00
c1001d
c11c2d
c1004b
c10016
c10000
c11512
c21534
c23f00
c2006d
c20000
c23b00
c23168
c20037
c24500
c30025
c30000
c30055
c30000
c36f13
c3090f
c30010
c35223
c03129
c05d35
c00714
c05e1d
c00000
c00001
c0560c
c07618
c14523
c10d00
c13200
c1006a
c11e1d
c1190c
c10e00
c1002e
