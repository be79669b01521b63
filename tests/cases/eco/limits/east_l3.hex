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
