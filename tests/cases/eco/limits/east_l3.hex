c00011
c00000
c01d07
c00000
c01900
c10000
c10710
c11200
c10000
c10000
c2002b
c20f2d
c24447
c24c2d
c25f00
c33300
c33340
c3152e
c30000
c36b00
c00000
c01421
c02e27
c00710
c00000
c10000
c13a00
c13a63
c1123e
c10000
c23900
c24832
c20000
c27f11
c24b0b
c3002d
c30017
c30000
c31100
c30000
c40000
c44300
c40000
c40515
c40000
c50000
c50039
c52a00
c54500
c54100
