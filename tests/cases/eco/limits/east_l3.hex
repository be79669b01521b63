c01d18
c0484c
c00928
c00000
c0160d
c00014
c00000
c00511
c12207
c14900
c10227
c10000
c10800
c14e46
c10000
c10021
c20400
c20200
c20000
c20000
c21b00
c20000
c2001e
c20500
c33a0f
c30000
c30042
c30000
c32934
c3000b
c30000
c32600
