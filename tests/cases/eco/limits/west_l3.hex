c02a00
c03b42
c01c22
c00000
c01317
c0280e
c00000
c00f2a
c11a00
c10009
c12b00
c11300
c10000
c11172
c10000
c12b2d
c20000
c20000
c2171f
c20465
c22700
c21100
c24f0a
c20000
c30000
c30000
c30000
c30300
c30055
c30000
c3003b
c30000
