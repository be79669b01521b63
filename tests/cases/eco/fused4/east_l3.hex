c00000
c00000
c00000
c00000
c00c19
c03115
c01b16
c00000
c10000
c13d29
c14e48
c11f27
c10000
c10a12
c1000d
c10f5c
c20000
c27f30
c27714
c2272d
c20006
c24c00
c20000
c27f56
c3273d
c3707f
c33f02
c31625
c32408
c3131e
c30000
c3477f
