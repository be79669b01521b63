c00800
c00000
c01200
c00000
c00f12
c01f36
c01c30
c00009
c14727
c11c22
c14d18
c11a02
c1001b
c15500
c10000
c1193b
c21d39
c2475d
c24864
c20000
c2020d
c20f1a
c20000
c22a38
c31400
c37f23
c3404a
c30027
c30011
c37f46
c31e00
c32818
